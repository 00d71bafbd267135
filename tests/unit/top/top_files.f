rtl/sic_sync.v
rtl/sic_rstgen.v
rtl/sic_regs.v
rtl/sic_regs_core.v
rtl/sic_seq.v
rtl/sic_bcast.v
rtl/sic_merge.v
rtl/sic_mon.v
rtl/sic_dlpipe.v
rtl/sic_top.v
rtl/sic_apply.v
rtl/sic_cbank.v
rtl/sic_clock_gate.v
rtl/sic_column.v
rtl/sic_column_taps.v
rtl/sic_reciprocal.v
rtl/sic_sram.v
rtl/sic_stage.v
rtl/sic_update.v
tb/models/fakeram_256x128.v
tb/models/ICGx1_ASAP7_75t_L.v
tests/unit/top/sic_top_unit_tb.sv
