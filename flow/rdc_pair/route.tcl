# ------------------------------------------------------------
# route.tcl   rdc_pair global and detailed routing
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
  foreach mode [lreverse $::flow_modes] {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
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
  report_clock_domains $report_dir/${stage}_clocks.rpt
}

# ------------------------------------------------------------
# views, modes and corners
# ------------------------------------------------------------
read_lef $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef
foreach corner {slow fast} {
  read_liberty $cell_dir/lib/$cell_corner($corner).lib
}

# The scenes come before the constraints, since port delays look up
# the trees' mean arrival in them.
proc load_scenes {stage} {
  global cell_corner
  read_db $::layout_dir/$stage.odb
  foreach mode $::flow_modes {
    set_mode $mode
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $cell_corner($corner)
    }
  }
  read_modes
  set_dont_use $::dont_use_cells
  set_wire_values
}

set ::clock_tree_built 1
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# ------------------------------------------------------------
# global route
# ------------------------------------------------------------
# Metal2 keeps a third of its tracks, since crowding it slows the
# detailed router most. Metal3 and Metal4 are the partition's top
# layers and keep nearly all of theirs.
if {$::env(ROUTE_STEP) eq "global"} {
  load_scenes 4_cts

  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.15
  set_global_routing_layer_adjustment Metal4 0.15

  global_route -congestion_report_file $report_dir/5_1_grt_congestion.rpt -verbose

  # Antennas
  repair_antennas sg13g2_antennanp -ratio_margin 20
  check_antennas -report_file $report_dir/5_1_grt_antennas.rpt
  check_placement -verbose

  estimate_parasitics -global_routing
  report_scenes 5_1_grt
  report_design_area

  # Detailed routing starts only from a route without overflow, which
  # global_route refuses to end with, and with timing nearly met. A
  # failed stage leaves only a DEF to look at.
  set setup_worst [worst_slack_at func_slow max]
  set hold_worst  [tcl::mathfunc::min {*}[lmap scene [hold_scenes] {worst_slack_at $scene min}]]
  if {$setup_worst < -0.05 || $hold_worst < -0.02} {
    write_def $layout_dir/5_1_grt_failed.def
    error [format "timing at global route: setup %.3f ns, hold %.3f ns" $setup_worst $hold_worst]
  }

  save_stage 5_1_grt
  exit
}

# ------------------------------------------------------------
# detailed route
# ------------------------------------------------------------
# Signals stay on Metal2 to Metal4; Metal1 is used only inside pins.
load_scenes 5_1_grt

detailed_route \
  -output_drc            $report_dir/5_2_route_drc.rpt \
  -bottom_routing_layer  Metal2 \
  -top_routing_layer     Metal4

drt::check_drc -output_file $report_dir/5_2_route_drc_check.rpt
set drc_markers [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCount]
set antenna_faults [check_antennas -report_file $report_dir/5_2_route_antennas.rpt]
if {$drc_markers > 0 || $antenna_faults > 0} {
  write_def $layout_dir/5_2_route_failed.def
  error "detailed route left $drc_markers rule and $antenna_faults antenna violations"
}

save_stage 5_2_route

# Timing on extracted wires, written after the stage, since extraction
# drops the router's patches from the database.
set_extraction_rules_file $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $layout_dir/5_2_route.spef
read_spef $layout_dir/5_2_route.spef
report_scenes 5_2_route
