{
  "top": "sic_top",
  "files": [
    "rtl/sic_apply.v",
    "rtl/sic_bcast.v",
    "rtl/sic_cbank.v",
    "rtl/sic_clock_gate.v",
    "rtl/sic_column.v",
    "rtl/sic_column_taps.v",
    "rtl/sic_dlpipe.v",
    "rtl/sic_merge.v",
    "rtl/sic_mon.v",
    "rtl/sic_reciprocal.v",
    "rtl/sic_regs.v",
    "rtl/sic_regs_core.v",
    "rtl/sic_rstgen.v",
    "rtl/sic_seq.v",
    "rtl/sic_sram.v",
    "rtl/sic_stage.v",
    "rtl/sic_sync.v",
    "rtl/sic_top.v",
    "rtl/sic_update.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sic_top_tb",
    "files": [
      "tb/sic_tb_pkg.sv",
      "tb/sic_ahb_master.sv",
      "tb/sic_ahb_checker.sv",
      "tb/sic_cx_scoreboard.sv",
      "tb/sic_downlink_checker.sv",
      "tb/sic_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=config",
      "+test=edge_taps,saturation",
      "+test=small_n",
      "+test=violations",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=both_resets +seed=1",
      "+test=ahb",
      "+test=freeze",
      "+test=downlink"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sic_model.py",
  "macros": [
    "fakeram_256x128",
    "sic_column"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/speed_grade.mk",
    "sdc": [
      "constraints/sic_top_hs.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
