# ------------------------------------------------------------
# floorplan_check.tcl   placed design against floorplan and scan targets
# ------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_views
read_db $layout_dir/$stage.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ------------------------------------------------------------
# targets
# ------------------------------------------------------------
set utilization_band {0.55 0.61}
set sram_keepout     10.0
set channel_limit    40.0
set aspect_target    1.6
set aspect_tolerance 0.01
set track_share      0.9
set rank_reach       100.0

array set top_layer_of {rdc_pair Metal4 holbeach_rdc Metal5}
array set chains_of {
  rdc_pair     {clk_smp clk_smp clk_smp clk_smp clk_ring}
  holbeach_rdc {clk_smp0 clk_smp1 clk_smp2 clk_smp3 clk_fmt clk_ring}
}

set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    incr ::failed
    puts [format "FAIL  %-28s %s" $name $detail]
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return {}
}

# Edge of a pin: west, east, south or north.
proc pin_side {name} {
  set box [pin_box $name]
  if {$box eq ""} {
    return none
  }
  lassign $box x0 y0 x1 y1
  if {$x0 <= [$::die xMin]} { return west }
  if {$x1 >= [$::die xMax]} { return east }
  if {$y0 <= [$::die yMin]} { return south }
  if {$y1 >= [$::die yMax]} { return north }
  return inside
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc sides_of {pattern side} {
  set wrong {}
  set names [ports_matching $pattern]
  foreach name $names {
    if {[pin_side $name] ne $side} {
      lappend wrong $name
    }
  }
  verdict "pins $pattern" [expr {[llength $names] > 0 && [llength $wrong] == 0}] \
    "[llength $names] on $side[expr {[llength $wrong] ? ", off: [lrange $wrong 0 3]" : ""}]"
}

proc is_filler {master} {
  return [regexp {^sg13g2_(fill|decap)} [$master getName]]
}

# ------------------------------------------------------------
# settings
# ------------------------------------------------------------
set wanted $top_layer_of($design)
set setting_top [lindex [split $::env(ROUTING_LAYERS) -] 1]
verdict "routing layers setting" [expr {$setting_top eq $wanted}] "$::env(ROUTING_LAYERS), top $wanted"

set max_layer [$block getMaxRoutingLayer]
set layer_name [[[ord::get_db_tech] findRoutingLayer $max_layer] getName]
verdict "routing layers in database" [expr {$layer_name eq $wanted}] "top $layer_name"

set high_pins 0
set wanted_level [[[ord::get_db_tech] findLayer $wanted] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $wanted_level} {
        incr high_pins
      }
    }
  }
}
verdict "signal pins at or below $wanted" [expr {$high_pins == 0}] "$high_pins above"

# ------------------------------------------------------------
# utilization
# ------------------------------------------------------------
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_filler $master]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box dx]] * [um [$box dy]]}]
  }
}
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
if {$design eq "rdc_pair"} {
  lassign $utilization_band low high
  verdict "utilization" [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% (band %.0f to %.0f%%), cells %.0f um2, core %.2f x %.2f um" [expr {100 * $utilization}] \
      [expr {100 * $low}] [expr {100 * $high}] $cell_area [um [$core dx]] [um [$core dy]]]
} else {
  puts [format "INFO  %-28s %.1f%% of the free core, cells %.0f um2, die %.2f x %.2f um" "utilization" \
    [expr {100 * $utilization}] $cell_area [um [$die dx]] [um [$die dy]]]
}

# ------------------------------------------------------------
# pins and macros of the partition
# ------------------------------------------------------------
if {$design eq "rdc_pair"} {
  sides_of afe_sample* west
  foreach pattern {trk0_word* trk1_word* quiesce* ring_* clk_* rst_* scan_* test_mode} {
    sides_of $pattern east
  }

  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set halves_ok 1
  foreach {pattern half} {afe_sample\\[\[0-5\]\\] south afe_sample\\[\[6-9\]\\] north afe_sample\\[1\[01\]\\] north
                          trk0_word* south trk1_word* north} {
    foreach name [ports_matching $pattern] {
      lassign [pin_box $name] x0 y0 x1 y1
      if {($half eq "south") != ($y1 < $middle)} {
        set halves_ok 0
      }
    }
  }
  verdict "track pins by half" $halves_ok "track 0 south, track 1 north"

  foreach track {0 1} {
    set inside 0
    set total 0
    foreach inst [$block getInsts] {
      if {![regexp "^u_trk${track}\[./\]" [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
      }
      incr total
      lassign [inst_center $inst] x y
      if {($track == 0) == ($y < $middle)} {
        incr inside
      }
    }
    set share [expr {$total ? double($inside) / $total : 0}]
    verdict "track $track flops in own half" [expr {$share >= $track_share}] \
      [format "%.1f%% of %d" [expr {100 * $share}] $total]
  }
}

# ------------------------------------------------------------
# outline, macros, channels and pins of the top
# ------------------------------------------------------------
if {$design eq "holbeach_rdc"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  verdict "outline aspect" [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] [format "%.3f" $aspect]

  set partitions {}
  set srams {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "rdc_pair"} {
      lappend partitions $inst
    } elseif {$master eq $sram_name} {
      lappend srams $inst
    }
  }
  set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]

  # keep-outs
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    foreach sram $srams {
      set box [$sram getBBox]
      set gap [expr {int($sram_keepout * $dbu) - 1}]
      if {[$cell xMax] > [$box xMin] - $gap && [$cell xMin] < [$box xMax] + $gap &&
          [$cell yMax] > [$box yMin] - $gap && [$cell yMin] < [$box yMax] + $gap} {
        incr intruders
      }
    }
    foreach partition $partitions {
      set box [$partition getBBox]
      if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
        incr intruders
      }
    }
  }
  verdict "keep-outs" [expr {$intruders == 0}] "$intruders cells within [format %.0f $sram_keepout] um of an SRAM or on a partition"

  # channels between neighbours along the row, and the SRAM column
  set widths {}
  set edge [$die xMin]
  foreach partition $partitions {
    lappend widths [um [expr {[[$partition getBBox] xMin] - $edge}]]
    set edge [[$partition getBBox] xMax]
  }
  set column [[lindex $srams 0] getBBox]
  set column_x [$column xMin]
  lappend widths [um [expr {$column_x - $edge}]]
  set east_strip_x [expr {[$die xMax] - int(100.0 * $dbu)}]
  lappend widths [um [expr {$east_strip_x - [$column xMax]}]]
  set sorted_srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $srams]
  for {set i 1} {$i + 1 < [llength $sorted_srams]} {incr i 2} {
    set below [[lindex $sorted_srams $i] getBBox]
    set above [[lindex $sorted_srams [expr {$i + 1}]] getBBox]
    lappend widths [um [expr {[$above yMin] - [$below yMax]}]]
  }
  set widest [tcl::mathfunc::max {*}$widths]
  verdict "plain channels" [expr {$widest <= $channel_limit && [tcl::mathfunc::min {*}$widths] >= 0}] \
    "[lmap w $widths {format %.2f $w}] um"

  # SRAM pair blocks
  set orient_ok 1
  set detail {}
  for {set pair 0} {$pair < 4} {incr pair} {
    set members {}
    foreach sram $srams {
      if {[clock_root [$sram findITerm A_CLK]] eq "clk_smp$pair"} {
        lappend members $sram
      }
    }
    set members [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $members]
    if {[llength $members] != 2} {
      set orient_ok 0
      continue
    }
    lassign $members even odd
    set even_box [$even getBBox]
    set odd_box [$odd getBBox]
    set channel [um [expr {[$odd_box yMin] - [$even_box yMax]}]]
    if {[$even getOrient] ne "MX" || [$odd getOrient] ne "R0" || $channel < 60 || $channel > 160} {
      set orient_ok 0
    }
    lappend detail "[$even getOrient]/[$odd getOrient] [format %.0f $channel]"
  }
  verdict "SRAM orientation" $orient_ok "pair blocks $detail (2k pins up, 2k+1 pins down, channel um)"

  # pins
  foreach pattern {afe_sample* clk_smp* afe_clk_stop*} {
    sides_of $pattern west
  }
  foreach pattern {fmt_* ring_* clk_fmt clk_ring rst_n scan_* test_mode} {
    sides_of $pattern east
  }
  sides_of wbus_in* south
  sides_of wbus_out* north
  set grouped 1
  for {set slice 0} {$slice < 4} {incr slice} {
    set x0 [[[lindex $partitions $slice] getBBox] xMax]
    set x1 [expr {$slice < 3 ? [[[lindex $partitions [expr {$slice + 1}]] getBBox] xMin] : $column_x}]
    for {set bit [expr {36 * $slice}]} {$bit < 36 * ($slice + 1)} {incr bit} {
      foreach bus {wbus_in wbus_out} {
        lassign [pin_box "$bus\[$bit\]"] px0 py0 px1 py1
        if {$px0 < $x0 || $px1 > $x1} {
          set grouped 0
        }
      }
    }
  }
  verdict "wbus pins at channels" $grouped "bits 36c to 36c+35 in the channel east of u_pair c"

  # rank flops at the channel mouths
  set far 0
  set count 0
  for {set slice 0} {$slice < 4} {incr slice} {
    set mouth_x [expr {[[[lindex $partitions $slice] getBBox] xMax] + int(20 * $dbu)}]
    foreach inst [$block getInsts] {
      if {![regexp "^u_wbus_rank(\[12\])_c${slice}\[./\]" [$inst getName] -> rank] || ![[$inst getMaster] isSequential]} {
        continue
      }
      incr count
      lassign [inst_center $inst] x y
      set mouth_y [expr {$rank == 1 ? [$die yMin] : [$die yMax]}]
      if {hypot($x - $mouth_x, $y - $mouth_y) > $rank_reach * $dbu} {
        incr far
      }
    }
  }
  verdict "wbus ranks at mouths" [expr {$count == 288 && $far == 0}] "$count flops, $far over [format %.0f $rank_reach] um from their mouth"
}

# ------------------------------------------------------------
# spare cell groups
# ------------------------------------------------------------
# The 160 MHz grade carries spare groups (spare_GG_KIND), the 136 MHz
# grade none. Each group must be whole and fixed, hold its inputs on its
# own tie cells, and the groups must reach every point of the level's
# logic area: the partition's core, or the top's east strip and pair
# block channels, which hold all of its own logic but port buffers.
array set spare_count_of {rdc_pair 16 holbeach_rdc 8}
array set spare_reach_of {rdc_pair 190.0 holbeach_rdc 360.0}
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
set spared [expr {$grade in {s160 lp}}]
set wanted_groups [expr {$spared ? $spare_count_of($design) : 0}]
set kinds {a21oi and2 flop inv_0 inv_1 mux2 nand2_0 nand2_1 nor2_0 nor2_1 o21ai or2 tie0 tie1 tie2 tie3 xor2}

array set group_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d\d)_(.+)$} [$inst getName] -> group kind]} {
    lappend group_cells($group) [list $kind $inst]
  }
}
set groups [lsort [array names group_cells]]
verdict "spare groups" [expr {[llength $groups] == $wanted_groups}] \
  "[llength $groups] groups, $wanted_groups wanted[expr {$spared ? "" : " (136 MHz grade)"}]"

if {[llength $groups] > 0} {
  set broken {}
  set loose {}
  set untied {}
  set centers {}
  foreach group $groups {
    set names [lsort [lmap item $group_cells($group) {lindex $item 0}]]
    if {$names ne $kinds} {
      lappend broken $group
    }
    set x_sum 0.0
    set y_sum 0.0
    foreach item $group_cells($group) {
      lassign $item kind inst
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend loose [$inst getName]
      }
      lassign [inst_center $inst] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      if {[string match tie* $kind]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND} ||
            [$mterm getName] in {CLK RESET_B SCE SCD}} {
          continue
        }
        set driver ""
        if {[$iterm getNet] ne "NULL"} {
          foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
              set driver [[$other getInst] getName]
            }
          }
        }
        if {![string match "spare_${group}_tie*" $driver]} {
          lappend untied "[$inst getName]/[$mterm getName]"
        }
      }
    }
    set count [llength $group_cells($group)]
    lappend centers [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
  }
  set spare_area 0.0
  foreach group $groups {
    foreach item $group_cells($group) {
      set master [[lindex $item 1] getMaster]
      set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  puts [format "INFO  %-28s %.0f um2 in %d groups, %.2f%% of the core, within the utilization above" "spare area" \
    $spare_area [llength $groups] [expr {100.0 * $spare_area / $core_area}]]
  verdict "spare group contents" [expr {[llength $broken] == 0}] \
    "[llength $kinds] cells each ($kinds)[expr {[llength $broken] ? ", groups $broken differ" : ""}]"
  verdict "spare cells fixed" [expr {[llength $loose] == 0}] \
    "[llength $loose] not fixed[expr {[llength $loose] ? ": [lrange $loose 0 3]" : ""}]"
  verdict "spare inputs on tie cells" [expr {[llength $untied] == 0}] \
    "[llength $untied] inputs elsewhere[expr {[llength $untied] ? ": [lrange $untied 0 3]" : ""}]"

  # logic area, on a 5 um grid
  set areas {}
  if {$design eq "rdc_pair"} {
    lappend areas [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  } else {
    lappend areas [list [expr {[$die xMax] - int(100.0 * $dbu)}] [$core yMin] [$core xMax] [$core yMax]]
    set spare_srams {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $sram_name} {
        lappend spare_srams $inst
      }
    }
    set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $spare_srams]
    for {set i 0} {$i + 1 < [llength $sorted]} {incr i 2} {
      set below [[lindex $sorted $i] getBBox]
      set above [[lindex $sorted [expr {$i + 1}]] getBBox]
      lappend areas [list [$below xMin] [$below yMax] [$below xMax] [$above yMin]]
    }
  }
  set reach [expr {$spare_reach_of($design) * $dbu}]
  set step [expr {int(5.0 * $dbu)}]
  set farthest 0.0
  set far_point {}
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    for {set x $x0} {$x <= $x1} {incr x $step} {
      for {set y $y0} {$y <= $y1} {incr y $step} {
        set nearest 1e12
        foreach center $centers {
          lassign $center cx cy
          set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
        }
        if {$nearest > $farthest} {
          set farthest $nearest
          set far_point [list [um $x] [um $y]]
        }
      }
    }
  }
  verdict "spare reach" [expr {$farthest <= $reach}] \
    [format "every point of %d areas within %.1f um of a group (limit %.0f um), farthest at %.1f, %.1f um" \
      [llength $areas] [um $farthest] $spare_reach_of($design) {*}$far_point]
}

# ------------------------------------------------------------
# scan chains
# ------------------------------------------------------------
# Each chain is traced from its scan_in port through buffers, scan
# flops and the chains of partitions to its scan_out port. Repair may
# have put buffers or inverter pairs on the links.
proc next_items {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $inst $pin]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set expected $chains_of($design)
set chain_ok 1
set on_chain 0
set notes {}
for {set chain 0} {$chain < [llength $expected]} {incr chain} {
  set clock [lindex $expected $chain]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    set chain_ok 0
    lappend notes "chain $chain has no scan_in"
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set last ""
  set end ""
  for {set step 0} {$step < 100000} {incr step} {
    set items [next_items $net]
    if {[llength $items] != 1} {
      lappend notes "chain $chain forks or stops after $flops flops at [$net getName]: [lmap item $items {lmap part $item {expr {[string match _* $part] ? [$part getName] : $part}}}]"
      set chain_ok 0
      break
    }
    lassign [lindex $items 0] kind object pin
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "block"} {
      set out [string map {scan_in scan_out} $pin]
      set net [[$object findITerm $out] getNet]
      set last ""
      continue
    }
    set root [clock_root [$object findITerm CLK]]
    if {$root ne $clock} {
      lappend notes "chain $chain holds a flop of $root"
      set chain_ok 0
    }
    incr flops
    set last $object
    set net [[$object findITerm Q] getNet]
  }
  incr on_chain $flops
  if {$end ne "scan_out\[$chain\]"} {
    set chain_ok 0
    lappend notes "chain $chain ends at '$end'"
  }
  if {$last ne "" && [is_first_stage $last]} {
    set chain_ok 0
    lappend notes "chain $chain ends on a synchronizer's first stage"
  }
  lappend notes "$chain:$clock:$flops"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[lsearch -exact [scan_masters] [[$inst getMaster] getName]] >= 0} {
    incr scan_flops
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[info exists scan_twin([[$inst getMaster] getName])]} {
    incr plain_flops
  }
}
verdict "scan chains" [expr {$chain_ok && $on_chain == $scan_flops && $plain_flops == 0}] \
  "[llength $expected] chains, $on_chain of $scan_flops scan flops, $plain_flops plain flops; $notes"

puts "floorplan check $design: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
