# ------------------------------------------------------------
# rdc_pair_s160.common.toml   rdc_pair settings of the 160 MHz grade
# ------------------------------------------------------------
# Shared by the base (rdc_pair_s160.toml) and the STATUS[3] change
# (rdc_pair_s160_status.toml).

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

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------
# The base layers carry spare groups (spare_GG_KIND) whose inputs are held
# by tie cells; their flops are the only registers that the RTL lacks. No
# logic or equivalence item flagged them in the base's or the change's
# sign-off (runs 36 and 38), so none is listed here.
