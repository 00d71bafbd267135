# sic_column_t4: the column partition of the four-tap derivative (T = 4,
# sixteen fakeram_256x128 a partition), in its own outline
kind = "block"
kit = "asap7"
# Twice an estimate of 28,000: the standard partition's 27,000 and the fourth
# tap's read port in the stage.
cells = 56000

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

# Outline at 52% utilization: the standard partition's frozen cells (6,655 um2)
# with 15% for the fourth tap and the four more SRAMs' interface, and 16 x
# 1,404.5 um2 of SRAMs, over 0.52.
[[goal]]
figure = "die_area_um2"
max = 58000

# Power: the standard partition's 53.7 mW with four more SRAMs at 3 mW and
# their share of access energy, and 8% in hand. Each SRAM counts 3 mW plus its
# Liberty energy, on the workload's activity.
[[goal]]
figure = "power_mw"
max = 72

[[goal]]
figure = "placed_cells"
max = 37500
