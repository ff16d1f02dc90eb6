# ------------------------------------------------------------
# antenna.tcl   pin antenna areas of a block abstract
# ------------------------------------------------------------

# Gate and diffusion area behind each signal pin of the loaded block,
# summed over the cell pins on the pin's net, with the pin's layer.
# Inputs count their gate area, outputs and diodes their diffusion.
proc block_pin_antennas {} {
  set areas {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      foreach entry [$mterm getDiffArea] {
        set diffusion [expr {$diffusion + [lindex $entry 0]}]
      }
      if {[$mterm hasDefaultAntennaModel]} {
        foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
          set gate [expr {$gate + [lindex $entry 0]}]
        }
      }
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    dict set areas [$bterm getName] [list $gate $diffusion [[$box getTechLayer] getName]]
  }
  return $areas
}

# Adds ANTENNAGATEAREA and ANTENNADIFFAREA ahead of the first PORT of
# each pin of a LEF abstract. A writer may give a value per layer, each
# counting the cells joined up to that layer, so the largest is the
# pin's whole area and must agree with the sum within 0.001 um2.
proc add_pin_antennas {lef_file} {
  set areas [block_pin_antennas]
  set channel [open $lef_file]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel

  set output {}
  set pin ""
  set added 0
  set matched 0
  set faults {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      set given {}
      set model 0
      set written 0
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne ""} {
      if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind value]} {
        set before [expr {[dict exists $given $kind] ? [dict get $given $kind] : 0.0}]
        dict set given $kind [expr {max($before, $value)}]
      } elseif {[regexp {^\s*ANTENNAMODEL\M} $line]} {
        set model 1
      } elseif {[regexp {^\s*PORT\s*$} $line] && !$written && [dict exists $areas $pin]} {
        lassign [dict get $areas $pin] gate diffusion layer
        foreach {kind value} [list DIFF $diffusion GATE $gate] {
          if {$value <= 0.0 && ![dict exists $given $kind]} {
            continue
          }
          if {[dict exists $given $kind]} {
            if {abs([dict get $given $kind] - $value) > 0.001} {
              lappend faults [format "%s %s area %.4f in the abstract, %.4f from its cells" \
                $pin [string tolower $kind] [dict get $given $kind] $value]
            } else {
              incr matched
            }
            continue
          }
          if {$kind eq "GATE" && !$model} {
            lappend output "    ANTENNAMODEL OXIDE1 ;"
          }
          lappend output [format "    ANTENNA%sAREA %.4f LAYER %s ;" $kind $value $layer]
          incr added
        }
        set written 1
      }
    }
    lappend output $line
  }

  set channel [open $lef_file w]
  puts $channel [join $output "\n"]
  close $channel
  puts "antenna: [dict size $areas] signal pins, $added areas added, $matched given by the abstract writer and matched"
  foreach fault $faults {
    puts "antenna: $fault"
  }
  if {[llength $faults]} {
    error "antenna: [llength $faults] pin areas disagree with the cells behind them"
  }
}
