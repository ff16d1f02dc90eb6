# ------------------------------------------------------------
# route.tcl   holbeach_rdc global and detailed routing
# ------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

set diode_cell sg13g2_antennanp

# ------------------------------------------------------------
# detailed route
# ------------------------------------------------------------
if {$::env(ROUTE_STEP) eq "detail"} {
  set ::clock_tree_built 1
  load_stage 5_1_grt

  lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $layout_dir/reports/5_2_route_drc.rpt -verbose 1
  check_antennas -report_file $layout_dir/reports/5_2_route_antenna.rpt

  save_stage 5_2_route
  exit
}

# ------------------------------------------------------------
# modes and corners
# ------------------------------------------------------------
set ::clock_tree_built 1
load_stage 4_cts
set block [ord::get_db_block]

set slow_libs [list $cell_dir/lib/$cell_corner(slow).lib $sram_dir/lib/${sram_name}_$sram_corner(slow).lib]
set fast_libs [list $cell_dir/lib/$cell_corner(fast).lib $sram_dir/lib/${sram_name}_$sram_corner(fast).lib]
lappend slow_libs {*}[env_list BLOCK_LIBS_SLOW]
lappend fast_libs {*}[env_list BLOCK_LIBS_FAST]
foreach lib $fast_libs {
  read_liberty $lib
}
if {[env_list CAPTURE_SDC] eq ""} {
  set_mode func
  read_sdc -mode func  $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  define_scene slow       -mode func  -liberty $slow_libs
  define_scene fast       -mode func  -liberty $fast_libs
  define_scene shift_slow -mode shift -liberty $slow_libs
  define_scene shift_fast -mode shift -liberty $fast_libs
  set flow_scenes {slow fast shift_slow shift_fast}
  set_mode func
  set_propagated_clock [all_clocks]
} else {
  # Scan capture joins them where CAPTURE_SDC names its constraints (the
  # 160 MHz grade, which repairs capture-mode hold in the flow). The
  # scenes come before the constraints, since port delays look up the
  # trees' mean arrival in them, and every mode's clocks are propagated.
  set flow_scenes {}
  foreach {mode slow_scene fast_scene} {func slow fast shift shift_slow shift_fast capture capture_slow capture_fast} {
    set_mode $mode
    define_scene $slow_scene -mode $mode -liberty $slow_libs
    define_scene $fast_scene -mode $mode -liberty $fast_libs
    lappend flow_scenes $slow_scene $fast_scene
  }
  read_sdc -mode func    $::env(SDC_FILE)
  read_sdc -mode shift   $::env(SHIFT_SDC_FILE)
  read_sdc -mode capture $::env(CAPTURE_SDC)
  foreach mode {capture shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# ------------------------------------------------------------
# partition antenna diodes
# ------------------------------------------------------------
# The partition's abstract gives the router the gate and diffusion area
# at each pin, but the wire behind a pin is still judged from the LEF
# alone. A diode goes beside each partition input and beside each gate
# that a partition output drives. The pass is repeated after the last
# repair, whose buffers start new nets at the partition pins.
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes {}

proc add_diode {net x y} {
  global block diode_master diodes
  set name "partition_antenna_[llength $diodes]"
  set diode [odb::dbInst_create $block $diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend diodes $name
}

# Diodes already on a net, as their locations
proc net_diodes {net} {
  set places {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::diode_cell} {
      lappend places [[$iterm getInst] getLocation]
    }
  }
  return $places
}

proc place_partition_diodes {} {
  global block
  set outward 4000
  set near 10000
  foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "rdc_pair"} {
      continue
    }
    set box [$partition getBBox]
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set existing [net_diodes $net]
      if {[$iterm isInputSignal]} {
        if {[llength $existing]} {
          continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {$x - [$box xMin] < [$box xMax] - $x} {
          set x [expr {[$box xMin] - $outward}]
        } else {
          set x [expr {[$box xMax] + $outward}]
        }
        add_diode $net $x $y
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set gate [$load getInst]
          if {![$load isInputSignal] || [[$gate getMaster] isBlock] || [[$gate getMaster] getName] eq $::diode_cell} {
            continue
          }
          lassign [$gate getLocation] x y
          set covered 0
          foreach place $existing {
            if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) < $near} {
              set covered 1
            }
          }
          if {!$covered} {
            add_diode $net $x $y
          }
        }
      }
    }
  }
}

place_partition_diodes
puts "route: [llength $diodes] partition antenna diodes"

global_connect
detailed_placement
set_dont_touch [get_cells $diodes]

# ------------------------------------------------------------
# global route
# ------------------------------------------------------------
# Every north-south wire of the top runs in a 40 um channel or at the
# die's edges, since partitions and SRAMs leave only Metal5 free. Metal2
# and Metal4 therefore keep more of their tracks than in a block's rows
# (0.3 and 0.1 against 0.65 and 0.15). The channels hold few cells, the
# one beside the SRAM column at 10% density, so few Metal2 tracks go to
# pin access there.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.15

# The router writes its congestion report only where edges overflow, so
# an old one is removed first and an empty one stands for none.
set congestion_report $layout_dir/reports/5_1_grt_congestion.rpt
file mkdir $layout_dir/reports
file delete $congestion_report
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose

# ------------------------------------------------------------
# repair on global routes
# ------------------------------------------------------------
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

file delete $congestion_report
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
repair_antennas $diode_cell -ratio_margin 10

# The last routes are longer than the first ones in places, so slew and
# load are repaired once more, with a wider margin, on the final guides.
# Nets that detour round the SRAMs are cut at 800 um, since the estimate
# of their slew follows the straight way.
# The kit's slew limits reach 2.5 ns, which let a few formatter-port
# nets with 120 fF of wire cost over 3 ns; a flow-only bound of 0.75 ns
# has them buffered. Sign-off still holds the design to the Liberty's.
# The planned repeaters' nets run east on Metal5 over the partitions to
# their loads, so a cut for length could only land in a crowded channel.
# They keep their single repeater.
set planned_nets [get_nets -of_objects [get_pins -of_objects [get_cells {word_repeater* wbus_repeater*}] -filter "direction == output"]]
estimate_parasitics -global_routing
global_route -start_incremental
file delete $congestion_report
set_max_transition 0.75 [current_design]
set_dont_touch $planned_nets
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 800
unset_dont_touch $planned_nets
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.1
set before [llength $diodes]
place_partition_diodes
puts "route: [expr {[llength $diodes] - $before}] partition antenna diodes after the last repair"
global_connect
detailed_placement
set_dont_touch [get_cells $diodes]
global_route -end_incremental
if {![file exists $congestion_report]} {
  close [open $congestion_report w]
}
check_antennas -report_file $layout_dir/reports/5_1_grt_antenna.rpt

# ------------------------------------------------------------
# reports
# ------------------------------------------------------------
estimate_parasitics -global_routing
set report_dir $layout_dir/reports
set summary [open $report_dir/5_1_grt_summary.rpt w]
foreach scene $flow_scenes {
  report_checks -scenes $scene -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $report_dir/5_1_grt_${scene}_setup.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 20 -format full_clock_expanded \
    > $report_dir/5_1_grt_${scene}_hold.rpt
  puts $summary [format "%-10s setup wns %7.3f ns   hold wns %7.3f ns" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_1_grt_limits.rpt
puts [read [open $report_dir/5_1_grt_summary.rpt]]

save_stage 5_1_grt
