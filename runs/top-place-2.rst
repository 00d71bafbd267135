top-place-2: spine straps for the 2% drop
=========================================

The first grid tied the spine's rails to the mesh through M5 and M6 straps
at 10.8 um pitches, to leave M6 tracks to the buses. An estimate of the
static drop with the router's own analysis on the placed top of
``top-place-1`` read 4.4% on VDD, against 2% for this level. The worst cells
were the densest ones of the power monitor in the spine, so the drop lay in
the rails and the straps between them and the mesh, not in the mesh.

The estimate took 80 mW for each partition (its 36 mW of SRAM and a guess
for its logic), the top's cells at the tool's default activity (29 mW), and
bumps on a 36 um grid with every other one on each rail, 16 um wide. These
are assumptions of this run only; sign-off takes the workload's power and
the sources that its configuration names, and has not run.

=======================================  ===========  ===========  ===========
spine straps (M5, M6 pitch)              VDD drop     VSS drop     overflow
=======================================  ===========  ===========  ===========
10.8 and 10.8 um                         4.40%        4.74%        73
5.4 and 10.8 um                          2.57%        2.71%        --
5.4 and 5.4 um                           1.96%        1.99%        142
=======================================  ===========  ===========  ===========

The overflow is that of a trial global route of the placed top (tracks over
the adjusted capacity, all on edges that keep free tracks); the tightest spot
is at the foot of the middle channel, where the south pins enter the spine.
Timing moved within the run-to-run spread (WNS -194.3 and -195.6 ps), still
limited by the partitions' scan outputs.

The grid now uses 5.4 um for both. The drop is at its limit under these
assumptions, so the real figure needs the partition's power and the real
bump map before the grid is frozen.
