# ------------------------------------------------------------
# hold_pair_capture_late.tcl   late clk_smp root in u_pair0
# ------------------------------------------------------------

# Flat timing only: the views hold no cells of the partition. Six
# times its own delay puts every clk_smp register of u_pair0 about
# 0.5 ns late, which the views cannot show.
set root [get_cells -quiet u_pair0/clkbuf_0_clk_smp]
if {[llength $root]} {
  set_timing_derate -cell_delay -early 6.0 $root
  set_timing_derate -cell_delay -late  6.0 $root
}
