# ------------------------------------------------------------
# scan.tcl   rdc_pair scan swap and chain stitching
# ------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl

# ------------------------------------------------------------
# swap
# ------------------------------------------------------------
# Flops are swapped before the grid is built, since the swap fails on
# a database that holds it. The 160 MHz grade starts from the stage
# that adds the spare cells.
if {$::env(SCAN_STEP) eq "swap"} {
  load_stage [expr {[info exists ::env(SCAN_START)] ? $::env(SCAN_START) : "1_floorplan"}]
  swap_scan_flops scan_en
  save_stage 2_scan_swap
  exit
}

# ------------------------------------------------------------
# stitch
# ------------------------------------------------------------
# After the first global placement, chains 0 to 3 take the clk_smp
# flops in four bands from south to north and chain 4 the clk_ring
# flops. Serpentine stripes are 20 um tall.
load_stage 3_1_global

array set domain [scan_flops_by_clock]
foreach clock [array names domain] {
  puts "scan: [llength $domain($clock)] flops on $clock"
}
foreach clock [array names domain] {
  if {$clock ni {clk_smp clk_ring}} {
    error "scan flops on clock $clock, which has no chain"
  }
}

set stripe [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set chains [order_chains $domain(clk_smp) 4 $stripe]
lappend chains {*}[order_chains $domain(clk_ring) 1 $stripe]

for {set chain 0} {$chain < 5} {incr chain} {
  set items [lindex $chains $chain]
  stitch_chain "scan_in\[$chain\]" $items "scan_out\[$chain\]"
  report_chain $chain "scan_in\[$chain\]" $items "scan_out\[$chain\]"
}
remove_idle_ties

save_stage 3_2_scan_stitch
