# ------------------------------------------------------------
# cts.tcl   rdc_pair clock trees and repair in both modes
# ------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/checks/clock_report.tcl

set report_dir $layout_dir/reports
file mkdir $report_dir

# The modes timed together: functional and shift, and scan capture too
# where CAPTURE_SDC names its constraints (the 160 MHz grade, which
# repairs capture-mode hold in the flow).
set flow_modes {func shift}
if {[env_list CAPTURE_SDC] ne ""} {
  lappend flow_modes capture
}

proc read_modes {} {
  read_sdc -mode func  $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC)
  if {"capture" in $::flow_modes} {
    read_sdc -mode capture $::env(CAPTURE_SDC)
  }
  set_mode func
}

proc worst_slack_at {scene side} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return 0.0
  }
  return [get_property [lindex $paths 0] slack]
}

proc all_flow_scenes {} {
  set scenes {}
  foreach mode $::flow_modes {
    lappend scenes ${mode}_slow ${mode}_fast
  }
  return $scenes
}

# Hold is reported at the fast corner, and with capture at both.
proc hold_scenes {} {
  if {"capture" ni $::flow_modes} {
    return {func_fast shift_fast}
  }
  return [all_flow_scenes]
}

proc report_scenes {stage} {
  set report_dir $::layout_dir/reports
  report_checks -path_delay max -scenes func_slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $report_dir/${stage}_setup.rpt
  report_checks -path_delay min -scenes [hold_scenes] -group_path_count 20 \
    -format full_clock_expanded > $report_dir/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_limits.rpt

  set lines {}
  foreach scene [all_flow_scenes] {
    lappend lines [format "%-10s setup wns (ns) %7.3f   hold wns (ns) %7.3f" $scene \
      [worst_slack_at $scene max] [worst_slack_at $scene min]]
  }
  set summary [open $report_dir/${stage}_summary.rpt w]
  puts $summary [join $lines "\n"]
  close $summary
  puts [join $lines "\n"]
  report_design_area
  report_clock_domains $report_dir/${stage}_clocks.rpt
}

# ------------------------------------------------------------
# views, modes and corners
# ------------------------------------------------------------
# Shift mode is timed beside the functional one, since the test clock
# drives both trees and their crossings must meet hold there.
read_lef $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef
foreach corner {slow fast} {
  read_liberty $cell_dir/lib/$cell_corner($corner).lib
}
read_db $layout_dir/3_place.odb
foreach mode $flow_modes {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $cell_corner($corner)
  }
}
read_modes
set_dont_use $dont_use_cells
set_wire_values

# ------------------------------------------------------------
# clock trees
# ------------------------------------------------------------
# Leaves take 8 sinks at most, since the cells' fanout limit of 8 holds
# on clock nets too. The skew bound keeps the builder from spending skew
# on timing, and leaves room for routing under the 0.7 ns domain limit.
# With capture mode loaded (the 160 MHz grade), the builder keeps to
# one buffer family for like ways to the registers, which added 39% to
# the latency (0.5 ns at the slow corner) and with it the hold that the
# partition's input pins ask of the top. The cells of the 136 MHz
# grade's tree, inverters and buffers, are named for it.
set tree_cells {}
if {"capture" in $flow_modes} {
  set tree_cells [list -buf_list {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
                                  sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}]
}

# The low-power grade leaves out the size-16 cells, which drew twice the
# internal power of size 8 in the 136 MHz grade's sign-off run, and
# holds clock-pin slew to the flow's 130 ps margin below the 150 ps
# limit.
if {[env_list GRADE] eq "lp"} {
  set tree_cells [list -buf_list {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8
                                  sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -max_slew 0.13]
}
clock_tree_synthesis \
  -sink_clustering_size      8 \
  -distance_between_buffers  160 \
  -max_skew                  0.30 \
  {*}$tree_cells

report_cts -out_file $report_dir/4_cts_tree.rpt
estimate_parasitics -placement

# ------------------------------------------------------------
# ring tree delayed to the sample tree
# ------------------------------------------------------------
# In shift mode one test clock drives both trees, and the clk_smp tree
# is about 1 ns later, since its ungated registers are balanced against
# the branches behind the clock gates. Buffers at the clk_ring port
# bring the ring tree's mean arrival to within half a stage of the
# sample tree's at the slow corner.
set ring_delay_cell sg13g2_buf_2
set ring_stages 0
set stage_delay 0.0
set gap [expr {[mean_clock_latency clk_smp func_slow] - [mean_clock_latency clk_ring func_slow]}]
while {$ring_stages < 24 && $gap > $stage_delay / 2} {
  insert_buffer -net clk_ring -buffer_cell $ring_delay_cell \
    -buffer_name clk_ring_delay_$ring_stages -net_name clk_ring_delay_$ring_stages
  estimate_parasitics -placement
  set next [expr {[mean_clock_latency clk_smp func_slow] - [mean_clock_latency clk_ring func_slow]}]
  set stage_delay [expr {$gap - $next}]
  set gap $next
  incr ring_stages
}
set fast_gap [expr {[mean_clock_latency clk_smp func_fast] - [mean_clock_latency clk_ring func_fast]}]
puts [format "cts: %d stages on clk_ring, gap to clk_smp %.3f ns slow, %.3f ns fast" $ring_stages $gap $fast_gap]

# ------------------------------------------------------------
# port budgets after the tree
# ------------------------------------------------------------
# The constraints are read again, so that port delays count from the
# mean arrival of the built trees.
set ::clock_tree_built 1
read_modes
foreach mode [lreverse $flow_modes] {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# ------------------------------------------------------------
# repair
# ------------------------------------------------------------
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.10
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scenes 4_cts

save_stage 4_cts
