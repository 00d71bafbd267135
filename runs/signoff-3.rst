signoff-3: make signoff from a clean checkout, release 1.1
==========================================================

Commit ``fedbf0b`` was cloned into a fresh folder beside the lock, whose
``build/`` linked to an empty cache folder, and ``make -k signoff
TOOL_THREADS=4 SIGNOFF_FLAGS=--record`` ran once, serially, in 102.9
minutes. It rebuilt both levels and the ECO revision from committed files
to GDS and views, ran the sign-off command whole on ``sic_column``,
``sic_top`` and ``sic_top_eco`` in that order, and then every own check.
make ended with exit 0. The design moved far from ``signoff-2`` (power,
cells, outline), so the run was made with ``--record``, and
``runs/signoff.csv`` holds its figures.

Verdicts
--------

::

    SIGNOFF PASS sic_column: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS sic_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals of release 1.1 are judged in sign-off's ``goals`` check: three at
the partition (die area, power, placed cells), five at the top (with the
block's power and the top's own placed cells) and the ECO revision's
disturbed share.

Own checks, all passing::

    xcheck                 PASS
    proofs                 sos_marker, reset_window, reciprocal_reset, stage_count: PASS (proof and reach each)
    SRAM CLOCK PASS: TT: 12 SRAM clock pins behind 12 gates, -25.4 to -9.4 ps from the flops' mean,
                     worst slew 43.0 ps at a gate's clock pin; limit 60.0 ps
    scan shift: PASS       (partition chains 0 and 1, top chains 16 and 17, ECO chains 16 and 17)
    equivalence job: EQUIVALENT (exit 0)     partition routed netlist, ECO netlist
    floorplan check: PASS  utilization 52.20% on the routed DEF
    channels: PASS         11.232 um (limit 12.0)
    pass  SLVT 2588 of 34873 cells, 7.4% (limit 28%)         partition
    pass  SLVT 4635 of 32722 cells, 14.2% (limit 28%)        top and ECO revision
    FLAT TIMING PASS: corner slow, mode func: setup 33.8 ps, hold 3.1 ps
    FLAT TIMING PASS: corner fast, mode func: setup 253.8 ps, hold 1.7 ps
    FLAT TIMING PASS: corner fast, mode func_eco: setup 239.5 ps, hold 1.7 ps
    ECO SHARE PASS: 0.00% of 32722 standard cells disturbed, clock tree unchanged

Reproducibility
---------------

The partition's routed DEF of the clean checkout is byte for byte the one
built stage by stage in the working build folder from the same scripts
(``column-route-5``), and so are the top's final DEF (``top-route-6``) and
the ECO revision's, with the thread count pinned at 4. The ECO revision
changed no cell (0 added, removed, resized or moved) and rerouted 260 nets
(sign-off's frozen check).

Before and after
----------------

Power by group at the typical corner, on the workload's activity:

==========================  ==============  ==============
power (mW)                  signoff-2       signoff-3
==========================  ==============  ==============
``sic_column``              85.66           54.12
  macros (SRAMs)            69.31           38.37
  clock                     4.17            4.06
  sequential                5.54            5.50
  combinational             6.64            6.19
``sic_top``, block          720             466.69
  top's own cells           34.8            33.7
  of which clock            4.8             4.51
  of which sequential       10.3            10.07
  of which combinational    19.7            19.14
==========================  ==============  ==============

Placed cells by kind, from ``make cell-breakdown`` on the final layouts:

================================  ==========  ==========  ==========  ==========
kind                              sic_column  sic_column  sic_top     sic_top
                                  signoff-2   signoff-3   signoff-2   signoff-3
================================  ==========  ==========  ==========  ==========
registers                         8,394       8,394       7,201       7,201
clock gates                       417         429         78          110
clock tree                        305         269         313         265
hold buffers                      3,368       597         3,185       2,846
port buffers                      90          199         718         1,022
setup repair buffers              2,605       2,560       7,835       11,662
slew and length repair buffers    85          75          9,206       2,003
polarity inverters                1,418       1,103       5,585       891
functional logic                  21,343      21,247      7,011       6,722
placed cells                      38,025      34,873      41,132      32,722
================================  ==========  ==========  ==========  ==========

Slacks and other figures:

=====================================  ==============  ==============
figure                                 signoff-2       signoff-3
=====================================  ==============  ==============
``sic_column`` setup, slow             +53.1 ps        +43.6 ps
``sic_column`` hold, fast              +12.4 ps        +8.3 ps
``sic_column`` static drop (1%)        0.67%           0.36%
``sic_column`` SRAM clock slew, TT     17.6 ps         31.8 ps
``sic_column`` die                     44,471 um2      44,398 um2
``sic_top`` setup, slow                +70.6 ps        +43.3 ps
``sic_top`` hold, fast                 +12.1 ps        +12.0 ps
``sic_top`` static drop (2%)           1.84%           1.16%
``sic_top`` die                        426,685 um2     426,517 um2
flat timing, slow func                 +43.2 / +24.1   +33.8 / +3.1
flat timing, fast func                 +306.5 / +8.8   +253.8 / +1.7
``sic_top_eco`` setup / hold           +70.6 / +12.1   +43.3 / +12.0
``sic_top_eco`` disturbed share        0.00%           0.00%
=====================================  ==============  ==============

The SRAMs' share of the partition's power fell by 30.9 mW, the clock-pin
energy that every edge used to charge. What is left is the 36 mW that the
limits add for twelve SRAMs and 2.4 mW of clock-pin energy and leakage. The
top's own power barely moved. Setup slack fell at both levels but stays
positive at every corner. The partition's worst end is now a square of the
stage (``u_stage.element`` to ``u_stage.square_lower_i``), and the top's is
the recovery check of ``cx_sos_q`` against the reset synchronizer.

What was not run
----------------

DRC ran on the windows that the sign-off command draws (92 of the
partition's 459 and 866 of the top's 4,329), as in every run. The hand-off
views were built from the working build folder, whose layouts are the same
(``make handoff``), and are not part of this run. The proof of the write
buffer's facts (``make cbank-release-proof``) came in after this commit and
is part of ``make mutant-proof`` from ``f17dd2f`` on; it was run on its own
and passes.
