{
  "top": "penichel_utc",
  "files": [
    "rtl/penichel_pkg.sv",
    "rtl/ahb_register_file.sv",
    "rtl/ahb_regs.sv",
    "rtl/ahb_slave.sv",
    "rtl/alloc_engine.sv",
    "rtl/assembler_hec.sv",
    "rtl/assembler_word_fifo.sv",
    "rtl/bridge_core.sv",
    "rtl/burst_assembler.sv",
    "rtl/clock_gate.sv",
    "rtl/engine_countdown.sv",
    "rtl/engine_length.sv",
    "rtl/ldpc_encoder.sv",
    "rtl/ldpc_parity_row.sv",
    "rtl/ldpc_rotator.sv",
    "rtl/output_line_fifo.sv",
    "rtl/output_scrambler.sv",
    "rtl/output_stage.sv",
    "rtl/penichel_utc.sv",
    "rtl/prefetch_buffer.sv",
    "rtl/prefetch_fifo.sv",
    "rtl/prefetch_lane.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_rf_128x64.sv",
    "rtl/sram_rf_64x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/through_bus.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "penichel_utc_tb",
    "files": [
      "tb/penichel_model_pkg.sv",
      "tb/penichel_utc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload +seed=7",
      "+test=frames",
      "+test=maps",
      "+test=resets",
      "+test=features",
      "+test=reports",
      "+test=offsets",
      "+test=counters",
      "+test=long",
      "+test=collisions",
      "+test=stress"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/penichel_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Resource Efficient LDPC Decoders for Multimedia Communication, Section III.A"
    ]
  }
}