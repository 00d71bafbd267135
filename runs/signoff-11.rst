signoff-11: every level laid out again on the RTL of V8 to V11
==============================================================

Four RTL defects at contract violations and after ``hresetn``
(*KOLGUYEV-SIC design review*, cases V8 to V11) were mended in ``6d1bca0``:
the core's waiting clear at the marked image (``sic_regs_core``), the basis
tone slots' chains and the lead check's receive tone after an accepted
``bs_sos`` (``sic_seq``), and apply's estimates of passed beats
(``sic_apply``). The mends change both levels, so every level was laid out
again from synthesis: the three partitions, the speed grade's and the
derivative's tops, the standard top and both ECO revisions on it. The tops
no longer keep release 1.4's layouts, and the register block's metal
change of ``signoff-10`` left the build (``347609e``). The contract bench's
runs for the four cases are in ``runs/contract-bench-2.rst``.

Layouts
-------

Each level was built from synthesis with four threads, in a checkout of
its grade; a level rebuilt on the same inputs gave the same databases
(the derivative's top twice, the speed grade's partition once).

Standard partition
..................

The first build passed its own route stage (+38.7 / +10.1 ps) and every
own check, but sign-off failed electrical on one pin: the HB3 hold pad in
front of an SRAM write-data input read 321.6 ps of slew against 320 at its
input, at the end of 116 um of wire from the clear sweep's NOR2x1 (the
flow's final extraction 302.0 ps). A slew repair after the pads did not mend
it: left free it sized the pad down to a BUFx2 (320.8 ps at sign-off, the
pad's hold delay gone), and with the pads held and 5% or 10% in hand it did
not see the net, whose slew it estimated at 271.0 ps. The route stage now
puts a BUFx4 halfway between each pad and a driver more than 60 um away
(``d3799d0``): all 18 pads took one, that input reads 63.5 ps, and setup,
hold and the SRAM inputs' hold (+18.3 ps) stay as they were. The speed
grade's and the derivative's partitions passed sign-off without it and keep
it off, so their layouts are unchanged by it.

Standard top and the ECO revisions
..................................

On the final partition the standard top read +42.8 / +11.2 ps at its final
stage and placed 34,124 of its own cells, 11,358 of them setup repair
buffers, and sign-off failed it and its ECO revision on goals alone
(``placed_cells: 34124 (at most 34000)``, every other check passing); an
earlier build on the first partition had placed 31,650 with the same
scripts. Setup repair after the tree now keeps 5 ps in hand for the
standard top, as the derivative's does (``9899458``): the top places 33,548
cells (10,121 setup repair buffers, 1,872 hold buffers) and reads +46.3 /
+12.1 ps at its final stage. Its side of the partition pins is over budget
in 20 groups, listed. The ECO revision's pin order was written again from
it.

On an earlier build the flat timing read the ECO revisions' ``rx_data``
paths behind hold cells up to 14 ps worse than their stages (-5.4 and
-1.0 ps in ``func_eco``), so the revision's repair now takes out hold cells
that setup cannot carry and keeps 20 ps of setup and 5 ps of hold
(``ada640b``). On the final base nothing comes within those margins, both
revisions change no cell, and their flat timing reads +38.7 ps in
``func_eco``. The second revision's spare nets left one gcell edge over the
global router's adjusted capacity (3 of 3 tracks, by 1, free tracks left),
which stopped its stage; such an edge is now left to the next stage's
detailed route (``49e3aac``), which routed clean.

Speed grade's top
.................

The final stage left 10 endpoints short of setup at the slow corner, worst
-11.4 ps at ``rx_data_q[11]``: ``rx_data`` and ``dl_in`` paths behind up to
four HB3 cells from the tree stage, with 71 ps of hold slack at the fast
corner on the routed extraction. Taking hold cells out before the final
stage's own hold repair did not help, since that repair, on its
incremental estimate, put them back (8 taken out, the same result). The
grade's top therefore ends with the repair on sign-off's extraction
(``9_repair``), which first takes out hold cells that setup cannot carry
(``trim_hold_cells``, ``7746a91``): before it +4.8 ps of setup and one slew
violator, after it +14.9 / +11.5 ps with two HB3 cells taken out. Its flat
timing reads +0.7 ps of setup in ``func`` at the slow corner, and its side
of the partition pins is over budget in 22 groups (four new ones of the
inner partitions, 4 to 28 ps; ``u_column6`` rx now within), listed.

Derivative's top
................

With its input port nets at 0.256 um on M6 and M7, as signed off in
``signoff-9``, the derivative's top left four input buffers over the slew
limit on sign-off's extraction after the repair stage (up to 350.2 ps at
``scan_in[10]``): the router wove those nets between M7, M5 and M3 in short
pieces, 225 to 249 um of wire with 30 to 50 um of M6 jogs and some 5 kohm
each, where an earlier build's nets had run straight on M5 for about
205 um. Each trial below was judged on sign-off's extraction after the
repair stage:

==========================================  ==================================
trial                                       result
==========================================  ==================================
0.256 um on M6 and M7 (``signoff-9``)       4 pins over, worst 350.2 ps
input nets held to M4 and M5                6 pins over, worst 380.4 ps
output nets held to M4 and M5               detailed route stopped at over
                                            2,000 violations, not converging
11 nets widened in the repair stage,        11 nets open at their buffers
0.160 um on M6 and M7
10 nets widened there, 0.160 um on M7       10 nets open at their buffers
the same with their 123 neighbours          821 markers
M7 0.160 um at 0.072 um from global route   1 Rect Only marker, cleared by
                                            routing that net again; 1 pin
                                            over, 334.2 ps (``ahb_haddr[3]``)
the same and 0.072 um on M5                 138 markers, 2,429 after a retry
the two worst nets routed again in the      110 markers (wide) and 251
repair stage                                (spaced), on the wide nets
                                            around them
==========================================  ==================================

The wide rule on M7 stays (``95f2065``): all but two of the 83 input nets
then read at most 282 ps, and ``ahb_haddr[2]`` and ``ahb_haddr[3]``, which
the router laid on M5 for 160 um, 307.2 and 334.2 ps, behind 28 and 36 fF
of coupling at the least spacing there (18.5 fF on a like net on M7). The
repair stage's slew gate therefore stops ``make t4-top-route``, and the
derivative's top was not signed off in this run. Its final stage reads
+16.6 / +12.5 ps, and its repair on sign-off's extraction took setup from
-7.8 to +15.4 ps by sizing 21 cells (hold +11.6 ps).

Verdicts
--------

``signoff run --record`` ran on each configuration in a checkout of its
grade, at most three side by side with four or five threads each:

====================  ===========  ===============================================
configuration         checkout at  verdict
====================  ===========  ===============================================
``sic_column``        ``d3799d0``  ``SIGNOFF PASS sic_column: 28 passed``
``sic_column_hs``     ``e87921c``  ``SIGNOFF PASS sic_column_hs: 28 passed``
``sic_column_t4``     ``e87921c``  ``SIGNOFF PASS sic_column_t4: 28 passed``
``sic_top_hs``        ``ada640b``  ``SIGNOFF PASS sic_top_hs: 29 passed``
``sic_top``           ``49e3aac``  ``SIGNOFF PASS sic_top: 29 passed``
``sic_top_eco``       ``49e3aac``  ``SIGNOFF PASS sic_top_eco: 30 passed``
``sic_top_eco2``      ``49e3aac``  ``SIGNOFF PASS sic_top_eco2: 30 passed``
``sic_top_t4``        none         not run: the repair stage's slew gate stops the
                                   layout (above)
====================  ===========  ===============================================

The speed grade's and the derivative's partitions were signed off at
``e87921c`` (the derivative's with the later top scripts in its checkout,
which its run does not read); the later commits change neither layout, and
a rebuild of the speed grade's partition at ``ada640b`` gave byte-identical
databases, GDS and views. The first runs of ``sic_column`` (electrical, the
pad's input) and of ``sic_top`` and ``sic_top_eco`` (goals, 34,124 placed
cells) failed as told above; a second pair of ``sic_top`` and
``sic_top_eco`` runs was killed by the kernel for want of memory beside a
CI run and picture jobs, and ran again.

====================  ============  ==========  =========  ===========  ==========  ==========
configuration         placed cells  power (mW)  IR drop    setup (ps)   hold (ps)   mutants
====================  ============  ==========  =========  ===========  ==========  ==========
``sic_column``              35,374        53.8      0.42%        +47.7        +9.3  28, 16
``sic_column_hs``           36,141        56.2      0.44%        +38.3        +8.3  28, 16
``sic_column_t4``           37,357        67.8      0.32%        +57.2        +6.9  28, 16
``sic_top_hs``              32,775       489.0      1.21%         +5.3       +11.5  28, 20
``sic_top``                 33,548       465.6      1.16%        +53.1       +11.9  28, 20
``sic_top_eco``             33,548       465.8      1.16%        +53.1       +11.9  28, 20
``sic_top_eco2``            33,548       465.8      1.16%        +53.1       +11.9  28, 20
====================  ============  ==========  =========  ===========  ==========  ==========

The mutants are those caught of 30 and of the 20 control mutants.

Own checks
----------

On the layouts above (``make own-checks-base own-checks-eco
own-checks-eco2``, ``make own-checks-hs``, the derivative's partition's
own checks):

===================  ============================================================
level                own checks
===================  ============================================================
standard             scan shift of both levels, SRAM clock slew (40.1 ps at a
                     gate, TT), the routed partition and the top's final netlist
                     proved equivalent, floorplan check, channels (10.800 um),
                     SLVT (8.5% and 14.6%), the cell breakdown (33,548 placed),
                     pin budgets with the 20 listed misses, flat timing (slow
                     ``func`` +38.7 / +26.2 ps, fast +265.6 / +10.1 ps); both
                     ECO revisions: no cell disturbed (0.00% of 33,548), clock
                     tree unchanged, equivalence, scan shift, SLVT, flat timing
                     (slow ``func_eco`` +38.7 ps, fast hold +10.1 ps)
speed grade          scan shift, SRAM clock slew (40.9 ps), equivalence of the
                     partition and of the top's final netlist, floorplan check,
                     channels (11.232 um), SLVT (9.2% and 16.0%), flat timing
                     (slow ``func`` +0.7 / +25.5, fast +216.8 / +10.1 ps), pin
                     budgets with the 22 listed misses
derivative           partition: scan shift, SRAM clock slew (40.9 ps, 16
                     gates), equivalence, floorplan check, SLVT (8.1%); the
                     top's own checks were not run
===================  ============================================================

The contract bench's eleven runs passed on the mended RTL at T = 3, T = 4
and on the second ECO revision (``runs/contract-bench-2.rst``). CI
(``.ci/run`` in a clean clone of ``2244d89`` with an empty HOME, beside
the three last sign-off runs) passed in 37 minutes; an earlier run beside
five layout and sign-off jobs had failed on three formal proofs' time-outs
(900 s) alone, and was stopped.

Not run
-------

The release bars (``--release``) were not applied and the hand-off views
were not built on these layouts; the bound on crosstalk and the seed-3
review draws were not run again; the derivative's top was not signed off,
and its own checks were not run.
