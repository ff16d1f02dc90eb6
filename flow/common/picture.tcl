# ------------------------------------------------------------
# picture.tcl   layout picture from a stage's DEF
# ------------------------------------------------------------

# The viewer reads the DEF, since it cannot read the router's database.
proc draw_layout {def picture width options} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
  if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) {
      read_lef $lef
    }
  }
  read_def $def

  set display {}
  foreach {option value} $options {
    lappend display -display_option [list $option $value]
  }
  save_image -width $width {*}$display $picture
}
