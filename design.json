{
  "top": "src_top",
  "files": [
    "rtl/src_pkg.sv",
    "rtl/src_in_skid.sv",
    "rtl/src_seq.sv",
    "rtl/src_bank.sv",
    "rtl/src_lane.sv",
    "rtl/src_ctx_sel.sv",
    "rtl/src_bin_route.sv",
    "rtl/src_sram_128x64.sv",
    "rtl/src_bac.sv",
    "rtl/src_ctx_store.sv",
    "rtl/src_packer.sv",
    "rtl/src_sram_256x128.sv",
    "rtl/src_ahb_regs.sv",
    "rtl/src_cdc.sv",
    "rtl/src_sync.sv",
    "rtl/src_reset_sync.sv",
    "rtl/src_clock_gate.sv",
    "rtl/src_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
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
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low"
    }
  ],
  "bench": {
    "top": "src_tb",
    "files": [
      "build/bench/src_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=maxres",
      "+test=resets",
      "+test=reset_length +seed=2",
      "+test=reset_apply",
      "+test=first_access",
      "+test=shadow_hold",
      "+test=apply_boundary",
      "+test=framing +then=framing_wrap",
      "+test=registers +then=core_reset_irq",
      "+test=window_done"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/src_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/src_top_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coefficients_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
