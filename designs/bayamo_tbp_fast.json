{
  "top": "bayamo_tbp",
  "files": [
    "build/fast/rtl/tbp_pkg.sv",
    "build/fast/rtl/bayamo_tbp.sv",
    "build/fast/rtl/tbp_budget.sv",
    "build/fast/rtl/tbp_clock_gate.sv",
    "build/fast/rtl/tbp_clock_reset.sv",
    "build/fast/rtl/tbp_counters.sv",
    "build/fast/rtl/tbp_dma_if.sv",
    "build/fast/rtl/tbp_framer.sv",
    "build/fast/rtl/tbp_framer_image.sv",
    "build/fast/rtl/tbp_link.sv",
    "build/fast/rtl/tbp_phy_trigger.sv",
    "build/fast/rtl/tbp_regs.sv",
    "build/fast/rtl/tbp_report.sv",
    "build/fast/rtl/tbp_skid.sv",
    "build/fast/rtl/tbp_solver.sv",
    "build/fast/rtl/tbp_sram_256x64.sv",
    "build/fast/rtl/tbp_sram_32x46.sv",
    "build/fast/rtl/tbp_stager.sv",
    "build/fast/rtl/tbp_stager_prefix.sv",
    "build/fast/rtl/tbp_sync.sv",
    "build/fast/rtl/tbp_tail_fetch.sv",
    "build/fast/rtl/tbp_tail_words.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "tbp_tb",
    "files": [
      "tb/tbp_model.sv",
      "tb/tbp_agents.sv",
      "tb/tbp_tests.sv",
      "tb/tbp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=largest_budget",
      "+test=tail",
      "+test=underrun",
      "+test=backpressure",
      "+test=staging_race",
      "+test=axil",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/tbp_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/pnr.mk",
    "sdc": [
      "constraints/func_fast.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
