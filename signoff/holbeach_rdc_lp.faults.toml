# ------------------------------------------------------------
# holbeach_rdc_lp.faults.toml   deliberate faults of the low-power grade
# ------------------------------------------------------------
# The faults of the design review, each planted in the RTL that the
# grade reads. DR-3's fault sits in the track, whose grade copy lies in
# rtl/lp, so it has a patch of its own.

[[fault]]
patch = "tests/faults/dr1_phase_five_bits.patch"
fails = "bench:run/test=dr1_offsets,seed=6"

[[fault]]
patch = "tests/faults/dr2_two_credits.patch"
fails = "bench:run/test=workload,seed=1"

[[fault]]
patch = "tests/faults/lp_dr3_residual_at_equalizer.patch"
fails = "bench:run/test=dr3_asperity,seed=7"

[[fault]]
patch = "tests/faults/dr5_drain_read_in_flight.patch"
fails = "bench:run/test=stop_restart,seed=3,34,32"

[[fault]]
patch = "tests/faults/dr6_restart_on_defaults.patch"
fails = "bench:run/test=dr6_restart_config,seed=11"

[[fault]]
patch = "tests/faults/dr7_sync_input_free.patch"
fails = "bench:run/test=reset,seed=2"

[[fault]]
patch = "tests/faults/r21_backward_wrap.patch"
fails = "bench:run/test=r21_phase_steps,seed=12"

[[fault]]
patch = "tests/faults/r22_parked_with_words.patch"
fails = "bench:run/test=overflow,seed=4"

[[fault]]
patch = "tests/faults/r24_short_stop.patch"
fails = "bench:run/test=stop_restart,seed=3,34,32"
