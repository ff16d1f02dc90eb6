# ------------------------------------------------------------
# flat_timing.tcl   holbeach_rdc timed flat with its partitions
# ------------------------------------------------------------

# ------------------------------------------------------------
# inputs
# ------------------------------------------------------------
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The cells' Liberty: the kit's, or another revision's folder (the one
# that the sign-off command reads) where FLAT_CELL_LIB_DIR names it.
set cell_lib_dir [expr {[info exists ::env(FLAT_CELL_LIB_DIR)] && $::env(FLAT_CELL_LIB_DIR) ne "" ? \
                   $::env(FLAT_CELL_LIB_DIR) : "$kit_dir/sg13g2_stdcell/lib"}]
set report_dir   $::env(CHECK_DIR)
set top_netlist  $::env(TOP_FINAL_NETLIST)
set pair_netlist $::env(PAIR_FINAL_NETLIST)
set top_spef_dir $::env(TOP_SPEF_DIR)
set pair_spef_dir $::env(PAIR_SPEF_DIR)
set case_file    [expr {[info exists ::env(FLAT_CASE)] ? $::env(FLAT_CASE) : ""}]
set checks       [expr {[info exists ::env(FLAT_CHECKS)] ? $::env(FLAT_CHECKS) : "timing clocks utilization"}]
set modes        [expr {[info exists ::env(FLAT_MODES)] ? $::env(FLAT_MODES) : "func shift capture"}]
set corners      [expr {[info exists ::env(FLAT_CORNERS)] ? $::env(FLAT_CORNERS) : "slow fast"}]

array set mode_sdc [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC) capture $::env(CAPTURE_SDC)]

array set corner_name {
  slow  slow_1p08V_125C
  fast  fast_1p32V_m40C
}
array set sram_corner {
  slow  slow_1p08V_125C
  fast  fast_1p32V_m55C
}

set sram_name  RM_IHPSG13_2P_256x32_c2_bm_bist
set synchronizer_pattern {^u_reset_ctrl\..*sync\.chain_q\[[0-9]+\]}
set script     [file normalize [info script]]

# ------------------------------------------------------------
# one session: a mode at a corner, or one level's utilization
# ------------------------------------------------------------
proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

proc save_result {name result} {
  set channel [open $::report_dir/$name.result w]
  puts $channel $result
  close $channel
}

# Worst slack on the given pins, with the pins that no check ends on.
# Synchronizer stages take the raw reset, which is asynchronous by
# design, so they need no removal check.
proc endpoint_checks {pins delay} {
  set paths [find_timing_paths -to $pins -path_delay $delay -endpoint_path_count 1 \
    -group_path_count [llength $pins] -unique_paths_to_endpoint]
  set worst ""
  array set ended {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_path $path
    }
    set ended([get_full_name [get_property $path endpoint]]) 1
  }
  set raw 0
  set missing {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[info exists ended($name)]} {
      continue
    }
    if {[regexp $::synchronizer_pattern $name]} {
      incr raw
    } else {
      lappend missing $name
    }
  }
  if {$worst eq ""} {
    return [list - $raw $missing -]
  }
  set text "[get_full_name [get_property $worst_path startpoint]] to [get_full_name [get_property $worst_path endpoint]]"
  return [list [format %.3f $worst] $raw $missing $text]
}

proc time_session {mode corner parts} {
  global kit_dir report_dir top_netlist pair_netlist top_spef_dir pair_spef_dir
  global case_file mode_sdc corner_name sram_corner sram_name cell_lib_dir
  set name ${mode}_$corner
  set top_spef  $top_spef_dir/$corner_name($corner).spef
  set pair_spef $pair_spef_dir/$corner_name($corner).spef
  set cell_lib $cell_lib_dir/sg13g2_stdcell_$corner_name($corner).lib
  foreach file [list $top_netlist $pair_netlist $mode_sdc($mode) $top_spef $pair_spef $cell_lib] {
    if {![file readable $file]} {
      error "missing $file"
    }
  }

  read_liberty $cell_lib
  read_liberty $kit_dir/sg13g2_sram/lib/${sram_name}_$sram_corner($corner).lib
  read_verilog $pair_netlist
  read_verilog $top_netlist
  link_design holbeach_rdc
  set partitions [lsort [lmap cell [get_cells * -filter "ref_name == rdc_pair"] {get_full_name $cell}]]
  if {[llength $partitions] != 4} {
    error "[llength $partitions] partitions linked, not 4"
  }

  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path $partition $pair_spef
  }

  # The port budgets count from the mean register arrival, which the
  # constraints measure only once the tree is marked as built.
  set ::clock_tree_built 1
  read_sdc $mode_sdc($mode)
  if {$mode eq "func"} {
    # The partition bounds its own clk_ring to clk_smp crossings by one
    # sample period. The top's constraints end at the partition pins, so
    # that bound is restated here on each copy's sample clock.
    foreach k {0 1 2 3} {
      set_max_delay 7.35 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_smp$k]
      set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_smp$k]
    }
  }
  if {$case_file ne ""} {
    source $case_file
  }
  set_propagated_clock [all_clocks]

  # Drivers left without parasitics, other than unused SRAM outputs
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated 0
  set partial 0
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found [0-9]+ unannotated} $line]} {
      set section full
    } elseif {[regexp {^Found ([0-9]+) partially} $line -> count]} {
      set section partial
      set partial $count
    } elseif {$section eq "full" && [string trim $line] ne ""} {
      set pin [sta::find_pin [string trim $line]]
      if {$pin eq "NULL" || ([$pin net] ne "NULL" && [llength [sta::net_load_pins [$pin net]]] > 0)} {
        incr unannotated
      }
    }
  }
  if {$section ne "partial"} {
    error "parasitic annotation report not understood"
  }

  set result [list mode $mode corner $corner unannotated $unannotated partial $partial]
  set report ""

  if {"timing" in $parts} {
    dict set result setup_wns [ns [sta::worst_slack_cmd max]]
    dict set result setup_tns [ns [sta::total_negative_slack_cmd max]]
    dict set result setup_fails [sta::endpoint_violation_count max]
    dict set result hold_wns [ns [sta::worst_slack_cmd min]]
    dict set result hold_tns [ns [sta::total_negative_slack_cmd min]]
    dict set result hold_fails [sta::endpoint_violation_count min]

    # While the chains shift, a scan flop takes SCD, and the hold of its D
    # pin matters only in a capture cycle, which the capture mode times
    # with the skew allowed between the clock ports. Here those pins are
    # reported apart, and every other endpoint is judged.
    if {$mode eq "shift"} {
      set capture_pins {}
      foreach register [all_registers -cells] {
        set enable [get_pins -quiet [get_full_name $register]/SCE]
        set data [get_pins -quiet [get_full_name $register]/D]
        if {$enable ne "" && $data ne "" && [sta::pin_sim_logic_value $enable] eq "1"} {
          lappend capture_pins $data
        }
      }
      if {[llength $capture_pins] == 0} {
        error "no scan flop found with its enable held at 1"
      }
      set capture_paths [find_timing_paths -to $capture_pins -path_delay min -group_path_count 1]
      set capture_worst [get_property [lindex $capture_paths 0] slack]
      dict set result capture_hold_wns [format %.3f $capture_worst]
      dict set result capture_hold_pin [get_full_name [get_property [lindex $capture_paths 0] endpoint]]
      array set is_capture {}
      foreach pin $capture_pins {
        set is_capture([get_full_name $pin]) 1
      }
      set shift_worst ""
      foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1] {
        if {[info exists is_capture([get_full_name [get_property $path endpoint]])]} {
          continue
        }
        set slack [get_property $path slack]
        if {$shift_worst eq "" || $slack < $shift_worst} {
          set shift_worst $slack
        }
      }
      if {$shift_worst eq ""} {
        error "no shift path found outside the scan flops' data pins"
      }
      dict set result hold_wns [format %.3f $shift_worst]
      dict set result hold_fails [expr {$shift_worst < 0 ? "some" : 0}]
      dict set result hold_tns -
    }

    # In capture mode every endpoint is judged. The thinnest hold paths
    # are listed with their launch and capture clocks, so that each miss
    # can be traced to the trees it runs between.
    if {$mode eq "capture"} {
      set listed 0
      set channel [open $report_dir/${name}_hold_endpoints.txt w]
      puts $channel "# slack launch capture startpoint endpoint, hold below 0.3 ns"
      foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max 0.3 -sort_by_slack] {
        set start [get_property $path startpoint]
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        puts $channel [format "%7.3f %-14s %-14s %s %s" [get_property $path slack] \
          [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}] \
          [get_full_name $start] [get_full_name [get_property $path endpoint]]]
        incr listed
      }
      close $channel
      dict set result hold_listed $listed
    }

    # Every reset pin that is not held by case analysis must carry a
    # recovery and a removal check.
    set reset_ports {}
    foreach cell [get_lib_cells */*] {
      foreach arc_set [$cell timing_arc_sets] {
        if {[$arc_set role] eq "recovery"} {
          lappend reset_ports [[$arc_set to] name]
        }
      }
    }
    set reset_pins {}
    set held 0
    foreach register [all_registers -cells] {
      foreach port [lsort -unique $reset_ports] {
        set pin [get_pins -quiet [get_full_name $register]/$port]
        if {$pin eq ""} {
          continue
        }
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
          incr held
        } else {
          lappend reset_pins $pin
        }
      }
    }
    dict set result reset_pins [llength $reset_pins]
    dict set result reset_held $held
    if {[llength $reset_pins]} {
      foreach {key delay} {recovery max removal min} {
        lassign [endpoint_checks $reset_pins $delay] slack raw missing path
        dict set result $key $slack
        dict set result ${key}_raw $raw
        dict set result ${key}_missing $missing
        dict set result ${key}_path $path
      }
    }

    set commands {
      {report_checks -path_delay max -group_path_count 5 -format end}
      {report_checks -path_delay min -group_path_count 5 -format end}
      {report_checks -path_delay max -fields {slew cap fanout} -digits 3}
      {report_checks -path_delay min -fields {slew cap fanout} -digits 3}
    }
    if {[llength $reset_pins]} {
      lappend commands [list report_checks -to $reset_pins -path_delay max -digits 3]
      lappend commands [list report_checks -to $reset_pins -path_delay min -digits 3]
    }
    foreach command $commands {
      with_output_to_variable text $command
      append report $text
    }
  }

  if {"clocks" in $parts} {
    set scene [lindex [get_scenes] 0]
    set lines {}
    foreach clock [all_clocks] {
      if {[$clock is_virtual]} {
        continue
      }
      set sinks [clock_sink_arrivals $clock $scene]
      set count [llength $sinks]
      if {$count == 0} {
        lappend lines [list [get_name $clock] 0 - - - - - - -]
        continue
      }
      set middles {}
      set inside {}
      set outside {}
      foreach sink $sinks {
        lassign $sink pin early late
        set middle [expr {($early + $late) / 2}]
        lappend middles $middle
        if {[string match u_pair*/* $pin]} {
          lappend inside $middle
        } else {
          lappend outside $middle
        }
      }
      set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
      set insertion [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 2}]]
      set top_mean [expr {[llength $outside] ? [format %.3f [expr {[tcl::mathop::+ {*}$outside] / [llength $outside]}]] : "-"}]
      set pair_mean [expr {[llength $inside] ? [format %.3f [expr {[tcl::mathop::+ {*}$inside] / [llength $inside]}]] : "-"}]
      lappend lines [list [get_name $clock] $count [llength $inside] $top_mean $pair_mean \
        [format %.3f $skew] [format %.3f $insertion] $::clock_limits(skew) [clock_insertion_limit [get_name $clock]]]
    }
    dict set result clocks $lines
  }

  set channel [open $report_dir/$name.rpt w]
  puts $channel $annotation
  puts $channel $report
  close $channel
  save_result $name $result
}

proc utilization_session {level} {
  global kit_dir report_dir sram_name
  set def $::env([string toupper $level]_FINAL_DEF)
  if {![file readable $def]} {
    error "missing $def"
  }
  read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit_dir/sg13g2_sram/lef/$sram_name.lef
  if {$level eq "top"} {
    read_lef $::env(PAIR_LEF)
  }
  read_def $def

  # Fill and decap are left out and blocks count as blockage, as in the
  # floorplan check.
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  save_result utilization_$level [list level [$block getName] cells [format %.0f $cell_area] \
    core [format %.0f $core_area] macros [format %.0f $macro_area] \
    utilization [format %.1f [expr {100 * $cell_area / ($core_area - $macro_area)}]]]
}

# The kit's one set of extraction rules serves every corner, so the
# same parasitics are written under each corner's name.
proc extract_session {level} {
  global kit_dir report_dir sram_name corner_name
  set def $::env([string toupper $level]_FINAL_DEF)
  if {![file readable $def]} {
    error "missing $def"
  }
  read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit_dir/sg13g2_sram/lef/$sram_name.lef
  if {$level eq "top"} {
    read_lef $::env(PAIR_LEF)
  }
  read_def $def
  define_process_corner -ext_model_index 0 rules
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  file mkdir $report_dir/parasitics/$level
  write_spef $report_dir/parasitics/$level/$corner_name(slow).spef
  file copy -force $report_dir/parasitics/$level/$corner_name(slow).spef \
    $report_dir/parasitics/$level/$corner_name(fast).spef
  save_result extract_$level [list level $level spef $report_dir/parasitics/$level]
}

if {[info exists ::env(FLAT_SESSION)]} {
  set session $::env(FLAT_SESSION)
  if {[catch {
    source [file join [file dirname $script] clock_report.tcl]
    if {[lindex $session 0] eq "utilization"} {
      utilization_session [lindex $session 1]
    } elseif {[lindex $session 0] eq "extract"} {
      extract_session [lindex $session 1]
    } else {
      time_session {*}$session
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
# Each corner is timed in a session of its own, so that no figure mixes
# the slow and fast views.
set sta_program      [expr {[info exists ::env(STA)] ? $::env(STA) : "sta"}]
set openroad_program [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
set threads          [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# With FLAT_EXTRACT set, both levels are extracted from their final DEF
# here, in place of the sign-off run's parasitics.
set sessions {}
set extract [expr {[info exists ::env(FLAT_EXTRACT)] && $::env(FLAT_EXTRACT) ne "" && $::env(FLAT_EXTRACT) ne "0"}]
if {$extract && ("timing" in $checks || "clocks" in $checks)} {
  lappend sessions [list extract_pair $openroad_program {extract pair}]
  lappend sessions [list extract_top $openroad_program {extract top}]
  set ::env(PAIR_SPEF_DIR) [file normalize $report_dir/parasitics/pair]
  set ::env(TOP_SPEF_DIR) [file normalize $report_dir/parasitics/top]
}
foreach mode $modes {
  foreach corner $corners {
    set parts {}
    if {"timing" in $checks} {
      lappend parts timing
    }
    if {"clocks" in $checks && $mode eq "func"} {
      lappend parts clocks
    }
    if {[llength $parts]} {
      lappend sessions [list ${mode}_$corner $sta_program [list $mode $corner $parts]]
    }
  }
}
if {"utilization" in $checks} {
  lappend sessions [list utilization_pair $openroad_program {utilization pair}]
  lappend sessions [list utilization_top $openroad_program {utilization top}]
}

file mkdir $report_dir
set broken {}
array set results {}
foreach session $sessions {
  lassign $session name program arguments
  file delete -force $report_dir/$name.result
  set ::env(FLAT_SESSION) $arguments
  set start [clock seconds]
  set failed [catch {exec $program -threads $threads -no_splash -exit $script >& $report_dir/$name.log} message]
  unset ::env(FLAT_SESSION)
  puts [format "%-18s %4d s" $name [expr {[clock seconds] - $start}]]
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
# tables
# ------------------------------------------------------------
proc results_with {key} {
  set names {}
  foreach name [lsort [array names ::results]] {
    if {[dict exists $::results($name) $key]} {
      lappend names $name
    }
  }
  return $names
}

proc negative {value} {
  return [expr {$value ne "-" && $value < 0}]
}

set timed [results_with setup_wns]
if {[llength $timed]} {
  puts "Setup and hold of the flat block (ns):"
  puts [format "%-6s %-6s %9s %11s %7s %9s %11s %7s" mode corner "setup WNS" "setup TNS" ends "hold WNS" "hold TNS" ends]
  foreach name $timed {
    set result $results($name)
    puts [format "%-6s %-6s %9s %11s %7s %9s %11s %7s" [dict get $result mode] [dict get $result corner] \
      [dict get $result setup_wns] [dict get $result setup_tns] [dict get $result setup_fails] \
      [dict get $result hold_wns] [dict get $result hold_tns] [dict get $result hold_fails]]
    foreach key {setup_wns hold_wns} {
      if {[negative [dict get $result $key]]} {
        lappend broken "$name $key [dict get $result $key]"
      }
    }
  }
  puts "In shift mode the hold figures leave out the data pins of scan flops, which the"
  puts "chains do not use; their worst hold there is reported, and judged in capture mode:"
  foreach name $timed {
    set result $results($name)
    if {[dict exists $result capture_hold_wns]} {
      puts [format "%-6s %-6s %9s   %s" [dict get $result mode] [dict get $result corner] \
        [dict get $result capture_hold_wns] [dict get $result capture_hold_pin]]
    }
  }
  puts ""

  puts "Recovery and removal on the reset pins (ns), with the synchronizer stages that take the raw reset unchecked:"
  puts [format "%-6s %-6s %6s %5s %9s %5s %9s %5s %8s" mode corner pins held recovery raw removal raw unchecked]
  foreach name $timed {
    set result $results($name)
    set pins [dict get $result reset_pins]
    set row [list [dict get $result mode] [dict get $result corner] $pins [dict get $result reset_held]]
    if {$pins == 0} {
      lappend row - - - - -
    } else {
      set unchecked [lsort -unique [concat [dict get $result recovery_missing] [dict get $result removal_missing]]]
      lappend row [dict get $result recovery] [dict get $result recovery_raw] \
        [dict get $result removal] [dict get $result removal_raw] [llength $unchecked]
      foreach key {recovery removal} {
        if {[negative [dict get $result $key]]} {
          lappend broken "$name $key [dict get $result $key], [dict get $result ${key}_path]"
        }
        set missing [dict get $result ${key}_missing]
        if {[llength $missing]} {
          lappend broken "$name [llength $missing] reset pins without $key check, first [lindex $missing 0]"
        }
      }
    }
    puts [format "%-6s %-6s %6s %5s %9s %5s %9s %5s %8s" {*}$row]
    if {[dict get $result mode] eq "func" && $pins == 0} {
      lappend broken "$name no reset pin is timed"
    }
  }
  puts ""
}

set clocked [results_with clocks]
if {[llength $clocked]} {
  puts "Clock skew and insertion from the block ports, every register (ns):"
  puts [format "%-9s %-6s %6s %10s %9s %9s %7s %9s %6s %6s  %s" clock corner sinks partitions \
    "top mean" "part mean" skew insertion "skew<" "ins<" verdict]
  foreach name $clocked {
    foreach line [dict get $results($name) clocks] {
      lassign $line clock sinks inside top_mean pair_mean skew insertion skew_limit insertion_limit
      set verdict PASS
      if {$sinks == 0 || $skew > $skew_limit || ($insertion_limit ne "" && $insertion > $insertion_limit)} {
        set verdict FAIL
        lappend broken "$name $clock skew $skew insertion $insertion"
      }
      puts [format "%-9s %-6s %6s %10s %9s %9s %7s %9s %6s %6s  %s" $clock [dict get $results($name) corner] \
        $sinks $inside $top_mean $pair_mean $skew $insertion $skew_limit $insertion_limit $verdict]
    }
  }
  puts ""
}

set placed [results_with utilization]
if {[llength $placed]} {
  puts "Utilization of the final layouts, areas in um2, of the core left free by blocks and of the whole core:"
  puts [format "%-14s %10s %10s %10s %8s %8s" level cells core blocks free whole]
  foreach name $placed {
    set result $results($name)
    set whole [expr {100.0 * ([dict get $result cells] + [dict get $result macros]) / [dict get $result core]}]
    puts [format "%-14s %10s %10s %10s %7s%% %7.1f%%" [dict get $result level] [dict get $result cells] \
      [dict get $result core] [dict get $result macros] [dict get $result utilization] $whole]
  }
  puts ""
}

foreach name [lsort [array names results]] {
  if {[dict exists $results($name) unannotated]} {
    set missing [expr {[dict get $results($name) unannotated] + [dict get $results($name) partial]}]
    if {$missing > 0} {
      lappend broken "$name $missing drivers without full parasitics"
    }
  }
}

foreach item $broken {
  puts "FAIL  $item"
}
if {[llength $broken]} {
  puts "flat timing: FAIL  [llength $broken] findings, reports in $report_dir"
  exit 1
}
puts "flat timing: PASS  [join $checks {, }] in [llength $sessions] sessions, parasitics from $::env(TOP_SPEF_DIR) and $::env(PAIR_SPEF_DIR), cells from $cell_lib_dir"
exit 0
