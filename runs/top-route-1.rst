top-route-1: first routed top
=============================

The top was taken from placement to GDS with ``make top-gds`` at commit
e233973, on the routed partition's abstract, timing views and GDS. The
stages are the clock tree (``5_cts``), global route with repair
(``6_groute``), detailed route with fill (``7_route``) and a repair on the
detailed route's own extraction with the routes mended in place
(``8_final``). Each of them ran in about a minute on 4 threads.

Getting there took five changes, found on the way:

- The partition's first timing views came from its placed database, whose
  clock pin carried all its registers' clock pins (3.4 pF). The tree builder
  made an 86-level tree with 3.6 ns slews to it. The flow was developed on
  a stand-in view with a buffer's pin load and a fixed insertion delay
  until the routed views arrived, and the builder was seen to honour the
  insertion delay: with 250 ps in the view, the partitions' registers came
  within 23 ps of the spine's mean.
- Hold repair of the port registers stopped with no room: it puts its
  buffers into the register's region, which was 2.5 um wide. The port
  regions are now drawn at 15% density. Each input port register needs
  about 45 ps, since its input delay counts from the mean arrival taken
  early and its own clock is taken late.
- Detailed routing left 5,917 shorts at the partitions' pins. Their
  abstract blocks every layer 23 nm past the outline, over the tracks that
  lead into the pins. The layout reads a copy cut at the outline.
- The south pins on M7 shorted to the M7 straps, which ran to the die's
  edge. The M7 straps now stop at the core's edge.
- The global route's congestion check read a stale report, since the router
  writes none when there is no congestion; the reports are now removed
  first. With every layer at its full capacity the route has no overflow.

======================  ========  ========  ==========  ========
stage                   setup     hold      overflow    markers
======================  ========  ========  ==========  ========
clock tree (estimate)   +21.2     +10.0
global route            +79.3     +9.6      0
detailed route (ext.)   +136.1    -10.3                 0
final (ext.)            +51.2     +12.1                 0
======================  ========  ========  ==========  ========

The figures are the stages' summaries in ps, setup at the slow corner and
hold at the fast one, on the flow's own extraction. Run ``top-route-2``
found that the summary's setup figure after extraction was not the slow
corner's, so the setup column here reads high.

Flat timing of both levels (``make top-flat-timing``) then failed in func at
the slow corner, by 496 ps, on the partitions' scan inputs: 407 ps of input
delay and 700 um of wire in one core period into inputs that nothing reads
while ``scan_en`` is 0. Their setup is now false in func, with its reason
in the constraints (hold kept, mode shift times them at 10 ns), and flat
timing passed at both corners in both modes.

Sign-off (``signoff run`` on a copy of the configuration with the routed
files, ``--only timing`` and ``--only layout``): every timing check passed,
setup +87.4 ps and hold +11.6 ps. Layout passed placement, grid, macros and
routing, and failed power and ir, because the workload run on the final
netlist stopped on ``scan_out`` toggling in func::

    BENCH ERROR at 44.759 ns: scan_out 10000 in functional mode

The last flops of chains 16 and 17 drove those outputs through a buffer,
where the RTL ties them low. That is mended in ``top-route-2``.
