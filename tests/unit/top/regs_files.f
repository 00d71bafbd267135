rtl/sic_sync.v
rtl/sic_rstgen.v
rtl/sic_regs.v
rtl/sic_regs_core.v
tests/unit/top/sic_regs_tb.sv
