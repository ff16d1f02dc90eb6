# ------------------------------------------------------------
# holbeach_rdc.toml   sign-off configuration of holbeach_rdc
# ------------------------------------------------------------

include = ["signoff/holbeach_rdc.limits.toml", "signoff/holbeach_rdc.common.toml", "signoff/holbeach_rdc.faults.toml"]
design  = "designs/holbeach_rdc.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "rdc_pair"
lef  = "build/rdc_pair/views/rdc_pair.lef"
gds  = "build/rdc_pair/eco/rdc_pair.gds"
lib  = { slow = "build/rdc_pair/views/rdc_pair_slow.lib", typical = "build/rdc_pair/views/rdc_pair_typ.lib", fast = "build/rdc_pair/views/rdc_pair_fast.lib" }

# The layout is made with the kit's own technology LEF, whose via rules
# (viaTop1Array and the like) the grid's DEF names.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# The ECO stage's output, which is the final layout unchanged where it
# had nothing to repair
[files]
synth = "build/holbeach_rdc/synth/holbeach_rdc.v"
def   = "build/holbeach_rdc/eco/holbeach_rdc.def"
gds   = "build/holbeach_rdc/eco/holbeach_rdc.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/holbeach_rdc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/holbeach_rdc.shift.sdc"]
