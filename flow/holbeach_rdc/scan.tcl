# ------------------------------------------------------------
# scan.tcl   holbeach_rdc scan swap and chain stitching
# ------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl

# ------------------------------------------------------------
# swap
# ------------------------------------------------------------
# The 160 MHz grade starts from the stage that adds the spare cells.
if {$::env(SCAN_STEP) eq "swap"} {
  load_stage [expr {[info exists ::env(SCAN_START)] ? $::env(SCAN_START) : "1_floorplan"}]
  swap_scan_flops scan_en
  save_stage 2_scan_swap
  exit
}

# ------------------------------------------------------------
# stitch
# ------------------------------------------------------------
# Each chain takes the top's flops of one clock, in a serpentine from
# its east pins, and then the chains of that clock in the partitions:
#   chain k (0 to 3)  clk_smp k  flops, then u_pair k chains 0 to 3
#   chain 4           clk_fmt    flops
#   chain 5           clk_ring   flops, then chain 4 of u_pair0 to u_pair3
load_stage 3_1_global
set block [ord::get_db_block]

array set domain [scan_flops_by_clock]
foreach clock [lsort [array names domain]] {
  puts "scan: [llength $domain($clock)] flops on $clock"
}
set clocks {clk_smp0 clk_smp1 clk_smp2 clk_smp3 clk_fmt clk_ring}
foreach clock [array names domain] {
  if {$clock ni $clocks} {
    error "scan flops on clock $clock, which has no chain"
  }
}

array set partition_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rdc_pair" && [regexp {(\d+)$} [$inst getName] -> index]} {
    set partition_of($index) $inst
  }
}

set stripe [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
for {set chain 0} {$chain < 6} {incr chain} {
  set clock [lindex $clocks $chain]
  set items {}
  if {[info exists domain($clock)]} {
    set items [lindex [order_chains $domain($clock) 1 $stripe] 0]
  }
  if {$chain < 4} {
    for {set inner 0} {$inner < 4} {incr inner} {
      lappend items [list $partition_of($chain) "scan_in\[$inner\]" "scan_out\[$inner\]"]
    }
  } elseif {$chain == 5} {
    foreach index [lsort -integer [array names partition_of]] {
      lappend items [list $partition_of($index) "scan_in\[4\]" "scan_out\[4\]"]
    }
  }
  stitch_chain "scan_in\[$chain\]" $items "scan_out\[$chain\]"
  report_chain $chain "scan_in\[$chain\]" $items "scan_out\[$chain\]"
}
remove_idle_ties

save_stage 3_2_scan_stitch
