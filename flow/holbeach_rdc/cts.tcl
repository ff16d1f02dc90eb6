# ------------------------------------------------------------
# cts.tcl   holbeach_rdc clock trees and timing repair
# ------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/reports.tcl

load_stage 3_place
set block [ord::get_db_block]

# ------------------------------------------------------------
# test control nets
# ------------------------------------------------------------
# scan_en and test_mode sit under case analysis, which repairs skip
# unless told, so both get a buffer tree here.
repair_design -case_ports -slew_margin 10 -cap_margin 10

# ------------------------------------------------------------
# SRAM read subtrees
# ------------------------------------------------------------
# Each SRAM's B_CLK and the capture registers on its B_DOUT get a
# clk_fmt subtree of their own, rooted at the SRAM's pin edge, so that
# the read path sees the skew of one small tree.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# In the low-power grade the capture registers sit behind a clock gate
# of their own, whose clock pin then joins the subtree in their place.
# The gated net gets a tree of its own, since the builder leaves a net
# behind a gate alone unless it is named.
set gated_nets {}
proc capture_clock_pin {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$gate getMaster] getName] eq "sg13g2_slgcp_1"} {
      if {[$net getName] ni $::gated_nets} {
        lappend ::gated_nets [$net getName]
      }
      return [get_pins [$gate getName]/CLK]
    }
  }
  return [get_pins [$flop getName]/CLK]
}

set read_nets {}
array set capture_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_name} {
    continue
  }
  set sram [$inst getName]
  set clock_pin [$inst findITerm B_CLK]
  set loads [list [get_pins $sram/B_CLK]]
  for {set bit 0} {$bit < 32} {incr bit} {
    foreach iterm [[[$inst findITerm "B_DOUT\[$bit\]"] getNet] getITerms] {
      set flop [$iterm getInst]
      if {[$flop findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
        lappend capture_flops($sram) [$flop getName]
        set pin [capture_clock_pin $flop]
        if {$pin ni $loads} {
          lappend loads $pin
        }
      }
    }
  }
  lassign [pin_center $clock_pin] x y
  set side [expr {[$inst getOrient] eq "MX" ? 1 : -1}]
  set unit [lindex [split $sram .] 0]
  set root [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
    -location [list $x [expr {$y + $side * 12.0}]] \
    -buffer_name ${unit}_read_clock -net_name ${unit}_read_clock]
  lappend read_nets [[[$block findInst [get_name $root]] findITerm X] getNet]
  puts "cts: $sram read subtree, [expr {[llength $loads] - 1}] capture registers or gates"
}
detailed_placement

# ------------------------------------------------------------
# clock trees
# ------------------------------------------------------------
# The read subtrees are built first, so that the trees from the ports
# see their delay and balance it against the other registers.
set tree_options {-sink_clustering_size 8 -max_skew 0.3 -max_slew 0.15}

# The low-power grade leaves out the size-16 cells, which drew twice the
# internal power of size 8 in the 136 MHz grade's sign-off run, and
# holds clock-pin slew to the flow's 130 ps margin below the 150 ps
# limit.
if {[env_list GRADE] eq "lp"} {
  set tree_options {-sink_clustering_size 8 -max_skew 0.3 -max_slew 0.13
    -buf_list {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}}
}
clock_tree_synthesis -clk_nets [concat [lmap net $read_nets {$net getName}] $gated_nets] {*}$tree_options

set port_nets {}
foreach clock {clk_smp0 clk_smp1 clk_smp2 clk_smp3 clk_fmt clk_ring} {
  lappend port_nets [[[$block findBTerm $clock] getNet] getName]
}
clock_tree_synthesis -clk_nets $port_nets {*}$tree_options
file mkdir $layout_dir/reports
report_cts -out_file $layout_dir/reports/4_cts_tree.rpt
detailed_placement

# ------------------------------------------------------------
# modes and corners
# ------------------------------------------------------------
# Port budgets follow the tree, so the constraints are read again. Both
# modes are timed at the slow and the fast corner, so that repairs see
# the shift paths between the trees of different clocks too.
set ::clock_tree_built 1
set slow_libs [list $cell_dir/lib/$cell_corner(slow).lib $sram_dir/lib/${sram_name}_$sram_corner(slow).lib]
set fast_libs [list $cell_dir/lib/$cell_corner(fast).lib $sram_dir/lib/${sram_name}_$sram_corner(fast).lib]
lappend slow_libs {*}[env_list BLOCK_LIBS_SLOW]
lappend fast_libs {*}[env_list BLOCK_LIBS_FAST]
foreach lib $fast_libs {
  read_liberty $lib
}
if {[env_list CAPTURE_SDC] eq ""} {
  set_mode func
  read_sdc -mode func  $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  define_scene slow       -mode func  -liberty $slow_libs
  define_scene fast       -mode func  -liberty $fast_libs
  define_scene shift_slow -mode shift -liberty $slow_libs
  define_scene shift_fast -mode shift -liberty $fast_libs
  set flow_scenes {slow fast shift_slow shift_fast}
  set_mode func
  set_propagated_clock [all_clocks]
} else {
  # Scan capture joins them where CAPTURE_SDC names its constraints (the
  # 160 MHz grade, which repairs capture-mode hold in the flow). The
  # scenes come before the constraints, since port delays look up the
  # trees' mean arrival in them, and every mode's clocks are propagated.
  set flow_scenes {}
  foreach {mode slow_scene fast_scene} {func slow fast shift shift_slow shift_fast capture capture_slow capture_fast} {
    set_mode $mode
    define_scene $slow_scene -mode $mode -liberty $slow_libs
    define_scene $fast_scene -mode $mode -liberty $fast_libs
    lappend flow_scenes $slow_scene $fast_scene
  }
  read_sdc -mode func    $::env(SDC_FILE)
  read_sdc -mode shift   $::env(SHIFT_SDC_FILE)
  read_sdc -mode capture $::env(CAPTURE_SDC)
  foreach mode {capture shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

set clock_report $layout_dir/reports/4_cts_clocks.rpt
file delete $clock_report
foreach scene {slow fast} {
  report_clock_skew -scenes $scene >> $clock_report
  report_clock_latency -scenes $scene >> $clock_report
}

# ------------------------------------------------------------
# partition clock pins aligned
# ------------------------------------------------------------
# In shift mode one test clock drives every port, so the partition's own
# paths between its clk_smp and clk_ring registers are timed on whatever
# skew the top leaves between its two clock pins. The partition balances
# its two trees inside, and the top's view of it cannot see those paths,
# so the earlier pin of each partition is delayed until the two arrive
# within half a stage of each other at the slow corner.
proc pin_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins $pin]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "cts: no arrival of $clock at $pin"
  }
  return [expr {($early + $late) / 2}]
}

estimate_parasitics -placement
set align_cell sg13g2_buf_2
foreach pair {0 1 2 3} {
  set smp_pin  u_pair$pair/clk_smp
  set ring_pin u_pair$pair/clk_ring
  set stages 0
  set stage_delay 0.1
  set gap [expr {[pin_arrival $ring_pin clk_ring slow] - [pin_arrival $smp_pin clk_smp$pair slow]}]
  while {$stages < 24 && abs($gap) > $stage_delay / 2} {
    set late_pin [expr {$gap > 0 ? $smp_pin : $ring_pin}]
    lassign [pin_center [[$block findInst u_pair$pair] findITerm [lindex [split $late_pin /] 1]]] x y
    insert_buffer -buffer_cell $align_cell -load_pins [get_pins $late_pin] -location [list [expr {$x + 8.0}] $y] \
      -buffer_name u_pair${pair}_clock_align_$stages -net_name u_pair${pair}_clock_align_$stages
    estimate_parasitics -placement
    set next [expr {[pin_arrival $ring_pin clk_ring slow] - [pin_arrival $smp_pin clk_smp$pair slow]}]
    set stage_delay [expr {abs($gap - $next)}]
    set gap $next
    incr stages
  }
  puts [format "cts: u_pair%d clock pins aligned with %d stages, ring minus sample %.3f ns" $pair $stages $gap]
}

# ------------------------------------------------------------
# SRAM read clocks aligned with gated capture registers
# ------------------------------------------------------------
# Where the capture registers sit behind a clock gate (the low-power
# grade), the gate and its tree put them about 0.6 ns after their SRAM's
# B_CLK, which widens the clk_fmt skew over 0.7 ns and hands the read path
# time that it does not need. B_CLK is delayed by stages until it arrives
# within half a stage of the mean of its capture registers at the slow
# corner, so that the read path again sees the skew of one small tree.
proc mean_arrival {pins clock scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin $clock $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}

if {[llength $gated_nets] > 0} {
  foreach sram [lsort [array names capture_flops]] {
    set clock_pin $sram/B_CLK
    set capture_pins [lmap flop $capture_flops($sram) {string cat $flop /CLK}]
    set unit [lindex [split $sram .] 0]
    set stages 0
    set stage_delay 0.1
    set gap [expr {[mean_arrival $capture_pins clk_fmt slow] - [pin_arrival $clock_pin clk_fmt slow]}]
    while {$stages < 24 && $gap > $stage_delay / 2} {
      set macro [$block findInst $sram]
      lassign [pin_center [$macro findITerm B_CLK]] x y
      set side [expr {[$macro getOrient] eq "MX" ? 1 : -1}]
      insert_buffer -buffer_cell $align_cell -load_pins [get_pins $clock_pin] \
        -location [list [expr {$x + 8.0}] [expr {$y + $side * 12.0}]] \
        -buffer_name ${unit}_read_align_$stages -net_name ${unit}_read_align_$stages
      estimate_parasitics -placement
      set next [expr {[mean_arrival $capture_pins clk_fmt slow] - [pin_arrival $clock_pin clk_fmt slow]}]
      set stage_delay [expr {$gap - $next}]
      set gap $next
      incr stages
    }
    puts [format "cts: %s B_CLK aligned with %d stages, capture minus B_CLK %.3f ns" $sram $stages $gap]
  }
}
detailed_placement

# ------------------------------------------------------------
# timing repair
# ------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

report_stage 4_cts
save_stage 4_cts
