# ------------------------------------------------------------
# place.tcl   holbeach_rdc placement, scan stitched in between
# ------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl

proc set_layer_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

# The top's logic fills a small share of the free core. A density of
# 0.6 keeps each unit's cells together at the SRAMs and pins they serve.
set density 0.6

# ------------------------------------------------------------
# first global placement
# ------------------------------------------------------------
if {$::env(PLACE_STEP) eq "global"} {
  read_views
  read_db $layout_dir/2_pdn.odb
  set sdc_misses [read_constraints_checked]
  set_layer_adjustments

  global_placement -density $density -timing_driven

  set failed [report_design_checks $sdc_misses 1]

  # A failed stage leaves only a DEF to look at, so that make does not
  # take it as done.
  if {$failed} {
    write_def $layout_dir/3_1_global_failed.def
    error "design checks failed"
  }
  save_stage 3_1_global
  exit
}

# ------------------------------------------------------------
# placement of the stitched netlist
# ------------------------------------------------------------
load_stage 3_2_scan_stitch
set_layer_adjustments

# The unit regions are released; the bus ranks keep theirs.
foreach region [[ord::get_db_block] getRegions] {
  if {![string match wbus_* [$region getName]]} {
    foreach inst [$region getRegionInsts] {
      $region removeInst $inst
    }
    odb::dbRegion_destroy $region
  }
}

global_placement -density $density -timing_driven -incremental

estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose

report_stage 3_place

save_stage 3_place
