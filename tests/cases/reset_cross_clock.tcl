# ------------------------------------------------------------
# reset_cross_clock.tcl   one clk_smp0 register on the ring reset
# ------------------------------------------------------------

set register {u_pair0/u_trk0.u_interp.tap_b[3]$_DFF_PN0_}
set reset_pin [get_pins $register/RESET_B]
disconnect_pin [get_full_name [get_nets -of_objects $reset_pin]] $reset_pin
connect_pin u_pair0/rst_ring_n $reset_pin
