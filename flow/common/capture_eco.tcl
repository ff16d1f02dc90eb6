# ------------------------------------------------------------
# capture_eco.tcl   capture-mode hold repair on a released layout
# ------------------------------------------------------------
# Starts from a level's routed and signed-off ECO database (7_eco) and
# repairs hold in scan capture mode with delay cells ahead of the
# capturing flops. Every start cell keeps its master and place; only
# the new cells are legalized into free sites, and only the nets whose
# pins changed are routed again. Functional and shift timing are held
# by the same repair, which sees all three modes at both corners.

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/corners.tcl

set start_stage  7_eco
set stage        8_capture
set eco_dir      $::env(ECO_DIR)
set report_dir   $layout_dir/reports
set spef_dir     $layout_dir/parasitics
set hold_margin  $::env(CAPTURE_HOLD_MARGIN)
set fill_cells   {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_cell   sg13g2_antennanp
set modes        {func shift capture}
array set mode_sdc [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC) capture $::env(CAPTURE_SDC)]
file mkdir $eco_dir $report_dir

# Hold is repaired with the kit's delay cells alone, so that every
# added cell is a delay cell at the capturing end of a path.
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc worst_slack {scene side} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# One line for each mode: setup at the slow corner, hold at both.
proc report_modes {when} {
  set worst_hold ""
  foreach mode $::modes {
    set setup [worst_slack ${mode}_slow max]
    set hold_slow [worst_slack ${mode}_slow min]
    set hold_fast [worst_slack ${mode}_fast min]
    puts [format "capture eco: %-6s %-7s setup slow %7s ns, hold slow %7s ns, hold fast %7s ns" \
      $when $mode $setup $hold_slow $hold_fast]
    foreach value [list $hold_slow $hold_fast] {
      if {$value ne "-" && ($worst_hold eq "" || $value < $worst_hold)} {
        set worst_hold $value
      }
    }
  }
  return $worst_hold
}

# Capture-mode hold endpoints below the margin, with launch and capture
# clocks, for the stage's report.
proc list_capture_misses {file_name} {
  set channel [open $file_name w]
  set count 0
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -scenes capture_$corner -group_path_count 2000 \
                    -endpoint_path_count 1 -slack_max $::hold_margin -sort_by_slack] {
      puts $channel [format "%-5s %7.3f %-14s %-14s %s %s" $corner [get_property $path slack] \
        [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      incr count
    }
  }
  close $channel
  return $count
}

# The stage's files: database, DEF, netlists with and without supply
# pins, and the constraints of each mode as the timer holds them, with
# the driving cells' library taken out as in the ECO stage.
proc save_capture_eco {} {
  global eco_dir design fill_cells stage modes
  save_stage $stage
  write_def $eco_dir/$design.def
  write_verilog -remove_cells $fill_cells $eco_dir/$design.v
  write_verilog -remove_cells $fill_cells -include_pwr_gnd $eco_dir/$design.pg.v
  foreach mode $modes {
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

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName]
  }]
}

# ------------------------------------------------------------
# views, parasitics, modes and corners
# ------------------------------------------------------------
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

proc load_parasitics {stem} {
  foreach corner {slow fast} {
    read_spef -name $corner ${stem}_$corner.spef
  }
}
load_parasitics $spef_dir/$start_stage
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
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_dont_use $dont_use_cells

# ------------------------------------------------------------
# misses before the repair
# ------------------------------------------------------------
set hold_before [report_modes before]
set misses [list_capture_misses $report_dir/${stage}_misses_before.txt]
puts [format "capture eco: margin %.3f ns; %d capture hold endpoints below it at the two corners, listed in %s" \
  $hold_margin $misses $report_dir/${stage}_misses_before.txt]
if {$misses == 0} {
  error "capture eco: nothing below the margin; this level needs no capture ECO"
}

# ------------------------------------------------------------
# repair with placement kept
# ------------------------------------------------------------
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

# Plain buffers are barred for the repair, so that it inserts delay
# cells only, and no setup repair runs. Every start cell is held as it
# is, so that none is resized to make room or to gain hold.
set buffers [lmap cell [get_lib_cells */sg13g2_buf_*] {get_name $cell}]
set_dont_use $buffers
set_dont_touch [get_cells *]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -skip_size_down \
  -skip_cell_moves -skip_remap -skip_vt_swap -hold_missed_only -max_buffer_percent 5
unset_dont_use $buffers
set_dont_use $dont_use_cells
unset_dont_touch [get_cells *]

# Cells that kept their master go back where they stood and are locked
# while the new ones are legalized around them.
set kept 0
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  lassign [dict get $start_cells $name] master location orient status
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
    continue
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  if {$status ni {FIRM LOCKED COVER}} {
    $inst setPlacementStatus LOCKED
  }
  incr kept
}
if {[llength $resized]} {
  error "capture eco: the repair resized [llength $resized] start cells, first [lindex $resized 0]"
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 3]
  }
}

set added {}
array set added_masters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $name
    set master [[$inst getMaster] getName]
    if {$master ni $delay_cells} {
      error "capture eco: the repair added $master ($name), which is no delay cell"
    }
    incr added_masters($master)
  }
}
set removed [expr {[dict size $start_cells] + [llength $added] - [llength [$block getInsts]]}]
if {$removed != 0} {
  error "capture eco: the repair removed $removed start cells"
}

# A net is routed again where its pins changed or one of its cells is
# new.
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
foreach name [dict keys $touched_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set channel [open $report_dir/${stage}_cells.txt w]
foreach name [lsort $added] {
  set inst [$block findInst $name]
  set location [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]
  set outputs [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    join [lmap load [$net getITerms] {
      if {$load eq $iterm} continue
      string cat [[$load getInst] getName] / [[$load getMTerm] getName]
    }] " "
  }]
  puts $channel "$name [[$inst getMaster] getName] $location -> [join $outputs]"
}
close $channel
puts "capture eco: [llength $added] delay cells added\
  ([join [lmap master [lsort [array names added_masters]] {string cat $master " " $added_masters($master)}] {, }]),\
  none resized or removed, $kept start cells kept in place; [dict size $touched_nets] nets to route again"

# ------------------------------------------------------------
# routing of the touched nets
# ------------------------------------------------------------
lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental

# Rerouted nets can break antenna rules again, so repair and detailed
# routing alternate until none is left, three rounds at most.
for {set round 1} {$round <= 3} {incr round} {
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/${stage}_drc.rpt -verbose 1
  set antenna_faults [check_antennas -report_file $report_dir/${stage}_antennas.rpt]
  puts "capture eco: routing round $round, $antenna_faults antenna violations"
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
drt::check_drc -output_file $report_dir/${stage}_drc_check.rpt
set drc_markers [[$block findMarkerCategory DRC] getMarkerCount]
puts [format "check: %-32s %d" "router rule violations" $drc_markers]
puts [format "check: %-32s %d" "antenna violations" $antenna_faults]
if {$drc_markers > 0 || $antenna_faults > 0} {
  write_def $layout_dir/${stage}_failed.def
  error "capture eco: routing left $drc_markers rule and $antenna_faults antenna violations"
}

save_capture_eco

# ------------------------------------------------------------
# timing after the repair, on the new extraction
# ------------------------------------------------------------
write_corner_spefs $spef_dir/$stage
load_parasitics $spef_dir/$stage
set hold_after [report_modes after]
set misses [list_capture_misses $report_dir/${stage}_misses_after.txt]
puts [format "capture eco: %d capture hold endpoints below the margin after the repair" $misses]
if {$hold_after < 0} {
  file delete $layout_dir/$stage.odb
  error "capture eco: hold still fails after the repair ($hold_after ns)"
}
