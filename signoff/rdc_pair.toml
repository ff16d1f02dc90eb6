# ------------------------------------------------------------
# rdc_pair.toml   sign-off configuration of rdc_pair
# ------------------------------------------------------------

include = "signoff/rdc_pair.limits.toml"
design  = "designs/rdc_pair.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[files]
synth = "build/rdc_pair/synth/rdc_pair.v"
def   = "build/rdc_pair/final/rdc_pair.def"
gds   = "build/rdc_pair/final/rdc_pair.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rdc_pair.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rdc_pair.shift.sdc"]

# ------------------------------------------------------------
# Scan added by the layout flow
# ------------------------------------------------------------

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan chains are stitched after placement and are held off in functional mode"
