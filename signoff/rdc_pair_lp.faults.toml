# ------------------------------------------------------------
# rdc_pair_lp.faults.toml   deliberate faults of the low-power grade
# ------------------------------------------------------------
# The faults of the design review, each planted in the RTL that the
# grade reads. DR-3's fault sits in the track, whose grade copy lies in
# rtl/lp, so it has a patch of its own.

[[fault]]
patch = "tests/faults/dr1_phase_five_bits.patch"
fails = "bench:run/test=dr1_offsets,seed=6"

[[fault]]
patch = "tests/faults/lp_dr3_residual_at_equalizer.patch"
fails = "bench:run/test=dr3_asperity,seed=7"

[[fault]]
patch = "tests/faults/dr6_restart_on_defaults.patch"
fails = "bench:run/test=dr6_restart_config,seed=11"

[[fault]]
patch = "tests/faults/r21_backward_wrap.patch"
fails = "bench:run/test=r21_phase_steps,seed=12"
