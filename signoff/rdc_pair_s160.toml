# ------------------------------------------------------------
# rdc_pair_s160.toml   sign-off configuration of rdc_pair in the
#                      160 MHz grade
# ------------------------------------------------------------
# The grade's locked limits (the sample clock at 6.25 ns) and the
# settings that the partition shares with the 136 MHz grade. The layout
# is the grade's own, laid out again from the same RTL; its last repair
# stage (7_eco) times every mode at both corners, so no capture ECO
# follows it.

include = ["signoff/rdc_pair_s160.limits.toml", "signoff/rdc_pair.common.toml"]
design  = "designs/rdc_pair_s160.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[files]
synth = "build/s160/rdc_pair/synth/rdc_pair.v"
def   = "build/s160/rdc_pair/eco/rdc_pair.def"
gds   = "build/s160/rdc_pair/eco/rdc_pair.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------
# GRADE chooses the grade's sample period in the functional
# constraints; the shift and capture constraints do not depend on it.

[[mode]]
name = "func"
sdc  = ["constraints/rdc_pair.func.sdc"]
vars = { GRADE = "s160" }

[[mode]]
name = "shift"
sdc  = ["constraints/rdc_pair.shift.sdc"]
vars = { GRADE = "s160" }

[[mode]]
name = "capture"
sdc  = ["constraints/rdc_pair.capture.sdc"]
vars = { GRADE = "s160" }

# Scan capture's port budgets, as in the 136 MHz grade's ECO
# configuration. The clock entry comes from the locked limits.
[[timing.port]]
name      = ["*"]
modes     = ["capture"]
input_ns  = [0.0, 24.0]
output_ns = [0.0, 24.0]
