{
  "top": "toe_slice",
  "files": [
    "rtl/lib/toe_clock_gate.sv",
    "rtl/lib/toe_sram_128x64.sv",
    "rtl/lib/toe_sram_64x28.sv",
    "rtl/slice/toe_slice.sv",
    "rtl/slice/toe_slice_epoch.sv",
    "rtl/slice/toe_slice_queue.sv",
    "rtl/slice/toe_slice_rules.sv",
    "rtl/slice/toe_slice_span.sv",
    "rtl/slice/toe_slice_window.sv"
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
    "sync": true
  },
  "bench": {
    "top": "toe_tb",
    "files": [
      "rtl/lib/toe_reset_sync.sv",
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
      "rtl/top/toe_top.sv",
      "tb/toe_reference.sv",
      "tb/toe_tb.sv"
    ],
    "instance": "dut.u_slice0",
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
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {"config": "flow/toe_slice/config.mk", "sdc": ["constraints/toe_slice_func.sdc"]},
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}