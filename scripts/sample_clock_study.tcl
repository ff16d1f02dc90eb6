# ------------------------------------------------------------
# sample_clock_study.tcl   released layouts timed at other sample periods
# ------------------------------------------------------------

# ------------------------------------------------------------
# inputs
# ------------------------------------------------------------
set script       [file normalize [info script]]
set wrapper      [file join [file dirname $script] sample_clock_sdc.tcl]
set study_dir    $::env(STUDY_DIR)
set pair_netlist $::env(PAIR_FINAL_NETLIST)
set top_netlist  $::env(TOP_FINAL_NETLIST)
set pair_spef    $::env(PAIR_SPEF)
set top_spef     $::env(TOP_SPEF)
set pair_view    $::env(PAIR_VIEW_SLOW)
set sram_lib     $::env(SRAM_LIB_SLOW)
array set level_sdc [list pair $::env(PAIR_FUNC_SDC) top $::env(TOP_FUNC_SDC) flat $::env(TOP_FUNC_SDC)]
array set cell_lib  [list signoff $::env(SIGNOFF_CELL_LIB) kit $::env(KIT_CELL_LIB)]

set released_period 7.35
set search_step     0.005
set thin_slack      0.3

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ------------------------------------------------------------
# one session: a level with one library at one sample period
# ------------------------------------------------------------
proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

proc figure {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.3f $value]
}

proc require {files} {
  foreach file $files {
    if {![file readable $file] || [file size $file] == 0} {
      error "missing $file"
    }
  }
}

proc load_level {level library} {
  global pair_netlist top_netlist pair_spef top_spef pair_view sram_lib cell_lib
  switch $level {
    pair {require [list $cell_lib($library) $sram_lib $pair_netlist $pair_spef]}
    top  {require [list $cell_lib($library) $sram_lib $pair_view $top_netlist $top_spef]}
    flat {require [list $cell_lib($library) $sram_lib $pair_netlist $top_netlist $pair_spef $top_spef]}
  }

  read_liberty $cell_lib($library)
  read_liberty $sram_lib
  if {$level eq "top"} {
    read_liberty $pair_view
  }
  if {$level ne "top"} {
    read_verilog $pair_netlist
  }
  if {$level eq "pair"} {
    link_design rdc_pair
    read_spef $pair_spef
    return
  }

  read_verilog $top_netlist
  link_design holbeach_rdc
  set partitions [lsort [lmap cell [get_cells * -filter "ref_name == rdc_pair"] {get_full_name $cell}]]
  if {[llength $partitions] != 4} {
    error "[llength $partitions] partitions linked, not 4"
  }
  read_spef $top_spef
  if {$level eq "flat"} {
    foreach partition $partitions {
      read_spef -path $partition $pair_spef
    }
  }
}

# Drivers left without parasitics, other than unused outputs
proc unannotated_drivers {} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set count 0
  set partial 0
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found [0-9]+ unannotated} $line]} {
      set section full
    } elseif {[regexp {^Found ([0-9]+) partially} $line -> number]} {
      set section partial
      set partial $number
    } elseif {$section eq "full" && [string trim $line] ne ""} {
      set pin [sta::find_pin [string trim $line]]
      if {$pin eq "NULL" || ([$pin net] ne "NULL" && [llength [sta::net_load_pins [$pin net]]] > 0)} {
        incr count
      }
    }
  }
  if {$section ne "partial"} {
    error "parasitic annotation report not understood"
  }
  return [expr {$count + $partial}]
}

# Worst minimum-period slack of the clock pins that carry such a check
# (the partition view's clock pins), or - where no cell has one
proc min_period_slack {} {
  with_output_to_variable text {report_check_types -min_period -digits 3}
  set worst -
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> pin period minimum slack]} {
      if {$worst eq "-" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# ------------------------------------------------------------
# path classes
# ------------------------------------------------------------
source [file join [file dirname $script] path_classes.tcl]

# ------------------------------------------------------------
# path details
# ------------------------------------------------------------
# Depth, cell and wire delay come from the path's points, and depth
# counts the cells after the start. Read them before any report, since
# report_checks frees the paths that find_timing_paths returned.
proc path_points {level path} {
  set points [get_property $path points]
  set first [lindex $points 0]
  set previous [get_property $first arrival]
  set cell 0.0
  set wire 0.0
  set depth 0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
      set cell [expr {$cell + $arrival - $previous}]
      incr depth
    } else {
      set wire [expr {$wire + $arrival - $previous}]
    }
    set previous $arrival
  }
  return [list class [path_class $level $path] slack [get_property $path slack] \
    start [get_full_name [get_property $path startpoint]] end_pin [get_property $path endpoint] \
    first [get_property $first arrival] from_port [[get_property $first pin] is_top_level_port] \
    depth $depth cell $cell wire $wire]
}

# Launch and capture latency, the input delay and the credit for the
# clock path that both share come from the timer's report of the worst
# path to the endpoint, whose slack must be the path's. The start's own
# delay (clock to output, or the port's drive) is what the first point
# adds to them.
proc path_terms {entry channel} {
  set end [dict get $entry end_pin]
  with_output_to_variable text [list report_checks -path_delay max -to $end -format full -digits 4]
  puts $channel $text
  set latencies {}
  set external 0.0
  set pessimism 0.0
  set reported ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $line -> value]} {
      lappend latencies $value
    } elseif {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      set pessimism $value
    } elseif {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+[\^v]?\s*input external delay} $line -> value]} {
      set external $value
    } elseif {[regexp {^\s*([-0-9.]+)\s+slack} $line -> value]} {
      set reported $value
    }
  }
  set slack [dict get $entry slack]
  if {$reported eq "" || abs($reported - $slack) > 0.0005} {
    error "report of the path to [get_full_name $end] not understood"
  }

  set launch [expr {[llength $latencies] ? [lindex $latencies 0] : 0.0}]
  set capture -
  set skew -
  if {[llength $latencies] > 1} {
    set capture [format %.3f [lindex $latencies 1]]
    set skew [format %.3f [expr {$capture - $launch}]]
  }
  set offset [expr {[dict get $entry first] - $launch - $external}]
  set cell [dict get $entry cell]
  set wire [dict get $entry wire]
  if {[dict get $entry from_port]} {
    set wire [expr {$wire + $offset}]
  } else {
    set cell [expr {$cell + $offset}]
  }
  return [list class [dict get $entry class] slack [format %.3f $slack] depth [dict get $entry depth] \
    cell [format %.3f $cell] wire [format %.3f $wire] external [format %.3f $external] \
    launch [format %.3f $launch] capture $capture skew $skew crpr [format %.3f $pessimism] \
    start [dict get $entry start] end [get_full_name $end]]
}

# ------------------------------------------------------------
# endpoints by class
# ------------------------------------------------------------
proc class_table {level period name} {
  global study_dir thin_slack released_period
  set paths [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
               -unique_paths_to_endpoint -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no setup endpoint found"
  }
  set classes [dict create]
  set sample_worst ""
  set tied_worst ""
  set tied_text ""
  set listed [open $study_dir/$name.endpoints w]
  puts $listed "# slack class startpoint endpoint, every endpoint below 1 ns, by scripts/sample_clock_study.tcl"
  foreach path $paths {
    set slack [get_property $path slack]
    set class [path_class $level $path]
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {![dict exists $classes $class]} {
      dict set classes $class [dict create endpoints 0 fails 0 thin 0 worst $slack example "$start to $end" scaled ""]
    }
    dict update classes $class entry {
      dict incr entry endpoints
      if {$slack < 0} {
        dict incr entry fails
      }
      if {$slack < $thin_slack} {
        dict incr entry thin
      }
      if {$slack < [dict get $entry worst]} {
        dict set entry worst $slack
        dict set entry example "$start to $end"
      }
    }

    # Checks that the sample period scales: a sample clock at the
    # capture side and no bound of its own
    if {![$path is_path_delay] && [is_sample_clock $capture]} {
      set scaled [dict get $classes $class scaled]
      if {$scaled eq "" || $slack < $scaled} {
        dict set classes $class scaled $slack
      }
      if {$sample_worst eq "" || $slack < $sample_worst} {
        set sample_worst $slack
      }
    }

    # Bounds that the constraints derive from one sample period: the
    # crossings to and from a sample clock, quiesce and rst_n
    if {[$path is_path_delay] && ([is_sample_clock $launch] || [is_sample_clock $capture] \
          || [regexp {^(rst_n|quiesce)$} $start])} {
      set against [expr {$slack - ($released_period - $period)}]
      if {$tied_worst eq "" || $against < $tied_worst} {
        set tied_worst $against
        set tied_text "[format %.3f $slack] as released, $start to $end"
      }
    }

    if {$slack < 1.0} {
      puts $listed [format "%8.3f  %-36s %s %s" $slack $class $start $end]
    }
  }
  close $listed

  set rows {}
  dict for {class entry} $classes {
    lappend rows [list $class [dict get $entry endpoints] [dict get $entry fails] [dict get $entry thin] \
      [format %.3f [dict get $entry worst]] [dict get $entry scaled] [dict get $entry example]]
  }
  set count [llength $paths]
  set described [lmap path [lrange $paths 0 19] {path_points $level $path}]
  set reports [open $study_dir/$name.paths w]
  puts $reports "# the 20 worst setup paths as the timer reports them, by scripts/sample_clock_study.tcl"
  set worst_paths [lmap entry $described {path_terms $entry $reports}]
  close $reports
  return [list classes [lsort -real -index 4 $rows] worst_paths $worst_paths \
    sample_worst [figure $sample_worst] tied_worst [figure $tied_worst] tied_path $tied_text \
    endpoints $count]
}

# ------------------------------------------------------------
# session
# ------------------------------------------------------------
# style: released reads the released SDC as it is; derived and search
# read it through the wrapper at the period. Derived sessions also list
# every endpoint by class and describe the worst paths.
proc study_session {level library period style} {
  global study_dir level_sdc wrapper released_period
  set name ${level}_${library}_${style}_$period
  load_level $level $library

  set ::clock_tree_built 1
  require [list $level_sdc($level)]
  if {$style eq "released"} {
    read_sdc $level_sdc($level)
    set uncertainty released
  } else {
    set ::released_sdc $level_sdc($level)
    set ::sample_period $period
    read_sdc $wrapper
    set uncertainty $::sample_uncertainty
  }

  # The partition bounds its clk_ring to clk_smp crossings by one sample
  # period, and the top's constraints end at the partition pins, so the
  # flat session restates that bound as the own flat check does.
  if {$level eq "flat"} {
    foreach k {0 1 2 3} {
      set_max_delay $released_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_smp$k]
      set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_smp$k]
    }
  }
  set_propagated_clock [all_clocks]

  set result [list level $level library $library period $period style $style uncertainty $uncertainty \
    unannotated [unannotated_drivers]]
  set wns [sta::worst_slack_cmd max]
  dict set result setup_wns [ns $wns]
  dict set result setup_wns_fine [format %.4f [sta::time_sta_ui $wns]]
  dict set result setup_tns [ns [sta::total_negative_slack_cmd max]]
  dict set result setup_fails [sta::endpoint_violation_count max]
  dict set result min_period [min_period_slack]
  set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    error "no setup path found"
  }
  dict set result worst_path "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"

  if {$style ne "search"} {
    dict set result hold_wns [ns [sta::worst_slack_cmd min]]
    write_sdc -digits 4 $study_dir/$name.sdc
    with_output_to_variable clocks {report_clock_properties}
    set channel [open $study_dir/$name.clocks w]
    puts $channel $clocks
    close $channel
  }
  if {$style eq "derived"} {
    set result [concat $result [class_table $level $period $name]]
  }

  set channel [open $study_dir/$name.result w]
  puts $channel $result
  close $channel
}

if {[info exists ::env(STUDY_SESSION)]} {
  if {[catch {study_session {*}$::env(STUDY_SESSION)} message]} {
    puts "session failed: $message\n$::errorInfo"
    exit 1
  }
  exit 0
}

# ------------------------------------------------------------
# sessions
# ------------------------------------------------------------
set sta_program [setting STA sta]
set threads     [setting THREADS 4]
set levels      [setting STUDY_LEVELS "pair top flat"]
set libraries   [setting STUDY_LIBRARIES "signoff kit"]
set periods     [setting STUDY_PERIODS "7.35 6.25"]
set target      [lindex $periods end]
set references  [setting STUDY_REFERENCES ""]

set inputs [list $wrapper $sram_lib $level_sdc(pair) $level_sdc(top)]
foreach library $libraries {
  if {![info exists cell_lib($library)]} {
    error "no cell library named $library"
  }
  lappend inputs $cell_lib($library)
}
foreach level $levels {
  switch $level {
    pair    {lappend inputs $pair_netlist $pair_spef}
    top     {lappend inputs $top_netlist $top_spef $pair_view}
    flat    {lappend inputs $pair_netlist $top_netlist $pair_spef $top_spef}
    default {error "no level named $level"}
  }
}
foreach file [lsort -unique $inputs] {
  if {![file readable $file] || [file size $file] == 0} {
    puts "sample clock study: FAIL  missing $file"
    exit 1
  }
}

file mkdir $study_dir
set broken {}
array set results {}

proc run_session {level library period style} {
  global study_dir sta_program threads script results broken
  set period [format %.3f $period]
  set name ${level}_${library}_${style}_$period
  file delete -force $study_dir/$name.result
  set ::env(STUDY_SESSION) [list $level $library $period $style]
  set start [clock seconds]
  set failed [catch {exec $sta_program -threads $threads -no_splash -exit $script >& $study_dir/$name.log} message]
  unset ::env(STUDY_SESSION)
  puts [format "%-36s %4d s" $name [expr {[clock seconds] - $start}]]
  if {$failed || ![file readable $study_dir/$name.result]} {
    lappend broken "$name did not run: see $study_dir/$name.log"
    return ""
  }
  set channel [open $study_dir/$name.result]
  set results($name) [string trim [read $channel]]
  close $channel
  if {[dict get $results($name) unannotated] > 0} {
    lappend broken "$name [dict get $results($name) unannotated] drivers without full parasitics"
  }
  return $results($name)
}

proc meets {result} {
  set period [dict get $result min_period]
  return [expr {[dict get $result setup_fails] == 0 && ($period eq "-" || $period >= 0)}]
}

proc on_grid {period direction} {
  set steps [expr {$period / $::search_step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {$steps * $::search_step}]]
}

# The search starts from the period where the worst scaled check of the
# target session would reach zero (its slack falls by 0.97 ns per ns of
# period, the rest being uncertainty), then steps until one period
# passes and the next one down fails, and halves the gap to one step.
proc search_limit {level library seed} {
  global search_step released_period
  set tried {}
  set guess [on_grid $seed up]
  if {$guess > $released_period} {
    set guess [format %.3f $released_period]
  }
  set result [run_session $level $library $guess search]
  if {$result eq ""} {
    return ""
  }
  dict set tried $guess $result
  set passed ""
  set failed ""
  if {[meets $result]} {
    set passed $guess
  } else {
    set failed $guess
  }
  set step $search_step
  while {$passed eq "" || $failed eq ""} {
    if {[dict size $tried] > 16} {
      return ""
    }
    if {$passed eq ""} {
      set next [format %.3f [expr {$failed + $step}]]
    } else {
      set next [format %.3f [expr {$passed - $step}]]
    }
    set result [run_session $level $library $next search]
    if {$result eq ""} {
      return ""
    }
    dict set tried $next $result
    if {[meets $result]} {
      set passed $next
    } else {
      set failed $next
    }
    set step [expr {2 * $step}]
  }
  while {$passed - $failed > $search_step + 1e-6} {
    set next [on_grid [expr {($passed + $failed) / 2.0}] down]
    if {$next <= $failed} {
      set next [format %.3f [expr {$failed + $search_step}]]
    }
    set result [run_session $level $library $next search]
    if {$result eq ""} {
      return ""
    }
    dict set tried $next $result
    if {[meets $result]} {
      set passed $next
    } else {
      set failed $next
    }
  }
  return [list passed $passed failed $failed sessions [dict size $tried] \
    passed_result [dict get $tried $passed] failed_result [dict get $tried $failed]]
}

array set limits {}
foreach library $libraries {
  foreach level $levels {
    run_session $level $library $released_period released
    foreach period $periods {
      run_session $level $library $period derived
    }
    set name ${level}_${library}_derived_[format %.3f $target]
    if {![info exists results($name)]} {
      continue
    }
    set sample_worst [dict get $results($name) sample_worst]
    if {$sample_worst eq "-"} {
      lappend broken "$name no check scales with the sample period"
      continue
    }
    set limit [search_limit $level $library [expr {$target - $sample_worst / 0.97}]]
    if {$limit eq ""} {
      lappend broken "$level $library: the period search did not end"
      continue
    }
    set limits($level,$library) [concat $limit [list seed [format %.3f [expr {$target - $sample_worst / 0.97}]]]]
  }
}
puts ""

# ------------------------------------------------------------
# constraints compared
# ------------------------------------------------------------
# write_sdc of each derived session against the released SDC of the
# same level and library. Only the sample clocks' create_clock and
# setup uncertainty lines may differ, and at the released period none.
proc sdc_lines {file} {
  set channel [open $file]
  set lines [lrange [split [read $channel] "\n"] 3 end]
  close $channel
  return $lines
}

proc sample_line {line} {
  return [expr {[regexp {^create_clock -name clk_smp[0-3]? } $line] \
    || [regexp {^set_clock_uncertainty -setup \S+ clk_smp[0-3]?$} $line]}]
}

set compared {}
foreach library $libraries {
  foreach level $levels {
    set released $study_dir/${level}_${library}_released_[format %.3f $released_period].sdc
    foreach period $periods {
      set period [format %.3f $period]
      set derived $study_dir/${level}_${library}_derived_$period.sdc
      if {![file readable $released] || ![file readable $derived]} {
        lappend broken "$level $library $period: no written SDC to compare"
        continue
      }
      set before [sdc_lines $released]
      set after [sdc_lines $derived]
      if {[llength $before] < 20 || [llength $before] != [llength $after]} {
        lappend broken "$level $library $period: written SDC of [llength $before] and [llength $after] lines"
        continue
      }
      set moved {}
      set other 0
      foreach old $before new $after {
        if {$old eq $new} {
          continue
        }
        if {[sample_line $old] && [sample_line $new]} {
          lappend moved $new
        } else {
          incr other
          lappend broken "$level $library $period: constraint moved: $new"
        }
      }
      set clocks [llength [lsearch -all -regexp $after {^create_clock -name clk_smp}]]
      set expected [expr {abs($period - $released_period) < 1e-6 ? 0 : 2 * $clocks}]
      if {[llength $moved] != $expected} {
        lappend broken "$level $library $period: [llength $moved] sample clock lines changed, not $expected"
      }
      set input [lsearch -inline -regexp $after {^set_input_delay \S+ -clock \[get_clocks \{clk_smp0?\}\] -max .*afe_sample0?\[0\]}]
      if {$input eq ""} {
        lappend broken "$level $library $period: no AFE input delay in the written SDC"
      }
      lappend compared [list $level $library $period [llength $after] [llength $moved] $other \
        [lindex [regexp -inline {^set_input_delay (\S+) } $input] 1] [lmap line $moved {regsub { \[get_ports.*$} $line ""}]]
    }
  }
}

# ------------------------------------------------------------
# tables
# ------------------------------------------------------------
set generator "scripts/sample_clock_study.tcl (make study-160)"
set output [open $study_dir/sample_clock_study.txt w]

proc out {{text ""}} {
  puts $::output $text
}

out "Sample clock study of the released layouts, func mode, slow corner, generated by $generator"
out "Netlists $pair_netlist, $top_netlist; parasitics $pair_spef, $top_spef; partition view $pair_view"
foreach library $libraries {
  out "Cell library $library: $cell_lib($library)"
}
out ""

out "Table 1. Setup by level, library and sample period (ns), from $generator."
out "The period is that of the sample clocks, with 3% setup uncertainty rounded up to the ps. Released reads the released SDC."
out [format "%-5s %-8s %-9s %7s %6s %8s %9s %6s %8s %10s  %s" level library style period uncert "WNS" "TNS" fails "hold WNS" "min period" "worst path"]
set timed {}
foreach name [lsort [array names results]] {
  if {[dict get $results($name) style] ne "search"} {
    lappend timed $name
  }
}
foreach name $timed {
  set result $results($name)
  out [format "%-5s %-8s %-9s %7s %6s %8s %9s %6s %8s %10s  %s" [dict get $result level] [dict get $result library] \
    [dict get $result style] [dict get $result period] [dict get $result uncertainty] [dict get $result setup_wns] \
    [dict get $result setup_tns] [dict get $result setup_fails] [dict get $result hold_wns] \
    [dict get $result min_period] [dict get $result worst_path]]
}
if {[llength $timed] == 0} {
  lappend broken "no timing session ran"
}
out ""

out "Table 2. Reference at [format %.3f $released_period] ns against the sign-off figures, from $generator."
out [format "%-5s %-8s %9s %9s %9s %7s  %s" level library released derived reference diff verdict]
foreach {level library reference} $references {
  set released ${level}_${library}_released_[format %.3f $released_period]
  set derived ${level}_${library}_derived_[format %.3f $released_period]
  if {![info exists results($released)] || ![info exists results($derived)]} {
    lappend broken "$level $library: no reference session"
    continue
  }
  set ours [dict get $results($derived) setup_wns]
  set direct [dict get $results($released) setup_wns]
  set difference [format %+.3f [expr {$ours - $reference}]]
  set verdict agrees
  if {abs($ours - $reference) > 0.0015 || abs($ours - $direct) > 0.0005} {
    set verdict DIFFERS
    lappend broken "$level $library reference $ours against $reference"
  }
  out [format "%-5s %-8s %9s %9s %9s %7s  %s" $level $library $direct $ours [format %.3f $reference] $difference $verdict]
}
out ""

out "Table 3. Written SDC of each derived session against the released SDC, from $generator."
out [format "%-5s %-8s %7s %6s %7s %6s %8s  %s" level library period lines changed other "AFE max" "changed lines"]
foreach row $compared {
  lassign $row level library period lines changed other input text
  out [format "%-5s %-8s %7s %6s %7s %6s %8s  %s" $level $library $period $lines $changed $other $input [join $text {; }]]
}
if {[llength $compared] == 0} {
  lappend broken "no written SDC compared"
}
out ""

set index 4
foreach period $periods {
  set period [format %.3f $period]
  foreach library $libraries {
    foreach level $levels {
      set name ${level}_${library}_derived_$period
      if {![info exists results($name)]} {
        continue
      }
      set rows [dict get $results($name) classes]
      if {[llength $rows] == 0} {
        lappend broken "$name: no class listed"
      }
      out "Table $index. Setup endpoints by class, $level, $library library, $period ns, from $generator."
      out "Each endpoint counts once, in the class of its worst path. Thin is below $thin_slack ns. Limit is the period at which"
      out "the class's worst check captured by a sample clock, bounds aside, reaches zero (0.97 ns of slack per ns of period)."
      out [format "%-44s %9s %6s %6s %8s %7s  %s" class endpoints fails thin worst limit "worst path"]
      foreach row $rows {
        lassign $row class endpoints fails thin worst scaled path
        set limit -
        if {$scaled ne ""} {
          set limit [format %.3f [expr {$period - $scaled / 0.97}]]
        }
        out [format "%-44s %9s %6s %6s %8s %7s  %s" $class $endpoints $fails $thin $worst $limit $path]
      }
      out "[dict get $results($name) endpoints] endpoints. Bounds tied to the sample period ($released_period ns as released),\
        worst slack if they were one $period ns period: [dict get $results($name) tied_worst] ([dict get $results($name) tied_path])"
      out ""
      incr index
    }
  }
}

foreach library $libraries {
  foreach level $levels {
    set name ${level}_${library}_derived_[format %.3f $target]
    if {![info exists results($name)]} {
      continue
    }
    set rows [dict get $results($name) worst_paths]
    if {[llength $rows] == 0} {
      lappend broken "$name: no worst path described"
    }
    out "Table $index. The 20 worst setup paths, $level, $library library, [format %.3f $target] ns, from $generator."
    out "Depth counts the cells after the start. Launch and capture are clock latencies with their derates, skew is"
    out "capture minus launch, CRPR the timer's credit for the shared clock path; external is the input delay of a port path."
    out [format "%3s %8s %5s %6s %6s %6s %6s %7s %6s %6s  %-30s %s" # slack depth cell wire extern launch capture skew crpr class "start to end"]
    set rank 0
    foreach row $rows {
      incr rank
      out [format "%3d %8s %5s %6s %6s %6s %6s %7s %6s %6s  %-30s %s to %s" $rank [dict get $row slack] [dict get $row depth] \
        [dict get $row cell] [dict get $row wire] [dict get $row external] [dict get $row launch] [dict get $row capture] \
        [dict get $row skew] [dict get $row crpr] [dict get $row class] [dict get $row start] [dict get $row end]]
    }
    out ""
    incr index
  }
}

out "Table $index. Highest sample clock met by each level as laid out, from $generator."
out "Met means no negative setup, recovery, gating, bound or minimum-period slack. Step [format %.3f $search_step] ns."
out [format "%-5s %-8s %7s %7s %8s %8s %8s %9s  %s" level library seed passed MHz failed "WNS" sessions "worst path at the failing period"]
foreach library $libraries {
  foreach level $levels {
    if {![info exists limits($level,$library)]} {
      continue
    }
    set limit $limits($level,$library)
    set failed_result [dict get $limit failed_result]
    out [format "%-5s %-8s %7s %7s %8.1f %8s %8s %9s  %s" $level $library [dict get $limit seed] [dict get $limit passed] \
      [expr {1000.0 / [dict get $limit passed]}] [dict get $limit failed] [dict get $failed_result setup_wns_fine] \
      [dict get $limit sessions] [dict get $failed_result worst_path]]
    if {[dict get $failed_result min_period] ne "-" && [dict get $failed_result min_period] < 0} {
      out [format "%-5s %-8s %7s   minimum period of the partition view missed by %s" "" "" "" [dict get $failed_result min_period]]
    }
  }
}
if {[array size limits] == 0} {
  lappend broken "no period search ended"
}
out ""
close $output

foreach item $broken {
  puts "FAIL  $item"
}
if {[llength $broken]} {
  puts "sample clock study: FAIL  [llength $broken] findings, reports in $study_dir"
  exit 1
}
puts "sample clock study: done, tables in $study_dir/sample_clock_study.txt"
exit 0
