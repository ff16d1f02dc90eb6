# ------------------------------------------------------------
# rdc_pair.shift.sdc   read-channel pair, scan shift mode
# ------------------------------------------------------------

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------
# The tester drives one 25 MHz shift clock into both clock ports
create_clock -name clk_test -period 40.000 [get_ports {clk_smp clk_ring}]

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

# Both resets come from top synchronizers whose outputs test_mode
# forces high, so they stay inactive while the chains shift.
set_case_analysis 1 [get_ports rst_smp_n]
set_case_analysis 1 [get_ports rst_ring_n]

# ------------------------------------------------------------
# Drive, load and fanout
# ------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------
# Every data port leaves 24 ns outside, as the ring does in functional
# mode. The top ports take 16 ns, so 8 ns remain for the top wire.
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk_test]
set test_inputs [get_ports {afe_sample[*] quiesce ring_in[*] scan_in[*]}]
set test_outputs [all_outputs]
set_input_delay  {*}$outside -max 24.0 $test_inputs
set_input_delay  {*}$outside -min  0.0 $test_inputs
set_output_delay {*}$outside -max 24.0 $test_outputs
set_output_delay {*}$outside -min  0.0 $test_outputs
