# ------------------------------------------------------------
# reset_domains.tcl   reset pin of every flop to its synchronizer
# ------------------------------------------------------------

# ------------------------------------------------------------
# inputs
# ------------------------------------------------------------
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set report_dir   $::env(CHECK_DIR)
set top_netlist  $::env(TOP_FINAL_NETLIST)
set pair_netlist $::env(PAIR_FINAL_NETLIST)
set func_sdc     $::env(FUNC_SDC)
set case_file    [expr {[info exists ::env(RESET_CASE)] ? $::env(RESET_CASE) : ""}]

# Synchronizer stages keep their RTL names in the flat netlist. The
# highest stage of each chain drives the domain's reset.
set synchronizer_pattern {^(u_reset_ctrl\..*sync)\.chain_q\[([0-9]+)\]}
set raw_reset_port rst_n

# SRAMs are registers to the timer but hold no reset pin
set memory_cells {RM_IHPSG13_2P_256x32_c2_bm_bist}

proc finish {verdict detail} {
  puts "reset domains: $verdict  $detail"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# ------------------------------------------------------------
# tracing
# ------------------------------------------------------------
# Sources of a net are registers and top-level ports, each with the
# parity of inversions on the way and the partition ports crossed. An
# input held by case analysis or a tie cell is no path.
proc net_sources {net} {
  if {$net eq "NULL" || $net eq ""} {
    return {}
  }
  # Only the port of the partition that holds this net was crossed.
  set crossed {}
  set scope [join [lrange [split [get_full_name $net] /] 0 end-1] /]
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_hierarchical] && $scope ne "" && [string match $scope/* [get_full_name $pin]]} {
      lappend crossed [get_full_name $pin]
    }
  }
  $iterator finish
  set sources {}
  foreach driver [sta::net_driver_pins $net] {
    foreach source [driver_sources $driver] {
      lassign $source name parity via
      lappend sources [list $name $parity [lsort -unique [concat $via $crossed]]]
    }
  }
  return $sources
}

proc driver_sources {driver} {
  set key [get_full_name $driver]
  if {[info exists ::traced($key)]} {
    return $::traced($key)
  }
  set ::traced($key) {}
  if {[$driver is_top_level_port]} {
    set ::traced($key) [list [list "port [get_full_name $driver]" 0 {}]]
    return $::traced($key)
  }
  set instance [$driver instance]
  set name [get_full_name $instance]
  if {[info exists ::register_clock($name)]} {
    set ::traced($key) [list [list $name 0 {}]]
    return $::traced($key)
  }
  if {[$instance liberty_cell] eq "NULL"} {
    set ::traced($key) [list [list "unknown $name" 0 {}]]
    return $::traced($key)
  }
  set sources {}
  set iterator [$instance pin_iterator]
  while {[$iterator has_next]} {
    set input [$iterator next]
    if {[get_property $input direction] ne "input" || [sta::pin_sim_logic_value $input] in {0 1}} {
      continue
    }
    set edges [get_timing_edges -from $input -to $driver]
    if {[llength $edges] == 0} {
      continue
    }
    set sense [get_property [lindex $edges 0] sense]
    set flip [expr {$sense eq "negative_unate" ? 1 : ($sense eq "positive_unate" ? 0 : "x")}]
    foreach source [net_sources [$input net]] {
      lassign $source origin parity via
      if {$flip eq "x" || $parity eq "x"} {
        set parity x
      } else {
        set parity [expr {$parity ^ $flip}]
      }
      lappend sources [list $origin $parity $via]
    }
  }
  set ::traced($key) [lsort -unique $sources]
  return $::traced($key)
}

# ------------------------------------------------------------
# run
# ------------------------------------------------------------
if {[catch {
  foreach file [list $top_netlist $pair_netlist $func_sdc] {
    if {![file readable $file]} {
      error "missing $file"
    }
  }
  file mkdir $report_dir

  read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
  read_verilog $pair_netlist
  read_verilog $top_netlist
  link_design holbeach_rdc
  read_sdc $func_sdc
  if {$case_file ne ""} {
    source $case_file
  }

  # Reset pins are the pins that a register's recovery check ends on.
  set reset_pins_of {}
  foreach cell [get_lib_cells */*] {
    set pins {}
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] eq "recovery"} {
        lappend pins [[$arc_set to] name]
      }
    }
    dict set reset_pins_of [get_name $cell] [lsort -unique $pins]
  }

  # clock of each register
  array set register_clock {}
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
      lappend register_clock([get_full_name $cell]) [get_name $clock]
    }
  }
  foreach cell [all_registers -cells] {
    if {![info exists register_clock([get_full_name $cell])]} {
      set register_clock([get_full_name $cell]) {}
    }
  }
  set memories 0
  foreach memory $memory_cells {
    foreach cell [get_cells -hierarchical -filter "ref_name == $memory"] {
      unset -nocomplain register_clock([get_full_name $cell])
      incr memories
    }
  }

  # synchronizers and their output stages
  array set last_stage {}
  foreach name [array names register_clock] {
    if {[regexp $synchronizer_pattern $name -> synchronizer stage]} {
      if {![info exists last_stage($synchronizer)] || $stage > [lindex $last_stage($synchronizer) 0]} {
        set last_stage($synchronizer) [list $stage $name]
      }
    }
  }
  if {[array size last_stage] == 0} {
    error "no register matches the synchronizer pattern"
  }
  array set synchronizer_of_output {}
  foreach synchronizer [array names last_stage] {
    set synchronizer_of_output([lindex $last_stage($synchronizer) 1]) $synchronizer
  }

  # ------------------------------------------------------------
  # each register
  # ------------------------------------------------------------
  set lines {}
  set failures {}
  array set domain_count {}
  array set driven {}
  array set raw_sources {}
  foreach name [lsort [array names register_clock]] {
    set clocks $register_clock($name)
    set clock [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : "-"}]
    set cell [get_cells $name]
    set reset_names [dict get $reset_pins_of [get_name [get_lib_cells -of_objects $cell]]]
    set level [expr {[string match u_pair*/* $name] ? [lindex [split $name /] 0] : "top"}]
    set problems {}
    if {[llength $clocks] != 1} {
      lappend problems "clocks {$clocks}"
    }
    if {[llength $reset_names] != 1} {
      lappend problems "[llength $reset_names] reset pins"
      set sources {}
    } else {
      set reset_pin [get_pins $name/[lindex $reset_names 0]]
      set sources [expr {[sta::pin_sim_logic_value $reset_pin] in {0 1} ? {} : [net_sources [$reset_pin net]]}]
    }
    set origins [lsort -unique [lmap source $sources {lindex $source 0}]]
    set via [lsort -unique [concat {*}[lmap source $sources {lindex $source 2}]]]

    if {[regexp $synchronizer_pattern $name -> synchronizer]} {
      # A synchronizer stage is a start point: its reset is the raw one.
      set raw_sources($synchronizer) $origins
      if {"port $raw_reset_port" ni $origins} {
        lappend problems "raw reset $raw_reset_port not reached"
      }
      foreach origin $origins {
        if {[info exists synchronizer_of_output($origin)]} {
          lappend problems "cleared by synchronizer $synchronizer_of_output($origin)"
        }
      }
      set target "raw: [join $origins {, }]"
    } else {
      set synchronizer -
      if {[llength $origins] == 0} {
        lappend problems "reaches no synchronizer"
      } elseif {[llength $origins] > 1} {
        lappend problems "reaches [llength $origins] sources: [join $origins {, }]"
      } elseif {![info exists synchronizer_of_output([lindex $origins 0])]} {
        lappend problems "reaches [lindex $origins 0], not a synchronizer output"
      } else {
        set synchronizer $synchronizer_of_output([lindex $origins 0])
        set source_clock $register_clock([lindex $origins 0])
        if {$source_clock ne $clock} {
          lappend problems "synchronizer of $source_clock"
        }
        if {[lsort -unique [lmap source $sources {lindex $source 1}]] ne "0"} {
          lappend problems "inverted or mixed polarity"
        }
        incr driven($synchronizer)
      }
      set target $synchronizer
    }

    set key "$clock,[expr {$level eq "top" ? "top" : "partition"}]"
    incr domain_count($key)
    set verdict [expr {[llength $problems] ? "FAIL" : "ok"}]
    if {[llength $problems]} {
      lappend failures "$name ($clock): [join $problems {; }]"
      incr domain_count($clock,failed)
    }
    lappend lines [format "%-4s %-9s %-38s %-26s %s" $verdict $clock $target \
      [expr {[llength $via] ? [join $via ,] : "-"}] $name]
  }

  # ------------------------------------------------------------
  # report
  # ------------------------------------------------------------
  set channel [open $report_dir/reset_domains.rpt w]
  puts $channel [format "%-4s %-9s %-38s %-26s %s" verdict clock synchronizer "partition port" register]
  puts $channel [join $lines "\n"]
  close $channel

  puts "Synchronizers and the registers that they reset:"
  puts [format "%-30s %-9s %6s %9s  %s" synchronizer clock stages registers "raw reset"]
  foreach synchronizer [lsort [array names last_stage]] {
    lassign $last_stage($synchronizer) stage output
    puts [format "%-30s %-9s %6d %9d  %s" $synchronizer $register_clock($output) [expr {$stage + 1}] \
      [expr {[info exists driven($synchronizer)] ? $driven($synchronizer) : 0}] \
      [join [expr {[info exists raw_sources($synchronizer)] ? $raw_sources($synchronizer) : "-"}] {, }]]
  }
  puts ""
  puts "Registers by domain:"
  puts [format "%-9s %6s %10s %7s %7s" clock top partitions total failed]
  set total 0
  foreach clock [concat [lsort [lmap clock [all_clocks] {get_name $clock}]] -] {
    set in_top [expr {[info exists domain_count($clock,top)] ? $domain_count($clock,top) : 0}]
    set in_parts [expr {[info exists domain_count($clock,partition)] ? $domain_count($clock,partition) : 0}]
    set failed [expr {[info exists domain_count($clock,failed)] ? $domain_count($clock,failed) : 0}]
    if {$clock eq "-" && $in_top + $in_parts == 0} {
      continue
    }
    puts [format "%-9s %6d %10d %7d %7d" $clock $in_top $in_parts [expr {$in_top + $in_parts}] $failed]
    incr total [expr {$in_top + $in_parts}]
  }
  puts ""
  foreach failure [lrange $failures 0 19] {
    puts "FAIL  $failure"
  }
  if {[llength $failures] > 20} {
    puts "FAIL  ... [expr {[llength $failures] - 20}] more in $report_dir/reset_domains.rpt"
  }
} message]} {
  finish FAIL "could not run: $message"
}

if {[llength $failures]} {
  finish FAIL "[llength $failures] of $total registers, [array size last_stage] synchronizers"
}
finish PASS "$total registers, each on one synchronizer of its own clock ([array size last_stage] synchronizers, $memories SRAMs left out)"
