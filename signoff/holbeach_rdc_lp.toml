# ------------------------------------------------------------
# holbeach_rdc_lp.toml   sign-off configuration of holbeach_rdc in
#                        the low-power grade
# ------------------------------------------------------------
# The grade's locked limits (the 136 MHz clocks, capture with shift on
# the test clock, and the power goal) and the settings that the top
# shares with the 136 MHz grade. The partitions' power is that of their
# own sign-off run (rdc_pair_lp.toml), as in the 136 MHz grade.

include = ["signoff/holbeach_rdc_lp.limits.toml", "signoff/holbeach_rdc.common.toml", "signoff/holbeach_rdc_lp.faults.toml"]
design  = "designs/holbeach_rdc_lp.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The grade's partition, from its last repair stage
[[macro]]
name   = "rdc_pair"
lef    = "build/lp/rdc_pair/views/rdc_pair.lef"
gds    = "build/lp/rdc_pair/eco/rdc_pair.gds"
lib    = { slow = "build/lp/rdc_pair/views/rdc_pair_slow.lib", typical = "build/lp/rdc_pair/views/rdc_pair_typ.lib", fast = "build/lp/rdc_pair/views/rdc_pair_fast.lib" }
report = "build/signoff/rdc_pair_lp/report.json"

[files]
synth = "build/lp/holbeach_rdc/synth/holbeach_rdc.v"
def   = "build/lp/holbeach_rdc/eco/holbeach_rdc.def"
gds   = "build/lp/holbeach_rdc/eco/holbeach_rdc.gds"

# The layout is made with the kit's own technology LEF, whose via rules
# (viaTop1Array and the like) the grid's DEF names.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/holbeach_rdc.func.sdc"]
vars = { GRADE = "lp" }

[[mode]]
name = "shift"
sdc  = ["constraints/holbeach_rdc.shift.sdc"]
vars = { GRADE = "lp" }

[[mode]]
name = "capture"
sdc  = ["constraints/holbeach_rdc.capture.sdc"]
vars = { GRADE = "lp" }

# Scan capture's port budgets, as in the 136 MHz grade's ECO
# configuration. The clock entry comes from the locked limits.
[[timing.port]]
name      = ["*"]
modes     = ["capture"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
