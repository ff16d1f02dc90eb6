# ------------------------------------------------------------
# scan_top_pair_reset_free.sed   test_mode off pair 0 reset input
# ------------------------------------------------------------

# Ties the test_mode input of the gate that forms the raw reset of the
# clk_smp0 synchronizer, so that the pair-reset flop clears it in shift.
/u_reset_ctrl\.gen_smp\[0\]\.u_sync\._02_ /s/\.B1([^)]*)/.B1(1'b1)/
