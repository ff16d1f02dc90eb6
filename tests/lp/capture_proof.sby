# ------------------------------------------------------------
# capture_proof.sby   gated capture register equals released one
# ------------------------------------------------------------

[options]
mode prove
depth 8
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top capture_miter rdc_sync.sv rdc_buffer_rd_released.sv rdc_buffer_rd.sv rdc_clock_gate.sv sg13g2_slgcp_1.v capture_miter.sv
prep -top capture_miter

[files]
rdc_sync.sv
rdc_buffer_rd_released.sv
rdc_buffer_rd.sv
rdc_clock_gate.sv
sg13g2_slgcp_1.v
capture_miter.sv
