# ------------------------------------------------------------
# shift_ports.tcl   whether scan shift crosses between clock ports
# ------------------------------------------------------------
# Both levels are timed flat in shift mode with one test clock on each
# of the six clock ports, as the capture constraints create them, and
# scan_en held high. A shift path that starts on one port's tree and
# ends on another's depends on the skew between the ports. The data
# pins of scan flops, which the chains do not use while scan_en is
# high, are counted apart; they are the capture paths.

set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set report_dir   $::env(CHECK_DIR)
set corner       [expr {[info exists ::env(SHIFT_PORTS_CORNER)] ? $::env(SHIFT_PORTS_CORNER) : "fast"}]
set case_file    [expr {[info exists ::env(SHIFT_PORTS_CASE)] ? $::env(SHIFT_PORTS_CASE) : ""}]
set sram_name    RM_IHPSG13_2P_256x32_c2_bm_bist
array set corner_name {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}

set top_spef  $::env(TOP_SPEF_DIR)/$corner_name($corner).spef
set pair_spef $::env(PAIR_SPEF_DIR)/$corner_name($corner).spef
foreach file [list $::env(TOP_FINAL_NETLIST) $::env(PAIR_FINAL_NETLIST) $::env(CAPTURE_SDC) $top_spef $pair_spef] {
  if {![file readable $file]} {
    puts "shift ports: FAIL  missing $file"
    exit 1
  }
}

read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name($corner).lib
read_liberty $kit_dir/sg13g2_sram/lib/${sram_name}_$sram_corner($corner).lib
read_verilog $::env(PAIR_FINAL_NETLIST)
read_verilog $::env(TOP_FINAL_NETLIST)
link_design holbeach_rdc
read_spef $top_spef
foreach partition [lmap cell [get_cells * -filter "ref_name == rdc_pair"] {get_full_name $cell}] {
  read_spef -path $partition $pair_spef
}
set ::clock_tree_built 1
read_sdc $::env(CAPTURE_SDC)
# shift: scan_en high, all else as in capture
set_case_analysis 1 [get_ports scan_en]
if {$case_file ne ""} {
  source $case_file
}
set_propagated_clock [all_clocks]

array set port_clock {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port_clock([get_full_name $source]) [get_name $clock]
  }
}
if {[array size port_clock] != 6} {
  puts "shift ports: FAIL  [array size port_clock] clock ports found, not 6"
  exit 1
}

set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1]
set total 0
set capture_pins 0
set crossing {}
foreach path $paths {
  incr total
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  if {$launch eq "" || $capture eq ""} {
    continue
  }
  set end [get_full_name [get_property $path endpoint]]
  if {[regexp {^(.*)/D$} $end -> register]} {
    set enable [get_pins -quiet $register/SCE]
    if {$enable ne "" && [sta::pin_sim_logic_value $enable] eq "1"} {
      if {[get_name $launch] ne [get_name $capture]} {
        incr capture_pins
      }
      continue
    }
  }
  if {[get_name $launch] ne [get_name $capture]} {
    lappend crossing [format "%7.3f %-14s %-14s %s -> %s" [get_property $path slack] [get_name $launch] \
      [get_name $capture] [get_full_name [get_property $path startpoint]] $end]
  }
}
if {$total < 1000} {
  puts "shift ports: FAIL  only $total endpoints timed"
  exit 1
}
set channel [open $report_dir/shift_ports_$corner.txt w]
puts $channel [join $crossing "\n"]
close $channel
puts "shift ports: $total endpoints timed at the $corner corner; $capture_pins data pins of scan flops\
  between two ports' trees (capture paths, not used in shift)"
if {[llength $crossing]} {
  puts "shift ports: FAIL  [llength $crossing] shift paths run between two clock ports' trees, first:"
  puts "shift ports:   [lindex $crossing 0]"
  exit 1
}
puts "shift ports: PASS  no shift path runs between two clock ports' trees"
