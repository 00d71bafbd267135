rtl/sic_reciprocal.v
rtl/sic_stage.v
tests/unit/stage/sic_stage_tb.sv
