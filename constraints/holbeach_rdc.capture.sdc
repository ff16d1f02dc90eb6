# ------------------------------------------------------------
# holbeach_rdc.capture.sdc   read channel top, scan capture mode
# ------------------------------------------------------------
# scan_en is low and test_mode high: each test clock pulse loads every
# scan flop from its functional D input. The tester drives the 25 MHz
# test clock onto all six clock ports, so every path that crosses
# domains in functional mode is a path of one clock here.

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------
# One clock for each port, all with the test clock's period and edges,
# so that the skew that the chip may leave between the ports can be
# stated between them. They are one clock at the tester and are timed
# against each other.
set test_ports {clk_smp0 clk_smp1 clk_smp2 clk_smp3 clk_fmt clk_ring}
foreach port $test_ports {
    create_clock -name test_$port -period 40.000 [get_ports $port]
}
set test_clocks [get_clocks test_*]

set_clock_uncertainty -setup 1.200 $test_clocks
set_clock_uncertainty -hold  0.050 $test_clocks

# Skew between the ports: the chip may bring the test clock to any two
# of the six ports up to port_skew apart, at either corner and in either
# direction (specification, section 3.2). A path from one port's tree to
# another's has that much less hold and setup; within one port's tree
# the shift uncertainty stands.
set port_skew 0.200
foreach from $test_ports {
    foreach to $test_ports {
        if {$from ne $to} {
            set_clock_uncertainty -from [get_clocks test_$from] -to [get_clocks test_$to] \
                -hold [expr {0.050 + $port_skew}]
            set_clock_uncertainty -from [get_clocks test_$from] -to [get_clocks test_$to] \
                -setup [expr {1.200 + $port_skew}]
        }
    }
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

# The tester holds rst_n inactive, as in shift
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
# The shift budgets of 16 ns, each port against the test clock of the
# port whose domain it belongs to in functional mode.
source /opt/signoff/sdc.tcl

proc capture_budget {clock inputs outputs} {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay  {*}$outside -max 16.0 $inputs
        set_input_delay  {*}$outside -min  0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max 16.0 $outputs
        set_output_delay {*}$outside -min  0.0 $outputs
    }
}

foreach k {0 1 2 3} {
    capture_budget test_clk_smp$k [get_ports "afe_sample$k\[*\] scan_in\[$k\]"] [get_ports "scan_out\[$k\]"]
}
capture_budget test_clk_fmt \
    [get_ports {fmt_ready fmt_stop_req[*] wbus_in[*] scan_in[4]}] \
    [get_ports {fmt_valid fmt_data[*] fmt_track[*] fmt_pair_parked[*] wbus_out[*] afe_clk_stop[*] scan_out[4]}]
capture_budget test_clk_ring [get_ports {ring_in[*] scan_in[5]}] [get_ports {ring_out[*] scan_out[5]}]
