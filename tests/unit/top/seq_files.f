rtl/sic_seq.v
tests/unit/top/sic_seq_tb.sv
