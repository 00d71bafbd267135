# sic_top_t4: the top of the four-tap derivative, spine logic, downlink
# pass-through and eight sic_column_t4 partitions (128 SRAMs)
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

# Port budgets of the base revision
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

# A 1,020-tone symbol at T = 4: 1,020 x 8 x 4 = 32,640 cycles (93% of the
# symbol), with the base revision's 12 cycles of overhead
[[goal]]
figure = "bench_symbol_cycles"
max = 32652

# Outline: two rows of four partitions at their goal of 58,000 um2 and 1.6:1,
# channels of 12 um, the base revision's spine (50.2 um) and edge margins
# (13.8 um), and 0.5% for the partitions' aspect.
[[goal]]
figure = "die_area_um2"
max = 549400

# Power of the block, each partition at its own run (eight at about 66.5 mW
# and the top's own cells), and the top's own placed cells
[[goal]]
figure = "power_mw"
max = 610

[[goal]]
figure = "placed_cells"
max = 34000
