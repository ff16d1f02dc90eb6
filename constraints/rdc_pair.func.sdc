# ------------------------------------------------------------
# rdc_pair.func.sdc   read-channel pair, functional mode
# ------------------------------------------------------------

# ------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------
# The sample period and its setup uncertainty (3% of the period,
# rounded up) are set here and nowhere else in the partition's
# constraints; every bound below that follows the sample clock is taken
# from them. GRADE, a variable of the timer's session or of its
# environment, chooses the grade: s160 runs the sample clock at 6.25 ns,
# and an empty or missing GRADE, or lp (the low-power grade), gives
# the 136 MHz clocks at 7.35 ns.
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
  default { error "rdc_pair.func.sdc: unknown speed grade '$grade'" }
}

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------
create_clock -name clk_smp  -period $sample_period [get_ports clk_smp]
create_clock -name clk_ring -period 40.000 [get_ports clk_ring]

set_clock_uncertainty -setup $sample_setup_uncertainty [get_clocks clk_smp]
set_clock_uncertainty -setup 1.200 [get_clocks clk_ring]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_smp clk_ring}]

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
# Every pin is driven by a top-level repeater (sg13g2_buf_4) and sees
# 10 fF of channel wire before the next repeater.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------
# Each budget is the share of the cycle that the top keeps (ns). They
# add up with the top's own port budgets as follows.
#   ports                       outside  top share
#   afe_sample, scan_in[3:0]        4.8  3.3 AFE, 1.5 wire over the row
#   words, quiesce_done, scan_out   4.8  wire to the buffer column
#   rst_smp_n                       3.5  clk_smp synchronizer and route
#   ring_*, rst_ring_n, chain 4    24.0  9.2 of wire between stations
source /opt/signoff/sdc.tcl

# sample clock
set outside [at_mean_arrival clk_smp]
set smp_inputs  [get_ports {afe_sample[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set smp_outputs [get_ports {quiesce_done trk0_word[*] trk0_word_valid trk1_word[*] trk1_word_valid \
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay  {*}$outside -max 4.8 $smp_inputs
set_input_delay  {*}$outside -min 0.0 $smp_inputs
set_output_delay {*}$outside -max 4.8 $smp_outputs
set_output_delay {*}$outside -min 0.0 $smp_outputs

# pair reset, released by the top synchronizer of clk_smp
set_input_delay  {*}$outside -max 3.5 [get_ports rst_smp_n]
set_input_delay  {*}$outside -min 0.0 [get_ports rst_smp_n]

# register ring
set outside [at_mean_arrival clk_ring]
set ring_inputs  [get_ports {ring_in[*] rst_ring_n scan_in[4]}]
set ring_outputs [get_ports {ring_out[*] scan_out[4]}]
set_input_delay  {*}$outside -max 24.0 $ring_inputs
set_input_delay  {*}$outside -min  0.0 $ring_inputs
set_output_delay {*}$outside -max 24.0 $ring_outputs
set_output_delay {*}$outside -min  0.0 $ring_outputs

# ------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------
# quiesce is a clk_fmt level that u_quiesce_sync takes into clk_smp.
# Its crossing bound of one sample period is split into 3.0 ns from the
# pin to the first synchronizer stage here and the rest at the top
# (4.35 ns at 7.35 ns, 3.25 ns at 6.25 ns).
set_max_delay 3.0 -ignore_clock_latency -from [get_ports quiesce]
set_false_path -hold -from [get_ports quiesce]

# ------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------
# The station handshake and its held values cross between clk_ring and
# clk_smp through two-stage synchronizers or under a synchronized
# qualifier. One clk_smp period bounds the skew between bits of a word.
set_max_delay $sample_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_smp]
set_max_delay $sample_period -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_ring]
