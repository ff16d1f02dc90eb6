# ------------------------------------------------------------
# parasitics.tcl   SPEF of one stage at each corner
# ------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/corners.tcl

set stage $::env(STAGE)
file mkdir $layout_dir/parasitics

read_views
read_db $layout_dir/$stage.odb
write_corner_spefs $layout_dir/parasitics/$stage
