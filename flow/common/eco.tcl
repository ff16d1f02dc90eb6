# ------------------------------------------------------------
# eco.tcl   late timing repair on a routed database
# ------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/corners.tcl

set eco_dir      $::env(ECO_DIR)
set report_dir   $layout_dir/reports
set spef_dir     $layout_dir/parasitics
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.0}]
# The stage starts from the finished layout, or from ECO_START (a stage
# whose DEF is ECO_START_DEF), and writes that layout unchanged where
# nothing misses.
set start_stage  [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "6_final"}]
set start_def    [expr {[info exists ::env(ECO_START_DEF)] ? $::env(ECO_START_DEF) : "$layout_dir/final/$design.def"}]
set start_spef   [expr {[info exists ::env(ECO_START_SPEF)] ? $::env(ECO_START_SPEF) : "$layout_dir/parasitics/6_final"}]

# The modes: functional and shift, with setup judged at the slow corner
# and hold at the fast one; where CAPTURE_SDC names the capture-mode
# constraints (the 160 MHz grade), scan capture too, and every mode's
# setup and hold at both corners.
set eco_modes {func shift}
set setup_scenes {func_slow shift_slow}
set hold_scenes  {func_fast shift_fast}
set all_corners  0
if {[env_list CAPTURE_SDC] ne ""} {
  lappend eco_modes capture
  set setup_scenes {}
  foreach mode $eco_modes {
    lappend setup_scenes ${mode}_slow ${mode}_fast
  }
  set hold_scenes $setup_scenes
  set all_corners 1
}
set fill_cells   {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_cell   sg13g2_antennanp
file mkdir $eco_dir $report_dir

proc worst_slack_in {scenes side} {
  set worst ""
  foreach scene $scenes {
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $scene]
    }
  }
  return $worst
}

# The stage's files: database, DEF, netlists with and without supply
# pins, and the constraints of both modes as the timer holds them. The
# writer binds each driving cell to the slow library, which is taken
# out so that the cell of whatever corner is loaded drives the ports.
proc save_eco {} {
  global eco_dir design fill_cells
  save_stage 7_eco
  write_def $eco_dir/$design.def
  write_verilog -remove_cells $fill_cells $eco_dir/$design.v
  write_verilog -remove_cells $fill_cells -include_pwr_gnd $eco_dir/$design.pg.v
  foreach mode $::eco_modes {
    set sdc_file $eco_dir/$design.$mode.sdc
    write_sdc -mode $mode $sdc_file
    set channel [open $sdc_file]
    set text [read $channel]
    close $channel
    set channel [open $sdc_file w]
    puts -nonewline $channel [regsub -all -line {^(set_driving_cell .*)-library \S+ } $text {\1}]
    close $channel
  }
}

proc report_slack {when} {
  set setup [worst_slack_in $::setup_scenes max]
  set hold  [worst_slack_in $::hold_scenes min]
  if {$::all_corners} {
    puts [format "eco: %-7s setup %7.3f ns (%s), hold %7.3f ns (%s), every mode at both corners" \
      $when {*}$setup {*}$hold]
  } else {
    puts [format "eco: %-7s setup at the slow corner %7.3f ns (%s), hold at the fast corner %7.3f ns (%s)" \
      $when {*}$setup {*}$hold]
  }
  return [list [lindex $setup 0] [lindex $hold 0]]
}

# ------------------------------------------------------------
# views, parasitics, modes and corners
# ------------------------------------------------------------
# Each corner's scenes take that corner's extraction of the final
# stage. The scenes come before the constraints, since port delays
# look up the trees' mean arrival in them.
read_lef $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_name.lef
foreach lef [env_list BLOCK_LEFS] {
  read_lef $lef
}
foreach corner {slow fast} {
  set libs($corner) [list $cell_dir/lib/$cell_corner($corner).lib $sram_dir/lib/${sram_name}_$sram_corner($corner).lib]
  lappend libs($corner) {*}[env_list BLOCK_LIBS_[string toupper $corner]]
  foreach lib $libs($corner) {
    read_liberty $lib
  }
}
read_db $layout_dir/$start_stage.odb
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -name $corner ${start_spef}_$corner.spef
}
foreach mode $eco_modes {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $libs($corner) -spef $corner
  }
}

set ::clock_tree_built 1
read_sdc -mode func  $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC)
if {"capture" in $eco_modes} {
  read_sdc -mode capture $::env(CAPTURE_SDC)
}
foreach mode [lreverse $eco_modes] {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_dont_use $dont_use_cells

# ------------------------------------------------------------
# late violations
# ------------------------------------------------------------
lassign [report_slack before] setup_before hold_before
puts [format "eco: margins, setup %.3f ns, hold %.3f ns" $setup_margin $hold_margin]

# The DEF is compared before the database is written, so that make does
# not take a failed stage as done.
if {$setup_before >= $setup_margin && $hold_before >= $hold_margin} {
  if {$all_corners} {
    puts "eco: no setup or hold violation in any mode at either corner"
  } else {
    puts "eco: no setup violation at the slow corner and no hold violation at the fast corner"
  }
  write_def $eco_dir/$design.def
  if {[catch {exec cmp -s $eco_dir/$design.def $start_def}]} {
    file delete $eco_dir/$design.def
    error "eco: nothing was repaired, yet the DEF differs from $start_def"
  }
  save_eco
  puts "eco: nothing repaired, no cell or wire changed: $eco_dir/$design.def is\
    [file tail [file dirname $start_def]]/[file tail $start_def] unchanged"
  exit
}

# ------------------------------------------------------------
# repair with placement kept
# ------------------------------------------------------------
# Every cell's master, place and status, and every net's pins, are
# recorded first, so that the cells and nets that the repair touched
# can be told from the rest afterwards.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName]
  }]
}

remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
set start_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning

# A hold buffer of the smallest size can drive a long wire past a pin's
# slew limit, which the repair above does not check. ECO_REPAIR_SLEW=1
# mends slew and capacitance after it.
if {[env_list ECO_REPAIR_SLEW] eq "1"} {
  repair_design -slew_margin 0 -cap_margin 0
}

# Cells that kept their master go back where they stood and are locked
# while the new and resized ones are legalized around them.
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  lassign [dict get $start_cells $name] master location orient status
  if {[[$inst getMaster] getName] ne $master} {
    continue
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  if {$status ni {FIRM LOCKED COVER}} {
    $inst setPlacementStatus LOCKED
  }
  incr kept
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 3]
  }
}

set added 0
set resized 0
set touched_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    lappend touched_cells $name
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $start_cells $name] 0]} {
    incr resized
    lappend touched_cells $name
  }
}
set removed [expr {[dict size $start_cells] + $added - [llength [$block getInsts]]}]

# A net is routed again where its pins changed, or where one of its
# cells is new or resized, since a resized cell's pins lie elsewhere.
set touched_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    dict set touched_nets $name 1
  }
}
foreach name $touched_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] 1
    }
  }
}
foreach name [dict keys $touched_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added, $resized resized, $removed removed, $kept kept in place;\
  [dict size $touched_nets] nets to route again"

# ------------------------------------------------------------
# routing of the touched nets
# ------------------------------------------------------------
lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental

# Rerouted long nets can break antenna rules again, so repair and
# detailed routing alternate until none is left, three rounds at most.
for {set round 1} {$round <= 3} {incr round} {
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/7_eco_drc.rpt -verbose 1
  set antenna_faults [check_antennas -report_file $report_dir/7_eco_antennas.rpt]
  puts "eco: routing round $round, $antenna_faults antenna violations"
  if {$antenna_faults == 0} {
    break
  }
  repair_antennas $diode_cell -ratio_margin 10
}

# ------------------------------------------------------------
# fill and checks
# ------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $report_dir/7_eco_drc_check.rpt
set drc_markers [[$block findMarkerCategory DRC] getMarkerCount]
puts [format "check: %-32s %d" "router rule violations" $drc_markers]
puts [format "check: %-32s %d" "antenna violations" $antenna_faults]
if {$drc_markers > 0 || $antenna_faults > 0} {
  write_def $layout_dir/7_eco_failed.def
  error "eco: routing left $drc_markers rule and $antenna_faults antenna violations"
}

save_eco

# ------------------------------------------------------------
# timing after the repair
# ------------------------------------------------------------
# A second read_spef under a name that the scenes already take leaves
# them with the start's extraction, and the nets that the repair made
# with no wire at all. ECO_RETIME_EXTRACTED=1 reads the new extraction
# into each scene, as the database will be timed when read afresh.
write_corner_spefs $spef_dir/7_eco_check
if {[env_list ECO_RETIME_EXTRACTED] eq "1"} {
  foreach mode $eco_modes {
    foreach corner {slow fast} {
      read_spef -corner ${mode}_$corner $spef_dir/7_eco_check_$corner.spef
    }
  }
} else {
  foreach corner {slow fast} {
    read_spef -name $corner $spef_dir/7_eco_check_$corner.spef
  }
}
lassign [report_slack after] setup_after hold_after
foreach corner {slow typ fast} {
  file delete $spef_dir/7_eco_check_$corner.spef
}
if {$setup_after < 0 || $hold_after < 0} {
  file delete $layout_dir/7_eco.odb
  error "eco: timing still fails after the repair"
}
