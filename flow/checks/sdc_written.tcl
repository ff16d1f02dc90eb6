# ------------------------------------------------------------
# sdc_written.tcl   one level's constraints as the timer writes them
# ------------------------------------------------------------
# Reads a level's synthesized netlist (the top's with the partition's)
# and one SDC file, and writes the
# constraints back with write_sdc, so that two versions of a file can be
# compared as the timer holds them rather than as text. GRADE, from the
# environment, chooses the speed grade as in the layout flow.

foreach name {DESIGN NETLIST SDC_IN SDC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "sdc_written.tcl: $name is not set"
  }
}
foreach file [list {*}$::env(NETLIST) $::env(SDC_IN)] {
  if {![file readable $file]} {
    error "sdc_written.tcl: missing $file"
  }
}

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
foreach netlist $::env(NETLIST) {
  read_verilog $netlist
}
link_design $::env(DESIGN)

read_sdc $::env(SDC_IN)
write_sdc -no_timestamp $::env(SDC_OUT)
puts "sdc written: $::env(SDC_IN) -> $::env(SDC_OUT)"
