# sic_top_hs: the top of the 1,105.92 MHz speed grade, eight sic_column_hs
# partitions, in the standard grade's outline and pin order
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# Nine times 122.88 Msps
[[timing.clock]]
name = "core_clk"
modes = ["func*"]
period_ns = 0.90422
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

# Port budgets of the base revision, as fractions of the faster period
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

# The standard grade's outline goal
[[goal]]
figure = "die_area_um2"
max = 435000

# The standard grade's power budget for the block, each partition at its own
# run, and the top's own placed cells
[[goal]]
figure = "power_mw"
max = 520

[[goal]]
figure = "placed_cells"
max = 34000
