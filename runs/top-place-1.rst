top-place-1: first placed top
=============================

The top was synthesized, floorplanned, given its supply grid and placed with
``make top-place`` at commit 08b1288. The partition's views were not yet
written, so the run used an abstract and a slow timing view made from the
partition's placed database before its clock tree. Its figures are
estimates: the partition's pins and outline (270.0 x 172.8 um) are real, its
timing arcs are not final. Timing is at the slow corner with 5% derates, 30 ps
of setup uncertainty and ideal clocks, in mode func.

Three changes during bring-up decided the flow.

The first reports showed 540 ps misses from ``test_mode`` and ``scan_en`` into
core_clk registers. The constraints gave these two inputs a second delay on
hclk, so their paths into core_clk registers fell under the hclk to core_clk
crossing bound and counted a 1,000 ps hclk input delay against it. They now
count from core_clk alone, and their paths into hclk registers are bounded as
a crossing.

The downlink's output paths missed by up to 231 ps, with 600 um of wire over
a straight distance of 380 um. Legalization had moved the buffers of the first
setup repair, so a second repair now runs from legal places. The port segments
of the downlink keep only 60% of the period after their 40% budgets, so its
stages moved from the thirds to 30% and 70% of the width.

==========================================  ========  =========  ============
placement                                   WNS (ps)  TNS (ps)   worst dl_out
==========================================  ========  =========  ============
stages at thirds, one repair                -231.2    -6019.6    -231.2
stages at thirds, second repair             -196.0    -5875.9    -63.0
stages at 30% and 70%, second repair        -194.4    -2279.7    -6.5
==========================================  ========  =========  ============

The remaining misses, from ``build/sic_top/reports/4_place_failing.txt``
(depth counts logic cells, buffers apart):

.. code-block:: text

     slack  depth  buffers  wire (um)  dist (um)  start  ->  end
    -194.4      0        9        637        722  u_column3/scan_out[1]  ->  scan_out[7]
    -103.7     14        1         56         21  u_mon.square[7][12]/QN  ->  u_mon.beat_power[32]/D
     -22.7      3        7        806        479  u_column7/st_ready  ->  u_regs_core.columns_ready/D
      -6.5      0        5        646        346  u_dlpipe.stage2[42]/QN  ->  dl_out[42]

The partitions' scan outputs reach the south-edge ``scan_out`` pins over up to
720 um, against the 40% output budget; in mode func they carry nothing, but
they are timed there. The power monitor's sum of four squares and the
accumulation take 14 logic levels in one cycle. A column's ``st_ready`` runs
the length of the spine to the register block in the same cycle as its logic.
All three need a change in the RTL or the constraints.

Not checked in this run: hold with a clock tree, the fast corner, global
routing and congestion, and the static drop of the grid.
