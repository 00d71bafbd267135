# sic_column_hs: the partition of the 1,105.92 MHz speed grade, placed eight times in sic_top_hs
include = "signoff/sic_column_hs.limits.toml"
design = "designs/sic_column_hs.json"

[files]
synth = "build/sic_column_hs/synth/sic_column.v"
def = "build/sic_column_hs/8_route.def"
gds = "build/sic_column_hs/sic_column.gds"

[[mode]]
name = "func"
sdc = ["constraints/sic_column_hs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sic_column_hs.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan, the chains stitched after placement, and the inferred clock gates take test_mode on their test enable"

# Port budgets, derived in the specification (Partition budgets). Each
# input leaves a broadcast register on the spine and each output ends at a
# merge register there; the top keeps 35% of the period for the flop and
# the wire on each side.
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_pct = [0, 35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "bs_*"
modes = ["func"]
input_pct = [0, 35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [0, 35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0, 35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cx_*"
modes = ["func"]
output_pct = [0, 35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "st_*"
modes = ["func"]
output_pct = [0, 35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
