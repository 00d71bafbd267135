{
  "top": "sic_top",
  "files": [
    "build/t4/src/rtl/sic_apply.v",
    "build/t4/src/rtl/sic_bcast.v",
    "build/t4/src/rtl/sic_cbank.v",
    "build/t4/src/rtl/sic_clock_gate.v",
    "build/t4/src/rtl/sic_column.v",
    "build/t4/src/rtl/sic_column_taps.v",
    "build/t4/src/rtl/sic_dlpipe.v",
    "build/t4/src/rtl/sic_merge.v",
    "build/t4/src/rtl/sic_mon.v",
    "build/t4/src/rtl/sic_reciprocal.v",
    "build/t4/src/rtl/sic_regs.v",
    "build/t4/src/rtl/sic_regs_core.v",
    "build/t4/src/rtl/sic_rstgen.v",
    "build/t4/src/rtl/sic_seq.v",
    "build/t4/src/rtl/sic_sram.v",
    "build/t4/src/rtl/sic_stage.v",
    "build/t4/src/rtl/sic_sync.v",
    "build/t4/src/rtl/sic_top.v",
    "build/t4/src/rtl/sic_update.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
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
      "build/t4/src/tb/sic_tb_pkg.sv",
      "build/t4/src/tb/sic_ahb_master.sv",
      "build/t4/src/tb/sic_ahb_checker.sv",
      "build/t4/src/tb/sic_cx_scoreboard.sv",
      "build/t4/src/tb/sic_downlink_checker.sv",
      "build/t4/src/tb/sic_top_tb.sv"
    ],
    "inc": [
      "build/t4/src/tb"
    ],
    "data": [
      "tests/cases_t4"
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
    "config": "flow/four_tap.mk",
    "sdc": [
      "constraints/sic_top.sdc"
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
