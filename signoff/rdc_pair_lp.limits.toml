# ------------------------------------------------------------
# rdc_pair_lp.limits.toml   pair partition, 136 MHz low-power grade
# ------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 33000                  # twice the planned 16,500 cells

[limits]
ir_drop_pct = 1.5              # partition share of the 3% rail budget

[routing]
top_layer = "Metal4"

# functional clocks
[[timing.clock]]
name           = "clk_smp"
modes          = ["func"]
period_ns      = 7.35
uncertainty_ns = [0.05, 0.221]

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

# partition outline fixed at RTL freeze: 384.48 x 1,523.34 um, 58% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 585650
max    = 585750

# power at the sign-off workload (func mode, typical corner): at most 90%
# of the 136 MHz grade's 34.37 mW
[[goal]]
figure = "power_mw"
max    = 30.9
