# sic_top, second ECO revision: ERROR_MASK and STATUS.ERROR on the first ECO
# revision's spare cells, metal only
include = ["signoff/sic_top.limits.toml", "signoff/sic_top_bumps.toml"]
design = "designs/sic_top_eco2.json"
patience = 3

# The build folder and the partition's views. A run on another build gives
# -D build=...
[vars]
build = "build"
views = "$build/sic_column/views"
abstract = "$build/sic_top/views/sic_column.lef"

# The reference is the patched RTL as synthesis maps it; make eco2-src and
# eco2-synth write both under build/sic_top_eco2.
[files]
synth = "$build/sic_top_eco2/synth/sic_top.v"
def = "$build/sic_top_eco2/10_eco2.def"
gds = "$build/sic_top_eco2/sic_top_eco2.gds"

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

# The first ECO revision's routed top as make rebuilds it. Only wiring may
# change: the new function lives in spare cells that were placed, tied and
# clocked in the base.
[frozen]
start = "$build/sic_top_eco/9_eco.def"
keep = ["base_layers", "clock_tree", "outline", "ports", "pins", "pin_order"]
reason = "a metal-only change: every cell, fill included, keeps its master and place, and every metal and via layer may change"

# No cell added, resized, moved or removed; the rerouted nets are recorded.
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_resized + cells_moved + cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"

# The contract bench (tests/contract) on the patched copy of the testbench's
# parts that make eco2-src writes
[[extra_bench]]
top = "sic_contract_tb"
files = ["$build/sic_top_eco2/src/tb/sic_tb_pkg.sv", "$build/sic_top_eco2/src/tb/sic_ahb_master.sv",
         "$build/sic_top_eco2/src/tb/sic_ahb_checker.sv", "$build/sic_top_eco2/src/tb/sic_cx_scoreboard.sv",
         "$build/sic_top_eco2/src/tb/sic_downlink_checker.sv", "tests/contract/sic_contract_tb.sv"]
inc = ["$build/sic_top_eco2/src/tb"]
plusargs = ["+test=overtake", "+test=update_gap", "+test=clear_restart", "+test=slot_restart", "+test=ahead_drop",
            "+test=clear_reset", "+test=clear_release", "+test=clear_copied", "+test=late_chain", "+test=dropped_chain",
            "+test=passed_estimate", "+test=cut_basis"]
