# ------------------------------------------------------------
# floorplan.tcl   holbeach_rdc outline, macros, pins and regions
# ------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl

read_views
read_verilog $::env(NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {int(round($value * $::dbu))}]
}

# ------------------------------------------------------------
# outline
# ------------------------------------------------------------
# West to east: a band for the port buffers, the four partitions with a
# channel east of each, the SRAM column with its gap, and the east strip
# of the formatter port and the controllers. Bands of the same width run
# south and north of the partitions. The outline is 1.6 times as wide as
# tall, and the SRAM column's gap takes up what is left; it must stay
# within a plain channel's 40 um:
#   height = Hp + 2 * 41.58 (bands on whole rows)
#   width  = 1.6 * height
#   gap    = width - (39.84 + 4 * (Wp + 39.84) + 702.83 + 100)
# The first partition, 398.88 by 1,561.14 um, gives 2,630.88 by
# 1,644.30 um and a gap of 33.33 um.
set partition_master [[ord::get_db] findMaster rdc_pair]
set sram_master      [[ord::get_db] findMaster $sram_name]
set pair_width   [ord::dbu_to_microns [$partition_master getWidth]]
set pair_height  [ord::dbu_to_microns [$partition_master getHeight]]
set sram_width   [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height  [ord::dbu_to_microns [$sram_master getHeight]]

set band         [snap_down 40.0 $site_width]
set band_y       [snap 40.0 $row_height]
set channel      [snap_down 40.0 $site_width]
set east_strip   100.0
set aspect       1.6

set die_height   [expr {$pair_height + 2 * $band_y}]
set die_width    [snap [expr {$aspect * $die_height}] $site_width]
set column_x     [expr {$band + 4 * ($pair_width + $channel)}]
set column_gap   [expr {$die_width - $east_strip - $column_x - $sram_width}]
if {$column_gap < 0 || $column_gap > 40.0} {
  error [format "SRAM column gap %.2f um is outside 0 to 40 um" $column_gap]
}

set margin_x     [expr {2 * $site_width}]
set margin_y     $row_height
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $::env(FLOW_DIR)/common/tracks.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

puts [format "floorplan: die %.2f x %.2f um, partition %.2f x %.2f um, SRAM column at %.2f um, gap %.2f um" \
  $die_width $die_height $pair_width $pair_height $column_x $column_gap]

# ------------------------------------------------------------
# partitions
# ------------------------------------------------------------
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == rdc_pair" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  error "expected 4 partitions, found [llength $partitions]"
}
set channel_x {}
foreach name $partitions {
  regexp {(\d+)$} $name -> index
  set x [expr {$band + $index * ($pair_width + $channel)}]
  place_macro -macro_name $name -location [list $x $band_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  lappend channel_x [expr {$x + $pair_width}]
}

# ------------------------------------------------------------
# SRAM column
# ------------------------------------------------------------
# Pair block k holds SRAM 2k mirrored with its pins up, the logic
# channel, and SRAM 2k+1 with its pins down, so that both pin edges face
# the channel with the write and read sides. Blocks sit back to back
# with two halos between them, and the channel takes what is left:
#   channel = (height - 8 * 136.97 - 2 * edge - 3 * 2 * halo) / 4
# The pair of an SRAM is the sample clock on its write port, and the
# track within the pair follows its name.
set sram_halo 10.0
set sram_edge 20.0
set logic_channel [expr {($die_height - 8 * $sram_height - 2 * $sram_edge - 6 * $sram_halo) / 4}]
puts [format "floorplan: SRAM logic channel %.2f um" $logic_channel]

array set srams_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_name} {
    continue
  }
  set root [clock_root [$inst findITerm A_CLK]]
  if {![regexp {^clk_smp(\d)$} $root -> pair]} {
    error "SRAM [$inst getName] writes on $root, not on a sample clock"
  }
  lappend srams_of($pair) [$inst getName]
}
for {set pair 0} {$pair < 4} {incr pair} {
  set names [lsort -dictionary $srams_of($pair)]
  if {[llength $names] != 2} {
    error "pair $pair has [llength $names] SRAMs"
  }
  set y_low  [expr {$sram_edge + $pair * (2 * $sram_height + $logic_channel + 2 * $sram_halo)}]
  set y_high [expr {$y_low + $sram_height + $logic_channel}]
  place_macro -macro_name [lindex $names 0] -location [list $column_x $y_low] -orientation MX -exact
  place_macro -macro_name [lindex $names 1] -location [list $column_x $y_high] -orientation R0 -exact
  foreach name $names {
    [$block findInst $name] setPlacementStatus FIRM
  }
  set block_channel($pair) [list $column_x [expr {$y_low + $sram_height}] [expr {$column_x + $sram_width}] $y_high]
  set block_units($pair) [lmap name $names {lindex [split $name ./] 0}]
  puts "floorplan: pair $pair SRAMs [lindex $names 0] (MX) and [lindex $names 1] (R0)"
}

# Rows stop 2 um short of a partition. Around an SRAM a hard blockage
# keeps cells a halo away, which leaves the pin edges room for wires.
# The rows under that halo are cut as well, since their rails would each
# bring a via stack to TopMetal1 in front of the SRAM's control pins.
cut_rows -halo_width_x 2 -halo_width_y 2

proc cut_rows_in_box {x0 y0 x1 y1} {
  set site_width [um $::site_width]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $row_x0) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $::block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $left_sites $site_width
    }
    set right_x [expr {$row_x0 + int(ceil(double($x1 - $row_x0) / $site_width)) * $site_width}]
    set right_sites [expr {($row_x1 - $right_x) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $::block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $site_width
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_name} {
    continue
  }
  set box [$inst getBBox]
  set halo_box [list \
    [expr {max(0, [ord::dbu_to_microns [$box xMin]] - $sram_halo)}] \
    [expr {max(0, [ord::dbu_to_microns [$box yMin]] - $sram_halo)}] \
    [expr {min($die_width, [ord::dbu_to_microns [$box xMax]] + $sram_halo)}] \
    [expr {min($die_height, [ord::dbu_to_microns [$box yMax]] + $sram_halo)}]]
  create_blockage -region $halo_box
  cut_rows_in_box {*}[lmap value $halo_box {um $value}]
}

# ------------------------------------------------------------
# pins
# ------------------------------------------------------------
# AFE ports enter west at the heights of their partition's pins: the
# bits of track 2k near the south quarter, those of track 2k+1 near the
# north quarter, one group per pair side by side. The write-data bus
# enters south and leaves north in the channel east of partition c.
proc edge_span {edge low high} {
  return "$edge:[format %.2f $low]-[format %.2f $high]"
}
set south_quarter [expr {$band_y + $pair_height / 4}]
set north_quarter [expr {$band_y + 3 * $pair_height / 4}]
set middle        [expr {$die_height / 2}]

for {set pair 0} {$pair < 4} {incr pair} {
  set offset [expr {($pair - 1.5) * 40}]
  set_io_pin_constraint -pin_names [bus_ports afe_sample$pair 6 0] -group -order \
    -region [edge_span left [expr {$south_quarter + $offset - 15}] [expr {$south_quarter + $offset + 15}]]
  set_io_pin_constraint -pin_names [bus_ports afe_sample$pair 6 6] -group -order \
    -region [edge_span left [expr {$north_quarter + $offset - 15}] [expr {$north_quarter + $offset + 15}]]
  set_io_pin_constraint -pin_names [list clk_smp$pair "afe_clk_stop\[$pair\]"] \
    -region [edge_span left [expr {$middle + $offset - 5}] [expr {$middle + $offset + 5}]]
}

for {set slice 0} {$slice < 4} {incr slice} {
  set x_low  [expr {[lindex $channel_x $slice] + 2}]
  set x_high [expr {[lindex $channel_x $slice] + $channel - 2}]
  set_io_pin_constraint -pin_names [bus_ports wbus_in 36 [expr {36 * $slice}]]  -region [edge_span bottom $x_low $x_high] -group -order
  set_io_pin_constraint -pin_names [bus_ports wbus_out 36 [expr {36 * $slice}]] -region [edge_span top $x_low $x_high] -group -order
}

# Formatter, ring, reset and test ports leave east beside the strip's
# controllers.
set formatter [concat clk_fmt fmt_ready fmt_valid [bus_ports fmt_stop_req 4] [bus_ports fmt_data 32] \
  [bus_ports fmt_track 3] [bus_ports fmt_pair_parked 4]]
set_io_pin_constraint -pin_names $formatter -region [edge_span right [expr {$middle - 160}] [expr {$middle - 20}]]
set ring_test [concat clk_ring rst_n scan_en test_mode [bus_ports ring_in 9] [bus_ports ring_out 9] \
  [bus_ports scan_in 6] [bus_ports scan_out 6]]
set_io_pin_constraint -pin_names $ring_test -region [edge_span right [expr {$middle + 20}] [expr {$middle + 160}]]

place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks

# ------------------------------------------------------------
# write-data bus ranks
# ------------------------------------------------------------
# The rank-1 flops of slice c are held to the south mouth of channel c,
# the rank-2 flops to its north mouth, each next to its pins.
set mouth_depth 60.0
for {set slice 0} {$slice < 4} {incr slice} {
  set x0 [lindex $channel_x $slice]
  set x1 [expr {$x0 + $channel}]
  foreach {rank y_band_low y_band_high y_mouth_low y_mouth_high} [list \
      1 $margin_y $band_y $band_y [expr {$band_y + $mouth_depth}] \
      2 [expr {$band_y + $pair_height}] [expr {$die_height - $margin_y}] \
        [expr {$band_y + $pair_height - $mouth_depth}] [expr {$band_y + $pair_height}]] {
    set region [odb::dbRegion_create $block "wbus_rank${rank}_c$slice"]
    if {$slice == 3} {
      set band_west [expr {$x0 - 2 * $channel}]
      set band_east $x1
    } else {
      set band_west [expr {$x0 - $channel}]
      set band_east [expr {$x1 + $channel}]
    }
    odb::dbBox_create $region [um $band_west] [um $y_band_low] [um $band_east] [um $y_band_high]
    odb::dbBox_create $region [um [expr {$x0 + 2}]] [um $y_mouth_low] [um [expr {$x1 - 2}]] [um $y_mouth_high]
    $region setRegionType INCLUSIVE
    set members 0
    foreach inst [$block getInsts] {
      if {[regexp "^u_wbus_rank${rank}_c${slice}\[./\]" [$inst getName]]} {
        $region addInst $inst
        incr members
      }
    }
    puts "floorplan: region wbus_rank${rank}_c$slice holds $members cells"
  }
}

# ------------------------------------------------------------
# channel beside the SRAM column
# ------------------------------------------------------------
# The last channel carries the words of u_pair3 north to its SRAMs and
# the wires into the west ends of every logic channel. Buffer logic that
# spilled into it took the vertical tracks there, so it is held to a low
# density between the two write-data bus mouths.
set east_channel_x [lindex $channel_x 3]
create_blockage -region [list $east_channel_x [expr {$band_y + $mouth_depth}] \
  [expr {$east_channel_x + $channel}] [expr {$band_y + $pair_height - $mouth_depth}]] -max_density 10

# ------------------------------------------------------------
# unit regions
# ------------------------------------------------------------
# The write and read sides of both SRAMs of a pair block go to its logic
# channel, found as the first level of the SRAMs' names, and the
# formatter port and the controllers go to the east strip. These regions
# hold for the first global placement only, like the partition's track
# regions.
proc unit_region {name box patterns} {
  set region [odb::dbRegion_create $::block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  $region setRegionType INCLUSIVE
  set members 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[regexp "^${pattern}\[./\]" [$inst getName]]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  puts "floorplan: region $name holds $members cells"
}

for {set pair 0} {$pair < 4} {incr pair} {
  unit_region "pair_block$pair" $block_channel($pair) $block_units($pair)
}
unit_region east_strip [list [expr {$die_width - $east_strip}] $margin_y [expr {$die_width - $margin_x}] \
  [expr {$die_height - $margin_y}]] {u_fmt_port u_ring_ctrl u_stop_ctrl u_reset_ctrl}

save_stage 1_floorplan
