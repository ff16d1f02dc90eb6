# ------------------------------------------------------------
# rdc_pair_eco.toml   sign-off configuration of rdc_pair after
#                     the capture-mode ECO (release 1.1)
# ------------------------------------------------------------
# The same locked limits and shared settings as release 1.0, with the
# scan capture mode added, the ECO's layout as the final one, and the
# released layout as the frozen start.

include = ["signoff/rdc_pair.limits.toml", "signoff/rdc_pair.common.toml", "signoff/rdc_pair.faults.toml"]
design  = "designs/rdc_pair.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The capture ECO's output. The logic is that of release 1.0, so the
# synthesized netlist stays the reference.
[files]
synth = "build/rdc_pair/synth/rdc_pair.v"
def   = "build/rdc_pair/capture/rdc_pair.def"
gds   = "build/rdc_pair/capture/rdc_pair.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rdc_pair.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rdc_pair.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/rdc_pair.capture.sdc"]

# Scan capture: the test clock on both clock pins, as in shift. The
# locked limits give no entry for this mode.
[[timing.clock]]
name           = "*"
modes          = ["capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name      = ["*"]
modes     = ["capture"]
input_ns  = [0.0, 24.0]
output_ns = [0.0, 24.0]

# ------------------------------------------------------------
# What the ECO keeps
# ------------------------------------------------------------
# The start is release 1.0's signed-off layout. Ports, pins, outline,
# placement and the clock tree are kept; the logic differs only by the
# delay cells that the capture ECO adds.
[frozen]
start  = "build/rdc_pair/eco/rdc_pair.def"
keep   = ["ports", "pins", "outline", "placement", "clock_tree", "logic"]
reason = "release 1.1 repairs capture-mode hold on the layout of release 1.0 with delay cells alone"

# ------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------

[[goal]]
figure = "hold_slack_capture_fast_1p32V_m40C_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_capture_slow_1p08V_125C_ns"
min    = 0.0

# 253 delay cells in the ECO's first run; the bound leaves room for
# the extraction's spread, not for another kind of repair
[[goal]]
figure = "cells_added"
max    = 300
