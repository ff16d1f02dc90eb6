# ------------------------------------------------------------
# floorplan.tcl   rdc_pair outline, rows, pins and track regions
# ------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

read_views
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# ------------------------------------------------------------
# outline
# ------------------------------------------------------------
# The core holds the netlist's cells, every flop at its scan twin's
# size, at 58% utilization. Its height follows from the top, whose
# outline is 1.6 times as wide as tall:
#   top height   Ht = Hp + 2 * 40              (south and north bands)
#   top width    Wt = 40 + 4 * (Wp + 40) + 703 + 20 + 100
#                     (west band, partitions with their channels, SRAM
#                      column with its gap, east strip)
#   Wt = 1.6 * Ht, and Wc * Hc = area / 0.58
# With the die 2 rows and 10 sites wider than the core on each side,
# this is 1.6 * Hc^2 - (1023 + 4 * 9.6 - 1.6 * 95.12) * Hc - 4 * A = 0.
# The plan's 317,600 um2 of cells give a core of about 370 by 1,480 um.
# The first netlist, 300,800 um2 with 3,305 flops (348,900 um2 once they
# are scan flops), gives 389.28 by 1,546.02 um.
set utilization  0.58
set margin_x     [expr {10 * $site_width}]
set margin_y     [expr {2 * $row_height}]
set top_band     40.0
set top_fixed    [expr {40.0 + 4 * 40.0 + 702.83 + 20.0 + 100.0}]

source $::env(FLOW_DIR)/common/scan.tcl
set cell_area [netlist_cell_area]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[info exists scan_twin([$master getName])]} {
    set twin [[ord::get_db] findMaster $scan_twin([$master getName])]
    set growth [ord::dbu_to_microns [expr {[$twin getWidth] - [$master getWidth]}]]
    set cell_area [expr {$cell_area + $growth * $row_height}]
  }
}
set core_area [expr {$cell_area / $utilization}]

set b [expr {$top_fixed + 4 * 2 * $margin_x - 1.6 * (2 * $top_band + 2 * $margin_y)}]
set sized_height [snap [expr {($b + sqrt($b * $b + 4 * 1.6 * 4 * $core_area)) / (2 * 1.6)}] $row_height]
set sized_width  [snap [expr {$core_area / $sized_height}] $site_width]

# The outline was fixed at RTL freeze (commit 5a74903), where the rule
# above gave this core. Later netlists keep it, and their utilization is
# reported.
set core_width  374.88
set core_height 1508.22
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

puts [format "floorplan: cells %.0f um2 with scan, sized core %.2f x %.2f um" $cell_area $sized_width $sized_height]
puts [format "floorplan: frozen core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(FLOW_DIR)/common/tracks.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# ------------------------------------------------------------
# pins
# ------------------------------------------------------------
# Track 0 owns the south half and track 1 the north half. Samples enter
# west, words, ring, clocks, resets and test leave east, where the top's
# channel and controllers are.
proc edge_span {edge center half} {
  return "$edge:[expr {max(1.0, $center - $half)}]-[expr {$center + $half}]"
}

set south_mid  [expr {$margin_y + $core_height / 4}]
set north_mid  [expr {$margin_y + 3 * $core_height / 4}]
set middle     [expr {$die_height / 2}]

set_io_pin_constraint -pin_names [bus_ports afe_sample 6 0] -region [edge_span left $south_mid 20] -group -order
set_io_pin_constraint -pin_names [bus_ports afe_sample 6 6] -region [edge_span left $north_mid 20] -group -order

set_io_pin_constraint -pin_names [concat [bus_ports trk0_word 32] trk0_word_valid] -region [edge_span right $south_mid 50] -group -order
set_io_pin_constraint -pin_names [concat [bus_ports trk1_word 32] trk1_word_valid] -region [edge_span right $north_mid 50] -group -order

set_io_pin_constraint -pin_names {clk_smp rst_smp_n quiesce quiesce_done} -region [edge_span right [expr {$middle - 30}] 8]
set_io_pin_constraint -pin_names {clk_ring rst_ring_n scan_en test_mode scan_in[4] scan_out[4]} -region [edge_span right [expr {$middle + 30}] 8]
set_io_pin_constraint -pin_names [bus_ports ring_in 9]  -region [edge_span right [expr {$middle + 10}] 8] -group -order
set_io_pin_constraint -pin_names [bus_ports ring_out 9] -region [edge_span right [expr {$middle - 10}] 8] -group -order

# Chains 0 to 3 split the clk_smp flops into bands from south to north,
# each starting and ending at the east edge of its band.
for {set chain 0} {$chain < 4} {incr chain} {
  set center [expr {$margin_y + ($chain + 0.5) * $core_height / 4}]
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] -region [edge_span right $center 5]
}

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# ------------------------------------------------------------
# track regions
# ------------------------------------------------------------
# Track 0 goes to the south and track 1 to the north; the station and
# the quiesce synchronizer take a band between them, at the east pins
# of the ring. The flops of a track are found by name, and the logic
# between them by its nets, up to 8 levels from them. A cell that
# reaches both tracks stays free. Nets of more than 24 pins (clocks,
# resets, scan enable) are not followed.
set block [ord::get_db_block]
array set track_of {}
foreach inst [$block getInsts] {
  if {[regexp {^u_trk([01])[./]} [$inst getName] -> track]} {
    set track_of($inst) $track
  }
}
set front [array names track_of]
for {set level 0} {$level < 8 && [llength $front] > 0} {incr level} {
  array unset reach
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {![info exists track_of($neighbour)] && ![[$neighbour getMaster] isSequential]} {
          lappend reach($neighbour) $track_of($inst)
        }
      }
    }
  }
  set front {}
  foreach inst [array names reach] {
    set tracks [lsort -unique $reach($inst)]
    if {[llength $tracks] == 1} {
      set track_of($inst) $tracks
      lappend front $inst
    } else {
      set track_of($inst) free
    }
  }
}

array set band_area {0 0.0 free 0.0 1 0.0}
foreach inst [$block getInsts] {
  set label [expr {[info exists track_of($inst)] ? $track_of($inst) : "free"}]
  set master [$inst getMaster]
  set band_area($label) [expr {$band_area($label) + [$master getWidth] * double([$master getHeight])}]
}
set total [expr {$band_area(0) + $band_area(free) + $band_area(1)}]

# The regions hold only for the first global placement. The final
# placement releases them, so that repair buffers and port buffers may
# go anywhere while the tracks keep their halves.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set rows_total [expr {round($core_height / $row_height)}]
set rows_south [expr {int(round($rows_total * $band_area(0) / $total))}]
set rows_north [expr {int(round($rows_total * $band_area(1) / $total))}]
set y_south [expr {[$core yMin] + int(round($rows_south * $row_height * $dbu))}]
set y_north [expr {[$core yMax] - int(round($rows_north * $row_height * $dbu))}]
foreach {track y_low y_high} [list 0 [$core yMin] $y_south 1 $y_north [$core yMax]] {
  set region [odb::dbRegion_create $block "track$track"]
  odb::dbBox_create $region [$core xMin] $y_low [$core xMax] $y_high
  $region setRegionType INCLUSIVE
  set members 0
  foreach inst [array names track_of] {
    if {$track_of($inst) eq $track} {
      $region addInst $inst
      incr members
    }
  }
  puts [format "floorplan: region track%d holds %d cells, %.0f um2, y %.2f to %.2f um" $track $members \
    [expr {$band_area($track) / $dbu / $dbu}] [expr {$y_low / double($dbu)}] [expr {$y_high / double($dbu)}]]
}

save_stage 1_floorplan
