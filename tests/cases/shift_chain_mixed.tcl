# ------------------------------------------------------------
# shift_chain_mixed.tcl   a chain that mixes two clock ports
# ------------------------------------------------------------
# The scan input of the first stage of a clk_smp0 synchronizer is moved
# to the output of a clk_fmt register, as if the chain ran from the
# clk_fmt tree into the clk_smp0 tree.

set register {u_buffer0.u_wr.u_rd_ptr_sync.stage_q[0][4]$_DFF_PP0_}
set scan_pin [get_pins $register/SCD]
disconnect_pin [get_full_name [get_nets -of_objects $scan_pin]] $scan_pin
set source_pin [get_pins {u_buffer0.u_rd.rd_gray_q[4]$_DFF_PP0_/Q}]
connect_pin [get_full_name [get_nets -of_objects $source_pin]] $scan_pin
