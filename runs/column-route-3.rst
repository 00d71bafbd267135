column-route-3
==============

The routed partition from the working tree after ``signoff-column-1``, made
by ``make column-route column-gds column-views`` with four threads. It
changes only the SRAM clock branch and the floorplan that carries it.

Cause
-----

In ``column-route-2`` each SRAM clock pin was driven by a leaf buffer at the
top of the logic band, over 87 um of M4 and M5 wire up the pin channel. The
wire's resistance (about 1.7 kOhm on M5) into the 25 fF pin gave 95 to 102
ps of slew at the typical corner, against the 60 ps that sign-off holds
register clock pins to. Sign-off does not judge macro clock pins, so it
passed. A larger leaf does not help, since the wire sets the edge.

Fix
---

The floorplan puts back one row piece near the top of each pin channel, at
the height of the SRAM clock pins, 2.1 um clear of the SRAMs on both sides,
with a tap in its middle. The pieces are made before the power grid, so
their rails reach the channel's M5 straps. They are blocked for placement
until the clock tree stage, which removes those blockages and places a
BUFx12f beside each SRAM clock pin, fed by that SRAM's leaf. The leaf wire
now ends in 2.4 fF, and the driver's 2 um of wire into the pin is short.

Judged on the global routes first, the extra driver made the branch later,
not earlier. In LVT (BUFx8 drivers) the SRAMs came up to 24 ps after the
flops' mean at the slow corner, because the driver's own delay there (about
50 ps) is more than the wire delay that it saves. Swapping masters on that
database showed that SLVT buffers throughout the branch and a BUFx12f driver
win back about 38 ps, so the branch is now SLVT: BUFx16f root, BUFx24 trunk,
BUFx6f leaves and BUFx12f drivers. That gave 13 to 38 ps ahead, with the far
SRAMs last because of the trunk's 115 um runs along the band top. Holding
the trunk to M5 and M6 took its horizontal wire off M4 and gave 24 to 38 ps
ahead on the global routes, which we routed.

Results
-------

``make column-sram-clock`` on ``column-route-2`` (the deliberate fault row
``column-fault-sram-slew``) and on this run::

    SRAM CLOCK FAIL: TT: 12 SRAM clock pins, -17.6 to -1.0 ps from the flops' mean, worst slew 102.4 ps at u_cbank.g_slot[2].g_tap[1].u_sram.u_ram/clk; 12 over 60.0 ps
    SRAM CLOCK PASS: TT: 12 SRAM clock pins, -25.0 to -13.0 ps from the flops' mean, worst slew 17.6 ps at u_cbank.g_slot[2].g_tap[2].u_sram.u_ram/clk; limit 60.0 ps

``signoff run signoff/sic_column.toml --only slack,clocks,electrical,parasitics,placement,routing,antenna``::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 16 s
    PASS  parasitics   3 of 3 items passed, 154 s
    PASS  electrical   13 of 13 items passed, 154 s
    PASS  slack        36 of 36 items passed, 155 s
    PASS  routing      5 of 5 items passed, 199 s
    PASS  clocks       10 of 10 items passed, 404 s
    figures: ... setup_slack_ns=0.05308 hold_slack_ns=0.012427

Arrivals are the mean of early and late, against the flops' mean clock
arrival, and slew is the worse of rise and fall, all on the extracted wires
of the routed partition.

=============================================  ==============  ==============
figure                                         column-route-2  column-route-3
=============================================  ==============  ==============
SRAM clock slew, typical                       94.7 to 102.4   17.0 to 17.6
                                               ps              ps
SRAM clock slew, slow                          99.1 to 107.0   23.1 to 23.7
                                               ps              ps
SRAM clock against flops' mean, slow           -37.7 to -20.9  -40.5 to -28.3
                                               ps              ps
SRAM clock against flops' mean, typical        -17.6 to -1.0   -25.0 to -13.0
                                               ps              ps
SRAM clock against flops' mean, fast           -7.0 to +9.4    -15.6 to -3.7
                                               ps              ps
flops' mean clock arrival, slow                206.8 ps        186.7 ps
setup slack, sign-off, slow corner             +32.8 ps        +53.1 ps
setup slack, flow, slow corner                 +27.2 ps        +43.2 ps
hold slack, sign-off, fast corner              +12.0 ps        +12.4 ps
worst hold slack at an SRAM input, flow        +22 ps          +27.7 ps
clock skew, sign-off                           22.6 ps         16.1 ps
cells (no fill or taps)                        39,559          38,025
utilization (own script, routed DEF)           53.00%          52.63%
SLVT share                                     8.2%            8.0%
router violations                              0               0
=============================================  ==============  ==============

The routed netlist was proved equal to the RTL (``make
column-equiv-routed``), the scan shift test passed on both chains of 4,197
flops (``make column-scan-sim``), the SLVT share is 8.0% (``make
slvt-column``) and the floorplan check passed on the placed DEF (``make
check-floorplan-column``).

Not checked
-----------

- The whole sign-off run was not made: power, static drop, grid, macros,
  DRC, LVS and the bench checks were not run on this layout.
- The partition's timing views changed (a shorter register tree and an SLVT
  root buffer at the clock pin), and the top was not rebuilt or timed flat
  with them.
- The register tree came out 20 ps shorter at the slow corner than in
  ``column-route-2``, on a new placement. We did not look into why.
- The SRAM's Liberty has flat tables, so its access time and setup do not
  depend on the clock slew. The faster edge shows only in the arrivals
  above, not in the read cycle's slack.
- Whether the router still builds a wider rule at the normal width was not
  tried again, since the fix does not use one.
