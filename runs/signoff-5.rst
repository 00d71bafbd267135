signoff-5: make signoff from a clean checkout, release 1.3
==========================================================

Commit ``0951b9a`` was cloned into a fresh folder beside the lock, whose
``build/`` linked to an empty cache folder, and ``make -k signoff
TOOL_THREADS=4 SIGNOFF_FLAGS=--record`` ran once, serially, in
177.6 minutes. It rebuilt both levels and both ECO revisions of the
standard grade and both levels of the speed grade from committed files to
GDS and views, ran the sign-off command whole on ``sic_column``,
``sic_top``, ``sic_top_eco``, ``sic_top_eco2``, ``sic_column_hs`` and
``sic_top_hs`` in that order, with every own check after each grade. make
ended with exit 0. The speed grade's configurations are new, so the
run was made with ``--record``, and ``runs/signoff.csv`` holds its figures.

Verdicts
--------

::

    SIGNOFF PASS sic_column: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS sic_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS sic_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS sic_column_hs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sic_top_hs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The grade's goals all passed: die area 44,398 and 426,517 um2, power 56.18
and 489.36 mW, placed cells 35,852 and 30,538, latency 10 cycles and
24,488 cycles a symbol.

Own checks of the speed grade, all passing::

    scan shift: PASS       partition chains 0 and 1 (4,255 and 4,203 flops), top chains 16 and 17
    SRAM CLOCK PASS: TT: 12 SRAM clock pins behind 12 gates, -28.6 to -16.3 ps from the flops' mean,
                     worst slew 39.9 ps at a gate's clock pin; limit 60.0 ps
    equivalence job: EQUIVALENT (exit 0)     partition routed netlist
    floorplan check: PASS  utilization 52.52% on the routed DEF, the standard grade's outline
    channels: PASS         11.232 um
    pass  SLVT 3430 of 35852 cells, 9.6% (limit 28%)         partition
    pass  SLVT 4748 of 30538 cells, 15.5% (limit 28%)        top
    FLAT TIMING PASS: corner slow, mode func: setup 31.8 ps, hold 24.2 ps
    FLAT TIMING PASS: corner slow, mode shift: setup 4955.1 ps, hold 24.2 ps
    FLAT TIMING PASS: corner fast, mode func: setup 232.5 ps, hold 10.1 ps
    FLAT TIMING PASS: corner fast, mode shift: setup 5268.6 ps, hold 10.1 ps

The four-state run is on the RTL, which both grades share, and passed in
the standard grade's checks of this run.

The standard grade's own checks passed as in ``signoff-4``: the four-state
run, the five proofs with their reach runs, the SRAM clock slew (43.2 ps at
a gate, TT), the scan shift of every chain of both levels and both ECO
revisions, the three equivalence jobs, the floorplan check (52.28%),
channels, SLVT shares (7.4% and 14.6%), flat timing of the three top
revisions at both corners and modes (hold +4.2 ps at the fast corner), the
cell breakdown, the ECO shares and the second ECO revision's 13 bench runs.

The standard grade rebuilt
--------------------------

The standard grade's RTL, testbench, constraints, stage scripts and
configurations did not change. The flow library's spare script gained the
grade's settings, whose defaults keep the standard grade's spares, and the
tools' make include gained the grade's session call. The rebuilt DEFs are
byte for byte those of release 1.2's clean build (``signoff-4``), and the
GDS files equal theirs once the dates that KLayout writes into every
library and structure record are set aside (``scripts/gds_digest.py``,
which fails on a file cut short)::

    sic_column/8_route.def         sha256  f60548c646bcb239...  same as signoff-4
    sic_column/sic_column.gds      digest  c75deac6253c79fa...  same as signoff-4
    sic_top/8_final.def            sha256  6e6392f2816227eb...  same as signoff-4
    sic_top/sic_top.gds            digest  865fd461496d9cc1...  same as signoff-4
    sic_top_eco/9_eco.def          sha256  023e3a761f48c8f3...  same as signoff-4
    sic_top_eco/sic_top_eco.gds    digest  2a103e159b6ba99f...  same as signoff-4
    sic_top_eco2/10_eco2.def       sha256  d8d7faf54370c383...  same as signoff-4
    sic_top_eco2/sic_top_eco2.gds  digest  23f074297aba6b79...  same as signoff-4

The netlists and the partition's SPEF are the same too. The release runs of
``release-1.2`` therefore stand for the standard grade, and its figures are
those of ``signoff-4``.

The speed grade against the standard grade
------------------------------------------

Worst setup path by unit at the slow corner (``make unit-paths-column``,
``make hs-unit-paths``), in ps: the standard layouts at their own clock and
at 904.22 ps, and the speed grade's layouts at 904.22 ps.

===================  ===========  ===========  ===========
unit                 standard at  standard at  speed grade
                     1017.25 ps   904.22 ps    at 904.22 ps
===================  ===========  ===========  ===========
partition: apply     +40.4        -72.6        +37.2
partition: stage     +48.2        -64.8        +35.6
partition: update    +54.9        -58.1        +34.1
partition: cbank     +127.0       +14.0        +102.5
partition: own       +107.9       -5.1         +60.5
SRAM read            +636.0       +523.0       +535.6
SRAM inputs          +180.2       +67.1        +145.8
top: seq             +199.6       +86.6        +120.6
top: bcast           +128.5       +15.5        +113.3
top: merge           +204.7       +91.7        +144.2
top: mon             +57.7        -55.4        +31.8
top: dlpipe          +184.4       +71.4        +154.5
top: ``rx_`` in      +129.8       +61.8        +73.6
top: ``cx_`` out     +223.4       +161.4       +191.0
partition ``cx_``    +158.3       +45.3        +114.4
pins at the top
===================  ===========  ===========  ===========

Power by group at the typical corner, on the workload's activity:

==========================  ==============  ==============
power (mW)                  standard        speed grade
                            (signoff-4)     (signoff-5)
==========================  ==============  ==============
partition                   53.65           56.18
  macros (SRAMs)            38.37           38.48
  clock                     3.53            4.47
  sequential                5.56            6.30
  combinational             6.19            6.93
block                       463.93          489.36
  top's own cells           34.7            39.9
  of which clock            4.40            5.38
  of which sequential       10.56           12.13
  of which combinational    19.78           22.41
==========================  ==============  ==============

Placed cells by kind (``make cell-breakdown`` for each grade):

================================  ==========  ==========  ==========  ==========
kind                              sic_column  sic_column  sic_top     sic_top
                                  standard    speed       standard    speed
================================  ==========  ==========  ==========  ==========
registers                         8,394       8,394       7,201       7,201
clock gates                       429         429         110         110
clock tree                        218         268         268         278
hold buffers                      728         568         1,809       1,953
port buffers                      199         199         1,028       1,026
setup repair buffers              1,684       1,458       8,989       8,338
slew and length repair buffers    665         525         2,712       2,929
polarity inverters                1,094       1,168       862         909
functional logic                  21,241      22,247      6,843       6,751
spare cells                       508         596         889         1,043
placed cells                      35,160      35,852      30,711      30,538
================================  ==========  ==========  ==========  ==========

The grade's synthesis at 904.22 ps maps about 1,000 more cells of logic
into the partition and fewer into the top, and the grade's spares add 88
tie cells to the partition and 154 to the top.

Slacks and other figures:

=====================================  ==============  ==============
figure                                 standard        speed grade
                                       (signoff-4)     (signoff-5)
=====================================  ==============  ==============
core clock                             1017.25 ps      904.22 ps
partition setup, slow                  +46.0 ps        +39.3 ps
partition hold, fast                   +9.9 ps         +9.2 ps
partition static drop (1%)             0.41%           0.43%
partition SRAM clock slew, TT          43.2 ps         39.9 ps
top setup, slow                        +68.0 ps        +42.6 ps
top hold, fast                         +11.9 ps        +11.7 ps
top static drop (2%)                   1.15%           1.21%
flat timing, slow func                 +40.4 / +25.2   +31.8 / +24.2
flat timing, fast func                 +257.5 / +4.2   +232.5 / +10.1
SLVT share, partition / top            7.4% / 14.6%    9.6% / 15.5%
utilization, partition                 52.28%          52.52%
=====================================  ==============  ==============

What was not run
----------------

The speed grade's release runs followed in the same checkout
(``release-1.3``); the standard grade's stand on ``release-1.2``. DRC ran on the
windows that the sign-off command draws, as in every run. Sign-off's
routing check holds the port nets of the middle channels to the LEF's
spacing, not to their own rule of twice the spacing. The crosstalk cure is
off at both grades' tops (``top-xtalk-3``).
