t4-top-2: the four-tap top to GDS
=================================

``make t4-top-route t4-top-gds t4-top-ir own-checks-top-t4`` with
``T4_TOP_AFTER=`` in ``build/sic_top_t4``, on the partition's routed views of
``build/sic_column_t4`` as written at 08:08 (297.648 x 187.920 um, the GDS
that the partition's own sign-off judged, sha256 ``b1e5beb46836e05e...``)
and the spine RTL patched for T = 4, with the session of
``flow/sic_top_t4/session.tcl`` (the settings of ``t4top_p`` in run
``t4-top-1``).

Outline and stages
------------------

The floorplan gave a die of 1,239.408 x 426.060 um (528,063 um2, goal
549,400) with channels of 11.664 um, the downlink's stages at x = 310 and
930 um and the broadcast's shared stages at x = 510 (receive), 646
(configuration) and 716 um (basis). Flow timing at the end of each stage,
slow corner setup and fast corner hold; from placement on, setup counts the
partition pin budgets where the session holds them:

=============  ==========  ==========  ========================================
stage          setup (ps)  hold (ps)   note
=============  ==========  ==========  ========================================
placed         +83.1       +10.5       ideal clocks
tree           +51.4       +10.2
global route   +66.1       +10.2       no overflow at the end; 2.3% of the
                                       die over what detailed routing fills
detailed       +129.1      -25.1       no router markers, no antenna faults
final          +29.6       +11.5       spine registers spread over 40.5 ps
=============  ==========  ==========  ========================================

Own checks
----------

From ``make own-checks-top-t4``::

    PIN BUDGETS PASS: every group within 356.0 ps
    scan shift: PASS
    channels: PASS
    pass  SLVT 8906 of 34228 cells, 26.0% (limit 28%); LVT 8189, RVT 17133; build/sic_top_t4/8_final.def
    FLAT TIMING PASS: corner slow, mode func: setup 35.8 ps, hold 25.1 ps
    FLAT TIMING PASS: corner slow, mode shift: setup 4809.0 ps, hold 25.1 ps
    FLAT TIMING PASS: corner fast, mode func: setup 279.5 ps, hold 4.9 ps
    FLAT TIMING PASS: corner fast, mode shift: setup 5284.3 ps, hold 10.0 ps

The closest pin group is ``cx_`` of ``u_column2`` at 316.2 ps (39.8 ps
within the budget). Flat hold at the fast corner, +4.9 ps, is inside every
partition, on ``u_stage.square_lower_q[1]`` to ``u_stage.power[1]``; the
top's own paths keep more.

The top places 34,228 of its own cells, 228 over the goal of 34,000
(``make cell-breakdown``): 7,233 registers, 110 clock gates, 278 clock tree
cells, 1,174 hold buffers, 1,014 port buffers, 10,026 setup repair and
5,716 slew and length repair buffers, 915 polarity inverters, 6,873 cells of
functional logic and 889 spare cells.

The flow's own drop estimate on the derivative's bump map, with the
partitions at 80 mW each, is 0.75% at the spine's cells and 0.66% at the
partitions' supply pins. The bump map that ``make t4-top-ir`` wrote, 225 VDD
and 200 VSS bumps, is sign-off's power source for the derivative
(``signoff/sic_top_t4_bumps.toml``), the same as for the first build, since
the die did not change.

Spine segments
--------------

Longest placed distance of each segment, start pin to end pin as x plus y,
and the worst setup slack of its paths in the flow's extraction (an ad hoc
timing session, not a project script):

==========================================  ==========  ===========
segment                                     distance    slack (ps)
==========================================  ==========  ===========
``rx_`` pins to port registers              31 um       +212.8
``bs_`` pins to port registers              35 um       +185.5
``rx_`` port registers to the sequencer     730 um      +112.3
``bs_`` port registers to the sequencer     752 um      +131.5
sequencer to the shared stage               367 um      +241.1
shared stage to the farthest column copy    664 um      +35.8
column copy to partition pin                53 um       +364.1
partition ``cx_`` pin to pair register      210 um      +480.4
pair register to stream register            627 um      +97.8
stream register to ``cx_`` port register    537 um      +209.1
``cx_`` port register to pin                33 um       +228.6
``dl_in`` pins to stage 1                   324 um      +157.1
stage 1 to stage 2                          632 um      +123.9
stage 2 to ``dl_out`` pins                  324 um      +124.8
==========================================  ==========  ===========

Open
----

- Placed cells 34,228 against the goal of 34,000 (see ``t4-top-1`` for the
  trials).
- The first build of this folder (07:50, on the partition's views of
  07:15 and the spine RTL before ``NUM_TAPS``) placed 33,116 cells and kept
  the pins within 48.7 ps. It was not kept, since its partition views and
  RTL were replaced.
- Sign-off's slew check, read from the timing reports of the top's
  sign-off run in progress (``build/signoff/sic_top_t4``): at the slow
  corner 23 pins over 320 ps, worst 367 ps, all at the spine end of south
  edge input ports that cross the middle channel of the south row
  (``ahb_hwdata``, ``scan_in``, 195 um); at the fast corner 63 inputs of the
  monitor's spare cells at 331 ps, on the one tie-low net of that spare
  group (336 pins). Sign-off's extraction gives such a port net 52.4 fF
  (``ahb_hwdata[4]``), against 44.8 fF in the first build with the usual
  width and 23.0 fF in the standard top, so the wider port nets did not
  lower the slew there. A pair of the mesh's M7 straps runs through the
  middle of that 11.664 um channel (at x = 619.9 and 621.0 um, the channel
  spanning 613.9 to 625.5 um), where the standard grade's pairs stand at
  the channel's two edges. A trial with the mesh moved by half a pitch (``mesh_m7_offset`` of
  9.72 um, a setting of the supply grid stage), the usual port net width
  and the speed grade's tie cells of fanout 16 (``spare_tie_fanout``), in
  ``build/t4top_t``, took the flow's own extraction of ``ahb_hwdata[4]``
  from 49.0 to 28.0 fF (33.0 fF in the standard top), kept every pin
  within its budget, and ended at +35.8 ps setup and +11.2 ps hold, with
  SLVT at 25.2%, but placed 35,257 cells. It was not signed off.
