{
  "top": "rma_engine_far",
  "files": [
    "rtl/rma_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/clock_reset.sv",
    "rtl/pair_queue.sv",
    "rtl/rx_parser.sv",
    "rtl/window_check.sv",
    "rtl/payload_align.sv",
    "rtl/request_path.sv",
    "rtl/skid_buffer.sv",
    "rtl/mem_master.sv",
    "rtl/completion.sv",
    "rtl/get_return.sv",
    "rtl/csr_core.sv",
    "rtl/revision_id.sv",
    "rtl/csr.sv",
    "rtl/rma_engine.sv",
    "rtl/rma_engine_far.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ctrl_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rma_tb",
    "files": [
      "tb/rma_ref_model.sv",
      "tb/rma_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fence",
      "+test=counters",
      "+test=latency +latency=400",
      "+test=split",
      "+test=errors",
      "+test=backpressure",
      "+test=descriptor",
      "+test=counter_access",
      "+test=core_reset",
      "+test=control_reset",
      "+test=idle"
    ],
    "defines": {
      "RMA_FAR": 1
    }
  },
  "spec": "doc/specification.rst",
  "model": "tb/rma_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rma_engine_far.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
