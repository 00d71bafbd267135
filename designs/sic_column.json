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
  "clocks": [{"port": "core_clk", "period_ns": 1.01725, "target_ns": 1.01725}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "sic_top_tb",
    "files": [],
    "inc": [],
    "instance": "dut.u_column0",
    "plusargs": []
  },
  "spec": "doc/specification.rst",
  "model": "model/sic_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/sic_column.mk", "sdc": ["constraints/sic_column.sdc"]},
  "goal": {"figure": "period_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
