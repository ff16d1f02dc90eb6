# ------------------------------------------------------------
# picture.tcl   rdc_pair placement picture
# ------------------------------------------------------------

source $::env(FLOW_DIR)/common/picture.tcl

# Supply nets and tracks are left out, so that the cells stand out.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 500}]
draw_layout $::env(LAYOUT_DEF) $::env(PICTURE) $width {
  {Nets/Power}      false
  {Nets/Ground}     false
  {Tracks/Pref}     false
  {Tracks/Non Pref} false
}
