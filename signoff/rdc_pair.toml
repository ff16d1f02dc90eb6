# ------------------------------------------------------------
# rdc_pair.toml   sign-off configuration of rdc_pair
# ------------------------------------------------------------

include = ["signoff/rdc_pair.limits.toml", "signoff/rdc_pair.common.toml", "signoff/rdc_pair.faults.toml"]
design  = "designs/rdc_pair.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The ECO stage's output, which is the final layout unchanged where it
# had nothing to repair
[files]
synth = "build/rdc_pair/synth/rdc_pair.v"
def   = "build/rdc_pair/eco/rdc_pair.def"
gds   = "build/rdc_pair/eco/rdc_pair.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rdc_pair.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rdc_pair.shift.sdc"]
