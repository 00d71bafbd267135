eco-route-1: the ECO revision from the base routed top
======================================================

First build of the ECO revision, on the base revision's routed top
(``8_final``, the layout of run ``top-route-3``), from the working tree
with the ECO's constraints, pin order and scripts. The ECO stage ran on 4
threads in 37 s (``make eco-before`` 8 s, ``make eco-gds`` 44 s).

Before
------

We first timed the base layout, on its own extraction, under the
revision's constraints (``make eco-before``). Nothing fails in either
mode. The tighter tone budgets cost only wire, since every tone port is
registered next to its pin: the worst receive path still has 101 ps and
the worst cancelled-tone path 57 ps. The worst path of the design stays
the monitor's square, as in the base revision::

    check   corner     worst  failing  total (ps)
    setup   slow       40.8       0        0.0
    hold    fast       12.1       0        0.0

    interface        direction  setup slow  hold fast
    rx_              input           101.2       29.0
    cx_              output           57.1       86.0
    dl_out           output           49.1      111.2

Mode ``shift_eco`` has 4,840 ps of setup and the same 12.1 ps of hold.
With no failing path, the only change that could fail was the pin move
itself, whose cost shows only once its wires are routed. So the stage
routes first and repairs after, on the extraction.

Pin move and routes
-------------------

The 256 ``dl_out`` pins moved north by 40 um on M6 and by 39.984 um on
M4 (the nearest whole number of M4's 48 nm tracks), each with its shape
and its place in the order along the edge. The pins stage checked every
row of the pin order against the base pin, its track and its neighbours
on the same layer. The global route of the 256 nets had no overflow, and
the detailed route finished clean in about 4 s (two M6 spacing markers
cleared in the fourth pass, no stop on a pin without access). The nets
now run from their port buffers at the east end of the spine up the east
margin to the pins, 14,636 um in all against 4,447 um before (longest
62 um, ``dl_out[136]``). The router also rewired three neighbouring nets
(``_03774_``, ``net10988``, ``net17983``).

The longer wires cost the worst bit 24 ps, all in the last net::

    73.7  988.3 ^ output11116/Y (BUFx2_ASAP7_75t_SL)    (base 68.4)
    23.0 1011.2 ^ dl_out[249] (out)                     (base  4.6)
    25.4   slack (MET)

The repair stage found setup at +25.4 ps and hold at +12.1 ps and passed
the routed layout on unchanged, so no cell was added, resized, moved or
removed. The ``dl_stage2`` registers did not need to move.

Results
-------

Figures from the flow's own timing on the layout's extraction (slow corner
for setup, fast for hold), ``reports/before_*.txt`` and
``reports/after_*.txt``:

===================================  ============  ============
figure                               base layout   9_eco
===================================  ============  ============
setup, slow, ``func_eco`` (ps)       +40.8         +25.4
setup, fast, ``func_eco`` (ps)       +251.9        +251.9
hold, fast, ``func_eco`` (ps)        +12.1         +12.1
hold, slow, ``func_eco`` (ps)        +24.4         +24.4
setup, slow, ``shift_eco`` (ps)      +4839.9       +4839.9
hold, fast, ``shift_eco`` (ps)       +12.1         +12.1
``rx_`` setup at 50% (ps)            +101.2        +101.2
``bs_`` setup at 45% (ps)            +196.7        +196.7
``cx_`` setup at 55% (ps)            +57.1         +57.1
``dl_in`` setup at 40% (ps)          +124.3        +124.3
``dl_out`` setup at 40% (ps)         +49.1         +25.4
``ahb_`` setup, in and out (ps)      +672.1        +672.1
router markers, antenna violations   0, 0          0, 0
cells added, resized, moved          0             0
nets rewired                                       259
===================================  ============  ============

The cell counts come from our own comparison of the two DEFs (every
component, fill and taps included), and ``make eco-share`` gives the same
(0.00% of 43,081 standard cells, clock tree unchanged). The clock report of
``9_eco`` matches the base one, with the partitions' offsets from the top's
mean within 0.1 ps.

The repair stage's own path (locking, legalizing, rerouting) ran once on a
scratch copy of ``9_2_route`` with margins of 40 ps for setup and 15 ps
for hold: it swapped one cell's threshold flavour for setup, added 938 hold
buffers and resized 127, moved no unchanged cell, changed no clock cell
and routed clean (setup +40.8, hold +15.4). That layout is not the ECO's.

Sign-off's timing, clock, constraint and routing checks on ``9_eco``
(``--only slack,electrical,clocks,sdc,constrained,exceptions,routing,antenna``,
8 minutes on 4 cores) all passed, antenna being not applicable in this kit::

    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed
    PASS  routing      5 of 5 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    figures: ... setup_slack_ns=0.040825 hold_slack_ns=0.011869

Its worst setup path is the monitor's square (+40.8 ps), and its port
check puts the worst output at +100.9 ps (``dl_out[160]``). Our own
report is stricter on ports, +25.4 ps on ``dl_out[249]``. Part of the gap
is that it takes the reference register's clock latency with the early
derate (444 ps, against a mean arrival of 479 ps at the slow corner), and
we keep our figure as the design's margin.

Three faulty pin orders were each refused by the pins stage, as they
should be: one pin 8 nm off its track, two bits swapped, and one pin put
on its neighbour.

Not run here: the sign-off command's whole run, the equivalence proof
(``make eco-equiv``), DRC and LVS of the merged GDS, and flat timing across
the hierarchy in the ECO modes.
