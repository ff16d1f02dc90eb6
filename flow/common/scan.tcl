# ------------------------------------------------------------
# scan.tcl   scan flop swap and chain stitching
# ------------------------------------------------------------

array set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc scan_masters {} {
  set names {}
  foreach {plain scan} [array get ::scan_twin] {
    lappend names $scan
  }
  return [lsort -unique $names]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc rewire {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# ------------------------------------------------------------
# swap
# ------------------------------------------------------------
# Swaps every plain flop for its scan twin, in place, with SCE on
# scan_en. The twins have more pins, so each flop is made anew under its
# own name, with its nets, place and region.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists ::scan_twin($master_name)]} {
      continue
    }
    set twin [$db findMaster $::scan_twin($master_name)]
    set name [$inst getName]
    set region [$inst getRegion]
    set status [$inst getPlacementStatus]
    lassign [$inst getOrigin] x y
    set orient [$inst getOrient]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable_net
    if {$region ne "NULL"} {
      $region addInst $scan
    }
    if {$status ne "NONE"} {
      $scan setOrient $orient
      $scan setOrigin $x $y
      $scan setPlacementStatus $status
    }
    incr count
  }
  puts "scan: $count flops swapped"
  return $count
}

# ------------------------------------------------------------
# clock domains
# ------------------------------------------------------------
# Follows a clock pin back through buffers, inverters and clock gates
# to the port or block pin that feeds it.
proc clock_root {iterm} {
  for {set hop 0} {$hop < 64} {incr hop} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set next ""
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set next $candidate
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Scan flops grouped by the port of their clock.
proc scan_flops_by_clock {} {
  array set domain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact [scan_masters] [[$inst getMaster] getName]] < 0} {
      continue
    }
    lappend domain([clock_root [$inst findITerm CLK]]) $inst
  }
  return [array get domain]
}

# A flop whose D comes straight from a port or from a flop of another
# clock is the first stage of a synchronizer.
proc is_first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  set own [clock_root [$inst findITerm CLK]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set clock_pin [[$iterm getInst] findITerm CLK]
    if {$clock_pin ne "NULL" && [[$iterm getInst] findITerm D] ne "NULL"} {
      return [expr {[clock_root $clock_pin] ne $own}]
    }
  }
  return 0
}

# ------------------------------------------------------------
# order
# ------------------------------------------------------------
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits flops into count chains by y, and orders each as a serpentine
# over an even number of stripes, so that a chain starts and ends on the
# same side.
proc order_chains {flops count stripe_height} {
  set keyed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend keyed [list $y $x $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set total [llength $keyed]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $keyed $first $last]
    if {[llength $members] == 0} {
      lappend chains {}
      continue
    }
    set y_low  [lindex $members 0 0]
    set y_high [lindex $members end 0]
    set stripes [expr {max(2, 2 * int(ceil(($y_high - $y_low + 1) / (2.0 * $stripe_height))))}]
    set pitch [expr {($y_high - $y_low + 1.0) / $stripes}]
    set rows {}
    foreach member $members {
      lassign $member y x inst
      set stripe [expr {min($stripes - 1, int(($y - $y_low) / $pitch))}]
      set key [expr {$stripe % 2 == 0 ? -$x : $x}]
      lappend rows [list $stripe $key $inst]
    }
    set ordered {}
    foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
      lappend ordered [lindex $row 2]
    }
    lappend chains [move_first_stage_off_end $ordered]
  }
  return $chains
}

proc move_first_stage_off_end {chain} {
  if {[llength $chain] < 2 || ![is_first_stage [lindex $chain end]]} {
    return $chain
  }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    if {![is_first_stage [lindex $chain $index]]} {
      set member [lindex $chain $index]
      set chain [lreplace $chain $index $index]
      return [linsert $chain end $member]
    }
  }
  error "chain holds only synchronizer first stages"
}

# ------------------------------------------------------------
# stitch
# ------------------------------------------------------------
# Drives the output port from net, through the buffer that held it low
# where there is one, and removes tie cells left without loads.
proc drive_port {port net} {
  set port_net [port_net $port]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    rewire [[$driver getInst] findITerm A] $net
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set bterm [[ord::get_db_block] findBTerm $port]
    $bterm disconnect
    $bterm connect $net
    if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
      odb::dbNet_destroy $port_net
    }
  }
}

proc remove_idle_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $name]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set used 1
        }
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# Links one chain. Items are scan flops or {INSTANCE IN_PIN OUT_PIN}
# triples for the chains of a hardened block.
proc stitch_chain {scan_in items scan_out} {
  set net [port_net $scan_in]
  foreach item $items {
    if {[llength $item] == 3} {
      lassign $item inst in_pin out_pin
      rewire [$inst findITerm $in_pin] $net
      set net [output_net $inst $out_pin]
    } else {
      rewire [$item findITerm SCD] $net
      set net [output_net $item Q]
    }
  }
  drive_port $scan_out $net
}

proc report_chain {index scan_in items scan_out} {
  set flops 0
  set blocks 0
  foreach item $items {
    if {[llength $item] == 3} {
      incr blocks
    } else {
      incr flops
    }
  }
  puts [format "scan: chain %d  %-12s %-13s %6d flops %2d block chains" $index $scan_in $scan_out $flops $blocks]
}
