// ------------------------------------------------------------
// holbeach_rdc_tb.f   file list of the top-level testbench
// ------------------------------------------------------------
+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
tb/cells/sg13g2_slgcp_1.v
rtl/common/rdc_sync.sv
rtl/common/rdc_reset_sync.sv
rtl/common/rdc_clock_gate.sv
rtl/common/rdc_buffer_ram.sv
rtl/pair/rdc_fir.sv
rtl/pair/rdc_interp_taps.sv
rtl/pair/rdc_interp.sv
rtl/pair/rdc_gain.sv
rtl/pair/rdc_timing.sv
rtl/pair/rdc_viterbi.sv
rtl/pair/rdc_asperity.sv
rtl/pair/rdc_packer.sv
rtl/pair/rdc_track.sv
rtl/pair/rdc_config_loader.sv
rtl/pair/rdc_ring_station.sv
rtl/pair/rdc_pair.sv
rtl/top/rdc_reset_ctrl.sv
rtl/top/rdc_buffer_wr.sv
rtl/top/rdc_buffer_rd.sv
rtl/top/rdc_buffer.sv
rtl/top/rdc_fmt_port.sv
rtl/top/rdc_ring_ctrl.sv
rtl/top/rdc_stop_ctrl.sv
rtl/top/rdc_wbus_rank.sv
rtl/top/holbeach_rdc.sv
model/rdc_track_model.sv
tb/rdc_tb_pkg.sv
tb/holbeach_rdc_tb.sv
