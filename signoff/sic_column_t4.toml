# sic_column_t4: the partition of the four-tap derivative (T = 4, 16 SRAMs), placed eight times in sic_top_t4
include = "signoff/sic_column_t4.limits.toml"
design = "designs/sic_column_t4.json"

[files]
synth = "build/sic_column_t4/synth/sic_column.v"
def = "build/sic_column_t4/8_route.def"
gds = "build/sic_column_t4/sic_column.gds"

[[mode]]
name = "func"
sdc = ["constraints/sic_column.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sic_column.sdc"]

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

# The derivative's own bench of what T = 4 changes (tests/four_tap), on the
# patched copy of the testbench's parts that make t4-src writes; the top's
# own RTL comes first, as in the design file's bench
[[extra_bench]]
top = "sic_four_tap_tb"
files = ["build/t4/src/rtl/sic_bcast.v", "build/t4/src/rtl/sic_dlpipe.v", "build/t4/src/rtl/sic_merge.v",
         "build/t4/src/rtl/sic_mon.v", "build/t4/src/rtl/sic_regs.v", "build/t4/src/rtl/sic_regs_core.v",
         "build/t4/src/rtl/sic_rstgen.v", "build/t4/src/rtl/sic_seq.v", "build/t4/src/rtl/sic_sync.v",
         "build/t4/src/rtl/sic_top.v",
         "build/t4/src/tb/sic_tb_pkg.sv", "build/t4/src/tb/sic_ahb_master.sv", "build/t4/src/tb/sic_ahb_checker.sv",
         "build/t4/src/tb/sic_cx_scoreboard.sv", "build/t4/src/tb/sic_downlink_checker.sv",
         "tests/four_tap/sic_four_tap_tb.sv"]
inc = ["build/t4/src/tb"]
plusargs = ["+test=single_element", "+test=interlock", "+test=pacing", "+test=half_rule", "+test=throughput",
            "+test=saturation", "+test=power_range"]
