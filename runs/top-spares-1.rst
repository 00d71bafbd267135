top-spares-1: the top with spare cells
======================================

Seven groups of spare cells went into the top after global placement
(specification, Spare cells), 889 cells with their tie cells, and the tree
stage gave partitions that came early at the fast corner up to three clock
buffers at their pin (``top-hold-1``). The first final layout with both
counted 34,597 placed cells against the goal of 34,000.

=================================  ===========  ==========  ==============
kind                               release 1.1  first try   with the fix
=================================  ===========  ==========  ==============
hold buffers                       2,846        2,577       2,195
setup repair buffers               11,662       12,358      9,851
slew and length repair buffers     2,003        2,671       2,710
clock tree                         265          299         254
spare cells                        0            889         889
placed cells                       32,722       34,597      31,774
=================================  ===========  ==========  ==============

Cause and fix
-------------

The growth was in the repair of the spine's long wires, as in the
partition (``column-spares-1``): setup repair at the tree stage keeps or
takes out a share of the buffers that the repairs before the tree had put on
the spine for ideal clocks, and the share swung with the placement. A trial
with the setup margin of the tree and route stages cut from 20 to 10 ps gave
35,026 cells, so the margin was not the cause and stays. The tree stage now
removes the placement's repair buffers and repairs against the tree from
scratch, as the partition's does (``97482db``): 31,282 cells in the trial
and 31,774 in the build of the commit, with setup +54.7 ps and hold +9.2 ps
at the final stage of the flow.

Sign-off (``signoff run --only slack,electrical,placement``) passed slack
(setup +65.7 ps, hold +11.8 ps) and placement, and failed electrical on one
port: the slew at ``input13060/A``, the port buffer of ``scan_in[5]``, read
397 ps at the slow corner in mode ``shift`` against the limit of 320 ps, and
``scan_in[14]``'s 331 ps. The net from the pin at the die's south edge to its
buffer at the spine runs 175 um up the middle channel, which has no rows.
Its extracted capacitance rose from 26.5 fF in release 1.1 to 45.1 fF, with
the same resistance: its neighbours in the channel are closer. See
``top-ports-1``.
