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

# ------------------------------------------------------------
# Deliberate faults, on the patched copy
# ------------------------------------------------------------
# The faults of the design review, each planted in the checkout's RTL
# and carried into the patched copy by making the copy again; the three
# stop_restart seeds run as one.

[[fault]]
patch = "tests/faults/dr1_phase_five_bits.patch"
build = "make status-source GRADE=s160"
fails = "bench:run/test=dr1_offsets,seed=6"

[[fault]]
patch = "tests/faults/dr2_two_credits.patch"
build = "make status-source GRADE=s160"
fails = "bench:run/test=workload,seed=1"

[[fault]]
patch = "tests/faults/dr3_residual_at_equalizer.patch"
build = "make status-source GRADE=s160"
fails = "bench:run/test=dr3_asperity,seed=7"

[[fault]]
patch = "tests/faults/dr5_drain_read_in_flight.patch"
build = "make status-source GRADE=s160"
fails = "bench:run/test=stop_restart,seed=3,34,32"

[[fault]]
patch = "tests/faults/dr6_restart_on_defaults.patch"
build = "make status-source GRADE=s160"
fails = "bench:run/test=dr6_restart_config,seed=11"

[[fault]]
patch = "tests/faults/dr7_sync_input_free.patch"
build = "make status-source GRADE=s160"
fails = "bench:run/test=reset,seed=2"

[[fault]]
patch = "tests/faults/r21_backward_wrap.patch"
build = "make status-source GRADE=s160"
fails = "bench:run/test=r21_phase_steps,seed=12"

[[fault]]
patch = "tests/faults/r22_parked_with_words.patch"
build = "make status-source GRADE=s160"
fails = "bench:run/test=overflow,seed=4"

[[fault]]
patch = "tests/faults/r24_short_stop.patch"
build = "make status-source GRADE=s160"
fails = "bench:run/test=stop_restart,seed=3,34,32"

