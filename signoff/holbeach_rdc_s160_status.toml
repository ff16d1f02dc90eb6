# ------------------------------------------------------------
# holbeach_rdc_s160_status.toml   holbeach_rdc with STATUS[3],
#                                 160 MHz grade
# ------------------------------------------------------------
# The top is not changed: its base layout is signed off again with the
# changed partition's views and the patched RTL and bench.

include = ["signoff/holbeach_rdc_s160.limits.toml", "signoff/holbeach_rdc.common.toml",
           "signoff/holbeach_rdc_s160.common.toml"]
design  = "designs/holbeach_rdc_s160_status.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The grade's partition after the change
[[macro]]
name   = "rdc_pair"
lef    = "build/s160/rdc_pair/views_status/rdc_pair.lef"
gds    = "build/s160/rdc_pair/status/rdc_pair.gds"
lib    = { slow = "build/s160/rdc_pair/views_status/rdc_pair_slow.lib", typical = "build/s160/rdc_pair/views_status/rdc_pair_typ.lib", fast = "build/s160/rdc_pair/views_status/rdc_pair_fast.lib" }
report = "build/signoff/rdc_pair_s160_status/report.json"

[files]
synth = "build/s160/holbeach_rdc/synth/holbeach_rdc.v"
def   = "build/s160/holbeach_rdc/status/holbeach_rdc.def"
gds   = "build/s160/holbeach_rdc/status/holbeach_rdc.gds"

# ------------------------------------------------------------
# What the change keeps
# ------------------------------------------------------------
# The whole layout of the base's top stays: its DEF after the change is
# the base's, copied byte for byte, and only the partition's views and
# the merged GDS change. The command takes no start whose file is the
# final layout itself, and its database reader is older than the
# flow's, so the start is the base's final netlist, which holds the
# ports, the netlist, the clock tree and the logic.
[frozen]
start  = "build/s160/holbeach_rdc/eco/holbeach_rdc.v"
keep   = ["ports", "netlist", "clock_tree", "logic"]
reason = "the change lies inside the partition; the top's layout is kept whole"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0
