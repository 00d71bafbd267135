rtl/sic_column.v
rtl/sic_cbank.v
rtl/sic_apply.v
rtl/sic_update.v
rtl/sic_sram.v
rtl/sic_clock_gate.v
rtl/sic_column_taps.v
tb/models/fakeram_256x128.v
tb/models/ICGx1_ASAP7_75t_L.v
tests/unit/column/sic_column_tb.sv
