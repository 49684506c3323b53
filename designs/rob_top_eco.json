{
  "top": "rob_top",
  "files": [
    "build/eco/rtl/rob_bist_ctrl.v",
    "build/eco/rtl/rob_clock_gate.v",
    "build/eco/rtl/rob_crossbar.v",
    "build/eco/rtl/rob_csr_front.v",
    "build/eco/rtl/rob_egress_out.v",
    "build/eco/rtl/rob_march.v",
    "build/eco/rtl/rob_merge.v",
    "build/eco/rtl/rob_port_in.v",
    "build/eco/rtl/rob_release_fifo.v",
    "build/eco/rtl/rob_reset_dist.v",
    "build/eco/rtl/rob_reset_sync.v",
    "build/eco/rtl/rob_rr_arbiter.v",
    "build/eco/rtl/rob_skid.v",
    "build/eco/rtl/rob_slice.v",
    "build/eco/rtl/rob_slice_bank.v",
    "build/eco/rtl/rob_slice_outq.v",
    "build/eco/rtl/rob_slice_picker.v",
    "build/eco/rtl/rob_slice_regs.v",
    "build/eco/rtl/rob_slice_window.v",
    "build/eco/rtl/rob_sram_128x64.v",
    "build/eco/rtl/rob_sram_256x64.v",
    "build/eco/rtl/rob_sync.v",
    "build/eco/rtl/rob_tie_bit.v",
    "build/eco/rtl/rob_top.v",
    "build/eco/rtl/rob_top_regs.v"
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
