# ------------------------------------------------------------
# finish.tcl   rdc_pair fill, final checks and hand-off files
# ------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/checks/clock_report.tcl

set report_dir $layout_dir/reports
set final_dir  $::env(FINAL_DIR)
file mkdir $report_dir $final_dir

proc worst_slack_at {scene side} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return 0.0
  }
  return [get_property [lindex $paths 0] slack]
}

# ------------------------------------------------------------
# views, modes and corners
# ------------------------------------------------------------
# The scenes come before the constraints, since port delays look up
# the trees' mean arrival in them.
read_lef $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef
foreach corner {slow fast} {
  read_liberty $cell_dir/lib/$cell_corner($corner).lib
}
read_db $layout_dir/5_2_route.odb
foreach mode {func shift} {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $cell_corner($corner)
  }
}

set ::clock_tree_built 1
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set sdc_misses [read_constraints_checked]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# fill
# ------------------------------------------------------------
# Plain fill only, since the kit's decap cells can break its Metal1
# spacing rule (M1.b).
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ------------------------------------------------------------
# checks
# ------------------------------------------------------------
check_placement -verbose
drt::check_drc -output_file $report_dir/6_final_drc.rpt
set drc_markers [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCount]
set antenna_faults [check_antennas -report_file $report_dir/6_final_antennas.rpt]
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set failed [report_design_checks $sdc_misses]
puts [format "check: %-32s %d" "router rule violations" $drc_markers]
puts [format "check: %-32s %d" "antenna violations" $antenna_faults]

# A failed stage leaves only a DEF to look at, so that make does not
# take it as done.
if {$failed || $drc_markers > 0 || $antenna_faults > 0} {
  write_def $layout_dir/6_final_failed.def
  error "final checks failed"
}

# ------------------------------------------------------------
# hand-off files
# ------------------------------------------------------------
save_stage 6_final
write_def $final_dir/$design.def
write_verilog -remove_cells $fill_cells $final_dir/$design.v

# Extraction comes last, since it drops the router's patches from the
# database.
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set_extraction_rules_file $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef

# ------------------------------------------------------------
# timing and clocks
# ------------------------------------------------------------
report_checks -path_delay max -scenes func_slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report_dir/6_final_setup.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 20 \
  -format full_clock_expanded > $report_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_limits.rpt

set lines {}
foreach scene {func_slow func_fast shift_slow shift_fast} {
  lappend lines [format "%-10s setup wns (ns) %7.3f   hold wns (ns) %7.3f" $scene \
    [worst_slack_at $scene max] [worst_slack_at $scene min]]
}
set summary [open $report_dir/6_final_summary.rpt w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]
report_design_area
report_clock_domains $report_dir/6_final_clocks.rpt
