# ------------------------------------------------------------
# synth.tcl   gate-level synthesis of one level
# ------------------------------------------------------------

# top, output folder, SDC, RTL files
lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------
# Libraries
# ------------------------------------------------------------
# The SRAM is read last because the first library sets the units. Scan
# flops stay unused, so that the scan step of layout swaps plain flops.
read_liberty $::env(CELL_LIB)
set pair_view [expr {$top eq "holbeach_rdc" && [info exists ::env(PAIR_LIB)] && $::env(PAIR_LIB) ne ""}]
if {$pair_view} {
    read_liberty $::env(PAIR_LIB)
}
read_liberty $::env(SRAM_LIB)
read_lef -tech $::env(TECH_LEF)
set_dont_use [get_lib_cells {sg13g2_sdfrbp* sg13g2_sdfbbp* sg13g2_sighold sg13g2_antennanp}]

# constant SRAM pins share tie cells, eight to a buffer
set_tie_cells -group 8

# ------------------------------------------------------------
# Registers
# ------------------------------------------------------------
# Every register keeps its RTL name and polarity, constant and equal ones
# too, so that the sign-off check against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------
# Units stay apart for the cell counts only. Logic still moves across
# their borders, and the netlist for layout is written flat.
set_keep_hierarchy -all -across

# The top sees the partition by its placed view where one exists, and
# otherwise as a black box with the ports of its RTL.
if {$top eq "holbeach_rdc"} {
    set_reset_inputs rst_n
    if {$pair_view} {
        read_rtl -top $top [lsearch -all -inline -not $rtl_files */rdc_pair.sv]
    } else {
        read_rtl -top $top -blackbox rdc_pair $rtl_files
    }
} else {
    set_reset_inputs {rst_smp_n rst_ring_n}
    read_rtl -top $top $rtl_files
}
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------
synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/$top.v

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------
report_cell_usage > $out_dir/$top.cells.rpt
report_design_area > $out_dir/$top.area.rpt
report_estimate -path_count 20 > $out_dir/$top.estimate.rpt
report_wns -max > $out_dir/$top.wns.rpt
report_tns -max > $out_dir/$top.tns.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/$top.timing.rpt
report_check_types -max_fanout -max_capacitance -max_slew -violators > $out_dir/$top.drv.rpt
