# ------------------------------------------------------------
# rdc_pair.faults.toml   deliberate faults of the design review
# ------------------------------------------------------------
# The faults whose patch touches the partition's own RTL; the others
# stand in the top's configuration. Included by each configuration that
# reads the checkout's RTL.

[[fault]]
patch = "tests/faults/dr1_phase_five_bits.patch"
fails = "bench:run/test=dr1_offsets,seed=6"

[[fault]]
patch = "tests/faults/dr3_residual_at_equalizer.patch"
fails = "bench:run/test=dr3_asperity,seed=7"

[[fault]]
patch = "tests/faults/dr6_restart_on_defaults.patch"
fails = "bench:run/test=dr6_restart_config,seed=11"

[[fault]]
patch = "tests/faults/r21_backward_wrap.patch"
fails = "bench:run/test=r21_phase_steps,seed=12"
