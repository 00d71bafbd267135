column-route-4
==============

The routed partition from the working tree after ``0b60e5a``, which puts a
clock gate (``sic_clock_gate``, an ICGx1 with its test enable on
``test_mode`` and its enable on the slot's ``port_enable`` register) in front
of each SRAM clock pin. Each layout was made by ``make column-route`` with
four threads from a new synthesis, and the runs below differ only in the
layout scripts. The layout we keep is ``column-route-4h``.

SRAM clock gates
----------------

``cts.tcl`` used to take the SRAM clock pins off the register tree and drive
each one from a BUFx12f in the row piece at the top of its channel. With the
gates in the netlist, that would have bypassed them. The clock tree stage now
finds the cell that drives each SRAM clock pin, fails unless it is a clock
gate, and takes the gate's clock pin off the register tree instead. The SRAM
branch (root, trunk and one leaf a SRAM) ends at the gate's clock pin, and the
gate is moved into the row piece beside its SRAM pin, where the driver stood.
The gate is resized to ICGx5 in SLVT. Its clock pin loads the leaf no more
than the driver did (2.35 fF), and it drives the 25 fF SRAM pin with an edge
of about 32 ps at the typical corner. The DC sizes drive harder but take
6.4 fF, which would have put the slew at the gate's clock pin near the
60 ps limit. ``check_sram_clock_slew.tcl`` now also holds the clock pin of a
gate that drives an SRAM pin to that limit.

The gate is slower than the BUFx12f that it replaces, so the SRAM clocks
are 5 ps (fast corner) to 14 ps (slow corner) less early than in
``column-route-3``. Splitting the trunk into two buffers at the quarter
points (``column-route-4b``) made it worse: the root buffer then drove two
long runs, and the SRAMs came 8 to 15 ps after the flops' mean at the slow
corner on the extracted wires, so that run was dropped. Driving the trunk
straight from the clock pin without a root (``column-route-4g``) read 33 to
46 ps late at the fast corner on placement estimates, padded the SRAM inputs
and stopped at global route with overflow.

Scan chains and hold buffers
----------------------------

In ``column-route-3``, 1,759 of the 2,360 hold buffer chains ended at a scan
input. The chains were stitched by place after global placement, before the
tree existed, so a hop often went from a flop on an early leaf to one on a
later leaf. A direct QN to SI hop has only 10 to 13 ps of hold slack at the
fast corner with no skew (clock to QN 27 ps, against 8 ps of uncertainty
and 6 to 8 ps of hold time), so with the 10 ps margin nearly any later
capture needs a buffer. On the routed database of ``column-route-3``, 4,166
of the 8,392 hops had the capturing flop clocked later than the launching
one at the fast corner, 116 of them by 4 to 10 ps.

The clock tree stage now stitches the chains again once the tree is built.
Flops are grouped by the cell that drives their clock pin (a leaf buffer or
a clock gate), and the leaves are split into a west and an east chain by
their centre. Each chain takes whole leaves, latest first, and among the
leaves within 4 ps of the latest one left it takes the nearest, so that a
leaf's mean arrival is never more than 4 ps after that of the leaf before
it. Inside a leaf the flops follow their own arrival. On the routed
database of ``column-route-4d``, 10 hops are clocked more than 4 ps after
their launch, since repair moves the tree a little. The hops add up to
34.9 mm between cell origins, against 33.4 mm in ``column-route-3``.

The stitching step after placement keeps its order for placement and repair
and writes ``scan_chains_placed.txt``, which the floorplan check reads. The
clock tree stage writes ``scan_chains.txt``, which the scan shift test
reads.

Most of the remaining hold buffers are at the input ports. An input's minimum
delay is 0 from the flops' mean clock arrival, and the port registers are
clocked about 21 ps after that mean at the fast corner, so each needs about
45 ps. Three further causes padded more than that:

- The delay buffers HB1xp67 to HB4xp67 were barred by the platform's
  ``*xp*`` pattern, so hold repair strung BUFx2 and BUFx4 cells of 12 to 18
  ps. ``flow/lib/asap7.tcl`` now names HB3xp67 and HB4xp67 (28 and 35 ps at
  the fast corner) as hold cells, and the partition's layout frees them
  before each repair. HB1 and HB2 stay barred, because repair chained them
  by the handful.
- The clock tree and global route stages read the constraints before any
  wire was estimated, so the mean clock arrival that the port delays count
  from came about 16 ps early at the fast corner, while the registers'
  clock pins were timed with wires. Both stages now estimate the wires
  first. Without this, ``column-route-4e`` had 35,742 cells against the
  35,362 of ``column-route-4d``.
- The router's hold repair also pads ends that already meet the margin, to
  keep slack in hand. ``repair_hold`` and ``repair_on_routes`` in
  ``tools/pnr_hooks.tcl`` now pad only the ends under the margin. Letting the
  detailed-route repair keep slack in hand again (``column-route-4f``) added
  900 cells.

The 10 ps margin is unchanged. Sign-off then read the SRAM write-data
inputs worst, at +6.8 ps (``column-route-4d``), while the flow read them at
+14.4 ps: sign-off's extraction puts the SRAM clock gate's output 4 ps later
and the write data 3 ps earlier. The detailed-route stage now puts an HB3
in front of each SRAM input with less than 18 ps of hold slack (8 pins in
``column-route-4h``), which leaves flop-to-flop paths at +9.3 ps as the worst
hold in sign-off.

Results
-------

``make column-sram-clock`` on ``column-route-4h``::

    SRAM CLOCK PASS: SS: 12 SRAM clock pins behind 12 gates, -26.3 to -14.6 ps from the flops' mean, worst slew 46.3 ps at u_cbank.g_slot[3].g_tap[2].u_sram.u_clock_gate.u_icg/CLK; not judged at this corner
    SRAM CLOCK PASS: TT: 12 SRAM clock pins behind 12 gates, -16.6 to -4.9 ps from the flops' mean, worst slew 40.4 ps at u_cbank.g_slot[3].g_tap[2].u_sram.u_clock_gate.u_icg/CLK; limit 60.0 ps
    SRAM CLOCK PASS: FF: 12 SRAM clock pins behind 12 gates, -10.6 to +1.2 ps from the flops' mean, worst slew 38.7 ps at u_cbank.g_slot[3].g_tap[0].u_sram.u_clock_gate.u_icg/CLK; not judged at this corner

The same script on copies of that database with faults, at the typical
corner, exits 1 both times: every gate swapped to ICGx1 in LVT, and every
SRAM leaf buffer swapped to BUFx2 in LVT::

    SRAM CLOCK FAIL: TT: 12 SRAM clock pins behind 12 gates, +45.4 to +56.0 ps from the flops' mean, worst slew 151.2 ps at u_cbank.g_slot[0].g_tap[2].u_sram.u_ram/clk; 12 over 60.0 ps
    SRAM CLOCK FAIL: TT: 12 SRAM clock pins behind 12 gates, +1.9 to +11.8 ps from the flops' mean, worst slew 69.2 ps at u_cbank.g_slot[3].g_tap[2].u_sram.u_clock_gate.u_icg/CLK; 11 over 60.0 ps

``signoff run signoff/sic_column.toml --only slack,electrical`` on
``column-route-4h``::

    PASS  electrical   13 of 13 items passed, 148 s
    PASS  slack        36 of 36 items passed, 148 s
    figures: period_ns=1.0172 setup_slack_ns=0.045959 hold_slack_ns=0.009277

and ``--only clocks,power,ir`` on the same layout::

    PASS  clocks       10 of 10 items passed, 422 s
    PASS  power        3 of 3 items passed, 784 s
    PASS  ir           2 of 2 items passed, 898 s
    figures: power_mw=53.85

The macros take 38.37 mW, against 69.31 mW in ``column-route-3``, since an
SRAM is now clocked only on the edges that access it. The worst static drop,
0.402% of the supply, lies at a register tree leaf in the logic band
(``clkbuf_leaf_4``, 121 by 40 um). The SRAM clock gates in the driver row
pieces, which held the worst points of ``column-route-3``, now see 0.05%, so
the row pieces got no further straps.

The gates' enables are timed as clock gating checks: +391.7 ps of setup at
the slow corner and +108.5 ps of hold at the fast corner
(``column-route-4d``).

Cells by kind come from ``scripts/cell_breakdown.py``. It counts the 8
``sram_hold*`` cells of ``column-route-4h`` as functional logic, since its
hold buffer names are the router's ``hold`` and a number. Hold buffer
chains are counted from their first buffer and sorted by the pin that they
reach. Power is sign-off's, by group. Arrivals are against the flops' mean
clock arrival.

=============================================  ==============  ==============
figure                                         column-route-3  column-route-4h
=============================================  ==============  ==============
placed cells                                   38,025          35,370
registers                                      8,394           8,394
clock gates                                    417             429
clock tree                                     305             308
hold buffers                                   3,368           695 and 8
                                                               SRAM pads
port buffers                                   90              84
setup repair buffers                           2,605           2,539
slew and length repair buffers                 85              156
polarity inverters                             1,418           1,439
functional logic                               21,343          21,326
hold chains ending at a scan input             1,759 (1,870    31 (33 cells)
                                               cells)
hold chains ending at a D pin                  411 (1,248      358 (623
                                               cells)          cells)
power                                          85.66 mW        53.85 mW
macros                                         69.31 mW        38.37 mW
clock                                          4.17 mW         3.87 mW
sequential                                     5.54 mW         5.44 mW
combinational                                  6.64 mW         6.16 mW
setup slack, sign-off, slow                    +53.1 ps        +46.0 ps
hold slack, sign-off, fast                     +12.4 ps        +9.3 ps
SRAM clock slew, typical, at the SRAM pins     17.6 ps         31.8 ps
SRAM clock slew, typical, at the gates         (no gates)      40.4 ps
SRAM clock against flops' mean, slow           -40.5 to -28.3  -26.3 to -14.6
                                               ps              ps
SRAM clock against flops' mean, fast           -15.6 to -3.7   -10.6 to +1.2
                                               ps              ps
static drop, sign-off                          0.67%           0.402%
utilization, own script, routed DEF            52.63%          52.17%
utilization, own script, placed DEF            51.69%          51.73%
SLVT share                                     8.0%            8.9%
router violations                              0               0
=============================================  ==============  ==============

The steps in between, on the same netlist:

==================  ============  ============  ==========================
run                 placed cells  hold buffers  sign-off
==================  ============  ============  ==========================
column-route-4a     36,525        1,541         53.87 mW, +48.6 / +12.0 ps
column-route-4b     39,033        4,317         not run (SRAMs late)
column-route-4c     36,349        1,682         not run
column-route-4d     35,362        695           53.85 mW, +46.0 / +6.8 ps,
                                                drop 0.402%
column-route-4e     35,742        758           not run
column-route-4f     36,262        1,595         not run
column-route-4g     stopped       stopped       global route overflow
column-route-4h     35,370        695 and 8     see above
==================  ============  ============  ==========================

``4a`` has the gates, the chains in clock order and HB3 and HB4 freed, ``4b``
the split trunk, ``4c`` one trunk again and the constraints read on
estimated wires, ``4d`` the hold repair that pads only ends under the
margin, ``4e`` is ``4d`` without the constraints read on estimated wires,
``4f`` is ``4d`` with slack kept in hand on the detailed routes, ``4g``
drives the trunk from the clock pin, and ``4h`` is ``4d`` with the SRAM
input pads. The sign-off column gives power, then setup at the slow corner
and hold at the fast one.

The routed netlist of ``column-route-4h`` was proved equal to the RTL
(``make column-equiv-routed``), the scan shift test passed on both chains
of 4,206 and 4,188 flops (``make column-scan-sim``), the SLVT share is 8.9%
(``make slvt-column``), and the floorplan check passed on the placed DEF
(``make check-floorplan-column``) and on the routed DEF with the chain file
of the clock tree stage. The top, rebuilt on this partition's views, passed
``make top-flat-timing``: hold +26.1 ps at the slow corner and +10.1 ps at
the fast one, in both modes, and setup +28.0 ps at the slow corner.

Not checked
-----------

- The whole sign-off run was not made: placement, grid, routing, DRC, LVS,
  the bench checks and the record were not run on these layouts.
- The placed-cell count is under the goal of 35,500 but not under 34,500.
  Most of the rest of the hold buffers sit at the input ports, whose
  registers are clocked late in the register tree. Clocking them earlier was
  not tried.
- The SRAM clocks come up to 1.2 ps after the flops' mean at the fast corner,
  where ``column-route-3`` had them 3.7 ps ahead at the latest.
- Flat timing was run on the flow's extraction of the partition, not on
  sign-off's, which reads the SRAM inputs some 7 ps worse.
- The top's setup at the slow corner fell from +67.3 ps to +27.9 ps between
  the top built on ``column-route-4d`` and on ``column-route-4h``, on a path
  inside the top (``u_merge.stream_data`` to ``u_mon.square``). We did not
  look into why.
- The top's own sign-off and its scan shift test were not run.

column-route-5: the same scripts on the RTL with the complement pipelines
-------------------------------------------------------------------------

``column-route-5`` is the partition built by the scripts above on the RTL of
``02ee101``, whose ``out_data`` and reciprocal stages hold the complement
(``runs/rtl-freeze.rst``). Sign-off's electrical check then failed on 94
``cx_data`` pins, which a flop's inverted output now drove with no buffer
between::

    fail port_buffers: 94 ports meet logic with no buffer or pad between: cx_data[0], ...

The placement stage now gives such an output a port buffer, as it does an
input that meets logic. The sign-off groups placement, electrical, slack,
clocks, power and ir then passed on the routed partition (``signoff run
signoff/sic_column.toml --only ... --out`` a folder of its own):

===================================  ===============  ==============
figure                               column-route-4h  column-route-5
===================================  ===============  ==============
placed cells                         35,370           34,873
hold buffers                         703              597
polarity inverters                   1,117            1,103
power                                53.85 mW         54.12 mW
setup, slow corner, sign-off         +46.0 ps         +43.6 ps
hold, fast corner, sign-off          +9.3 ps          +8.3 ps
static drop                          0.402%           0.365%
utilization, own script, routed DEF  52.17%           52.20%
===================================  ===============  ==============

The top built on this partition's views (``top-route-6``) read hold 1.7 ps
at the fast corner and 3.1 ps at the slow one in flat timing, on the same
path inside every partition (``u_stage.square_lower_i`` to
``u_stage.power``, across two clock leaves). Both are positive, but thinner
than release 1.0's 8.8 ps, because hold repair now pads only the ends under
its 10 ps margin.
