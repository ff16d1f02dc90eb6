# ------------------------------------------------------------
# rdc_pair.common.toml   sign-off settings of rdc_pair shared by
#                     release 1.0 and the capture ECO
# ------------------------------------------------------------

# ------------------------------------------------------------
# Scan added by the layout flow
# ------------------------------------------------------------

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan chains are stitched after placement and are held off in functional mode"

# ------------------------------------------------------------
# Port budgets toward the top
# ------------------------------------------------------------
# Each budget is the share of the cycle that the top leaves to the
# partition's neighbours; the first entry that matches a port binds.

[[timing.port]]
name     = ["rst_smp_n"]
modes    = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name      = ["ring_*", "rst_ring_n", "scan_in[4]", "scan_out[4]"]
modes     = ["func"]
input_ns  = [0.0, 24.0]
output_ns = [0.0, 24.0]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 24.0]
output_ns = [0.0, 24.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# ------------------------------------------------------------
# Crossings between clk_ring and clk_smp
# ------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["quiesce"]
to     = ["u_quiesce_sync.stage_q"]
reason = "stop request, a clk_fmt level from the top's stop controller"

[[crossing]]
scheme = "synchroniser"
from   = ["u_station.gen_track[*].commit", "u_station.gen_track[*].frozen",
          "u_trk0_loader.configured_q", "u_trk0_loader.load_req_q", "u_trk0_loader.pending_q", "u_trk0_loader.toggle_q",
          "u_trk1_loader.configured_q", "u_trk1_loader.load_req_q", "u_trk1_loader.pending_q", "u_trk1_loader.toggle_q"]
reason = "levels of the load handshake and the status toggle, each taken through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_station.gen_track[*].gen_coef[*].gen_used.coef_q", "u_station.gen_track[*].kp_q",
          "u_station.gen_track[*].ki_q", "u_station.gen_track[*].gain_step_q", "u_station.gen_track[*].ta_thresh_q"]
to     = ["u_trk0_loader.cfg_*", "u_trk1_loader.cfg_*"]
reason = "held values, frozen by the station while the synchronized load acknowledge lets the loader copy them"

[[crossing]]
scheme = "qualified"
from   = ["u_trk0_loader.status_word", "u_trk0_loader.status_sample", "u_trk0_loader.status_bit",
          "u_trk1_loader.status_word", "u_trk1_loader.status_sample", "u_trk1_loader.status_bit"]
to     = ["u_station.stage_word_q", "u_station.stage_sample_q", "u_station.stage_bit_q"]
reason = "mark record, unchanged from its toggle until the next mark or a pair reset, staged on the synchronized toggle; a pair reset clears it at any time, so the stage reaches the LOAD registers only if configured, synchronized from a sample one clk_ring edge after the staging, still reads 1"

# ------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition's resets come from the top's synchronizers, where test_mode acts; the port keeps the partition's test interface whole"
