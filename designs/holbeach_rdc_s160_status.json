{
  "top": "holbeach_rdc",
  "files": [
    "build/s160/status/src/rtl/common/rdc_sync.sv",
    "build/s160/status/src/rtl/common/rdc_reset_sync.sv",
    "build/s160/status/src/rtl/common/rdc_clock_gate.sv",
    "build/s160/status/src/rtl/common/rdc_buffer_ram.sv",
    "build/s160/status/src/rtl/pair/rdc_fir.sv",
    "build/s160/status/src/rtl/pair/rdc_interp_taps.sv",
    "build/s160/status/src/rtl/pair/rdc_interp.sv",
    "build/s160/status/src/rtl/pair/rdc_gain.sv",
    "build/s160/status/src/rtl/pair/rdc_timing.sv",
    "build/s160/status/src/rtl/pair/rdc_viterbi.sv",
    "build/s160/status/src/rtl/pair/rdc_asperity.sv",
    "build/s160/status/src/rtl/pair/rdc_packer.sv",
    "build/s160/status/src/rtl/pair/rdc_track.sv",
    "build/s160/status/src/rtl/pair/rdc_config_loader.sv",
    "build/s160/status/src/rtl/pair/rdc_ring_station.sv",
    "build/s160/status/src/rtl/pair/rdc_pair.sv",
    "build/s160/status/src/rtl/top/rdc_reset_ctrl.sv",
    "build/s160/status/src/rtl/top/rdc_buffer_wr.sv",
    "build/s160/status/src/rtl/top/rdc_buffer_rd.sv",
    "build/s160/status/src/rtl/top/rdc_buffer.sv",
    "build/s160/status/src/rtl/top/rdc_fmt_port.sv",
    "build/s160/status/src/rtl/top/rdc_ring_ctrl.sv",
    "build/s160/status/src/rtl/top/rdc_stop_ctrl.sv",
    "build/s160/status/src/rtl/top/rdc_wbus_rank.sv",
    "build/s160/status/src/rtl/top/holbeach_rdc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp0",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "clk_smp1",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "clk_smp2",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "clk_smp3",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "clk_fmt",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_ring",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "holbeach_rdc_tb",
    "files": [
      "build/s160/status/src/model/rdc_track_model.sv",
      "build/s160/status/src/tb/rdc_tb_pkg.sv",
      "build/s160/status/src/tb/holbeach_rdc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset +seed=2",
      "+test=stop_restart +seed=3,34,32",
      "+test=overflow +seed=4",
      "+test=registers +seed=5",
      "+test=dr1_offsets +seed=6",
      "+test=dr3_asperity +seed=7",
      "+test=dr4_live_config +seed=8,9,10",
      "+test=dr6_restart_config +seed=11",
      "+test=r21_phase_steps +seed=12",
      "+test=status_commit +seed=13,14",
      "+test=load_stop +seed=13"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/s160/status/src/model/rdc_track_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "rdc_pair"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/holbeach_rdc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fmt_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
