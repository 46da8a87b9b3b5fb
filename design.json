{
  "top": "potoo_fdm",
  "files": [
    "rtl/pfdm_pkg.sv",
    "rtl/pfdm_sync.sv",
    "rtl/pfdm_reset_sync.sv",
    "rtl/pfdm_clock_gate.sv",
    "rtl/pfdm_sram_256x256.sv",
    "rtl/pfdm_sram_256x34.sv",
    "rtl/pfdm_sram_128x64.sv",
    "rtl/pfdm_sram_64x64.sv",
    "rtl/pfdm_reset_ctrl.sv",
    "rtl/pfdm_apb_bridge.sv",
    "rtl/pfdm_regs.sv",
    "rtl/pfdm_event_queue.sv",
    "rtl/pfdm_ingress.sv",
    "rtl/pfdm_header_extract.sv",
    "rtl/pfdm_frame_walker.sv",
    "rtl/pfdm_cell_pool.sv",
    "rtl/pfdm_payload_write.sv",
    "rtl/pfdm_credit.sv",
    "rtl/pfdm_stream_engine.sv",
    "rtl/pfdm_release.sv",
    "rtl/pfdm_realign.sv",
    "rtl/potoo_fdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.914,
      "target_ns": 0.914
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "potoo_fdm_tb",
    "files": [
      "tb/potoo_fdm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=frames",
      "+test=split_headers",
      "+test=dense",
      "+test=quic_reorder",
      "+test=credit",
      "+test=slot_reuse",
      "+test=pool",
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reopen"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/pfdm_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x34",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/potoo_fdm.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
