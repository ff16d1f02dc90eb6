# ------------------------------------------------------------
# rdc_pair_lp.toml   sign-off configuration of rdc_pair in the
#                    low-power grade
# ------------------------------------------------------------
# The grade's locked limits (the 136 MHz clocks, capture with shift on
# the test clock, and the power goal) and the settings that the
# partition shares with the 136 MHz grade, whose power it measures the
# same way. The RTL is the grade's own (designs/rdc_pair_lp.json), and
# the base layers carry spare cells as in the 160 MHz grade.

include = ["signoff/rdc_pair_lp.limits.toml", "signoff/rdc_pair.common.toml", "signoff/rdc_pair_lp.faults.toml"]
design  = "designs/rdc_pair_lp.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[files]
synth = "build/lp/rdc_pair/synth/rdc_pair.v"
def   = "build/lp/rdc_pair/eco/rdc_pair.def"
gds   = "build/lp/rdc_pair/eco/rdc_pair.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------
# GRADE names the grade in the functional constraints, which give it
# the 136 MHz clocks; shift and capture do not depend on it.

[[mode]]
name = "func"
sdc  = ["constraints/rdc_pair.func.sdc"]
vars = { GRADE = "lp" }

[[mode]]
name = "shift"
sdc  = ["constraints/rdc_pair.shift.sdc"]
vars = { GRADE = "lp" }

[[mode]]
name = "capture"
sdc  = ["constraints/rdc_pair.capture.sdc"]
vars = { GRADE = "lp" }

# Scan capture's port budgets, as in the 136 MHz grade's ECO
# configuration. The clock entry comes from the locked limits.
[[timing.port]]
name      = ["*"]
modes     = ["capture"]
input_ns  = [0.0, 24.0]
output_ns = [0.0, 24.0]
