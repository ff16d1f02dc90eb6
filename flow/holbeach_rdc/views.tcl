# ------------------------------------------------------------
# views.tcl   holbeach_rdc LEF and timing view of one corner
# ------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/antenna.tcl

# VIEW_DIR names another folder, as for the views over a changed
# partition's views.
set view_dir $layout_dir/[expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "views"}]
file mkdir $view_dir

read_views
read_db $layout_dir/7_eco.odb

# ------------------------------------------------------------
# LEF
# ------------------------------------------------------------
# Every layer that the top uses is closed over the whole die, and the
# pins keep their own shapes.
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  add_pin_antennas $view_dir/$design.lef
  exit
}

# ------------------------------------------------------------
# timing view of one corner
# ------------------------------------------------------------
# The session holds this corner's libraries alone, the partitions'
# views of the same corner among them, since with several corners the
# fast view takes the slow clock-to-output. set_driving_cell is left
# out of the constraints, or its slow-corner driver would be counted
# into every arc.
set source_sdc [open $::env(SDC_FILE)]
set sdc_text [read $source_sdc]
close $source_sdc
set view_sdc_file $view_dir/${design}_view_$corner.sdc
set view_sdc [open $view_sdc_file w]
foreach line [split $sdc_text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $view_sdc $line
  }
}
close $view_sdc

set ::clock_tree_built 1
read_sdc $view_sdc_file
set_propagated_clock [all_clocks]
read_spef $layout_dir/parasitics/7_eco_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
