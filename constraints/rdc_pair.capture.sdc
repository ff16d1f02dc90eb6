# ------------------------------------------------------------
# rdc_pair.capture.sdc   read-channel pair, scan capture mode
# ------------------------------------------------------------
# scan_en is low and test_mode high: each test clock pulse loads every
# scan flop from its functional D input. The test clock reaches both
# clock pins, so the crossings between clk_smp and clk_ring are paths
# of one clock here.

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------
# One clock for each pin, both with the test clock's period and edges,
# so that the skew between the pins can be stated between them.
create_clock -name test_clk_smp  -period 40.000 [get_ports clk_smp]
create_clock -name test_clk_ring -period 40.000 [get_ports clk_ring]
set test_clocks [get_clocks {test_clk_smp test_clk_ring}]

set_clock_uncertainty -setup 1.200 $test_clocks
set_clock_uncertainty -hold  0.050 $test_clocks

# Skew between the pins: the chip's allowance between its clock ports
# (port_skew) and the top's budget between a partition's two clock pins
# (pin_skew), at either corner and in either direction (specification,
# section 3.2). Within one pin's tree the shift uncertainty stands.
set port_skew 0.200
set pin_skew  0.120
foreach {from to} {test_clk_smp test_clk_ring test_clk_ring test_clk_smp} {
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] \
        -hold [expr {0.050 + $port_skew + $pin_skew}]
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] \
        -setup [expr {1.200 + $port_skew + $pin_skew}]
}

# ------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------
# Test controls
# ------------------------------------------------------------
# scan_en is low for the capture pulse and test_mode stays high
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Both resets come from top synchronizers whose outputs test_mode
# forces high, so they stay inactive in capture as in shift.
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
# The shift budgets of 24 ns, each port against the clock of its
# functional domain.
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival test_clk_smp]
set smp_inputs  [get_ports {afe_sample[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set smp_outputs [get_ports {quiesce_done trk0_word[*] trk0_word_valid trk1_word[*] trk1_word_valid \
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay  {*}$outside -max 24.0 $smp_inputs
set_input_delay  {*}$outside -min  0.0 $smp_inputs
set_output_delay {*}$outside -max 24.0 $smp_outputs
set_output_delay {*}$outside -min  0.0 $smp_outputs

# quiesce is launched on the top's clk_fmt tree, which the chip may
# clock up to port_skew before clk_smp, so it may arrive that much
# before the mean clk_smp arrival and is held inside the partition.
set_input_delay {*}$outside -max 24.0 [get_ports quiesce]
set_input_delay {*}$outside -min [expr {-$port_skew}] [get_ports quiesce]

set outside [at_mean_arrival test_clk_ring]
set ring_inputs  [get_ports {ring_in[*] scan_in[4]}]
set ring_outputs [get_ports {ring_out[*] scan_out[4]}]
set_input_delay  {*}$outside -max 24.0 $ring_inputs
set_input_delay  {*}$outside -min  0.0 $ring_inputs
set_output_delay {*}$outside -max 24.0 $ring_outputs
set_output_delay {*}$outside -min  0.0 $ring_outputs
