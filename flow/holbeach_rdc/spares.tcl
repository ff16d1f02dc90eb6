# ------------------------------------------------------------
# spares.tcl   holbeach_rdc spare cell groups
# ------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/spares.tcl

load_stage 1_floorplan
set block [ord::get_db_block]

proc region_box {name} {
  set region [$::block findRegion $name]
  if {$region eq "NULL"} {
    error "no region $name"
  }
  set box [lindex [$region getBoundaries] 0]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# ------------------------------------------------------------
# pair block channels
# ------------------------------------------------------------
# One group in the middle of each pair block's logic channel, on the
# pair's sample clock, which the channel's write side runs on.
set index 0
for {set pair 0} {$pair < 4} {incr pair} {
  lassign [region_box pair_block$pair] x0 y0 x1 y1
  add_spare_group $index [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] clk_smp$pair
  incr index
}

# ------------------------------------------------------------
# east strip
# ------------------------------------------------------------
# Four groups down the strip of the formatter port and the controllers,
# on clk_fmt and clk_ring in turn.
lassign [region_box east_strip] x0 y0 x1 y1
set pitch [expr {($y1 - $y0) / 4}]
for {set slot 0} {$slot < 4} {incr slot} {
  set clock [expr {$slot % 2 == 0 ? "clk_fmt" : "clk_ring"}]
  add_spare_group $index [expr {($x0 + $x1) / 2}] [expr {$y0 + ($slot + 0.5) * $pitch}] $clock
  incr index
}
puts "spares: $index groups"

save_stage 1_spares
