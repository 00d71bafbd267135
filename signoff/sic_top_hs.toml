# sic_top_hs: the top of the 1,105.92 MHz speed grade, with eight sic_column_hs partitions
include = ["signoff/sic_top_hs.limits.toml", "signoff/sic_top_bumps.toml"]
design = "designs/sic_top_hs.json"
patience = 3

# The partition's views. CI's early run points these at the placed
# partition's views (-D views=... -D abstract=...).
[vars]
views = "build/sic_column_hs/views"
abstract = "build/sic_top_hs/views/sic_column.lef"

[files]
synth = "build/sic_top_hs/synth/sic_top.v"
def = "build/sic_top_hs/9_repair.def"
gds = "build/sic_top_hs/sic_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/sic_top_hs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sic_top_hs.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

# The hardened partition: the abstract that the top's layout was made with
# (the partition's own, clipped to its outline), its GDS and its timing views.
[[macro]]
name = "sic_column"
lef = "$abstract"
gds = "build/sic_column_hs/sic_column.gds"
lib = { slow = "$views/sic_column_slow.lib", typical = "$views/sic_column_typical.lib", fast = "$views/sic_column_fast.lib" }

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "an AHB-Lite slave of single-word registers needs neither the burst type nor the protection, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

# Crossings between hclk and core_clk: request and acknowledge of the two
# four-phase handshakes, and the ready flag, cross through two-flop synchronizers.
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
modes = ["func"]
from = ["core_rst_n"]
to = ["u_rstgen.u_sync.stage1", "u_rstgen.u_sync.stage2"]
reason = "the core reset pin, asserted asynchronously and released through the two-flop synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_rstgen.column_rst_q", "u_rstgen.top_rst_q", "cx_valid_q", "cx_sos_q"]
reason = "reached from the pin only through the synchronizer's test-mode bypass; in mode func test_mode is 0 and these registers take the synchronized reset"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["u_column*.scan_in"]
reason = "scan inputs feed only the scan multiplexers of the first flops of each chain, which scan_en holds on their functional input in mode func"

# The contract bench (tests/contract): contract violations and hresetn
[[extra_bench]]
top = "sic_contract_tb"
files = ["tb/sic_tb_pkg.sv", "tb/sic_ahb_master.sv", "tb/sic_ahb_checker.sv", "tb/sic_cx_scoreboard.sv",
         "tb/sic_downlink_checker.sv", "tests/contract/sic_contract_tb.sv"]
inc = ["tb"]
plusargs = ["+test=overtake", "+test=update_gap", "+test=clear_restart", "+test=slot_restart", "+test=ahead_drop",
            "+test=clear_reset", "+test=clear_release", "+test=clear_copied", "+test=late_chain", "+test=dropped_chain",
            "+test=passed_estimate", "+test=cut_basis"]
