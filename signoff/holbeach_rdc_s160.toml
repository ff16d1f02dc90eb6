# ------------------------------------------------------------
# holbeach_rdc_s160.toml   sign-off configuration of holbeach_rdc
#                          in the 160 MHz grade
# ------------------------------------------------------------
# The grade's locked limits (the four sample clocks at 6.25 ns) and the
# settings that the top shares with the 136 MHz grade. The layout and
# the partition are the grade's own; the partition is signed off first
# by rdc_pair_s160.toml.

include = ["signoff/holbeach_rdc_s160.limits.toml", "signoff/holbeach_rdc.common.toml"]
design  = "designs/holbeach_rdc_s160.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The grade's partition, from its last repair stage
[[macro]]
name   = "rdc_pair"
lef    = "build/s160/rdc_pair/views/rdc_pair.lef"
gds    = "build/s160/rdc_pair/eco/rdc_pair.gds"
lib    = { slow = "build/s160/rdc_pair/views/rdc_pair_slow.lib", typical = "build/s160/rdc_pair/views/rdc_pair_typ.lib", fast = "build/s160/rdc_pair/views/rdc_pair_fast.lib" }
report = "build/signoff/rdc_pair_s160/report.json"

# The layout is made with the kit's own technology LEF, whose via rules
# (viaTop1Array and the like) the grid's DEF names.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[files]
synth = "build/s160/holbeach_rdc/synth/holbeach_rdc.v"
def   = "build/s160/holbeach_rdc/eco/holbeach_rdc.def"
gds   = "build/s160/holbeach_rdc/eco/holbeach_rdc.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------
# GRADE chooses the grade's sample period in the functional
# constraints; the shift and capture constraints do not depend on it.

[[mode]]
name = "func"
sdc  = ["constraints/holbeach_rdc.func.sdc"]
vars = { GRADE = "s160" }

[[mode]]
name = "shift"
sdc  = ["constraints/holbeach_rdc.shift.sdc"]
vars = { GRADE = "s160" }

[[mode]]
name = "capture"
sdc  = ["constraints/holbeach_rdc.capture.sdc"]
vars = { GRADE = "s160" }

# Scan capture's port budgets, as in the 136 MHz grade's ECO
# configuration. The clock entry comes from the locked limits.
[[timing.port]]
name      = ["*"]
modes     = ["capture"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
