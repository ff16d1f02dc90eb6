# ------------------------------------------------------------
# views_check.tcl   holbeach_rdc hand-off views against its layout
# ------------------------------------------------------------

# ------------------------------------------------------------
# inputs
# ------------------------------------------------------------
set kit_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set report_dir  $::env(CHECK_DIR)
set top_dir     $::env(TOP_HANDOFF)
set pair_dir    $::env(PAIR_HANDOFF)
set top_def     $::env(TOP_DEF)
set top_lef     [expr {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF) ne "" ? $::env(VIEWS_LEF) : "$top_dir/holbeach_rdc.lef"}]
set script      [file normalize [info script]]
set sram_name   RM_IHPSG13_2P_256x32_c2_bm_bist

array set cell_corner {
  slow sg13g2_stdcell_slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set sram_corner {
  slow slow_1p08V_125C
  fast fast_1p32V_m55C
}
array set spef_name {
  slow slow_rcmax
  fast fast_rcmin
}
foreach corner {slow fast} {
  set name VIEWS_[string toupper $corner]_LIB
  set view_lib($corner) [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : "$top_dir/holbeach_rdc_$corner.lib"}]
}

# Bounds on the difference in port slack between views and flat timing
# (ns). The views are written by the layout's timer and read here by
# another, which alone moves a port by some ps, so the bounds leave
# room for that and stay well inside the top's port margins.
array set tolerance {
  setup 0.025
  hold  0.015
}

proc save_result {name result} {
  set channel [open $::report_dir/$name.result w]
  puts $channel $result
  close $channel
}

proc need {files} {
  foreach file $files {
    if {![file readable $file]} {
      error "missing $file"
    }
  }
}

# ------------------------------------------------------------
# LEF against DEF
# ------------------------------------------------------------
# The abstract is read as a library cell beside the layout it was made
# from: size against die, and each pin's direction, use and shapes.
proc lef_session {} {
  global kit_dir sram_name pair_dir top_lef top_def
  need [list $top_lef $top_def $pair_dir/rdc_pair.lef]
  read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit_dir/sg13g2_sram/lef/$sram_name.lef
  read_lef $pair_dir/rdc_pair.lef
  read_lef $top_lef
  read_def $top_def

  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster holbeach_rdc]
  if {$master eq "NULL"} {
    error "$top_lef holds no macro holbeach_rdc"
  }
  set die [$block getDieArea]
  set faults {}
  if {[$die xMin] != 0 || [$die yMin] != 0 || [$die dx] != [$master getWidth] || [$die dy] != [$master getHeight]} {
    lappend faults [format "size %.3f x %.3f um, die %.3f x %.3f um from (%.3f, %.3f)" \
      [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
      [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
      [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]]]
  }

  set lef_pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort -unique $shapes]]
  }
  set def_pins {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set def_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort -unique $shapes]]
  }

  foreach name [lsort [dict keys $def_pins]] {
    if {![dict exists $lef_pins $name]} {
      lappend faults "pin $name is in the DEF, not in the LEF"
      continue
    }
    lassign [dict get $def_pins $name] def_direction def_use def_shapes
    lassign [dict get $lef_pins $name] lef_direction lef_use lef_shapes
    if {$def_direction ne $lef_direction || $def_use ne $lef_use} {
      lappend faults "pin $name is $lef_direction $lef_use in the LEF, $def_direction $def_use in the DEF"
    }
    if {$def_shapes ne $lef_shapes} {
      lappend faults "pin $name has [llength $lef_shapes] shapes in the LEF and [llength $def_shapes] in the DEF, not the same"
    }
  }
  foreach name [lsort [dict keys $lef_pins]] {
    if {![dict exists $def_pins $name]} {
      lappend faults "pin $name is in the LEF, not in the DEF"
    }
  }

  save_result lef [list size [format "%.3f x %.3f" [ord::dbu_to_microns [$master getWidth]] \
    [ord::dbu_to_microns [$master getHeight]]] die [format "%.3f x %.3f" [ord::dbu_to_microns [$die dx]] \
    [ord::dbu_to_microns [$die dy]]] lef_pins [dict size $lef_pins] def_pins [dict size $def_pins] faults $faults]
}

# ------------------------------------------------------------
# port timing at one corner
# ------------------------------------------------------------
# Both sides are timed with the same constraints: the hand-off SDC's
# clocks, case analysis, loads and derates, with every port delay set
# to 0 against the port's own clock and without exceptions or
# uncertainty. Each port's slack is then the room it leaves in one
# period, which the views must reproduce. The ports are timed first
# with ideal inputs, as the views were written, then once more behind
# the SDC's driving cells.
proc comparison_constraints {sdc_file} {
  set channel [open $sdc_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set drivers {}
  set delays {}
  foreach line $lines {
    if {[regexp {^(create_clock|set_case_analysis|set_load|set_timing_derate)\M} $line]} {
      lappend kept $line
    } elseif {[regexp {^set_driving_cell\M} $line]} {
      lappend drivers $line
    } elseif {[regexp {^set_(input|output)_delay\M} $line]} {
      if {![regexp {^set_(input|output)_delay\s.*-clock \[get_clocks \{([^\}]+)\}\].*-(min|max)\s.*\[get_ports \{([^\}]+)\}\]\s*$} \
          $line -> direction clock side port]} {
        error "port delay not understood: $line"
      }
      lappend kept "set_${direction}_delay 0 -clock [list $clock] -$side -add_delay \[get_ports [list $port]\]"
      dict set delays $port [list $direction $clock]
    }
  }
  lappend kept "set_propagated_clock \[all_clocks\]"
  return [list [join $kept "\n"] [join $drivers "\n"] $delays]
}

proc port_slack {from to delay} {
  set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return -
  }
  return [format %.4f [get_property [lindex $paths 0] slack]]
}

proc port_slacks {delays} {
  set slacks {}
  dict for {port entry} $delays {
    lassign $entry direction clock
    set object [get_ports $port]
    if {$direction eq "input"} {
      set from $object
      set to [get_clocks $clock]
    } else {
      set from [get_clocks $clock]
      set to $object
    }
    dict set slacks $port [list $direction $clock [port_slack $from $to max] [port_slack $from $to min]]
  }
  return $slacks
}

proc write_lines {file text} {
  set channel [open $file w]
  puts $channel $text
  close $channel
}

proc timing_session {side corner} {
  global kit_dir top_dir pair_dir cell_corner sram_corner sram_name spef_name view_lib report_dir
  set top_sdc $top_dir/holbeach_rdc.func.sdc
  set top_netlist $top_dir/holbeach_rdc.v
  need [list $top_sdc $top_netlist]
  lassign [comparison_constraints $top_sdc] constraints drivers delays

  read_liberty $kit_dir/sg13g2_stdcell/lib/$cell_corner($corner).lib
  read_liberty $kit_dir/sg13g2_sram/lib/${sram_name}_$sram_corner($corner).lib
  if {$side eq "flat"} {
    set pair_netlist $pair_dir/rdc_pair.v
    set top_spef  $top_dir/holbeach_rdc_$spef_name($corner).spef
    set pair_spef $pair_dir/rdc_pair_$spef_name($corner).spef
    need [list $pair_netlist $top_spef $pair_spef]
    read_verilog $pair_netlist
    read_verilog $top_netlist
    link_design holbeach_rdc
    read_spef $top_spef
    foreach partition [get_cells * -filter "ref_name == rdc_pair"] {
      read_spef -path [get_full_name $partition] $pair_spef
    }
  } else {
    # The view stands alone in a wrapper with the layout's ports.
    need [list $view_lib($corner)]
    read_liberty $view_lib($corner)
    set wrapper $report_dir/holbeach_rdc_wrapper.v
    write_wrapper $top_netlist $wrapper
    read_verilog $wrapper
    link_design holbeach_rdc_wrapper
  }

  write_lines $report_dir/comparison_$corner.sdc $constraints
  write_lines $report_dir/drivers.sdc $drivers
  read_sdc $report_dir/comparison_$corner.sdc
  set ideal [port_slacks $delays]
  read_sdc $report_dir/drivers.sdc
  save_result ${side}_$corner [list ideal $ideal driven [port_slacks $delays]]
}

# Module of the layout's ports around one instance of its view.
proc write_wrapper {netlist wrapper} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set ports {}
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9:]+\]\s*)?(\S+);} $line -> direction range name]} {
      lappend ports $name
      lappend lines "  $direction $range$name;"
    }
  }
  if {[llength $ports] == 0} {
    error "no port declarations in $netlist"
  }
  set channel [open $wrapper w]
  puts $channel "module holbeach_rdc_wrapper ([join $ports {, }]);"
  puts $channel [join $lines "\n"]
  puts $channel "  holbeach_rdc u_view ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
  puts $channel "endmodule"
  close $channel
}

if {[info exists ::env(VIEWS_SESSION)]} {
  if {[catch {
    if {$::env(VIEWS_SESSION) eq "lef"} {
      lef_session
    } else {
      timing_session {*}$::env(VIEWS_SESSION)
    }
  } message]} {
    puts "session failed: $message"
    exit 1
  }
  exit 0
}

# ------------------------------------------------------------
# sessions
# ------------------------------------------------------------
set sta_program      [expr {[info exists ::env(STA)] ? $::env(STA) : "sta"}]
set openroad_program [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
set threads          [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set sessions [list [list lef $openroad_program lef]]
foreach corner {slow fast} {
  foreach side {flat view} {
    lappend sessions [list ${side}_$corner $sta_program [list $side $corner]]
  }
}

file mkdir $report_dir
set broken {}
array set results {}
foreach session $sessions {
  lassign $session name program arguments
  file delete -force $report_dir/$name.result
  set ::env(VIEWS_SESSION) $arguments
  set start [clock seconds]
  set failed [catch {exec $program -threads $threads -no_splash -exit $script >& $report_dir/$name.log} message]
  unset ::env(VIEWS_SESSION)
  puts [format "%-10s %4d s" $name [expr {[clock seconds] - $start}]]
  if {$failed || ![file readable $report_dir/$name.result]} {
    lappend broken "$name did not run: see $report_dir/$name.log"
    continue
  }
  set channel [open $report_dir/$name.result]
  set results($name) [string trim [read $channel]]
  close $channel
}
puts ""

# ------------------------------------------------------------
# clocks of the hand-off SDC
# ------------------------------------------------------------
# Functional mode has a clock on each of the six clock ports, and shift
# mode one test clock on all six.
proc sdc_clocks {sdc_file} {
  if {![file readable $sdc_file]} {
    return {}
  }
  set channel [open $sdc_file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set clocks {}
  foreach line [split $text "\n"] {
    if {[regexp {^create_clock -name (\S+)} $line -> name]} {
      dict set clocks $name [lsort [regexp -all -inline {get_ports \{[^\}]+\}} $line]]
    }
  }
  return $clocks
}

set clock_ports {clk_fmt clk_ring clk_smp0 clk_smp1 clk_smp2 clk_smp3}
set func_clocks [sdc_clocks $top_dir/holbeach_rdc.func.sdc]
set shift_clocks [sdc_clocks $top_dir/holbeach_rdc.shift.sdc]
set shift_ports [expr {[dict exists $shift_clocks clk_test] ? [dict get $shift_clocks clk_test] : {}}]
if {[lsort [dict keys $func_clocks]] ne $clock_ports} {
  lappend broken "func SDC has the clocks [lsort [dict keys $func_clocks]], not $clock_ports"
}
if {[dict size $shift_clocks] != 1 || [llength $shift_ports] != 6} {
  lappend broken "shift SDC has the clocks [dict keys $shift_clocks], clk_test on [llength $shift_ports] ports, not one on six"
}

# ------------------------------------------------------------
# report
# ------------------------------------------------------------
set report [open $report_dir/views_check.rpt w]
proc say {text} {
  puts $text
  puts $::report $text
}

say "Views of holbeach_rdc: $top_lef"
say "  against $top_def"
say "SDC clocks, func: [lsort [dict keys $func_clocks]]; shift: [dict keys $shift_clocks] on [llength $shift_ports] ports"
if {[info exists results(lef)]} {
  set lef $results(lef)
  say [format "LEF size %s um, die %s um; pins %d in the LEF, %d in the DEF" \
    [dict get $lef size] [dict get $lef die] [dict get $lef lef_pins] [dict get $lef def_pins]]
  foreach fault [dict get $lef faults] {
    lappend broken "LEF $fault"
  }
}
say ""

# Port by port, the difference is view minus flat, so that above 0 the
# view is optimistic. Returns the corner's summary row and its port
# rows; with judged set, each port beyond tolerance is a finding.
proc compare_ports {corner flat view judged} {
  global tolerance broken
  set rows {}
  foreach check {setup hold} {
    set worst($check) {}
    set largest($check) {0 -}
  }
  dict for {port entry} $flat {
    if {![dict exists $view $port]} {
      lappend broken "$corner $port is timed flat but has no pin in the view"
      continue
    }
    set other [dict get $view $port]
    set line [format "%-6s %-24s %-6s %-9s" $corner $port [lindex $entry 0] [lindex $entry 1]]
    foreach check {setup hold} index {2 3} {
      set flat_slack [lindex $entry $index]
      set view_slack [lindex $other $index]
      if {$flat_slack eq "-" && $view_slack eq "-"} {
        append line [format " %9s %9s %9s" - - -]
        continue
      }
      if {$flat_slack eq "-" || $view_slack eq "-"} {
        lappend broken "$corner $port $check is timed on one side only (flat $flat_slack, view $view_slack)"
        append line [format " %9s %9s %9s" $flat_slack $view_slack -]
        continue
      }
      set difference [expr {$view_slack - $flat_slack}]
      append line [format " %9.4f %9.4f %+9.4f" $flat_slack $view_slack $difference]
      foreach {slot value} [list flat $flat_slack view $view_slack] {
        if {![dict exists $worst($check) $slot] || $value < [dict get $worst($check) $slot]} {
          dict set worst($check) $slot $value
        }
      }
      if {abs($difference) > abs([lindex $largest($check) 0])} {
        set largest($check) [list $difference $port]
      }
      if {$judged && abs($difference) > $tolerance($check)} {
        lappend broken [format "%s %s %s: view %.4f ns, flat %.4f ns, %+.4f ns beyond %.3f" \
          $corner $port $check $view_slack $flat_slack $difference $tolerance($check)]
      }
    }
    lappend rows $line
  }
  if {[llength $rows] == 0} {
    lappend broken "$corner no port compared"
    return [list {} {}]
  }
  set cells [list $corner [llength $rows]]
  foreach check {setup hold} {
    lappend cells [dict get $worst($check) flat] [dict get $worst($check) view] \
      [expr {[dict get $worst($check) view] - [dict get $worst($check) flat]}] \
      [format "%+.4f %s" {*}$largest($check)]
  }
  return [list [format "%-6s %5d %10.4f %10.4f %+10.4f %-28s %10.4f %10.4f %+10.4f %-28s" {*}$cells] $rows]
}

set header [format "%-6s %5s %10s %10s %10s %-28s %10s %10s %10s %-28s" corner ports "setup flat" "setup view" \
  difference "largest setup difference" "hold flat" "hold view" difference "largest hold difference"]
set rows {}
foreach inputs {ideal driven} {
  if {$inputs eq "ideal"} {
    say "Worst port slack with port delays of 0 and ideal inputs (ns), views against flat timing,"
    say "judged port by port within $tolerance(setup) ns for setup and $tolerance(hold) ns for hold:"
  } else {
    say "The same behind the SDC's driving cells, for information, not judged:"
  }
  say $header
  foreach corner {slow fast} {
    if {![info exists results(flat_$corner)] || ![info exists results(view_$corner)]} {
      continue
    }
    lassign [compare_ports $corner [dict get $results(flat_$corner) $inputs] \
      [dict get $results(view_$corner) $inputs] [expr {$inputs eq "ideal"}]] summary corner_rows
    say $summary
    if {$inputs eq "ideal"} {
      lappend rows {*}$corner_rows
    }
  }
  say ""
}
say "Each port with ideal inputs: slack flat, from the view and their difference (ns):"
say [format "%-6s %-24s %-6s %-9s %9s %9s %9s %9s %9s %9s" corner port side clock \
  "setup" "view" "diff" "hold" "view" "diff"]
foreach row $rows {
  say $row
}
say ""

foreach item $broken {
  say "FAIL  $item"
}
if {[llength $broken]} {
  say "views check: FAIL  [llength $broken] findings, report in $report_dir/views_check.rpt"
  close $report
  exit 1
}
say "views check: PASS  LEF and DEF agree, SDC clocks complete, port slack within tolerance at slow and fast"
close $report
exit 0
