# ------------------------------------------------------------
# capture_views.tcl   LEF and timing views of a level after the
#                     capture-mode ECO
# ------------------------------------------------------------
# As each level's views.tcl, from the capture ECO's database and
# parasitics, into a folder of their own, so that the views of release
# 1.0 stay as built. At the top, the partitions' capture views of the
# same corner are loaded (BLOCK_LEFS, BLOCK_LIBS_*).

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/antenna.tcl

set view_dir $layout_dir/views_capture
file mkdir $view_dir

read_views
read_db $layout_dir/8_capture.odb

# Every layer that the level uses is closed over the whole block, and
# the pins keep their own shapes.
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  add_pin_antennas $view_dir/$design.lef
  exit
}

# One corner's library is loaded. The functional constraints without
# set_driving_cell, and the corner's own parasitics, as in views.tcl.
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
read_spef $layout_dir/parasitics/8_capture_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
