top-route-5: the top's repair buffers and hold padding
=======================================================

The top of release 1.0 (``top-route-4``) had 41,132 placed cells, and only
7,201 registers and 7,011 cells of functional logic among them. Slew and
length repair had added 9,206 buffers, setup repair 7,835 and hold repair
3,185. This run finds where they came from and removes the causes. It is
built at commit 0b60e5a on the partition views of release 1.0, with the
partition's own flow not run.

Cause
-----

Most slew buffers answered no limit of the SDC or of Liberty. Global
routing's ``repair_design`` added 7,494 of them, one or two on nearly every
net of the spine: the router's own crosstalk cure found 7,311 nets among and
over the hardened partitions whose edges it wanted sharper than about 71 ps,
and buffered them. Only 149 buffers remain at the same step when that cure
is off. The rest came from placement, for Liberty's slew limit of 320 ps
and the flow's own wire length limit of 200 um::

    [INFO RSZ-0034] Found 760 slew violations.
    [INFO RSZ-0037] Found 1216 long wires.
    [INFO RSZ-0038] Inserted 1964 buffers in 1729 nets.

The setup buffers (``rebuffer*``) were already in place after global
placement, whose timing-driven passes keep their repairs: they added 24% to
the cells' area while the placement was still far from converged. Placement
priced every signal wire at the platform's average of 32 ohm/um, twice the
mean of M4 and M6 on which the spine's long wires are routed. The broadcast
buses, 850 um from the shared stage to the farthest column, carried 14.5
repair cells each.

Hold padding went mostly to scan links: 935 of the 1,476 hold chains ended
at a scan input. The chains are stitched by location after placement, before
the clock tree exists, so that neighbours in a chain hang on different leaf
buffers, and at the fast corner the skew between leaves exceeds a flop's
clock-to-output less the 8 ps of hold uncertainty and the 10 ps margin. The
kit's hold cells (HB1xp67 to HB4xp67) were barred with every *xp* size, so
each link took one to three buffers.

Fix
---

* The router's crosstalk cure is off for every stage (``skip_noise_cures``
  in ``tools/pnr_hooks.tcl``). Repair answers the SDC's and Liberty's
  limits alone.
* Signal wires are estimated with the mean of M4 and M6 across the spine
  and of M5 and M7 along it (``set_wire_rc -signal -layers {M4 M5 M6 M7}``).
  The specification's section on the spine's long nets derives the
  repeater spacing of 150 to 180 um from these values.
* A net that still spans more than 300 um after placement is held to M4
  and M5. These are 25 nets, since timing-driven placement has buffered the
  longest wires by then.
* Hold repair may use HB1xp67 to HB4xp67, freed for it alone in the top's
  session (``repair_hold_with_delay_cells`` in ``flow/sic_top/setup.tcl``); the kit file
  keeps its bar.
* After the clock tree, each of chains 16 and 17 is stitched again leaf by
  leaf, and the chain list is written in the new order.
* The final stage gives a buffer back to any input that setup repair left
  without one (``ahb_hwdata[17]`` lost its own and failed sign-off's
  electrical check in a trial) and repairs slews on the extracted wires.

Trials
------

Each trial ran from the floorplan to global route with the crosstalk cure
off, the new wire values and the hold cells, but with the chains in their
old order. Repair cells are the hold, slew and setup buffers at global
route, and the last column is the share of the die that global routing
fills beyond what detailed routing can take.

=========================  ==========  =======  ========  ======  =======
long nets held             placer's    repair   setup     spread  over
                           buffers     cells    (ps)      (ps)    100%
=========================  ==========  =======  ========  ======  =======
release (``top-route-4``)  kept        19,659   +49.3     24      0.4%
M4 to M7 from 100 um       dropped     12,447   -1.4      101     0.5%
none                       kept        13,168   +36.5     31      0.5%
M6 and M7 from 400 um      dropped     11,257   +29.0     52      1.1%
M4 and M5 from 300 um      kept        12,122   +37.2     38      0.5%
=========================  ==========  =======  ========  ======  =======

Setup is the slow corner's after global route's repair, and spread is that
of the registers' clock arrivals at the slow corner. The fourth trial had
the fewest repair cells and routed globally, but detailed routing ended with
128,028 markers after two rounds, the router finding 34,606 nets that met
in more places than its rounds could part.

Nets held on M6 and M7 share these layers with the clock trunks, and the
spread grew from 15 ps after the tree to 52 to 101 ps at global route. A
fence of the broadcast's shared registers at the middle of the spine gave
15,057 repair cells, and fences of the column registers at their pins left
global routing congested.

Results
-------

=================================  ===============  ===============
figure                             top-route-4      top-route-5
=================================  ===============  ===============
registers                          7,201            7,201
clock gates                        78               78
clock tree                         313              446
hold buffers                       3,185            864
port buffers                       718              1,003
setup repair buffers               7,835            8,690
slew and length repair buffers     9,206            2,092
polarity inverters                 5,585            5,184
functional logic                   7,011            7,079
placed cells                       41,132           32,637
setup, slow, flow's own            +59.8 ps         +54.4 ps
hold, fast, flow's own             +12.0 ps         +12.4 ps
sign-off setup, SS                 +70.6 ps         +63.9 ps
sign-off hold, FF                  +12.1 ps         +11.7 ps
flat timing, slow func             +43.2 / +24.1    +43.2 / +24.5
flat timing, fast func             +306.5 / +8.8    +285.9 / +8.8
SLVT share                         22.5%            13.9%
channels                           10.8 um          10.8 um
router markers                     0                0
top's own power                    34.8 mW          33.5 mW
  combinational                    19.7 mW          19.4 mW
  sequential                       10.3 mW          10.2 mW
  clock                            4.8 mW           4.0 mW
=================================  ===============  ===============

Sign-off's timing groups on this layout (``signoff run signoff/sic_top.toml
--only slack,electrical,clocks``)::

    PASS  electrical   13 of 13 items passed, 82 s
    PASS  slack        48 of 48 items passed, 82 s
    PASS  clocks       16 of 16 items passed, 325 s
    figures: period_ns=1.0172 setup_slack_ns=0.063927 hold_slack_ns=0.011734

Setup in func is +242.2 ps at TT and +301.5 ps at FF, hold +24.5 ps at SS
and +17.5 ps at TT. The registers at the ports lie within 13 ps of the mean
clock arrival, and the clock pins' slew is at most 36.8 ps.

The port buffers rose by 285, mostly at inputs: placement buffered 561
inputs against 280, where in ``top-route-4`` a crosstalk buffer stood at
the other pins. The clock tree
has 133 more cells (357 leaf buffers of core_clk, against 196); the cause is
not known yet.

The base's port paths leave the revision's budgets met (``make eco-before``
on this layout, mode func_eco, setup at the slow corner and hold at the fast
one, in ps)::

    rx_              input           142.1       21.0
    bs_              input           137.4       36.0
    cx_              output          122.0       47.8
    dl_in            input           127.9       41.3
    dl_out           output          116.4       91.1

Scan shift through chains 16 and 17 passes, as do the channel and SLVT
checks.

What failed or was not run
--------------------------

A first stitching in leaf order read the chain list that the same stage had
rewritten in an earlier run, and one whose scan output gate had its inputs
swapped by repair; the scan shift of chain 17 then failed (1,743 of 6,976
bits wrong). The chains are now followed through the database, and the gate
input on the old tail is the one that moves.

The top's own power is from ``signoff run --only power,ir``, whose
partitions counted with no power of their own (``the power of sic_column is
only what Liberty and power.macro_mw state``), so its static drop of 0.49%
is that of the top's cells alone and does not stand for the level's. The
level's drop with the partitions' 85.2 mW each was not measured. The flow's
own estimate (``make top-ir``, partitions at 80 mW) rose from 0.67% to
0.72% at the cells; scaled alike, sign-off's 1.84% would come to about
1.97%, within 2% by little.

Hold padding varies with placement more than anything else here: trials
with the same scripts but small changes to placement ended with 830 to
2,900 hold cells, most of them at the merge registers, which capture the
partitions' outputs. After global routing the top's registers are clocked
5 to 25 ps later than the partitions' at the fast corner (fourth trial). The 34,000-cell goal is
met by 1,363 cells in this run, and a new netlist may land anywhere in that
range.

Not run: a whole sign-off run, DRC and LVS of the merged GDS, the
equivalence and RTL checks of the final netlist, and the ECO's own flow on
this base. Sign-off has no crosstalk analysis, so the wires that the cure
would have buffered are checked only against the slew, capacitance and
timing limits.
