# ------------------------------------------------------------
# checks.tcl   constraint, macro and supply checks
# ------------------------------------------------------------

# Reads the constraints and counts the objects they name that do not
# exist, since the reader only warns of them.
proc read_constraints_checked {} {
  utl::teeStringBegin
  read_constraints
  set text [utl::teeStringEnd]
  set misses 0
  set previous ""
  foreach line [split $text "\n"] {
    if {[regexp {not found} $line] || ([regexp {does nothing} $line] && ![regexp {not found} $previous])} {
      incr misses
    }
    set previous $line
  }
  return $misses
}

# The check lists some endpoints whose only path is bounded by a
# set_max_delay from an input without an arrival, which is timed all
# the same: an endpoint with a finite slack counts as constrained.
proc endpoint_slack {name} {
  set objects [get_pins -quiet $name]
  if {[llength $objects] == 0} {
    set objects [get_ports -quiet $name]
  }
  if {[llength $objects] != 1} {
    return ""
  }
  return [get_property $objects slack_max]
}

proc count_unconstrained {{open_scan_inputs 0}} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set text [utl::redirectStringEnd]
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} {
      continue
    }
    if {$open_scan_inputs && [string match */SCD $pin]} {
      continue
    }
    set slack [endpoint_slack $pin]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      continue
    }
    if {$count < 20} {
      puts "check: unconstrained or unclocked $pin"
    }
    incr count
  }
  return $count
}

# Blocks must be fixed, inside the core, on the manufacturing grid and
# apart from each other.
proc count_illegal_macros {} {
  set block [ord::get_db_block]
  set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
  if {$grid < 1} {
    set grid 1
  }
  set core [$block getCoreArea]
  set macros {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "check: macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "check: macro $name lies outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "check: macro $name is off the manufacturing grid"
      incr faults
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "check: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        incr faults
      }
    }
  }
  return $faults
}

# Every supply pin of every instance must be on a supply net of its kind.
proc count_open_supplies {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$faults < 20} {
          puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
        incr faults
      }
    }
  }
  return $faults
}

proc report_design_checks {sdc_misses {open_scan_inputs 0}} {
  set results [list \
    "constraints that match nothing" $sdc_misses \
    "unconstrained endpoints"        [count_unconstrained $open_scan_inputs] \
    "illegal macros"                 [count_illegal_macros] \
    "open supply pins"               [count_open_supplies]]
  set failed 0
  foreach {what count} $results {
    puts [format "check: %-32s %d" $what $count]
    if {$count > 0} {
      set failed 1
    }
  }
  return $failed
}
