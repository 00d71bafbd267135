# sic_column_hs: the column partition of the 1,105.92 MHz speed grade, in the
# standard grade's outline
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0

# Nine times 122.88 Msps
[[timing.clock]]
name = "core_clk"
modes = ["func*"]
period_ns = 0.90422
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift*"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The standard grade's outline goal, so that a chip can take either grade
[[goal]]
figure = "die_area_um2"
max = 45210

# The standard grade's power budget. Power counts each SRAM at 3 mW plus its
# Liberty energy, on the workload's activity.
[[goal]]
figure = "power_mw"
max = 60

[[goal]]
figure = "placed_cells"
max = 37500
