rtl/sic_clock_gate.v
rtl/sic_column_taps.v
rtl/sic_update.v
tb/models/ICGx1_ASAP7_75t_L.v
tests/unit/update_ring/sic_update_ring_tb.sv
