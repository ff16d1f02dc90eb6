# ------------------------------------------------------------
# clock_slew.tcl   worst clock-pin slew of a routed level
# ------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

# ------------------------------------------------------------
# views, layout and extraction
# ------------------------------------------------------------
read_lef $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_name.lef
foreach lef [env_list BLOCK_LEFS] {
  read_lef $lef
}
read_liberty $cell_dir/lib/$cell_corner(slow).lib
read_liberty $sram_dir/lib/${sram_name}_$sram_corner(slow).lib
foreach lib [env_list BLOCK_LIBS_SLOW] {
  read_liberty $lib
}
read_db $layout_dir/$::env(SLEW_STAGE).odb
read_spef $layout_dir/parasitics/$::env(SLEW_STAGE)_slow.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# register clock pins, slow corner
# ------------------------------------------------------------
# SRAM and partition clock pins are listed apart, since their pin
# capacitance is not a flop's.
foreach kind {flops macros} {
  set worst($kind) {0 none}
}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[string match sg13g2_* $master] ? "flops" : "macros"}]
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst($kind) 0]} {
      set worst($kind) [list $slew [get_full_name $pin]]
    }
  }
}
foreach kind {flops macros} {
  lassign $worst($kind) slew pin
  puts [format "clock slew: worst at %s clock pins %.1f ps, %s" $kind [expr {$slew * 1000}] $pin]
}
