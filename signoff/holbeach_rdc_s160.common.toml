# ------------------------------------------------------------
# holbeach_rdc_s160.common.toml   holbeach_rdc settings of the
#                                 160 MHz grade
# ------------------------------------------------------------
# Shared by the base (holbeach_rdc_s160.toml) and the STATUS[3] change
# (holbeach_rdc_s160_status.toml).

# The layout is made with the kit's own technology LEF, whose via rules
# (viaTop1Array and the like) the grid's DEF names.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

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

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------
# The base layers carry spare groups (spare_GG_KIND) whose inputs are held
# by tie cells; their flops are the only registers that the RTL lacks. No
# logic or equivalence item flagged them in the base's or the change's
# sign-off (runs 36 and 38), so none is listed here.
