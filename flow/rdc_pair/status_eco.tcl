# ------------------------------------------------------------
# status_eco.tcl   STATUS[3] as a metal-only change on spares
# ------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/corners.tcl

set status_dir $::env(STATUS_DIR)
set report_dir $layout_dir/reports
set spef_dir   $layout_dir/parasitics
set reach      [expr {[info exists ::env(STATUS_REACH)] ? $::env(STATUS_REACH) : 200.0}]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
file mkdir $status_dir $report_dir

# ------------------------------------------------------------
# views, modes and corners
# ------------------------------------------------------------
# The start is the last repair stage's database with its parasitics,
# every mode at both corners, as that stage timed it.
read_lef $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_name.lef
foreach corner {slow fast} {
  set libs($corner) [list $cell_dir/lib/$cell_corner($corner).lib $sram_dir/lib/${sram_name}_$sram_corner($corner).lib]
  foreach lib $libs($corner) {
    read_liberty $lib
  }
}
read_db $layout_dir/7_eco.odb
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set modes {func shift capture}
array set mode_sdc [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC) capture $::env(CAPTURE_SDC)]

proc load_timing {spef_stem} {
  foreach corner {slow fast} {
    read_spef -name $corner ${spef_stem}_$corner.spef
  }
}

load_timing $spef_dir/7_eco
foreach mode $modes {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $libs($corner) -spef $corner
  }
}
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode $mode_sdc($mode)
}
foreach mode [lreverse $modes] {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

set scenes {}
foreach mode $modes {
  lappend scenes ${mode}_slow ${mode}_fast
}

proc worst {side} {
  set result ""
  foreach scene $::scenes {
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$result eq "" || $slack < [lindex $result 0]} {
      set result [list $slack $scene]
    }
  }
  return $result
}

proc endpoint_slack {pin side} {
  set result ""
  foreach scene $::scenes {
    set paths [find_timing_paths -to $pin -path_delay $side -scenes $scene -group_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$result eq "" || $slack < $result} {
      set result $slack
    }
  }
  return $result
}

# ------------------------------------------------------------
# the station's nets
# ------------------------------------------------------------
# Registers keep their RTL names in the netlist, with the mapped cell's
# suffix after a dollar sign and the brackets escaped.
proc register {name} {
  foreach inst [$::block getInsts] {
    set full [string map {\\ {}} [$inst getName]]
    if {$full eq $name || [string first "$name\$" $full] == 0} {
      return $inst
    }
  }
  error "status eco: no register $name"
}

proc register_q {name} {
  set net [[[register $name] findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "status eco: register $name drives nothing"
  }
  return $net
}

# A port's signal inside the block: the input buffer's output, where
# the port drives one.
proc port_signal {name} {
  set net [[$::block findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

set target [register u_station.ring_out\[3\]]
set target_d [$target findITerm D]
set read_bit [$target_d getNet]
puts "status eco: read mux bit 3 enters [$target getName] from net [$read_bit getName]"

array set signal {}
foreach track {0 1} {
  set signal(commit$track) [register_q u_station.gen_track\[$track\].commit]
}
for {set bit 0} {$bit < 8} {incr bit} {
  set signal(addr$bit) [register_q u_station.addr_q\[$bit\]]
}
set signal(slot0)    [register_q u_station.slot_q\[0\]]
set signal(slot1)    [register_q u_station.slot_q\[1\]]
set signal(own_read) [register_q u_station.own_read_q]
set signal(head)     [port_signal ring_in\[8\]]
set signal(read_bit) $read_bit

# The liberty's fanout limit holds for each net that the patch reads.
# Where addr[5] already drives that many loads, the select takes an
# inverted copy of it that has room, and the mux's inputs swap.
set fanout_limit [expr {[info exists ::env(STATUS_FANOUT_LIMIT)] ? $::env(STATUS_FANOUT_LIMIT) : 8}]
proc fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
set select_inputs {A0 commit0 A1 commit1 S addr5}
if {[fanout $signal(addr5)] >= $fanout_limit} {
  set copies {}
  foreach iterm [$signal(addr5) getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      set copy [[$inst findITerm Y] getNet]
      if {[fanout $copy] < $fanout_limit} {
        lappend copies [list [fanout $copy] $copy [$inst getName]]
      }
    }
  }
  if {[llength $copies] == 0} {
    error [format "status eco: %s drives %d loads and no inverted copy of it has fewer than %d, so the select cannot be connected" \
      [$signal(addr5) getName] [fanout $signal(addr5)] $fanout_limit]
  }
  lassign [lindex [lsort -integer -index 0 $copies] 0] copy_fanout signal(addr5_n) copy_inst
  set select_inputs {A0 commit1 A1 commit0 S addr5_n}
  puts [format "status eco: %s drives %d loads, so the select takes its inverted copy %s (%s, %d loads) and the mux inputs swap" \
    [$signal(addr5) getName] [fanout $signal(addr5)] [$signal(addr5_n) getName] $copy_inst $copy_fanout]
}

# ------------------------------------------------------------
# the patch
# ------------------------------------------------------------
# STATUS (offset 0x15) gains the track's commit request as bit 3. The
# read reply bit becomes
#   ring_out[3] <= old | slot 2 & own read & no header & addr 0x15 or 0x35 & commit[addr[5]]
# where old is 0 in that case, written as two levels of spare gates:
#   role       cell   inputs
set patch [subst -nocommands {
  select     mux2   {$select_inputs}
  high_zero  nor2   {A addr7 B addr6}
  mid_zero   nor2   {A addr3 B addr1}
  mid_one_n  nand2  {A addr4 B addr2}
  low_one_n  nand2  {A addr0 B select}
  ones_n     or2    {A mid_one_n B low_one_n}
  zeros      and2   {A high_zero B mid_zero}
  ones       inv    {A ones_n}
  head_zero  nor2   {A head B slot0}
  read_n     nand2  {A own_read B slot1}
  offset_n   nand2  {A ones B zeros}
  read_hit   nor2   {A read_n B offset_n}
  set_bit    and2   {A head_zero B read_hit}
  reply      or2    {A read_bit B set_bit}
}]
array set spare_master {
  mux2 sg13g2_mux2_1 nor2 sg13g2_nor2_1 nand2 sg13g2_nand2_1 or2 sg13g2_or2_1
  and2 sg13g2_and2_1 inv sg13g2_inv_1
}

# Spare cells by distance from the reply register; a used cell is taken
# off the list.
set target_box [$target getBBox]
set target_x [expr {([$target_box xMin] + [$target_box xMax]) / 2}]
set target_y [expr {([$target_box yMin] + [$target_box yMax]) / 2}]
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d\d_} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $target_x, ([$box yMin] + [$box yMax]) / 2 - $target_y) / $dbu}]
  lappend spares [list $distance $inst]
}
set spares [lsort -real -index 0 $spares]

proc take_spare {master_name} {
  for {set index 0} {$index < [llength $::spares]} {incr index} {
    lassign [lindex $::spares $index] distance inst
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {$distance > $::reach} {
      break
    }
    set ::spares [lreplace $::spares $index $index]
    return [list $inst $distance]
  }
  error [format "status eco: no spare %s within %.0f um of %s, so the change cannot be made in metal" \
    $master_name $::reach [$::target getName]]
}

# Every cell's master, place, orientation and status before the change
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

lassign [worst max] setup_before setup_scene_before
lassign [worst min] hold_before hold_scene_before
set target_pin [get_pins [$target getName]/D]
set target_setup_before [endpoint_slack $target_pin max]
set target_hold_before  [endpoint_slack $target_pin min]

global_route -start_incremental

set touched {}
set used {}
foreach {role kind inputs} $patch {
  lassign [take_spare $spare_master($kind)] inst distance
  lappend used [$inst getName]
  $inst setDoNotTouch 0
  set output [expr {[$inst findITerm Y] ne "NULL" ? [$inst findITerm Y] : [$inst findITerm X]}]
  set net [odb::dbNet_create $block status_eco_$role]
  $output connect $net
  set signal($role) $net
  dict set touched [$net getName] 1
  foreach {pin source} $inputs {
    set iterm [$inst findITerm $pin]
    set tie_net [$iterm getNet]
    if {$tie_net ne "NULL"} {
      dict set touched [$tie_net getName] 1
      $iterm disconnect
    }
    $iterm connect $signal($source)
    dict set touched [$signal($source) getName] 1
  }
  $inst setDoNotTouch 1
  puts [format "status eco: %-10s %-20s %6.1f um from the reply register" $role [$inst getName] $distance]
}

# the reply register takes the new bit
$target_d disconnect
$target_d connect $signal(reply)

foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[fanout $net] > $fanout_limit} {
    error [format "status eco: net %s drives %d loads after the change, over the limit of %d" $name [fanout $net] $fanout_limit]
  }
}

# ------------------------------------------------------------
# metal only
# ------------------------------------------------------------
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    lappend changed $name
  }
}
if {[llength $changed] > 0 || [dict size $start_cells] != [llength [$block getInsts]]} {
  error "status eco: cells changed ([lrange $changed 0 4]), so the change is not metal-only"
}

# ------------------------------------------------------------
# routing of the changed nets
# ------------------------------------------------------------
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "status eco: [llength $used] spare cells used, [dict size $touched] nets to route again, no cell added, moved or resized"

lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
foreach {layer adjustment} {Metal2 0.65 Metal3 0.15 Metal4 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/9_status_drc.rpt -verbose 1

# A metal-only change cannot add diodes, so an antenna violation stops it.
set antenna_faults [check_antennas -report_file $report_dir/9_status_antennas.rpt]
drt::check_drc -output_file $report_dir/9_status_drc_check.rpt
set drc_markers [[$block findMarkerCategory DRC] getMarkerCount]
puts [format "check: %-32s %d" "router rule violations" $drc_markers]
puts [format "check: %-32s %d" "antenna violations" $antenna_faults]
if {$drc_markers > 0 || $antenna_faults > 0} {
  write_def $layout_dir/9_status_failed.def
  error "status eco: routing left $drc_markers rule and $antenna_faults antenna violations"
}

# ------------------------------------------------------------
# outputs
# ------------------------------------------------------------
save_stage 9_status
write_def $status_dir/$design.def
write_verilog -remove_cells $fill_cells $status_dir/$design.v
write_verilog -remove_cells $fill_cells -include_pwr_gnd $status_dir/$design.pg.v

# Constraints of each mode as the timer holds them, the driving cells
# unbound from the slow library, as the last repair stage writes them
foreach mode $modes {
  set sdc_file $status_dir/$design.$mode.sdc
  write_sdc -mode $mode $sdc_file
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  set channel [open $sdc_file w]
  puts -nonewline $channel [regsub -all -line {^(set_driving_cell .*)-library \S+ } $text {\1}]
  close $channel
}

# ------------------------------------------------------------
# timing after the change
# ------------------------------------------------------------
write_corner_spefs $spef_dir/9_status
load_timing $spef_dir/9_status
lassign [worst max] setup_after setup_scene_after
lassign [worst min] hold_after hold_scene_after
set target_setup_after [endpoint_slack $target_pin max]
set target_hold_after  [endpoint_slack $target_pin min]
puts [format "status eco: before setup %.3f ns (%s), hold %.3f ns (%s); reply register D setup %.3f, hold %.3f ns" \
  $setup_before $setup_scene_before $hold_before $hold_scene_before $target_setup_before $target_hold_before]
puts [format "status eco: after  setup %.3f ns (%s), hold %.3f ns (%s); reply register D setup %.3f, hold %.3f ns" \
  $setup_after $setup_scene_after $hold_after $hold_scene_after $target_setup_after $target_hold_after]
if {$setup_after < 0 || $hold_after < 0} {
  file delete $layout_dir/9_status.odb
  error "status eco: timing fails after the change, and a metal-only change cannot add cells to mend it"
}
