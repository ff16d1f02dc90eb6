# ------------------------------------------------------------
# picture.tcl   rdc_pair placement picture
# ------------------------------------------------------------

source $::env(FLOW_DIR)/common/picture.tcl

# Supply nets and tracks are left out, so that the cells stand out.
draw_layout $::env(LAYOUT_DEF) $::env(PICTURE) 500 {
  {Nets/Power}      false
  {Nets/Ground}     false
  {Tracks/Pref}     false
  {Tracks/Non Pref} false
}
