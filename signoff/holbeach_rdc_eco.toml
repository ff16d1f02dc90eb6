# ------------------------------------------------------------
# holbeach_rdc_eco.toml   sign-off configuration of holbeach_rdc
#                         after the capture-mode ECO (release 1.1)
# ------------------------------------------------------------
# The same locked limits and shared settings as release 1.0, with the
# scan capture mode added, the ECO's layout as the final one, the
# partition of its own ECO, and the released layout as the frozen start.

include = ["signoff/holbeach_rdc.limits.toml", "signoff/holbeach_rdc.common.toml", "signoff/holbeach_rdc.faults.toml"]
design  = "designs/holbeach_rdc.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The partition after its capture ECO, signed off by rdc_pair_eco.toml
[[macro]]
name   = "rdc_pair"
lef    = "build/rdc_pair/views_capture/rdc_pair.lef"
gds    = "build/rdc_pair/capture/rdc_pair.gds"
lib    = { slow = "build/rdc_pair/views_capture/rdc_pair_slow.lib", typical = "build/rdc_pair/views_capture/rdc_pair_typ.lib", fast = "build/rdc_pair/views_capture/rdc_pair_fast.lib" }
report = "build/signoff/rdc_pair_eco/report.json"

# The layout is made with the kit's own technology LEF, whose via rules
# (viaTop1Array and the like) the grid's DEF names.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# The capture ECO's output. The logic is that of release 1.0, so the
# synthesized netlist stays the reference.
[files]
synth = "build/holbeach_rdc/synth/holbeach_rdc.v"
def   = "build/holbeach_rdc/capture/holbeach_rdc.def"
gds   = "build/holbeach_rdc/capture/holbeach_rdc.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/holbeach_rdc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/holbeach_rdc.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/holbeach_rdc.capture.sdc"]

# Scan capture: the test clock on all six clock ports, as in shift. The
# locked limits give no entry for this mode.
[[timing.clock]]
name           = "*"
modes          = ["capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name      = ["*"]
modes     = ["capture"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# ------------------------------------------------------------
# What the ECO keeps
# ------------------------------------------------------------
# The start is release 1.0's signed-off layout. Ports, pins, outline,
# placement and the clock tree are kept; the logic differs only by the
# delay cells that the capture ECO adds. The partitions stay where they
# were, with the partition's own ECO inside them.
[frozen]
start  = "build/holbeach_rdc/eco/holbeach_rdc.def"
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

# 61 delay cells in the ECO's first run; the bound leaves room for the
# extraction's spread, not for another kind of repair
[[goal]]
figure = "cells_added"
max    = 80
