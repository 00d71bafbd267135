# sic_top: spine logic, downlink pass-through and eight sic_column partitions
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[[timing.clock]]
name = "core_clk"
modes = ["func*"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func*"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift*"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets of the base revision. The ECO revision gives its own in its functional mode.
[[timing.port]]
name = "rx_*"
modes = ["func"]
optional = true
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "bs_*"
modes = ["func"]
optional = true
input_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "dl_in*"
modes = ["func"]
optional = true
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cx_*"
modes = ["func"]
optional = true
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "dl_out*"
modes = ["func"]
optional = true
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
optional = true
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_latency_cycles"
max = 12

[[goal]]
figure = "bench_symbol_cycles"
max = 24492

# Outline at RTL freeze: two rows of four partitions at their 52% outline,
# channels of at most 12 um, the spine and the edge margins.
[[goal]]
figure = "die_area_um2"
max = 435000

# Release 1.1: power of the block, each partition at its own run, and the
# top's own placed cells.
[[goal]]
figure = "power_mw"
max = 520

[[goal]]
figure = "placed_cells"
max = 34000
