# ------------------------------------------------------------
# flat_slow_clock_leaf.tcl   one late clk_smp0 leaf in u_pair0
# ------------------------------------------------------------

# Twenty times its own delay puts the leaf about 0.8 ns behind the rest
set leaf [get_cells u_pair0/clkbuf_leaf_0_clk_smp]
set_timing_derate -cell_delay -early 20.0 $leaf
set_timing_derate -cell_delay -late  20.0 $leaf
