{
  "top": "rob_slice",
  "files": [
    "lp/rtl/rob_slice.v",
    "lp/rtl/rob_slice_bank.v",
    "lp/rtl/rob_slice_outq.v",
    "rtl/rob_slice_picker.v",
    "rtl/rob_slice_regs.v",
    "lp/rtl/rob_slice_window.v",
    "rtl/rob_march.v",
    "rtl/rob_sram_128x64.v",
    "rtl/rob_clock_gate.v",
    "rtl/rob_skid.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rob_slice_tb",
    "files": [
      "build/eco/tb/rob_model.sv",
      "build/eco/tb/rob_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=stream",
      "+test=window",
      "+test=conflict",
      "+test=restart",
      "+test=regs",
      "+test=bist",
      "+test=bist_stuck +bist_stuck=g_bank[3]",
      "+test=throughput"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/tb/rob_model.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rob_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_release_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
