# ------------------------------------------------------------
# setup.tcl   kit views, wire values and stage files
# ------------------------------------------------------------

set design     $::env(DESIGN)
set layout_dir $::env(LAYOUT_DIR)
set corner     [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
file mkdir $layout_dir

# ------------------------------------------------------------
# kit
# ------------------------------------------------------------
set kit_dir   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir  $kit_dir/sg13g2_stdcell
set sram_dir  $kit_dir/sg13g2_sram
set sram_name RM_IHPSG13_2P_256x32_c2_bm_bist

array set cell_corner {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set sram_corner {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}

set site_width 0.48
set row_height 3.78

# Clock gates stay as instantiated, and the probe and hold cells have metal on every layer.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}

# ------------------------------------------------------------
# procs
# ------------------------------------------------------------
proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

proc read_views {} {
  global cell_dir sram_dir sram_name cell_corner sram_corner corner
  read_lef $cell_dir/lef/sg13g2_tech.lef
  read_lef $cell_dir/lef/sg13g2_stdcell.lef
  read_lef $sram_dir/lef/$sram_name.lef
  foreach lef [env_list BLOCK_LEFS] {
    read_lef $lef
  }
  read_liberty $cell_dir/lib/$cell_corner($corner).lib
  read_liberty $sram_dir/lib/${sram_name}_$sram_corner($corner).lib
  foreach lib [env_list BLOCK_LIBS_[string toupper $corner]] {
    read_liberty $lib
  }
}

proc set_wire_values {} {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock  -layer Metal4
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  set_dont_use $::dont_use_cells
  set_wire_values
}

proc load_stage {stage} {
  read_views
  read_db $::layout_dir/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  write_db      $::layout_dir/$stage.odb
  write_def     $::layout_dir/$stage.def
  write_verilog $::layout_dir/$stage.v
}

# Pins of one bus, by name, in bit order.
proc bus_ports {name width {low 0}} {
  set ports {}
  for {set bit $low} {$bit < $low + $width} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
  return $ports
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9) * $step * 1000) / 1000.0}]
}

proc snap_down {value step} {
  return [expr {round(floor($value / $step + 1e-9) * $step * 1000) / 1000.0}]
}

# Cell area of the linked netlist, without blocks.
proc netlist_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}
