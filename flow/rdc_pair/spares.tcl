# ------------------------------------------------------------
# spares.tcl   rdc_pair spare cell groups
# ------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/spares.tcl

load_stage 1_floorplan
set block [ord::get_db_block]
set core  [$block getCoreArea]

# ------------------------------------------------------------
# grid
# ------------------------------------------------------------
# Two columns by eight rows over the core, about 190 um apart, so that
# every point of the core lies within 135 um of a group. The flops take
# clk_smp and clk_ring in turn, as on a chessboard.
set columns 2
set rows    8
set core_x  [ord::dbu_to_microns [$core xMin]]
set core_y  [ord::dbu_to_microns [$core yMin]]
set pitch_x [expr {[ord::dbu_to_microns [$core dx]] / $columns}]
set pitch_y [expr {[ord::dbu_to_microns [$core dy]] / $rows}]

set index 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set clock [expr {($row + $column) % 2 == 0 ? "clk_smp" : "clk_ring"}]
    add_spare_group $index [expr {$core_x + ($column + 0.5) * $pitch_x}] [expr {$core_y + ($row + 0.5) * $pitch_y}] $clock
    incr index
  }
}
puts [format "spares: %d groups, grid %.2f x %.2f um" $index $pitch_x $pitch_y]

save_stage 1_spares
