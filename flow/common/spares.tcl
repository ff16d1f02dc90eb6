# ------------------------------------------------------------
# spares.tcl   spare cell groups for metal-only changes
# ------------------------------------------------------------

# ------------------------------------------------------------
# group contents
# ------------------------------------------------------------
# Two rows of cells about a grid point. The first row holds the flop,
# the wide gates and two tie cells, the second the small gates and two
# more. Each tie cell drives at most eight inputs, the kit's fanout
# limit.
set spare_rows {
  {flop sg13g2_sdfrbpq_1} {mux2 sg13g2_mux2_1} {xor2 sg13g2_xor2_1} {tie0 sg13g2_tielo} {tie1 sg13g2_tielo}
  {nand2_0 sg13g2_nand2_1} {nand2_1 sg13g2_nand2_1} {nor2_0 sg13g2_nor2_1} {nor2_1 sg13g2_nor2_1}
  {inv_0 sg13g2_inv_1} {inv_1 sg13g2_inv_1} {and2 sg13g2_and2_1} {or2 sg13g2_or2_1}
  {a21oi sg13g2_a21oi_1} {o21ai sg13g2_o21ai_1} {tie2 sg13g2_tielo} {tie3 sg13g2_tielo}
}
set spare_first_row 5
set spare_tie_load  8

# ------------------------------------------------------------
# domain nets
# ------------------------------------------------------------
# The clock net of a domain is its port's net, which the tree builder
# buffers later. The reset net is the one that most of the domain's
# flops take on RESET_B.
proc domain_nets {clock} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock] getNet]
  array set count {}
  foreach inst [$block getInsts] {
    set reset [$inst findITerm RESET_B]
    set clock_pin [$inst findITerm CLK]
    if {$reset eq "NULL" || $clock_pin eq "NULL" || [$reset getNet] eq "NULL"} {
      continue
    }
    if {[clock_root $clock_pin] ne $clock} {
      continue
    }
    set net [$reset getNet]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr count([$net getName])
  }
  set best ""
  set most 0
  foreach name [array names count] {
    if {$count($name) > $most} {
      set best $name
      set most $count($name)
    }
  }
  if {$best eq ""} {
    error "no flop with a reset on clock $clock"
  }
  return [list $clock_net [$block findNet $best]]
}

# ------------------------------------------------------------
# rows
# ------------------------------------------------------------
# The row segment that holds the point
proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return ""
}

proc place_line {row x cells} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set start [expr {[$box xMin] + int(round(double($x - $width / 2 - [$box xMin]) / $site)) * $site}]
  if {$start < [$box xMin] || $start + $width > [$box xMax]} {
    error "spare cells do not fit in row [$row getName] at x [ord::dbu_to_microns $x] um"
  }
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $start [$box yMin]
    $inst setPlacementStatus FIRM
    incr start [[$inst getMaster] getWidth]
  }
}

# ------------------------------------------------------------
# one group
# ------------------------------------------------------------
# Cells are named spare_GG_KIND. Every gate input and the flop's data
# input are held low by the group's tie cells. The flop takes the
# domain's clock and reset nets and the scan enable, and the stitching
# stage puts it on that domain's chain.
proc add_spare_group {index x_um y_um clock} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set prefix [format "spare_%02d" $index]
  lassign [domain_nets $clock] clock_net reset_net
  set enable_net [[$block findBTerm scan_en] getNet]

  set cells {}
  foreach item $::spare_rows {
    lassign $item kind master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name"
    }
    lappend cells [odb::dbInst_create $block $master ${prefix}_$kind]
  }

  # ties
  set ties {}
  set inputs {}
  foreach inst $cells {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lappend ties $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] in {CLK RESET_B SCE SCD}} {
        continue
      }
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] > $::spare_tie_load * [llength $ties]} {
    error "$prefix has [llength $inputs] inputs for [llength $ties] tie cells"
  }
  set tie_nets {}
  foreach tie $ties {
    set net [odb::dbNet_create $block "[$tie getName]_low"]
    [$tie findITerm L_LO] connect $net
    lappend tie_nets $net
  }
  set count 0
  foreach iterm $inputs {
    $iterm connect [lindex $tie_nets [expr {$count / $::spare_tie_load}]]
    incr count
  }

  # flop
  set flop [$block findInst ${prefix}_flop]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm RESET_B] connect $reset_net
  [$flop findITerm SCE] connect $enable_net

  # place
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {int(round($x_um * $dbu))}]
  set y [expr {int(round($y_um * $dbu))}]
  set row [row_at $x $y]
  if {$row eq ""} {
    error "$prefix: no row at $x_um, $y_um um"
  }
  set next [row_at $x [expr {[[$row getBBox] yMax] + 1}]]
  if {$next eq ""} {
    error "$prefix: no row above $x_um, $y_um um"
  }
  place_line $row $x [lrange $cells 0 [expr {$::spare_first_row - 1}]]
  place_line $next $x [lrange $cells $::spare_first_row end]

  foreach inst $cells {
    if {$inst ne $flop} {
      $inst setDoNotTouch 1
    }
  }
  puts [format "spares: %s at %.2f, %.2f um on %s, reset %s, %d inputs on %d tie cells" \
    $prefix $x_um $y_um $clock [$reset_net getName] [llength $inputs] [llength $ties]]
  return $cells
}
