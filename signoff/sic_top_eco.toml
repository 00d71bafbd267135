# sic_top, ECO revision: the chip floorplan's tighter tone budgets and the moved dl_out exit
include = ["signoff/sic_top.limits.toml", "signoff/sic_top_bumps.toml"]
design = "designs/sic_top.json"
patience = 3

# The build folder and the partition's views. A run on another build gives
# -D build=...
[vars]
build = "build"
views = "$build/sic_column/views"
abstract = "$build/sic_top/views/sic_column.lef"

# The ECO changes no function, so the base revision's synthesized netlist
# stands as the reference.
[files]
synth = "$build/sic_top/synth/sic_top.v"
def = "$build/sic_top_eco/9_eco.def"
gds = "$build/sic_top_eco/sic_top_eco.gds"

[[mode]]
name = "func_eco"
sdc = ["constraints/sic_top_eco.sdc"]

[[mode]]
name = "shift_eco"
sdc = ["constraints/sic_top_eco.sdc"]

# Port budgets of the ECO revision, every interface named so that no port
# falls back to the general entry of the limits
[[timing.port]]
name = "rx_*"
modes = ["func_eco"]
optional = true
input_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "bs_*"
modes = ["func_eco"]
optional = true
input_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "dl_in*"
modes = ["func_eco"]
optional = true
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cx_*"
modes = ["func_eco"]
optional = true
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "dl_out*"
modes = ["func_eco"]
optional = true
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func_eco"]
optional = true
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

[[macro]]
name = "sic_column"
lef = "$abstract"
gds = "$build/sic_column/sic_column.gds"
lib = { slow = "$views/sic_column_slow.lib", typical = "$views/sic_column_typical.lib", fast = "$views/sic_column_fast.lib" }

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "an AHB-Lite slave of single-word registers needs neither the burst type nor the protection, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

# Crossings between hclk and core_clk, as in the base revision
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_request", "u_regs.status_acknowledge", "u_regs_core.cfg_acknowledge", "u_regs_core.core_ready", "u_regs_core.status_request"]
reason = "handshake request and acknowledge, and the core's ready flag, each a single level"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_image"]
reason = "the configuration image is held from the request until the acknowledge has fallen; the core copies it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs_core.status_word"]
reason = "the status word is held from the request until the acknowledge has fallen; the register block takes it on the synchronized request"

[[crossing]]
scheme = "reset"
modes = ["func_eco"]
from = ["core_rst_n"]
to = ["u_rstgen.u_sync.stage1", "u_rstgen.u_sync.stage2"]
reason = "the core reset pin, asserted asynchronously and released through the two-flop synchronizer"

[[crossing]]
scheme = "other"
modes = ["func_eco"]
from = ["core_rst_n"]
to = ["u_rstgen.column_rst_q", "u_rstgen.top_rst_q", "cx_valid_q", "cx_sos_q"]
reason = "reached from the pin only through the synchronizer's test-mode bypass; in mode func_eco test_mode is 0 and these registers take the synchronized reset"

[[crossing]]
scheme = "other"
modes = ["func_eco"]
from = ["scan_in"]
to = ["u_column*.scan_in"]
reason = "scan inputs feed only the scan multiplexers of the first flops of each chain, which scan_en holds on their functional input in mode func_eco"

# The contract bench (tests/contract): contract violations and hresetn. The
# ECO changes no function, so the base revision's RTL and bench stand.
[[extra_bench]]
top = "sic_contract_tb"
files = ["tb/sic_tb_pkg.sv", "tb/sic_ahb_master.sv", "tb/sic_ahb_checker.sv", "tb/sic_cx_scoreboard.sv",
         "tb/sic_downlink_checker.sv", "tests/contract/sic_contract_tb.sv"]
inc = ["tb"]
plusargs = ["+test=overtake", "+test=update_gap", "+test=clear_restart", "+test=slot_restart", "+test=ahead_drop",
            "+test=clear_reset", "+test=clear_release", "+test=clear_copied", "+test=late_chain", "+test=dropped_chain",
            "+test=passed_estimate", "+test=cut_basis"]

# The base revision's routed top as make rebuilds it. Only the dl_out pins
# may move, to the new pin order on the east edge.
[frozen]
start = "$build/sic_top/8_final.def"
keep = ["clock_tree", "outline", "ports", "pins", "pin_order", "logic"]
except = ["dl_out*"]
reason = "the dl_out exit moves 40 um north on the east edge, bit order kept"

# At most 3% of the base level's standard cells added, resized or moved.
# placed_cells is the ECO layout's count without fill, decap or tap cells,
# so the base count is taken back from it.
[[goal]]
figure = "eco_disturbed_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0
