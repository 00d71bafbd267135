rtl/sic_clock_gate.v
rtl/sic_sram.v
tb/models/ICGx1_ASAP7_75t_L.v
tb/models/fakeram_256x128.v
tests/unit/sram/sic_sram_tb.sv
