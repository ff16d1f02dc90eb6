# ------------------------------------------------------------
# finish.tcl   holbeach_rdc fill, checks and final views
# ------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

set ::clock_tree_built 1
load_stage 5_2_route
set report_dir $layout_dir/reports
set final_dir  $layout_dir/final
file mkdir $report_dir $final_dir

# ------------------------------------------------------------
# fill
# ------------------------------------------------------------
# Plain fill cells only, since the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ------------------------------------------------------------
# checks
# ------------------------------------------------------------
detailed_route -check_only -output_drc $report_dir/6_final_drc.rpt
check_antennas -report_file $report_dir/6_final_antenna.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ------------------------------------------------------------
# final views
# ------------------------------------------------------------
# The DEF is written ahead of extraction, which drops the router's
# patches.
save_stage 6_final
write_def     $final_dir/$design.def
write_verilog $final_dir/$design.v
write_sdc     $final_dir/$design.sdc

# ------------------------------------------------------------
# reports
# ------------------------------------------------------------
extract_parasitics -for_timing
set summary [open $report_dir/6_final_summary.rpt w]
puts $summary [format "corner          %s\nsetup wns (ns)  %.3f\nsetup tns (ns)  %.3f\nhold wns (ns)   %.3f" \
  $corner [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
close $summary
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $report_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_limits.rpt
report_clock_skew > $report_dir/6_final_clocks.rpt
report_clock_latency >> $report_dir/6_final_clocks.rpt
puts [read [open $report_dir/6_final_summary.rpt]]
