{
  "top": "rob_top",
  "files": [
    "rtl/rob_bist_ctrl.v",
    "rtl/rob_clock_gate.v",
    "rtl/rob_crossbar.v",
    "rtl/rob_csr_front.v",
    "rtl/rob_egress_out.v",
    "rtl/rob_march.v",
    "rtl/rob_merge.v",
    "rtl/rob_port_in.v",
    "rtl/rob_release_fifo.v",
    "rtl/rob_reset_dist.v",
    "rtl/rob_reset_sync.v",
    "rtl/rob_rr_arbiter.v",
    "rtl/rob_skid.v",
    "rtl/rob_slice.v",
    "rtl/rob_slice_bank.v",
    "rtl/rob_slice_outq.v",
    "rtl/rob_slice_picker.v",
    "rtl/rob_slice_regs.v",
    "rtl/rob_slice_window.v",
    "rtl/rob_sram_128x64.v",
    "rtl/rob_sram_256x64.v",
    "rtl/rob_sync.v",
    "rtl/rob_tie_bit.v",
    "rtl/rob_top.v",
    "rtl/rob_top_regs.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rob_top_tb",
    "files": [
      "build/eco/tb/rob_model.sv",
      "build/eco/tb/rob_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=aligned",
      "+test=latency",
      "+test=bist",
      "+test=bist_stuck +bist_stuck=u_slice2.g_bank[5]",
      "+test=bist_stuck +bist_stuck=u_fifo1.u_sram0",
      "+test=flow",
      "+test=conflict",
      "+test=errors",
      "+test=restart",
      "+test=resets",
      "+test=resets +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/tb/rob_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "rob_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rob_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
