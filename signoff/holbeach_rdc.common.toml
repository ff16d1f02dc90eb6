# ------------------------------------------------------------
# holbeach_rdc.common.toml   sign-off settings of holbeach_rdc shared by
#                     release 1.0 and the capture ECO
# ------------------------------------------------------------

# ------------------------------------------------------------
# Scan added by the layout flow
# ------------------------------------------------------------

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0, test_mode = 0, "u_pair*/scan_in*" = 0 }
stage  = "layout"
reason = "scan chains are stitched after placement and are held off in functional mode; the partitions' scan inputs, tied low in the RTL, join the chains in the layout and are unused while scan_en is 0"

# ------------------------------------------------------------
# Port budgets beyond the locked ones
# ------------------------------------------------------------

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# ------------------------------------------------------------
# Crossings
# ------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_buffer*.u_rd.rd_gray_q", "u_buffer*.u_wr.closed_q", "u_buffer*.u_wr.ovf_q", "u_buffer*.u_wr.wr_gray_q",
          "u_ring_ctrl.stop_q", "u_stop_ctrl.gen_pair[*].parked_q", "u_stop_ctrl.gen_pair[*].reset_q",
          "u_stop_ctrl.gen_pair[*].toggle_q"]
reason = "Gray pointers of the elastic buffers, closed and overflow levels, stop requests, parked and pair-reset levels and the discard toggle, each through two flops"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_reset_ctrl.gen_smp[*].u_sync.chain_q", "u_reset_ctrl.u_fmt_sync.chain_q", "u_reset_ctrl.u_ring_sync.chain_q"]
reason = "chip reset, asserted asynchronously and released through one synchronizer per clock"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_stop_ctrl.gen_pair[*].reset_q"]
reason = "pair reset from the stop controller, released through the clk_smp synchronizer of its pair"

[[crossing]]
scheme = "qualified"
from   = ["u_stop_ctrl.gen_pair[*].discard_q"]
to     = ["u_ring_ctrl.gen_discard[*].value_q"]
reason = "discard count, unchanged for many cycles after its toggle, added on the synchronized toggle"

[[crossing]]
scheme = "other"
from   = ["u_stop_ctrl.gen_pair[*].quiesce_q"]
to     = ["u_pair*.quiesce"]
reason = "stop level into the partition, synchronized inside rdc_pair by u_quiesce_sync, whose structure the partition's own crossing check covers"
