{
  "top": "toe_top",
  "files": [
    "rtl/lib/toe_clock_gate.sv",
    "rtl/lib/toe_reset_sync.sv",
    "rtl/lib/toe_sram_128x64.sv",
    "rtl/lib/toe_sram_64x28.sv",
    "rtl/slice/toe_slice.sv",
    "rtl/slice/toe_slice_epoch.sv",
    "rtl/slice/toe_slice_queue.sv",
    "rtl/slice/toe_slice_rules.sv",
    "rtl/slice/toe_slice_span.sv",
    "rtl/slice/toe_slice_window.sv",
    "rtl/top/toe_clocks.sv",
    "rtl/top/toe_credit.sv",
    "rtl/top/toe_decoder.sv",
    "rtl/top/toe_egress.sv",
    "rtl/top/toe_ingress.sv",
    "rtl/top/toe_merge.sv",
    "rtl/top/toe_staging_fifo.sv",
    "rtl/top/toe_steer.sv",
    "rtl/top/toe_steer_fifo.sv",
    "rtl/top/toe_sweep.sv",
    "rtl/top/toe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "toe_tb",
    "files": [
      "tb/toe_reference.sv",
      "tb/toe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=rules",
      "+test=fences",
      "+test=config",
      "+test=credits",
      "+test=chain",
      "+test=latency",
      "+test=reset",
      "+test=idle",
      "+test=windows",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/toe_reference.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x28",
    "toe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/toe_top/config.mk",
    "sdc": [
      "constraints/toe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_x1000",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}