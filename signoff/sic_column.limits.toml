# sic_column: one column partition, hardened and placed eight times
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func*"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift*"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: cells and SRAMs of the frozen design at 52% utilization
# (6,655 um2 of cells and 12 x 1,404.5 um2 of SRAMs, over 0.52).
[[goal]]
figure = "die_area_um2"
max = 45210

# Release 1.1: power and inserted cells recovered. Power counts each SRAM at
# 3 mW plus its Liberty energy, on the workload's activity.
[[goal]]
figure = "power_mw"
max = 60

[[goal]]
figure = "placed_cells"
max = 35500
