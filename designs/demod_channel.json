{
  "top": "demod_channel",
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
    "rtl/demod_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ch_clk",
      "period_ns": 10,
      "target_ns": 10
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
      "rtl/clock_mux.sv",
      "rtl/clock_activity_detector.sv",
      "rtl/clock_reset_control.sv",
      "rtl/ahb_registers.sv",
      "rtl/channel_gather.sv",
      "rtl/async_fifo.sv",
      "rtl/stream_packer.sv",
      "rtl/pendant_demod.sv",
      "tb/demod_model_pkg.sv",
      "tb/pendant_demod_tb.sv"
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
    ],
    "instance": "dut.u_channel0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/demod_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/demod_channel/settings.tcl",
    "sdc": [
      "constraints/demod_channel_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
