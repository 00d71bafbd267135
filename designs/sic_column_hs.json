{
  "top": "sic_column",
  "files": [
    "rtl/sic_column_taps.v",
    "rtl/sic_reciprocal.v",
    "rtl/sic_stage.v",
    "rtl/sic_apply.v",
    "rtl/sic_update.v",
    "rtl/sic_sram.v",
    "rtl/sic_clock_gate.v",
    "rtl/sic_cbank.v",
    "rtl/sic_column.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sic_top_tb",
    "files": [
      "rtl/sic_bcast.v",
      "rtl/sic_dlpipe.v",
      "rtl/sic_merge.v",
      "rtl/sic_mon.v",
      "rtl/sic_regs.v",
      "rtl/sic_regs_core.v",
      "rtl/sic_rstgen.v",
      "rtl/sic_seq.v",
      "rtl/sic_sync.v",
      "rtl/sic_top.v",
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
    "instance": "dut.u_column0",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=config",
      "+test=edge_taps,saturation",
      "+test=small_n",
      "+test=violations",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=both_resets",
      "+test=ahb",
      "+test=freeze",
      "+test=downlink"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sic_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/speed_grade.mk",
    "sdc": [
      "constraints/sic_column_hs.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
