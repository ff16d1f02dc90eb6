# ------------------------------------------------------------
# hierarchy_hold.tcl   top hold from partition views against flat
# ------------------------------------------------------------

set kit_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set report_dir    $::env(CHECK_DIR)
set top_netlist   $::env(TOP_FINAL_NETLIST)
set pair_netlist  $::env(PAIR_FINAL_NETLIST)
set pair_view     $::env(PAIR_VIEW_FAST)
set top_spef      $::env(TOP_SPEF_DIR)/fast_1p32V_m40C.spef
set pair_spef     $::env(PAIR_SPEF_DIR)/fast_1p32V_m40C.spef
set margin        $::env(PAIR_HOLD_MARGIN)
set case_file     [expr {[info exists ::env(HOLD_CASE)] ? $::env(HOLD_CASE) : ""}]
set script        [file normalize [info script]]
array set mode_sdc [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]

# ------------------------------------------------------------
# one session: a mode with the views or flat, at the fast corner
# ------------------------------------------------------------
proc worst_hold {arguments} {
  set paths [find_timing_paths {*}$arguments -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return [list - -]
  }
  set path [lindex $paths 0]
  return [list [format %.3f [get_property $path slack]] \
    "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"]
}

# The worst hold path through a pin with what depends on the session's
# port references: the arrival at its start where it starts at a port of
# the top (the port's reference register plus its input delay), and its
# required time where it ends at one.
proc pin_hold {arguments} {
  set paths [find_timing_paths {*}$arguments -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return -
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set first [lindex $points 0]
  set slack [get_property $path slack]
  set start_port [[get_property $first pin] is_top_level_port]
  set end_port [[get_property $path endpoint] is_top_level_port]
  # hold slack is the arrival at the end less the required time
  set required [expr {[get_property [lindex $points end] arrival] - $slack}]
  return [list [format %.4f $slack] \
    [expr {$start_port ? [format %.4f [get_property $first arrival]] : "-"}] \
    [expr {$end_port ? [format %.4f $required] : "-"}]]
}

proc hold_session {mode style} {
  global kit_dir report_dir top_netlist pair_netlist pair_view top_spef pair_spef mode_sdc case_file
  foreach file [list $top_netlist $pair_netlist $pair_view $top_spef $pair_spef $mode_sdc($mode)] {
    if {![file readable $file]} {
      error "missing $file"
    }
  }
  read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
  if {$style eq "views"} {
    read_liberty $pair_view
  } else {
    read_verilog $pair_netlist
  }
  read_verilog $top_netlist
  link_design holbeach_rdc
  set partitions [lsort [lmap cell [get_cells * -filter "ref_name == rdc_pair"] {get_full_name $cell}]]
  if {[llength $partitions] != 4} {
    error "[llength $partitions] partitions linked, not 4"
  }
  read_spef $top_spef
  if {$style eq "flat"} {
    foreach partition $partitions {
      read_spef -path $partition $pair_spef
    }
  }
  set ::clock_tree_built 1
  read_sdc $mode_sdc($mode)
  if {$case_file ne ""} {
    source $case_file
  }
  set_propagated_clock [all_clocks]

  set inputs {}
  set outputs {}
  foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
      set name [get_property $pin lib_pin_name]
      if {[regexp {^(clk_|scan_en|test_mode)} $name]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
  }

  # Into a partition the views end at its pins, and flat timing goes on
  # to the register behind them. Each pin is compared on its own.
  set edges {}
  foreach pin $inputs {
    if {$style eq "views"} {
      set hold [pin_hold [list -to $pin]]
    } else {
      set hold [pin_hold [list -through $pin]]
    }
    lappend edges [get_full_name $pin] $hold
  }
  foreach pin $outputs {
    lappend edges [get_full_name $pin] [pin_hold [list -through $pin]]
  }
  set result [list mode $mode style $style edges $edges]

  if {$style eq "flat"} {
    set scan_pins {}
    set data_pins {}
    foreach register [all_registers -cells] {
      set name [get_full_name $register]
      if {![string match u_pair*/* $name]} {
        continue
      }
      foreach pin [get_pins -quiet $name/SCD] {
        lappend scan_pins $pin
      }
      foreach pin [get_pins -quiet $name/D] {
        lappend data_pins $pin
      }
    }
    if {[llength $scan_pins] == 0 || [llength $data_pins] == 0} {
      error "no partition registers found"
    }
    dict set result chain [worst_hold [list -to $scan_pins]]
    dict set result data [worst_hold [list -to $data_pins]]
  }
  dict set result all [worst_hold {}]

  set channel [open $report_dir/${mode}_$style.result w]
  puts $channel $result
  close $channel
}

if {[info exists ::env(HOLD_SESSION)]} {
  if {[catch {hold_session {*}$::env(HOLD_SESSION)} message]} {
    puts "session failed: $message"
    exit 1
  }
  exit 0
}

# ------------------------------------------------------------
# sessions
# ------------------------------------------------------------
set sta_program [expr {[info exists ::env(STA)] ? $::env(STA) : "sta"}]
set threads     [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $report_dir
array set results {}
set broken {}
foreach mode {func shift} {
  foreach style {views flat} {
    set name ${mode}_$style
    file delete -force $report_dir/$name.result
    set ::env(HOLD_SESSION) [list $mode $style]
    set failed [catch {exec $sta_program -threads $threads -no_splash -exit $script >& $report_dir/$name.log}]
    unset ::env(HOLD_SESSION)
    if {$failed || ![file readable $report_dir/$name.result]} {
      lappend broken "$name did not run: see $report_dir/$name.log"
      continue
    }
    set channel [open $report_dir/$name.result]
    set results($name) [string trim [read $channel]]
    close $channel
  }
}

# ------------------------------------------------------------
# comparison
# ------------------------------------------------------------
# At every partition pin flat hold must be met, and flat may fall short
# of the views by no more than the margin that an integrator keeps when
# timing the top from the views alone. Port delays count from the mean
# clock arrival at the registers, and that mean differs between the two
# sessions, since the views hide the partitions' registers. A path that
# starts at a port of the top is therefore compared less the difference
# of its start's arrival, and one that ends at a port less the difference
# of its required time, so that the difference is the views' own: on the
# 160 MHz grade's layouts the references alone moved paths to the top's
# ports by up to 0.157 ns (run 32). Flat hold itself is judged as timed.
set failures $broken
puts "Hold at the fast corner at the partition pins (ns), from the partition views and flat:"
puts [format "%-6s %6s %6s %8s %8s %9s   %s" mode pins unseen views flat flat-views "pin of the largest difference"]
foreach mode {func shift} {
  if {![info exists results(${mode}_views)] || ![info exists results(${mode}_flat)]} {
    continue
  }
  array set view_slack [dict get $results(${mode}_views) edges]
  set compared 0
  set unseen {}
  set worst_difference ""
  set worst_view ""
  set worst_flat ""
  set references 0
  foreach {pin flat_hold} [dict get $results(${mode}_flat) edges] {
    if {$flat_hold eq "-"} {
      continue
    }
    lassign $flat_hold flat_slack flat_start flat_required
    if {$worst_flat eq "" || $flat_slack < $worst_flat} {
      set worst_flat $flat_slack
    }
    if {$flat_slack < 0} {
      lappend failures "$mode: flat hold $flat_slack ns through $pin"
    }
    if {![info exists view_slack($pin)] || $view_slack($pin) eq "-"} {
      lappend unseen $pin
      continue
    }
    lassign $view_slack($pin) views_slack views_start views_required
    incr compared
    set difference [expr {$flat_slack - $views_slack}]
    if {$flat_start ne "-" && $views_start ne "-"} {
      set difference [expr {$difference - ($flat_start - $views_start)}]
      incr references
    }
    if {$flat_required ne "-" && $views_required ne "-"} {
      set difference [expr {$difference + ($flat_required - $views_required)}]
      incr references
    }
    if {$worst_view eq "" || $views_slack < $worst_view} {
      set worst_view $views_slack
    }
    if {$worst_difference eq "" || $difference < $worst_difference} {
      set worst_difference $difference
      set worst_pin $pin
    }
    if {-$difference > $margin} {
      lappend failures [format "%s %s: flat hold %.3f ns below the views, more than the %.3f ns margin" \
        $mode $pin [expr {-$difference}] $margin]
    }
  }
  array unset view_slack
  if {$compared == 0} {
    lappend failures "$mode: no pin compared"
    continue
  }
  puts [format "%-6s %6d %6d %8.3f %8.3f %+9.3f   %s" $mode $compared [llength $unseen] $worst_view $worst_flat \
    $worst_difference $worst_pin]
  puts "       port references taken out at $references path ends"
  set unseen_names [lsort -unique [lmap pin $unseen {regsub {^u_pair\d/} $pin {}}]]
  if {[llength $unseen_names]} {
    puts "       checked flat only (no hold arc in the views): [join $unseen_names { }]"
  }
}
puts ""
puts "Worst flat hold by kind of endpoint (ns):"
foreach mode {func shift} {
  if {![info exists results(${mode}_flat)]} {
    continue
  }
  foreach kind {all chain data} {
    lassign [dict get $results(${mode}_flat) $kind] slack path
    puts [format "%-6s %-6s %8s   %s" $mode $kind $slack $path]
    if {$kind eq "chain" && ($slack eq "-" || $slack < 0)} {
      lappend failures "$mode: scan chain hold $slack ns"
    }
  }
}
puts ""
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL  $failure"
  }
  puts "hierarchy hold: FAIL"
  exit 1
}
puts "hierarchy hold: PASS  flat hold met, and no more than $margin ns below the views at any partition pin"
