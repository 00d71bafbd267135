column-route-2
==============

The routed partition at commit 7e9c85c, made by ``make column-route
column-gds column-views`` from the clock-gated netlist. It mends the two
sign-off failures of ``column-route-1`` and changes how the SRAM branch and
hold repair are done.

Changes
-------

- Every input that meets logic before its first register gets a BUFx4 at
  its pin, kept by ``set_dont_touch`` (96 ports: most of ``bs_data``, the
  basis tags, ``bs_valid``, ``rx_valid``, ``cfg_clear``, ``cfg_freeze``,
  ``rst_n``, ``scan_en`` and ``test_mode``).
- The SRAM branch's buffers are named ``sram_clock_*_buffer``, apart from
  their nets.
- The wide rule on the SRAM branch is gone. The routed DEF of the run before
  showed every segment of the trunk and the leaves as ``TAPER``, so the
  router had built them at the normal width, and extraction agreed: about
  105 ps of slew at the SRAM clock pins, against 69 ps that the placement
  estimate had read with the rule.
- Hold is no longer repaired after the tree. On placement estimates the
  plain channel runs read about 60 ps slower than once routed, which put the
  SRAMs 20 to 40 ps behind the flops at the fast corner and had hold repair
  pad their inputs: 42,302 cells. Repaired from the global routes on, where
  the SRAM arrivals read as after routing, the partition has 39,559.

Results
-------

``signoff run signoff/sic_column.toml --only timing --out build/column/so_timing``::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    figures: period_ns=1.0172 setup_slack_ns=0.032755 hold_slack_ns=0.01202

``signoff run signoff/sic_column.toml --only layout --out build/column/so_layout``::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    figures: ... power_mw=85.196 (macros 69.3), ir_drop_pct=0.355

========================================  ==============  ==============
figure                                    column-route-1  column-route-2
========================================  ==============  ==============
setup slack, sign-off, slow corner        +57.8 ps        +32.8 ps
hold slack, sign-off, fast corner         +11.8 ps        +12.0 ps
clock skew, sign-off                                      22.6 ps
sign-off timing                           FAIL (2)        8 of 8 pass
sign-off layout                           not run         6 of 6 pass
global route overflow                     0               0
router violations                         0               0
cells (no fill or taps)                   38,748          39,559
utilization (own script)                                  53.00%
SLVT share                                                8.2%
power, ``u_column0`` workload, typical                    85.2 mW
static drop, sign-off (limit 1%)                          0.36%
SRAM clock against flops' mean, slow                      -38 to -21 ps
SRAM clock against flops' mean, fast                      -7 to +9 ps
worst hold slack at an SRAM input                         +22 ps
========================================  ==============  ==============

The flow's own figures on the extracted wires were setup +27.2 ps and hold
+12.1 ps. The routed netlist was proved equal to the RTL (``make
column-equiv-routed``), the scan shift test passed on both chains of 4,197
flops (``make column-scan-sim``), and the floorplan check passed on the
routed DEF. Views were written from the routed database and its SPEF, a
session a corner, without the input drivers.

Own checks seen to fail
-----------------------

``scripts/scan_shift_column.sv`` was run on two spoiled copies of the routed
netlist of ``column-route-1``. With the SI pin of one flop in the middle of
chain 0 tied to 0 it failed (``FAIL chain 0: 4197 flops, 2226 of 4453 bits
wrong``); with the SE pin of one inferred clock gate tied to 0 it failed
with every bit of chain 0 unknown. ``scripts/slvt_share.py`` failed on a
copy of a DEF with every RVT cell renamed SLVT (85.1%, exit 1) and on a
netlist without cells (exit 2).

Open
----

- Sign-off's drc and lvs were not run on this GDS. An earlier GDS of the same
  flow, with the wide rule still on the SRAM branch, passed both in a whole
  run; the SRAM cell is empty in the GDS, since the kit has no layout for it.
- That whole run failed gatesim on the synthesized and the final netlist
  alike: the merge's collision assertion at the top fired at 1 ns, before
  any reset, on the random start state. The assertion has since been made to
  wait for the reset; gatesim was not run again here.
- The SRAM branch keeps its lead only at the slow corner. At the fast corner
  the SRAMs are clocked within 9 ps of the flops' mean; their inputs still
  hold with 22 ps to spare. The slew at their clock pins, about 100 ps, is
  inside the SRAM's tables but over the 60 ps that sign-off holds register
  clock pins to; sign-off does not judge macro clock pins.
- Sign-off reports ``utilisation_pct`` as 108%, since it takes the core as
  the extent of the rows (82 um high) rather than the die. The
  specification's figure, cells and SRAMs over the core, is 53.0%.
- The supply rails of the bottom and top rows lie half outside the die
  (GRT-0041), so the abstract's obstructions reach 23 nm below the outline.
- Slack at the SRAM pins rests on the SRAM's single, typical view with its
  10% derate, so it is an estimate.
