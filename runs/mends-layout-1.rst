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
