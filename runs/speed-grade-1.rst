speed-grade-1: the first builds of the 1,105.92 MHz speed grade
===============================================================

The speed grade runs the unchanged RTL at 904.22 ps. These builds decided
what the grade needs beyond its constraints. They were made in the working
build folder from ``17fd7eb`` with the grade's files as they were being
written, and the last of them is what ``29167c5`` commits.

Trial with the standard scripts
-------------------------------

A scratch copy of the standard partition flow with only the period changed
synthesized 32,350 cells and met 904 ps with 3 ps to spare by the synthesis
estimate. Placement ended with no negative slack on ideal clocks (35,889
placed cells, 7.9% SLVT), and the tree stage as well. Global route then
stopped on overflow, one track over on M2 in three gcells, the tightest
beside ``u_cbank`` in the middle of the band, where the standard grade also
reads 99%.

Spares at the partition's global route
--------------------------------------

With the grade's spares (one tie cell for every 16 tied inputs) the
overflow moved onto the cbank spare group: one to two tracks over on M2 in
five gcells between x = 129.39 and 129.96 um, y = 71.25 to 74.10 um. The
group's 16 flops stood in one column at x = 129.11 um, since each cell takes
the free site nearest the group's centre and the mix places the flops first,
and an M5 supply strap (pitch 5.4 um, offset 0.3 um) drops its vias to the
M2 rails at x = 129.9 um, which leaves 12 to 16 M2 tracks in those gcells.
The congestion report named the spare flops' scan nets and the tie nets
among the sources.

A second placement pass around the fixed groups left the same gcells over.
Taking the kinds in turn (``spare_mixed``) spread the flops and left one
gcell one track over. With a micron free on each side of a spare
(``spare_gap`` 1.0 um, 0.5 in the standard grade) global route had no
overflow (tightest 99%, elsewhere).

SRAM input pads at the partition's detailed route
-------------------------------------------------

The first routed partition missed setup by 33.8 ps at four ``wd_in`` pins of
``u_cbank.g_slot[0].g_tap[0].u_sram``::

    u_cbank.port_sweep[0]$_SDFF_PP0_/QN        160.0  362.7
    rebuffer13234/Y (BUFx5_ASAP7_75t_R)          78.7  456.0
    _37408_/Y (NOR2x1_ASAP7_75t_R)              152.0  719.5   slew 290.2
    sram_hold14755/Y (HB3xp67_ASAP7_75t_R)      292.8 1012.4
    ...wd_in[52] (fakeram_256x128)               11.8 1024.2
    slack (VIOLATED)                                    -33.8

The standard route stage puts an HB3 in front of every SRAM input with less
than 18 ps of hold slack, after the last setup repair and without timing
setup again. At 904 ps the global-route repair had sped up the clear
sweep's write data, 50 pins came under 18 ps (5 in the standard grade), and
behind the clear gate's slow edge the pad took 293 ps. The grade's route
stage pads a pin only where it has 350 ps of setup slack. The next build
padded 7 pins, left 43 with the repair's 10 ps, and ended at +25.9 ps setup
and +10.1 ps hold in the flow's own timing.

The top's partition views
-------------------------

The first top build read +70.1 ps in its final stage, while the worst path
by unit on the written database with the grade's partition views read
-148.7 ps (``u_column4/cx_data[67]`` into ``u_merge.pair_data[323]``, the
view's 434 ps slew at 26.5 fF). The top's make rules export
``TOP_COLUMN_LEF``, ``TOP_COLUMN_LIB_SLOW`` and ``TOP_COLUMN_LIB_FAST``, so
the grade's make, started from a make that had read them, took the standard
partition's views from the environment: the grade's top had been
synthesized, placed and timed against the standard partition. The grade's
rules now give the three views on the command line. The rebuilt top reads
+43.2 ps setup at the slow corner and +12.4 ps hold at the fast corner in
its final stage, and the same path +112.9 ps by unit.

Results
-------

=========================================  ===============  ===============
figure (flow timing, slow / fast corner)   sic_column_hs    sic_top_hs
=========================================  ===============  ===============
placed cells at the end of the flow        35,933           see sign-off
spare cells                                596 (149 a       1,043
                                           group)
SRAM inputs padded for hold                7 (43 left)      (none)
global route overflow                      0                0
setup / hold, final stage                  +25.9 / +10.1    +43.2 / +12.4
SLVT share (own check)                     9.6%             see sign-off
=========================================  ===============  ===============

Worst path by unit (``make unit-paths-column``, ``hs-unit-paths``) on the
routed partition: apply +25.9, stage +34.9, update +26.3, cbank +82.3, the
SRAM read +515.3 and the SRAM inputs +164.8 ps; at the top the monitor's
square +43.2 ps is the worst unit.

What was not run
----------------

The trial builds and the first builds were not signed off. The standard
grade's DEFs were rebuilt with the grade's change of the spare library and
compared with release 1.2's (sections of the run record of the clean
sign-off).
