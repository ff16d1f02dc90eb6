# ------------------------------------------------------------
# clock_report.tcl   skew and insertion of each clock domain
# ------------------------------------------------------------

# ------------------------------------------------------------
# limits
# ------------------------------------------------------------
# Insertion limits are matched to clock names, the most specific first.
array set clock_limits {
  skew               0.7
  insertion,clk_fmt  2.7
  insertion,*        4.6
}

# ------------------------------------------------------------
# measurement
# ------------------------------------------------------------
# Latency counts from the clock's source port to each register clock
# pin on its active edge. Skew is the spread of the registers' mean
# arrivals, midway between early and late, so that the derates do not
# count as skew. Insertion is the latest late arrival. Dividers, clock
# gates and blocks without a register clock pin are no sinks.
proc clock_sink_arrivals {clock scene} {
  set name [get_name $clock]
  lassign [lmap time [$clock waveform] {sta::time_sta_ui $time}] rise fall
  set found {}
  foreach {edge mark letter offset} [list rise "^" r $rise fall v f $fall] {
    set head "($name $mark) $letter "
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
      set at [string first $head $text]
      if {$at < 0} {
        continue
      }
      if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
        lappend found [list [get_full_name $pin] [expr {$early - $offset}] [expr {$late - $offset}]]
      }
    }
  }
  return $found
}

proc clock_insertion_limit {name} {
  foreach key [lsort -decreasing [array names ::clock_limits insertion,*]] {
    if {[string match [lindex [split $key ,] 1] $name]} {
      return $::clock_limits($key)
    }
  }
  return ""
}

# One line per clock and corner, in every mode; returns the count of
# limits broken. With several modes the first is left current.
proc report_clock_domains {{report_file ""}} {
  set lines {}
  set broken 0
  lappend lines [format "%-10s %-11s %6s %9s %9s %9s %9s  %s" \
    clock scene sinks "min (ns)" "mean (ns)" "skew (ns)" "late (ns)" verdict]
  set modes [lmap mode [get_modes] {get_name $mode}]
  foreach mode $modes {
    if {[llength $modes] > 1} {
      set_mode $mode
    }
    foreach clock [all_clocks] {
      if {[$clock is_virtual]} {
        continue
      }
      set name [get_name $clock]
      foreach scene [lmap item [get_scenes -modes $mode] {get_name $item}] {
        set sinks [clock_sink_arrivals $clock $scene]
        if {[llength $sinks] == 0} {
          lappend lines [format "%-10s %-11s %6d" $name $scene 0]
          continue
        }
        set middles [lmap sink $sinks {expr {([lindex $sink 1] + [lindex $sink 2]) / 2}}]
        set lates   [lmap sink $sinks {lindex $sink 2}]
        set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
        set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
        set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
        set insertion [tcl::mathfunc::max {*}$lates]
        set limit [clock_insertion_limit $name]
        set verdict PASS
        if {$skew > $::clock_limits(skew) || ($limit ne "" && $insertion > $limit)} {
          set verdict FAIL
          incr broken
        }
        lappend lines [format "%-10s %-11s %6d %9.3f %9.3f %9.3f %9.3f  %s" \
          $name $scene [llength $sinks] $earliest $mean $skew $insertion $verdict]
      }
    }
  }
  if {[llength $modes] > 1} {
    set_mode [lindex $modes 0]
  }
  set text [join $lines "\n"]
  puts $text
  if {$report_file ne ""} {
    set channel [open $report_file w]
    puts $channel $text
    close $channel
  }
  return $broken
}

# Mean register arrival of one clock at one scene, 0 without sinks.
proc mean_clock_latency {clock scene} {
  set sinks [clock_sink_arrivals [get_clocks $clock] $scene]
  if {[llength $sinks] == 0} {
    return 0.0
  }
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + ([lindex $sink 1] + [lindex $sink 2]) / 2}]
  }
  return [expr {$total / [llength $sinks]}]
}

# ------------------------------------------------------------
# stand-alone run on one stage
# ------------------------------------------------------------
# With CLOCK_REPORT_STAGE set, that stage of LAYOUT_DIR is loaded at
# the slow and fast corners, in shift mode too where SHIFT_SDC is given,
# with the final SPEF on the final stage.
if {[info exists ::env(CLOCK_REPORT_STAGE)] && [ord::get_db_block] eq "NULL"} {
  source $::env(FLOW_DIR)/common/setup.tcl
  set stage $::env(CLOCK_REPORT_STAGE)

  read_lef $cell_dir/lef/sg13g2_tech.lef
  read_lef $cell_dir/lef/sg13g2_stdcell.lef
  read_lef $sram_dir/lef/$sram_name.lef
  foreach lef [env_list BLOCK_LEFS] {
    read_lef $lef
  }
  foreach corner {slow fast} {
    read_liberty $cell_dir/lib/$cell_corner($corner).lib
    read_liberty $sram_dir/lib/${sram_name}_$sram_corner($corner).lib
    foreach lib [env_list BLOCK_LIBS_[string toupper $corner]] {
      read_liberty $lib
    }
  }
  read_db $layout_dir/$stage.odb

  set ::clock_tree_built 1
  set mode_files [list func $::env(SDC_FILE)]
  if {[info exists ::env(SHIFT_SDC)]} {
    lappend mode_files shift $::env(SHIFT_SDC)
  }
  foreach {mode sdc} $mode_files {
    set_mode $mode
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [concat \
        $cell_dir/lib/$cell_corner($corner).lib \
        $sram_dir/lib/${sram_name}_$sram_corner($corner).lib \
        [env_list BLOCK_LIBS_[string toupper $corner]]]
    }
  }
  foreach {mode sdc} $mode_files {
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_wire_values
  set spef $layout_dir/final/$design.spef
  if {$stage eq "6_final" && [file exists $spef]} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }

  file mkdir $layout_dir/reports
  if {[report_clock_domains $layout_dir/reports/${stage}_clocks.rpt] > 0} {
    exit 1
  }
}
