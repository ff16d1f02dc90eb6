# ------------------------------------------------------------
# holbeach_rdc_s160.toml   sign-off configuration of holbeach_rdc
#                          in the 160 MHz grade
# ------------------------------------------------------------
# The grade's locked limits (the four sample clocks at 6.25 ns) and the
# settings that the top shares with the 136 MHz grade. The layout and
# the partition are the grade's own base, with spare cells; the
# partition is signed off first by rdc_pair_s160.toml.

include = ["signoff/holbeach_rdc_s160.limits.toml", "signoff/holbeach_rdc.common.toml", "signoff/holbeach_rdc.faults.toml",
           "signoff/holbeach_rdc_s160.common.toml"]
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

[files]
synth = "build/s160/holbeach_rdc/synth/holbeach_rdc.v"
def   = "build/s160/holbeach_rdc/eco/holbeach_rdc.def"
gds   = "build/s160/holbeach_rdc/eco/holbeach_rdc.gds"
