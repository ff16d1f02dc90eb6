# ------------------------------------------------------------
# holbeach_rdc.func.sdc   read channel top, functional mode
# ------------------------------------------------------------

# ------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------
# The sample period and its setup uncertainty (3% of the period,
# rounded up) are set here and nowhere else in the top's constraints;
# every bound below that follows the sample clocks is taken from them.
# GRADE, a variable of the timer's session or of its environment,
# chooses the grade: s160 runs the four sample clocks at 6.25 ns, and an
# empty or missing GRADE, or lp (the low-power grade), gives the 136 MHz
# clocks at 7.35 ns.
if {[info exists ::GRADE]} {
    set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
} else {
    set grade ""
}
switch -- $grade {
    "" - lp { set sample_period 7.350; set sample_setup_uncertainty 0.221 }
    s160    { set sample_period 6.250; set sample_setup_uncertainty 0.188 }
    default { error "holbeach_rdc.func.sdc: unknown speed grade '$grade'" }
}

# The partition keeps 3.0 ns of the quiesce crossing bound, from its pin
# to the first synchronizer stage (rdc_pair.func.sdc).
set pair_quiesce_share 3.0

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------
foreach k {0 1 2 3} {
    create_clock -name clk_smp$k -period $sample_period [get_ports clk_smp$k]
}
create_clock -name clk_fmt  -period  7.518 [get_ports clk_fmt]
create_clock -name clk_ring -period 40.000 [get_ports clk_ring]

set_clock_uncertainty -setup $sample_setup_uncertainty [get_clocks {clk_smp0 clk_smp1 clk_smp2 clk_smp3}]
set_clock_uncertainty -setup 0.226 [get_clocks clk_fmt]
set_clock_uncertainty -setup 1.200 [get_clocks clk_ring]
set_clock_uncertainty -hold  0.050 [all_clocks]

# ------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------
# Test controls
# ------------------------------------------------------------
# scan_en and test_mode are held low in functional use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------
# Drive, load and fanout
# ------------------------------------------------------------
# Chip-level repeaters (sg13g2_buf_4) drive every input, and every
# output sees 10 fF of wire before the next one.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------
source /opt/signoff/sdc.tcl

# AFE samples, west edge
foreach k {0 1 2 3} {
    set outside [at_mean_arrival clk_smp$k]
    set_input_delay {*}$outside -max 3.3 [get_ports afe_sample$k\[*\]]
    set_input_delay {*}$outside -min 0.0 [get_ports afe_sample$k\[*\]]
}

# formatter port, east edge
set outside [at_mean_arrival clk_fmt]
set fmt_inputs  [get_ports {fmt_ready fmt_stop_req[*]}]
set fmt_outputs [get_ports {fmt_valid fmt_data[*] fmt_track[*] fmt_pair_parked[*]}]
set_input_delay  {*}$outside -max 3.0 $fmt_inputs
set_input_delay  {*}$outside -min 0.0 $fmt_inputs
set_output_delay {*}$outside -max 3.4 $fmt_outputs
set_output_delay {*}$outside -min 0.0 $fmt_outputs

# write-data bus, south to north
set_input_delay  {*}$outside -max 4.1 [get_ports {wbus_in[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {wbus_in[*]}]
set_output_delay {*}$outside -max 4.1 [get_ports {wbus_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {wbus_out[*]}]

# register ring, east edge
set outside [at_mean_arrival clk_ring]
set_input_delay  {*}$outside -max 16.0 [get_ports {ring_in[*]}]
set_input_delay  {*}$outside -min  0.0 [get_ports {ring_in[*]}]
set_output_delay {*}$outside -max 16.0 [get_ports {ring_out[*]}]
set_output_delay {*}$outside -min  0.0 [get_ports {ring_out[*]}]

# scan ports, timed against the clock of their chain
set chain_clocks {clk_smp0 clk_smp1 clk_smp2 clk_smp3 clk_fmt clk_ring}
foreach chain {0 1 2 3 4 5} {
    set outside [at_mean_arrival [lindex $chain_clocks $chain]]
    set_input_delay  {*}$outside -max 2.0 [get_ports scan_in\[$chain\]]
    set_input_delay  {*}$outside -min 0.0 [get_ports scan_in\[$chain\]]
    set_output_delay {*}$outside -max 2.0 [get_ports scan_out\[$chain\]]
    set_output_delay {*}$outside -min 0.0 [get_ports scan_out\[$chain\]]
}

# ------------------------------------------------------------
# Asynchronous ports
# ------------------------------------------------------------
# rst_n clears all six reset synchronizers at once and each releases in
# its own domain, so only a bound of one sample period is kept.
set_max_delay $sample_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# afe_clk_stop is a clk_fmt level that the AFE reads on its own clock and
# has 56 clk_fmt cycles to act on, so one clk_fmt period bounds it.
set_max_delay 7.518 -ignore_clock_latency -to [get_ports {afe_clk_stop[*]}]
set_false_path -hold -to [get_ports {afe_clk_stop[*]}]

# quiesce enters each partition as a clk_fmt level for its own
# synchronizer. The top keeps what the partition leaves of the crossing
# bound of one sample period (4.35 ns at 7.35 ns, 3.25 ns at 6.25 ns).
set_max_delay [expr {$sample_period - $pair_quiesce_share}] -ignore_clock_latency -to [get_pins u_pair*/quiesce]
set_false_path -hold -to [get_pins u_pair*/quiesce]

# ------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------
# Buffer pointers (Gray), closed, pair reset and quiesce cross between
# clk_smp k and clk_fmt, overflow toggles from clk_smp k to clk_ring.
# Each goes through a synchronizer of the capturing clock, and one
# sample period, the shorter of the two clocks' periods, keeps the bits
# of a Gray word within one cycle of each other.
foreach k {0 1 2 3} {
    set_max_delay $sample_period -ignore_clock_latency -from [get_clocks clk_smp$k] -to [get_clocks clk_fmt]
    set_max_delay $sample_period -ignore_clock_latency -from [get_clocks clk_fmt] -to [get_clocks clk_smp$k]
    set_max_delay $sample_period -ignore_clock_latency -from [get_clocks clk_smp$k] -to [get_clocks clk_ring]
    set_false_path -hold -from [get_clocks clk_smp$k] -to [get_clocks clk_fmt]
    set_false_path -hold -from [get_clocks clk_fmt] -to [get_clocks clk_smp$k]
    set_false_path -hold -from [get_clocks clk_smp$k] -to [get_clocks clk_ring]
}

# STOP_REQ crosses from clk_ring to clk_fmt, and the parked flags and
# discard counts go back. The count is read on a synchronized toggle and
# holds still for many cycles around it. The bound, 7.35 ns, a little
# under one clk_fmt period, joins no sample clock and is the same in
# both grades.
set_max_delay 7.35 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_fmt]
set_max_delay 7.35 -ignore_clock_latency -from [get_clocks clk_fmt] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_fmt]
set_false_path -hold -from [get_clocks clk_fmt] -to [get_clocks clk_ring]
