mends-layout-1: the partition laid out again on the mended RTL
===============================================================

The mends at contract violations and after hresetn (``9dd2d66``) change
both levels' RTL, so every level was laid out again. Each grade ran in a
checkout and build folder of its own, with four threads. Two partition
builds of the standard grade failed before the third passed; the speed
grade's and the derivative's partitions passed, and were built again on
the third build's RTL and scripts.

Global route overflow among the cbank spares
--------------------------------------------

The first build of ``sic_column`` stopped at global route::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    FLOW FAIL: global route overflow, see build/sic_column/reports/groute_congestion.rpt

The two edges lie in the middle of the band, at (129.4, 70.7) and
(129.4, 73.0) um, on M2 and M4, and among their nets are the scan nets of
the cbank spare group (``spare_cbank_SDFHx1_5_scan``,
``spare_cbank_SDFHx1_10_scan``). There cbank gathers the read data of all
twelve SRAMs and M5's supply vias take M2 tracks, and the group's 16 flops
stand in one column at half a micron apart. The speed grade met the same
crowding at release 1.3 and places every group's kinds in turn with a micron
between spares. The standard placement now does so for the cbank group
alone (``flow/sic_column/place.tcl``, ``6eb6148``); the other groups keep
their arrangement. The next build had no overflow.

Placed cells over the goal
--------------------------

That build routed clean with +37.4 ps of setup at the route stage, but
placed 35,715 cells against the goal of 35,500. Synthesis had grown by 595
cells over the release's RTL in the same flow (31,918 against 31,323, area
21,759.5 against 21,709.0 um2), while the mends add only 21 registers. The
stage's slot base was added to the tone in front of every address of the
basis and normalization stores, and synthesis rebuilt their decoding around
the adders. A two-bit base that turns the slots' pair index by an exclusive
OR (``1ac4ce8``) gives the same guarantee with the decoding as it was:
synthesis gives 31,614 cells.

=====================  ==========  ===========  ============  ==========
build                  synthesis   placed       route setup   overflow
=====================  ==========  ===========  ============  ==========
release RTL            31,323      (35,160)     (+46.0)       0
adder base             31,918      stopped      stopped       2 edges
adder base, spares     31,918      35,715       +37.4 ps      0
pair base, spares      31,614      35,224       see signoff   0
=====================  ==========  ===========  ============  ==========

The release's placed cells and setup in brackets are sign-off's figures of
``signoff-7``. On the pair base the speed grade's partition places 36,106
cells (goal 37,500) and the derivative's 37,472 (goal 37,500).

The derivative's top
--------------------

The derivative's top, built on the pair base's partition, met setup at the
route stage (+98.3 ps at the slow corner) and missed hold there (-21.6 ps
fast). Its final stage repairs hold and setup on the route stage's
extraction, then slews, and is not timed again before the final
extraction, which read::

    -32.0  u_bcast.bs_data_shared[4]$_DFF_P_/QN  ->  u_bcast.g_column[4].bs_data_q[4]$_DFF_P_/D
    -31.5  u_bcast.bs_data_shared[4]$_DFF_P_/QN  ->  u_bcast.g_column[0].bs_data_q[4]$_DFF_P_/D

The 543 um hop carries two buffers that the slew repair added
(``load_slew33415``, ``load_slew33435``, the latter a BUFx2 taking 146.5 ps)
behind the tree's launch 88 ps later than the capture. The same failure
mode had made the derivative's session drop the slew margin at release 1.4.
A setting of the standard final stage, ``final_setup_after_slew``, now runs
the setup repair a second time after the slew repair; the derivative sets
it, and its default keeps the other tops' commands.

==============================  ==========  ==========  ============  ======
final stage                     flow setup  sign-off    placed cells  SLVT
==============================  ==========  ==========  ============  ======
as released                     -32.0 ps                32,823
second repair, 20 ps margin     +37.7 ps                34,340        28.9%
second repair, no margin        +1.7 ps     -4.6 ps     32,823        24.1%
second repair, 10 ps margin     +10.5 ps    -3.8 ps     32,823        24.1%
second repair, 16 ps margin     +19.1 ps    -4.0 ps     32,823        24.1%
==============================  ==========  ==========  ============  ======

Flow setup is the final stage's own report on its extraction (slow corner);
sign-off is ``signoff run signoff/sic_top_t4.toml --only slack`` with an
output folder of its own. With the stage's 20 ps margin the second repair
reworked every path that the slew buffers had left below +20 ps and broke
the top's cell goal (34,000) and the SLVT limit (28%). With less it resizes
only, and the hop from the shared stage is mended.

Sign-off then fails on another path, the downlink's hop from the first to
the second stage, the derivative's longest (664 um)::

    -4.0  u_dlpipe.stage1[105]$_DFF_P_/QN  ->  u_dlpipe.stage2[105]$_DFF_P_/D

A session of the layout tool on the final database and extraction, with
the constraints and propagated clocks, reads +33.7 ps on the same path, so
no repair of the final stage sees it. The data cells agree within 4 ps
(``rebuffer19021``, INVx2, 206.8 against 210.0 ps); the launch clock reaches
``u_dlpipe.stage1[105]`` 33 ps later at sign-off (0.642 against 0.610 ns).
Where the two timers part on the clock tree was not found in the time of
this run, and the top's final layout keeps the 16 ps margin. The derivative's
top is therefore not signed off on the mended RTL; it misses setup by
4.0 ps at sign-off.
