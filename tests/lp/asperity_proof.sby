# ------------------------------------------------------------
# asperity_proof.sby   low-power asperity detector against the released one
# ------------------------------------------------------------

# The entry gates make many clocks, so each step is half a clock period
# and the gates run as the testbench's latch model. The invariant in the
# miter closes the induction at 4 steps. z3 is used because yices had not
# finished the induction step after 25 minutes.
[options]
mode prove
depth 4
multiclock on
timeout 3600

[engines]
smtbmc z3

[script]
read_slang --top asperity_miter rdc_asperity_released.sv rdc_asperity.sv rdc_clock_gate.sv sg13g2_slgcp_1.v asperity_miter.sv
prep -top asperity_miter

[files]
rdc_asperity_released.sv
rdc_asperity.sv
rdc_clock_gate.sv
sg13g2_slgcp_1.v
asperity_miter.sv
