{
  "top": "bayamo_tbp",
  "files": [
    "rtl/tbp_pkg.sv",
    "rtl/bayamo_tbp.sv",
    "rtl/tbp_budget.sv",
    "rtl/tbp_clock_gate.sv",
    "rtl/tbp_clock_reset.sv",
    "rtl/tbp_counters.sv",
    "rtl/tbp_dma_if.sv",
    "rtl/tbp_dma_reads.sv",
    "rtl/tbp_framer.sv",
    "rtl/tbp_framer_image.sv",
    "rtl/tbp_link.sv",
    "rtl/tbp_phy_trigger.sv",
    "rtl/tbp_regs.sv",
    "rtl/tbp_report.sv",
    "rtl/tbp_skid.sv",
    "rtl/tbp_solver.sv",
    "rtl/tbp_sram_256x64.sv",
    "rtl/tbp_sram_32x46.sv",
    "rtl/tbp_stager.sv",
    "rtl/tbp_stager_prefix.sv",
    "rtl/tbp_sync.sv",
    "rtl/tbp_tail_fetch.sv",
    "rtl/tbp_tail_words.sv"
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
