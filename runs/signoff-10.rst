signoff-10: the register block's clear reports after hresetn, mended in metal on every top
==========================================================================================

A clear written in the first cycle after ``hresetn`` could stay unreported
for ever: ``CTRL.CLEAR`` then read 1 until the next reset, and no further
clear could be asked for (*KOLGUYEV-SIC design review*, case V7). The
register block mend is ``c90d592``, its run in the contract bench
``8d2b864``. Every top was first laid out again on the mended RTL, and
those layouts came out worse than the signed-off ones on several own
checks, so every top now keeps its signed-off layout and takes the mend
in metal on its spare cells (``711b279``). The sign-off runs ran one at a
time with ``--record``, each in its grade's checkout with four threads.

Cause and mend
--------------

After ``hresetn`` the register block ignored clear reports until an hclk
edge at which the marked first image's handshake had ended and neither a
configuration transfer nor a status was in flight. With a write pending,
the next image starts at the edge at which the marked one ends, so a
status from before the reset that was still in flight at that one edge
kept the reports ignored through the next image's whole handshake. A clear
written in the first cycles after the release goes with that image, the
next ``bs_sos`` takes it, and its report came while reports were still
ignored. The block now ignores reports until the marked handshake has ended
and, when a status is in flight then, until that status has ended too, so
the report of a clear that the core took after the marked image always
counts.

Contract bench run
------------------

``+test=clear_release`` plays the failing case eight times: a 16-tone
symbol at full rate on warm coefficients, ``hresetn`` from 2 to 8 core_clk
cycles after its last receive beat at eight phases against core_clk, CTRL
written 2 as the first transfer after the release, and a 1020-tone symbol
whose ``bs_sos`` comes 15 to 20 ns after the write. On the register block
of ``c90d592^`` it fails in five repetitions, the first with::

    BENCH ERROR ... clear_release 0: CTRL reads 00000002 in 14 reads taken from 31.693 to 96.693 ns after the bs_sos that took the clear, bound 28.144 ns
    clear_release: 5 of 8 repetitions failed; in 8 SYMBOLS counted the symbol before hresetn
    BENCH FAIL (10 errors)

The same block fails the same five at T = 4 and passes with ``+delay=8``,
which lets the symbol's status land before the reset. The mended block
passes on the base, the second ECO revision and the derivative, also at the
speed grade's period, where only one repetition falls in the failing phase
window. Each new check of the run was seen to fire once on a deliberately
broken copy of the bench.

New layouts, not kept
---------------------

Each top was first built again from synthesis on the mended RTL, with the
partitions as they stood. The change is a few gates, but placement and the
tree came out differently, and the tops lost against their signed-off
layouts:

=====================  ==========================================================
top                    on the new layout
=====================  ==========================================================
``sic_top``            final stage +57.1 / +12.4 ps, flat timing +38.4 / +10.3 ps,
                       31,261 placed cells; three more partition groups over their
                       pin budget (``u_column1`` bs, ``u_column2`` rx, ``u_column6``
                       rx), two listed ones within it
``sic_top_eco``        the new base now needs repair under the revision's budgets
                       (-34.3 ps; 10 buffers added, 163 cells resized, 0.70%
                       disturbed), and flat timing in ``func_eco`` fails by
                       12.1 ps on five ``rx_data`` inputs behind 274 ps of hold
                       delay cells; the second revision on it by 9.5 ps
``sic_top_hs``         final stage +27.2 / +12.1 ps, flat timing +8.7 / +10.1 ps,
                       33,489 placed cells, four more groups over the budget
``sic_top_t4``         final stage +1.6 / -5.2 ps; on sign-off's extraction
                       +13.6 / +0.5 ps and one slew violator; after the repair
                       stage's changes below +13.3 / +10.4 ps, but 35,617 placed
                       cells against the goal of 34,000, and flat timing fails by
                       6.5 ps at ``dl_out[101]``
=====================  ==========================================================

The derivative's flat miss is the mean-arrival reference of the port
budget: the flat session takes it at a register inside ``u_column5``, whose
common clock path with the launching register gives 16.1 ps of pessimism
removal, where the top-level analysis takes ``u_bcast.g_column[3].mu_q[15]``
and 41.1 ps. A trial with the repair's setup margin at 25 ps left that path
as it was. A sign-off run of the new standard top passed every check up to
gate-level simulation before it was stopped for the change below.

Two changes of the derivative's repair stage came from these builds and
stay (``0a719b0``). The stage now counts slew and capacitance violators on
sign-off's extraction and runs ``repair_design`` when there are any (the
violator was an HB3 in front of ``cx_data[127]`` at 320.5 ps against 320),
and it repairs hold to 5 ps, since +0.5 ps left nothing between the two
timers. Once the stage changes cells, the SPEF it writes is the layout
tool's own extraction, so the flat timing and pin budgets of a repaired top
now read its database extracted as sign-off extracts it
(``TOP_FINAL_SPEF``). On the kept layout the stage still changes no cell.

Metal change
------------

Every top now keeps its layout of ``signoff-8`` and ``signoff-9`` and takes
the mend on its spares, as the second ECO revision takes its change
(specification, Register block in metal). Synthesis runs on the sources
as they stand (the reference) and on a copy with the mend taken out
(``eco/clear_report/layout.patch``), which the layout stages read. The
layouts rebuilt that way are the signed-off ones: the derivative's
``9_repair.def`` is byte-identical to that of ``signoff-9`` (md5
``a2918bb8``), the speed grade's final stage reads +37.7 / +11.1 ps as
there, and the standard top's ECO revision again needs no repair. Stage
``10_metal`` takes one spare flop and six spare gates:

===========  ======  ================  ======================================
top          spares  new nets (um)     after the change (flow's own timing)
===========  ======  ================  ======================================
standard     7       141.9             +34.1 / +12.4 ps
speed grade  7       110.2             +37.8 / +11.1 ps
derivative   7       215.3             +15.3 / +11.7 ps on sign-off's
                                       extraction
===========  ======  ================  ======================================

``make top-metal-equiv`` proves each top's final netlist equal to the
reference with eqcheck, the spare flop named (EQUIVALENT on all three). On
a copy of the standard top's netlist with the new OAI21's input moved from
``stale_clear`` to ``handshake_over`` the proof ended INCONCLUSIVE (exit 2),
and the target failed. The ECO revisions start from ``10_metal``, and their
own proofs name the base's spare flop with their own.

The derivative's database carried one congestion marker from an earlier
global route, which the spare-cell stage's route reported as its own and
stopped on (``1 congested gcell edges``). The stage now removes earlier
markers before its route.

Verdicts
--------

The first runs of two tops failed the levels check alone, each with 28
checks passed:

==================  ===========================================================
configuration       levels
==================  ===========================================================
``sic_top_hs``      ``fail sic_column: no run of its own has judged this GDS``:
                    the new checkout had merged the speed grade's partition GDS
                    again, since that rule went by dates (mended in
                    ``c260ab3``); the derivative's was merged again the same way
``sic_top``         ``fail sic_column: build/signoff/sic_column/report.json says
                    PASS, but changed since: rtl/sic_regs.v``: the partition's
                    sign-off reads the register block with the top's bench
==================  ===========================================================

So the three partitions, whose layouts are unchanged, were signed off
again on the mended RTL and their GDS as it stands, and then the tops, at
most four runs side by side with five threads each:

==================  ===========  ===========================================================
configuration       checkout at  verdict
==================  ===========  ===========================================================
``sic_column``      ``0dcf5e3``  ``SIGNOFF PASS sic_column: 28 passed``, 1,852 s
``sic_column_hs``   ``0dcf5e3``  ``SIGNOFF PASS sic_column_hs: 28 passed``, 2,256 s
``sic_column_t4``   ``0dcf5e3``  ``SIGNOFF PASS sic_column_t4: 28 passed``, 2,518 s
``sic_top``         ``0dcf5e3``  ``SIGNOFF PASS sic_top: 29 passed``, 4,998 s
``sic_top_eco``     ``0dcf5e3``  ``SIGNOFF PASS sic_top_eco: 30 passed``, 4,079 s
``sic_top_eco2``    ``0dcf5e3``  ``SIGNOFF PASS sic_top_eco2: 30 passed``, 1,612 s
``sic_top_hs``      ``0dcf5e3``  ``SIGNOFF PASS sic_top_hs: 29 passed``, 4,969 s
``sic_top_t4``      ``0dcf5e3``  ``SIGNOFF PASS sic_top_t4: 29 passed``, 5,660 s
==================  ===========  ===========================================================

==================  ============  ==========  =========  ===========  ==========  ==========
configuration       placed cells  power (mW)  IR drop    setup (ps)   hold (ps)   mutants
==================  ============  ==========  =========  ===========  ==========  ==========
``sic_column``            35,224        54.1      0.42%        +48.1        +8.3  28, 16
``sic_column_hs``         36,106        57.2      0.35%        +44.3        +9.1  28, 16
``sic_column_t4``         37,472        67.7      0.34%        +47.6        +7.5  28, 16
``sic_top``               30,978       467.2      1.16%        +47.3       +11.6  28, 20
``sic_top_eco``           30,978       467.4      1.16%        +47.3       +11.6  28, 20
``sic_top_eco2``          30,978       467.4      1.16%        +47.3       +11.6  28, 20
``sic_top_hs``            30,704       495.7      1.23%        +47.0       +10.5  28, 20
``sic_top_t4``            33,516       580.1      1.30%        +15.5       +11.7  29, 20
==================  ============  ==========  =========  ===========  ==========  ==========

The mutants are those caught of 30 and of the 20 control mutants. Every
figure equals that of the same layout's run in ``signoff-8`` or
``signoff-9`` but the tops' synthesized cells (the reference now holds the
mend), two more timed endpoints (the new register's), 150 to 670 um more
wire, power within 0.003 mW, and the standard top's mutants (27 of 30 in
``signoff-8``, before ``slot_restart``'s second part). The run of
``sic_top_eco2`` beside the three other tops was killed by the kernel for
want of memory (its sign-off process at 10 GB), after 12 checks had
passed, and passed when run again alone with 14 threads.

Own checks
----------

Every own check passes on the layouts that were signed off, in the same
checkouts (``make own-checks-base own-checks-eco own-checks-eco2``, ``make
own-checks-hs``, ``make own-checks-t4``):

===================  ============================================================
level                own checks
===================  ============================================================
standard             mutant proofs with their reach runs, scan shift of both
                     levels, SRAM clock slew (40.0 ps at a gate, TT), the routed
                     partition and the top's metal change proved equivalent,
                     floorplan check, channels (10.800 um), SLVT (7.2% and
                     13.5%), the cell breakdown (30,978 placed), pin budgets
                     with the 22 listed misses, flat timing (slow ``func``
                     +34.1 / +23.9 ps, fast +255.9 / +10.3 ps); both ECO
                     revisions: no cell disturbed (0.00% of 30,978), clock tree
                     unchanged, equivalence with the base's spare flop named,
                     scan shift, SLVT, the second revision's bench runs, flat
                     timing (slow ``func_eco`` +34.1 / +23.9 ps, fast hold
                     +10.3 ps)
speed grade          scan shift, SRAM clock slew (41.5 ps), equivalence of the
                     partition and of the metal change, floorplan check,
                     channels (11.232 um), SLVT (13.7% and 18.9%), flat timing
                     (slow ``func`` +37.3 / +23.5, fast +241.8 / +10.1 ps),
                     pin budgets with the 19 listed misses
derivative           SRAM clock slew (43.1 ps, 16 gates), the metal change
                     proved equivalent, pin budgets with no listed miss, flat
                     timing on sign-off's extraction (slow ``func`` +15.3 /
                     +26.8, fast +270.1 / +10.0 ps), scan shift, channels,
                     SLVT (6.3% and 19.9%), the cell breakdown (33,516 placed),
                     the model's cases, the derivative's bench, the contract
                     bench at T = 4 and the blend ring's bench
===================  ============================================================

CI (``.ci/run`` in a clean clone of ``a142fff`` with an empty HOME, beside
the speed grade's sign-off run) passed in 651 s.

Not run
-------

The release bars (``--release``) were not applied and the
hand-off views were not built on these layouts, and the bound on crosstalk
and the seed-3 review draws were not run again. CI ran on ``a142fff``;
the later commits change the partition's GDS rule, which CI does not
reach, and documents.
