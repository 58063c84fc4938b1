{
  "top": "pendant_demod",
  "files": [
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1024x64.sv",
    "rtl/reset_region.sv",
    "rtl/channel_input.sv",
    "rtl/slot_align.sv",
    "rtl/channel_framer.sv",
    "rtl/reference_store.sv",
    "rtl/reference_update.sv",
    "rtl/conjugate_multiplier.sv",
    "rtl/sincos_table.sv",
    "rtl/offset_loop.sv",
    "rtl/cordic_vectoring.sv",
    "rtl/phase_unwrap.sv",
    "rtl/channel_output.sv",
    "rtl/demod_channel.sv",
    "rtl/clock_mux.sv",
    "build/pendant_demod_drop_flags/src/rtl/clock_activity_detector.sv",
    "build/pendant_demod_drop_flags/src/rtl/clock_reset_control.sv",
    "build/pendant_demod_drop_flags/src/rtl/ahb_registers.sv",
    "rtl/channel_gather.sv",
    "build/pendant_demod_drop_flags/src/rtl/async_fifo.sv",
    "rtl/stream_packer.sv",
    "build/pendant_demod_drop_flags/src/rtl/pendant_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ch_clk0",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ch_clk1",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ch_clk2",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ch_clk3",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "fab_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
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
    "top": "pendant_demod_tb",
    "files": [
      "build/pendant_demod_drop_flags/src/tb/demod_model_pkg.sv",
      "build/pendant_demod_drop_flags/src/tb/pendant_demod_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=hop",
      "+test=unwrap",
      "+test=backpressure",
      "+test=stops",
      "+test=chip_reset",
      "+test=enable_reset",
      "+test=ahb",
      "+test=inphase",
      "+test=rotate",
      "+test=gaps",
      "+test=capture"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/demod_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "demod_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pendant_demod/drop_flags.tcl",
    "sdc": [
      "constraints/pendant_demod_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_phase_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
