# ------------------------------------------------------------
# hold_pair_capture_late.tcl   late clk_smp tree in u_pair0
# ------------------------------------------------------------

# Flat timing only: the views hold no cells of the partition. Three
# times their own delay on every cell of the clk_smp tree ahead of the
# clock gates puts the clk_smp registers of u_pair0 several tenths of a
# ns late, which the views cannot show. (Six times the root alone, the
# case of run 13, moved the 160 MHz grade's inverter root by 0.15 ns
# only, and the check passed it.)
set tree [get_cells -quiet u_pair0/clkbuf_*_clk_smp]
if {[llength $tree]} {
  set_timing_derate -cell_delay -early 3.0 $tree
  set_timing_derate -cell_delay -late  3.0 $tree
}
