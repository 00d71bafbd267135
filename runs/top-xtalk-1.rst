top-xtalk-1: the top with the router's crosstalk cure on
========================================================

Release 1.1 builds the top with the router's crosstalk cure off
(``skip_noise_cures`` in ``tools/pnr_hooks.tcl``), since no limit of the SDC
or of Liberty asks for it. This trial turns it back on to see what it flags
and what it costs. It is built at commit 2b14bf4 on the partition views of
release 1.1, from the floorplan to global route, with the one call of
``skip_noise_cures`` taken out of ``flow/sic_top/setup.tcl``. Nothing else
changed. The trial was not committed.

What the cure asks
------------------

The cure wants every net that enters a partition pin or runs over a
partition to switch in 71.263 ps or less with its neighbours switching. At
global route it took up 6,555 nets and found 6,610 pins above that edge
before the repair, the worst at ``ahb_hrdata[0]`` (365.6 ps). The repair
then added 8,630 buffers on 8,253 nets, against 1,572 on 1,559 nets in
release 1.1. After setup and hold repair 6,266 pins were still above the
edge, so the cure removed only about 5% of what it flagged. The log lines
are kept in ``tools/README.rst``.

Flagged nets by class
---------------------

The router prints only the counts and the worst pin, so the nets were
sorted by a probe outside the repository. It read this trial's clock-tree
database, repeated the stage's global route, and read each signal net's
worst sink slew at the slow corner before the repair, whether the net
reaches a partition pin, how far its global route runs over a partition
outline, and which nets the repair buffered. A net is counted once, in the
first class that fits: into a partition pin, over a partition (more than
5 um of route over an outline), along the spine (all pins within the spine)
and other.

=====================  ======  =========  =========  ==========  ==================
class                  nets    edge over  buffered   worst edge  worst net
                               71.263 ps  by repair  (ps)
=====================  ======  =========  =========  ==========  ==================
over a partition          283        274        245       315.3  ``_07118_``
into a partition pin    2,724      1,710        196       240.7  ``net10479``
along the spine        24,006     11,265      6,877       377.2  ``net5629``
other (south channel)     120        120          0       385.4  ``ahb_hrdata[0]``
=====================  ======  =========  =========  ==========  ==================

The slews are the timer's at the slow corner without neighbours, so they
are a proxy. 13,369 nets are over the edge by this reading, about twice the
6,555 that the cure took up, and the classes do not give the router's own
set. The worst spine net leaves out the tie net of the ``SETN`` pins
(``_16026_``, 1,194 ps), which never switches. ``_07118_`` is
``u_column4/cx_data[28]`` on its way to the merge, and ``net10479`` feeds
``u_column0/bs_data[85]``.

Cause in the layout
-------------------

Along the spine the flagged nets are the repeated segments of the
broadcast, merge and downlink buses. Of the 6,877 that the repair
buffered, 4,905 are 100 to 150 um long and 1,144 are 150 to 200 um, and 90%
are driven by BUFx2 to BUFx5. That is the spacing that the specification
derives for the spine (150 to 180 um, about 110 ps a segment). An edge of
71 ps needs segments of about half that length, so the cure doubles the
repeaters on every spine bus, and it still left most of them above the edge.

The AHB outputs are the worst edges. The register block stands in the
spine at its centre (x about 548 um, at the spine's south side), and its
120 output nets run 175 um down the middle channel of the south row, between
``u_column5`` and ``u_column6``, to the south pins. The floorplan drops the
row pieces in the channels, so no repeater can stand there, and the repair
buffered none of them. With the specification's wire values the wire alone
has an RC of about 28 ps on M7 and 51 ps on M5, which gives an edge of about
60 to 110 ps before any driver is counted. Note that ``core_clk`` rises
through the same channel.

The nets into partition pins are the last segments of the broadcast and the
configuration nets. In ``top-xtalk-2`` the clock-tree stage also warned
that five partition inputs (worst ``u_column1/rx_data[18]``, 230.3 ps) could
pass their slew limit with neighbours switching. Sign-off has no crosstalk
analysis, so this was not checked further.

Results
-------

=======================================  ===============  ===============
figure                                   release 1.1      top-xtalk-1
=======================================  ===============  ===============
placed cells after placement             27,368           25,265
placed cells after the clock tree        28,451           25,276
slew and length buffers at global route  1,572            8,630
placed cells at global route             32,644           about 35,100
setup slack, slow corner (ps)            +28.5            -98.5
pins over the edge after repair          not reported     6,266
die share over 100% at global route      0.9%             0.8%
=======================================  ===============  ===============

The stage stopped on its timing floor, since setup was 98.5 ps short
(``core_rst_n`` to the reset pin of ``cx_valid_q``). So no database was
written, and the cell count at global route is summed from the repair's own
counts (8,630 slew buffers, 2,594 removed and 1,885 added by setup repair,
1,899 hold buffers). With the cure on, placement put 291 input port buffers
in place of 581. The reason for that was not looked into.

What failed or was not run
--------------------------

Global route failed its timing floor, so detailed route, sign-off and the
top's own checks were not run. The cure's cells at global route alone
(about 7,060 over release 1.1) are twenty times the 350 that the cell goal
leaves for it.
