# ------------------------------------------------------------
# holbeach_rdc_lp.limits.toml   top level, 136 MHz low-power grade
# ------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 20000                  # twice the planned 10,000 cells of top logic

[limits]
ir_drop_pct = 1.5              # top share of the 3% rail budget

[routing]
top_layer = "Metal5"

# functional clocks
[[timing.clock]]
name           = "clk_smp*"
modes          = ["func"]
period_ns      = 7.35
uncertainty_ns = [0.05, 0.221]

[[timing.clock]]
name           = "clk_fmt"
modes          = ["func"]
period_ns      = 7.518
uncertainty_ns = [0.05, 0.226]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# scan shift and capture, every clock port on the test clock
[[timing.clock]]
name           = "*"
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# AFE samples, west edge
[[timing.port]]
name     = "afe_sample*"
modes    = ["func"]
input_ns = [0.0, 3.3]

# formatter port, east edge
[[timing.port]]
name      = "fmt_*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.4]

# register ring, east edge
[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# write-data bus, south in and north out
[[timing.port]]
name      = "wbus_*"
modes     = ["func"]
input_ns  = [0.0, 4.1]
output_ns = [0.0, 4.1]

# formatter port throughput, one word per clk_fmt cycle
[[goal]]
figure = "bench_fmt_words_per_kcycle"
min    = 1000

# outline fixed at RTL freeze: 2,570.40 x 1,606.50 um, 1.6 times as wide as tall
[[goal]]
figure = "die_area_um2"
min    = 4129300
max    = 4129400

# power at the sign-off workload (func mode, typical corner), partitions
# counted at their own runs: four at 30.9 mW, SRAMs 0.36 mW, own logic 22.8 mW
[[goal]]
figure = "power_mw"
max    = 146.7
