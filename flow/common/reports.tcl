# ------------------------------------------------------------
# reports.tcl   timing and area after a stage
# ------------------------------------------------------------

proc report_stage {stage} {
  set report_dir $::layout_dir/reports
  file mkdir $report_dir
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $report_dir/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    > $report_dir/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_limits.rpt

  set text [format "corner          %s\nsetup wns (ns)  %.3f\nsetup tns (ns)  %.3f\nhold wns (ns)   %.3f" \
    $::corner [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  set summary [open $report_dir/${stage}_summary.rpt w]
  puts $summary $text
  close $summary
  puts $text
  report_design_area
}
