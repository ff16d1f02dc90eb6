# ------------------------------------------------------------
# place.tcl   holbeach_rdc placement, scan stitched in between
# ------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl

proc set_layer_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

# The SRAM logic channels need about 60% of their rows for the buffer
# units, so a density of 0.7 keeps those cells beside their SRAMs rather
# than in the channels between the partitions.
set density 0.7

# ------------------------------------------------------------
# first global placement
# ------------------------------------------------------------
if {$::env(PLACE_STEP) eq "global"} {
  read_views
  read_db $layout_dir/2_pdn.odb
  set sdc_misses [read_constraints_checked]
  set_layer_adjustments

  global_placement -density $density -timing_driven

  set failed [report_design_checks $sdc_misses 1]

  # A failed stage leaves only a DEF to look at, so that make does not
  # take it as done.
  if {$failed} {
    write_def $layout_dir/3_1_global_failed.def
    error "design checks failed"
  }
  save_stage 3_1_global
  exit
}

# ------------------------------------------------------------
# placement of the stitched netlist
# ------------------------------------------------------------
load_stage 3_2_scan_stitch
set_layer_adjustments

# The unit regions are released; the bus ranks keep theirs.
foreach region [[ord::get_db_block] getRegions] {
  if {![string match wbus_* [$region getName]]} {
    foreach inst [$region getRegionInsts] {
      $region removeInst $inst
    }
    odb::dbRegion_destroy $region
  }
}

global_placement -density $density -timing_driven -incremental

set block [ord::get_db_block]

# ------------------------------------------------------------
# partition word buses
# ------------------------------------------------------------
# Over partitions and SRAMs only Metal5 is free, and it runs east-west,
# so the words of partition k turn north or south in a channel. Placed
# repeaters bring every bus to the channel next to the SRAM column,
# whose tracks they outnumber. Each half bus is given instead the
# channel at or east of its partition that its span crowds least, and
# one repeater there at the height of its loads. The east partitions,
# which have the fewest channels, choose first.
proc buffer_chain {net} {
  set chain {}
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [$master getName]]} {
      return [list $chain $loads]
    }
    set buffer [[lindex $loads 0] getInst]
    lappend chain [$buffer getName]
    set net [[$buffer findITerm X] getNet]
  }
}

proc center_y {iterm} {
  set box [$iterm getBBox]
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Most bits that already turn in a channel at one height of a span.
proc crowding {spans channel low high} {
  set heights [list $low]
  foreach span $spans {
    lassign $span other other_low
    if {$other == $channel && $other_low > $low && $other_low <= $high} {
      lappend heights $other_low
    }
  }
  set worst 0
  foreach y $heights {
    set count 0
    foreach span $spans {
      lassign $span other other_low other_high bits
      if {$other == $channel && $other_low <= $y && $y <= $other_high} {
        incr count $bits
      }
    }
    set worst [expr {max($worst, $count)}]
  }
  return $worst
}

set partitions {}
set channel_center {}
set column_x [ord::dbu_to_microns [[$block getDieArea] xMax]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "rdc_pair"} {
    lappend partitions [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [$inst getName]]
  } elseif {[[$inst getMaster] getName] eq $sram_name} {
    set column_x [expr {min($column_x, [ord::dbu_to_microns [$box xMin]])}]
  }
}
set partitions [lsort -real -index 0 $partitions]
foreach partition $partitions next [concat [lrange $partitions 1 end] [list [list $column_x]]] {
  lappend channel_center [expr {([lindex $partition 1] + [lindex $next 0]) / 2}]
}

set spans {}
set planned {}
for {set first [expr {[llength $partitions] - 1}]} {$first >= 0} {incr first -1} {
  set name [lindex $partitions $first 2]
  set partition [$block findInst $name]
  foreach track {trk0 trk1} {
    set bits {}
    foreach iterm [$partition getITerms] {
      if {[string match ${track}_word* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lassign [buffer_chain [$iterm getNet]] chain loads
        set load_y [expr {[tcl::mathop::+ {*}[lmap load $loads {center_y $load}]] / [llength $loads]}]
        lappend bits [list [center_y $iterm] $iterm $chain $load_y]
      }
    }
    set bits [lsort -real -index 3 $bits]
    set middle [expr {[llength $bits] / 2}]
    foreach half [list [lrange $bits 0 [expr {$middle - 1}]] [lrange $bits $middle end]] {
      set low  [tcl::mathfunc::min {*}[lmap bit $half {lindex $bit 0}] {*}[lmap bit $half {lindex $bit 3}]]
      set high [tcl::mathfunc::max {*}[lmap bit $half {lindex $bit 0}] {*}[lmap bit $half {lindex $bit 3}]]
      set best $first
      set best_crowd [crowding $spans $first $low $high]
      for {set channel [expr {$first + 1}]} {$channel < [llength $channel_center]} {incr channel} {
        set crowd [crowding $spans $channel $low $high]
        if {$crowd < $best_crowd} {
          set best $channel
          set best_crowd $crowd
        }
      }
      lappend spans [list $best $low $high [llength $half]]
      puts [format "place: %s %s, %d bits turn in channel %d between %.0f and %.0f um" \
        $name $track [llength $half] $best $low $high]

      # In the last channel the loads lie just east, and the partition's
      # own port drivers reach them. Buffers that placement put on these
      # nets went to the nearest free rows, a logic channel below, and
      # the words turned back north from there.
      foreach bit $half {
        lassign $bit pin_y iterm chain load_y
        if {[llength $chain] > 0} {
          remove_buffers {*}$chain
        }
        if {$best == [llength $channel_center] - 1} {
          continue
        }
        set repeater [insert_buffer -buffer_cell sg13g2_buf_4 -net [[$iterm getNet] getName] \
          -location [list [lindex $channel_center $best] $load_y] -buffer_name word_repeater]
        lappend planned [get_name $repeater]
      }
    }
  }
}

# The write-data bus slices in the outer channels are a full clk_fmt
# cycle from rank 1 to rank 2, so they take the long way, along the
# die's south and north edges and up the west band or the gap east of
# the SRAM column, and leave those channels to the words.
proc detour_wbus_slice {slice x} {
  global block planned
  set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
  foreach flop [[$block findRegion wbus_rank2_c$slice] getRegionInsts] {
    set data [$flop findITerm D]
    if {$data eq "NULL" || [$flop findITerm CLK] eq "NULL"} {
      continue
    }
    set chain {}
    while {1} {
      set net [$data getNet]
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {$driver eq "" || [llength $loads] != 1 || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      lappend chain [[$driver getInst] getName]
      set data [[$driver getInst] findITerm A]
    }
    if {[llength $chain] > 0} {
      remove_buffers {*}$chain
    }
    set north [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$flop getName]/D] \
      -location [list $x [expr {$die_top - 10.0}]] -buffer_name wbus_repeater]
    set south [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [get_name $north]/A] \
      -location [list $x 10.0] -buffer_name wbus_repeater]
    lappend planned [get_name $north] [get_name $south]
  }
  puts [format "place: write-data bus slice %d goes round by x = %.2f um" $slice $x]
}

set column_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_name} {
    set column_east [expr {max($column_east, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
  }
}
detour_wbus_slice 0 [expr {[lindex $partitions 0 0] / 2}]
detour_wbus_slice [expr {[llength $partitions] - 1}] [expr {$column_east + 15.0}]

detailed_placement
set_dont_touch [get_cells $planned]

estimate_parasitics -placement
buffer_ports

# A write-data bus port's buffer joins the region of the rank flop that
# it feeds or is fed by, so that legalizing does not line the buffers up
# along the die's edge beside the SRAM column.
foreach port [$block getBTerms] {
  if {![regexp {^wbus_(in|out)\[(\d+)\]$} [$port getName] -> direction bit]} {
    continue
  }
  set region [$block findRegion [format "wbus_rank%d_c%d" [expr {$direction eq "in" ? 1 : 2}] [expr {$bit / 36}]]]
  foreach iterm [[$port getNet] getITerms] {
    set buffer [$iterm getInst]
    if {[string match sg13g2_buf_* [[$buffer getMaster] getName]] && [$buffer getRegion] eq "NULL"} {
      $region addInst $buffer
    }
  }
}

repair_design -slew_margin 10 -cap_margin 10
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose

report_stage 3_place

save_stage 3_place
