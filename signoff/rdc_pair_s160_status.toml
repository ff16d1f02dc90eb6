# ------------------------------------------------------------
# rdc_pair_s160_status.toml   rdc_pair with STATUS[3], 160 MHz grade
# ------------------------------------------------------------
# The metal-only change on the grade's base: the patched RTL and its
# synthesis (eco/status_rtl.patch), the patched bench
# (eco/status_tb.patch), and the change's layout, which connects spare
# cells of the base layers and is the grade's last stage.

include = ["signoff/rdc_pair_s160.limits.toml", "signoff/rdc_pair.common.toml", "signoff/rdc_pair_s160.common.toml"]
design  = "designs/rdc_pair_s160_status.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[files]
synth = "build/s160/status/rdc_pair/synth/rdc_pair.v"
def   = "build/s160/rdc_pair/status/rdc_pair.def"
gds   = "build/s160/rdc_pair/status/rdc_pair.gds"

# ------------------------------------------------------------
# What the change keeps
# ------------------------------------------------------------
# The start is the base's signed-off final layout, the output of the
# grade's last repair stage. Cells, their places, filler cells and the
# clock tree stay; only wires on Metal1 to Metal4 change.
[frozen]
start  = "build/s160/rdc_pair/eco/rdc_pair.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "STATUS[3] is made in metal alone, on spare cells that the base layers carry"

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
patch = "tests/faults/dr3_residual_at_equalizer.patch"
build = "make status-source GRADE=s160"
fails = "bench:run/test=dr3_asperity,seed=7"

[[fault]]
patch = "tests/faults/dr6_restart_on_defaults.patch"
build = "make status-source GRADE=s160"
fails = "bench:run/test=dr6_restart_config,seed=11"

[[fault]]
patch = "tests/faults/r21_backward_wrap.patch"
build = "make status-source GRADE=s160"
fails = "bench:run/test=r21_phase_steps,seed=12"

# ------------------------------------------------------------
# Targets of the change
# ------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
