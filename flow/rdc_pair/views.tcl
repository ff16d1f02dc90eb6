# ------------------------------------------------------------
# views.tcl   routed rdc_pair LEF and timing view of one corner
# ------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/antenna.tcl

# VIEW_STAGE and VIEW_DIR name another stage's database and views, such
# as the 160 MHz grade's metal-only change.
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "7_eco"}]
set view_dir   $layout_dir/[expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "views"}]
set final_dir  $layout_dir/final
file mkdir $view_dir

read_views
read_db $layout_dir/$view_stage.odb

# ------------------------------------------------------------
# LEF
# ------------------------------------------------------------
# Metal1 to Metal4 are closed over the whole block, so the top crosses
# it on Metal5 alone.
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  add_pin_antennas $view_dir/$design.lef
  exit
}

# ------------------------------------------------------------
# timing view of one corner
# ------------------------------------------------------------
# Only this corner's library is loaded, since with several the fast view
# takes the slow clock-to-output. The constraints leave out
# set_driving_cell, whose slow-corner driver would be counted into
# every arc; the top gives the real drivers. The parasitics are the
# corner's own, with the RC that sign-off times it at.
set source_sdc [open $::env(SDC_FILE)]
set sdc_text [read $source_sdc]
close $source_sdc
set view_sdc_file $final_dir/${design}_view_$corner.sdc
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
read_spef $layout_dir/parasitics/${view_stage}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
