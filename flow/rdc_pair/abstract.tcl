# ------------------------------------------------------------
# abstract.tcl   rdc_pair LEF and timing views for the top
# ------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

set view_dir $layout_dir/views
file mkdir $view_dir

read_views
read_db $layout_dir/3_place.odb

# ------------------------------------------------------------
# LEF
# ------------------------------------------------------------
# Metal1 to Metal4 are closed over the whole block, so the top crosses
# it on Metal5 alone.
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

# ------------------------------------------------------------
# timing view of one corner
# ------------------------------------------------------------
# The view is written from the constraints without set_driving_cell,
# since its slow-corner driver would be counted into every arc. The top
# gives the real drivers.
set source_sdc [open $::env(SDC_FILE)]
set sdc_text [read $source_sdc]
close $source_sdc
set view_sdc [open $view_dir/${design}_view.sdc w]
foreach line [split $sdc_text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $view_sdc $line
  }
}
close $view_sdc

read_sdc $view_dir/${design}_view.sdc
set_wire_values
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
