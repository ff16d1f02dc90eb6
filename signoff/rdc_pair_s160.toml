# ------------------------------------------------------------
# rdc_pair_s160.toml   sign-off configuration of rdc_pair in the
#                      160 MHz grade
# ------------------------------------------------------------
# The grade's locked limits (the sample clock at 6.25 ns) and the
# settings that the partition shares with the 136 MHz grade. The layout
# is the grade's own base, laid out again from the same RTL with spare
# cells; its last repair stage (7_eco) times every mode at both
# corners, so no capture ECO follows it.

include = ["signoff/rdc_pair_s160.limits.toml", "signoff/rdc_pair.common.toml", "signoff/rdc_pair.faults.toml", "signoff/rdc_pair_s160.common.toml"]
design  = "designs/rdc_pair_s160.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[files]
synth = "build/s160/rdc_pair/synth/rdc_pair.v"
def   = "build/s160/rdc_pair/eco/rdc_pair.def"
gds   = "build/s160/rdc_pair/eco/rdc_pair.gds"
