t4-place-1: SRAM arrangement of the four-tap partition
======================================================

At T = 4 the partition holds 16 SRAMs. The standard row along the north
edge takes twelve at the derivative's width, so the four SRAMs of the fourth
tap (``g_tap[3]`` of each slot) had to go beside the logic band. We built two
arrangements to detailed placement from the same netlist and compared them.
The row kept the other twelve in the standard partition's order in both.

* A, rotated: at each short end a pair of rotated SRAMs (R90 over MYR90 in
  the west, MXR90 over R270 in the east) at the band's mid height, their pin
  edges facing across a 10.48 um channel, ``rd_out`` toward the middle of
  the band and the clock and control pins at the outer edge.
* B, upright: at each short end an upright facing pair (MY and R0, as in the
  row) under the row's end pair, a 10.48 um channel between them and a
  corridor of 8.88 um between the pair and the row.

Both were built by the standard stage scripts with the derivative's session
(``T4_SRAM_ARRANGEMENT=rotated`` in ``build/t4exp_a``, ``upright`` in
``build/t4exp_b``), from the RTL of ``build/t4/src`` as first patched
(synthesis 34,192 cells, 9,034 registers), with scan flops, clock gates,
spares, 5% OCV and 30 ps of setup uncertainty in. The outline at 52% came
out at 298.944 x 187.920 um for both.

Comparison
----------

Timing is at the slow corner with ideal clocks and placement estimates.
The unit rows are the worst path ending in each unit, from a placement
variant of the unit report (ideal clocks, any SRAM count). Global route was
a probe on the placed database with the stage's layer adjustment of 0.25,
ideal clocks and no repair.

=========================================  ====================  ====================
figure                                     A, rotated            B, upright
=========================================  ====================  ====================
setup WNS / TNS                            -46.8 / -197.2 ps     -20.7 / -151.2 ps
worst path into ``u_stage``                +13.1 ps              -20.7 ps
worst path into ``u_apply``                +12.3 ps              -11.0 ps
worst path into ``u_update``               +15.2 ps              -20.3 ps
worst path into ``u_cbank``                +77.0 ps              +115.0 ps
SRAM inputs (clear gate to ``wd_in``)      -46.8 ps (``s1t3``)   +0.2 ps
SRAM read, worst arrival                   299.0 ps              301.8 ps
read of the fourth tap, arrival            273 to 290 ps         289 to 292 ps
placed cells (taps, fill aside)            39,478                39,148
global route overflow                      16 gcell edges on M5  none
global route wire length                   695,379 um            719,932 um
SRAM signal pins without access point      1,068                 none
fourth tap's supply                        M4 to M6, stacked     M4 to M5, as the row
=========================================  ====================  ====================

Arrangement A placed with shorter wires and better datapath slack, but its
rotated SRAMs are not routable as drawn. A rotated SRAM's M4 pins lie on a
horizontal edge, where M4 (horizontal) runs into the SRAM's own M4
obstruction, so every pin must be reached from M5 straight above it. The
router's pin access found no access point for any of the 1,068 signal pins
of the four rotated SRAMs::

    [ERROR DRT-0073] No access point for u_cbank.g_slot\[3\].g_tap\[3\].u_sram.u_ram/rd_out[0] (fakeram_256x128).
    1068 pins have none (fakeram_256x128/addr_in[0] E: 1, ... FE: 1, ... FW: 1, ... W: 1, ...)

The global route probe agrees: its only overflow was vertical, on M5 over
the east pair (x 221 to 245 um, y 65 to 71 um), where M5 carries both the
supply straps and every pin's drop. The rotated SRAMs' M4 rails also run
parallel to the M5 straps, so they can only be tied to M6 through stacked
vias. The write path into the rotated pair was the worst setup end of A.

Arrangement B keeps every pin edge vertical on M4, as in the row, and its
pairs take the same supply grid and the same SRAM clock branch as the row's
pairs. Its cost is that the pair's pins leave the channel over the back SRAM
on M6, the only free horizontal layer there.

Decision
--------

B is taken. The derivative's session defaults to it.

The first build of B in ``build/sic_column_t4`` then stopped at global
route with five gcell edges one track over on M6, all over the back SRAMs
of the band pairs (x 42.8 to 43.9 um, y 79 um, and x 253 to 254 um, y 93
um). The nets were the pairs' ``wd_in`` and ``rd_out`` on their way to the
band. The derivative's global route keeps M6 at an adjustment of 0.15
(0.25 below it), after which the tree stage's database routed globally with
no overflow, and the detailed route had no violations (``t4-route-1``).

Not checked
-----------

* Arrangement A was not taken past placement, so its clock branch, hold and
  routed timing are unknown. Its pin access might be mended by snapping the
  rotated SRAMs to M5 tracks, which was not tried.
* The comparison ran on the first patched RTL. The RTL changed before the
  build of ``t4-route-1`` (33,309 cells), which gave a 297.648 um wide
  outline.
* The unit report used for the table is not the project's
  ``scripts/unit_paths.tcl``, which needs a routed extraction and twelve
  SRAMs.
