# ------------------------------------------------------------
# holbeach_rdc.shift.sdc   read channel top, scan shift mode
# ------------------------------------------------------------

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------
# The tester drives one 25 MHz shift clock into all six clock ports
create_clock -name clk_test -period 40.000 \
    [get_ports {clk_smp0 clk_smp1 clk_smp2 clk_smp3 clk_fmt clk_ring}]

set_clock_uncertainty -setup 1.200 [get_clocks clk_test]
set_clock_uncertainty -hold  0.050 [get_clocks clk_test]

# ------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------
# Test controls
# ------------------------------------------------------------
# scan_en and test_mode are held high for the whole shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds rst_n inactive while the chains shift
set_case_analysis 1 [get_ports rst_n]

# ------------------------------------------------------------
# Drive, load and fanout
# ------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------
# Scan ports carry the chains. The functional ports get the same
# 16 ns so that no path in this mode is left untimed.
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk_test]
set test_inputs [get_ports {afe_sample0[*] afe_sample1[*] afe_sample2[*] afe_sample3[*]
                            fmt_ready fmt_stop_req[*] ring_in[*] wbus_in[*] scan_in[*]}]
set test_outputs [all_outputs]
set_input_delay  {*}$outside -max 16.0 $test_inputs
set_input_delay  {*}$outside -min  0.0 $test_inputs
set_output_delay {*}$outside -max 16.0 $test_outputs
set_output_delay {*}$outside -min  0.0 $test_outputs
