signoff-8: sign-off of the mended layouts
=========================================

The mends at contract violations and after ``hresetn`` change both levels'
RTL, so every configuration was laid out again (``runs/mends-layout-1.rst``)
and signed off again. Each grade was built in a checkout and build folder of
its own with four threads: the standard grade with both ECO revisions, the
speed grade and the derivative. ``signoff run CONFIG --record`` then ran in
the checkout of each configuration's grade, at the commits named below,
whose layout inputs are those of the layouts; the records of all of them are
in ``runs/signoff.csv``.

Two sign-off runs ran side by side at a time, a top beside a partition, to
fit the session. One run of ``sic_top_eco`` beside another top and a layout
was killed by the kernel for want of memory after 2,200 s, and the speed
grade's partition, run beside it, hit the router check's 30-minute time-out
(``ERROR routing ... openroad had not finished after 30 minutes``) and ended
in ``SIGNOFF FAIL`` on that check alone. The partition was run again and
passed; ``sic_top_eco`` was run again beside ``sic_top_hs``.

Verdicts
--------

==================  ===========  ==========================================================
configuration       checkout at  verdict
==================  ===========  ==========================================================
``sic_column``      ``a9ced83``  ``SIGNOFF PASS sic_column: 28 passed``
``sic_top``         ``a9ced83``  ``SIGNOFF PASS sic_top: 29 passed``
``sic_top_eco2``    ``1126874``  ``SIGNOFF PASS sic_top_eco2: 30 passed``
``sic_top_eco``     ``1126874``  killed for want of memory after 2,200 s; a second run
                                 at ``d3aa755`` passed every check up to DRC, which had
                                 not ended at this record's commit
``sic_column_hs``   ``a592462``  ``SIGNOFF PASS sic_column_hs: 28 passed`` (second run;
                                 the first, beside two others, ``SIGNOFF FAIL`` on the
                                 router check's time-out alone, 27 passed)
``sic_top_hs``      ``a592462``  ``FAIL electrical``, 11 of 13 items: four ``cx_data`` pins
                                 of HB1xp67 hold cells over the 320 ps slew limit (worst
                                 324.1 ps, ``hold23934``); every other check up to DRC
                                 passed, and DRC had not ended at this record's commit
``sic_column_t4``   ``a592462``  ``SIGNOFF PASS sic_column_t4: 28 passed``
``sic_top_t4``      ``d3aa755``  ``--only slack``: ``SIGNOFF FAIL``, setup -4.0 ps on
                                 ``u_dlpipe.stage1[105]`` to ``stage2[105]``; the whole
                                 run was not made
==================  ===========  ==========================================================

The checkouts' commits differ from the layouts' (``1ac4ce8``, and
``d3aa755`` for the derivative's top) in tests, documents and records only;
the layouts' stamps, which hash their inputs' content, held. Not applicable
in every passing run: antenna (the kit has none), rebuilt, faults and
record (``--record`` writes the figures instead of comparing them), with
frozen and levels where a configuration has none.

==================  ============  ==========  =========  ===========  ==========
configuration       placed cells  power (mW)  IR drop    setup (ps)   hold (ps)
==================  ============  ==========  =========  ===========  ==========
``sic_column``      35,224        54.1        0.42%      +48.1        +8.3
``sic_top``         30,978        467.2       1.16%      +47.3        +11.6
``sic_top_eco2``    30,978        467.4       1.16%      +47.3        +11.6
``sic_column_hs``   36,106        57.2        0.35%      +44.3        +9.1
``sic_column_t4``   37,472        67.7        0.34%      +47.6        +7.5
==================  ============  ==========  =========  ===========  ==========

A top's power includes its partitions, and its placed cells are its own.
The mutant draws: the partitions catch 28 of 30 and 16 of 20, the standard
top and the second ECO revision 27 of 30 and 20 of 20, with survivor 29 of
the top on the register that the mends added (``tb/README.rst``, Draws of
the mended RTL).

CI on ``d3aa755`` (``.ci/run`` in a clean clone with an empty HOME, beside
one partition's sign-off run) passed in 1,175 s, every job passing.

Own checks
----------

On the same layouts, with ``make`` taking the databases as built:

===================  ============================================================
grade                own checks
===================  ============================================================
standard             mutant proofs with their reach runs (``make mutant-proof``,
                     ``reset-window-proof``), scan shift of both levels, SRAM
                     clock slew (40.0 ps at a gate, TT), the routed partition
                     proved equivalent, floorplan check, channels (10.800 um),
                     SLVT (7.2% and 13.5%), the cell breakdown, pin budgets with
                     the 22 listed misses, flat timing (slow ``func`` +34.1 /
                     +23.9 ps, fast +255.9 / +10.3 ps); both ECO revisions: no
                     cell disturbed (0.00% of 30,978), clock tree unchanged,
                     equivalence, scan shift, SLVT, the second revision's 13
                     bench runs, flat timing (slow ``func_eco`` +34.1 / +23.9,
                     fast hold +10.3 ps); all pass
speed grade          scan shift, SRAM clock slew (41.5 ps), equivalence,
                     floorplan check, channels (11.232 um), SLVT (13.7% and
                     16.3%), flat timing (slow ``func`` +37.3 / +23.5, fast
                     +250.6 / +10.1 ps), pin budgets with the 19 listed misses;
                     all pass
derivative           SRAM clock slew (43.1 ps, 16 gates), pin budgets with no
                     listed miss, flat timing (slow ``func`` +17.4 / +27.1, fast
                     +255.9 / +10.0 ps), scan shift, channels, SLVT (6.3% and
                     24.1%), cell breakdown, the model's cases, the derivative's
                     bench, the contract bench at T = 4 and the blend ring's
                     lockstep bench (3,000,000 cycles, 0 mismatches); all pass
===================  ============================================================

Flat timing is the layout tool's timer on the final databases and
extractions, which reads the derivative's downlink hop +33.7 ps where
sign-off reads -4.0 ps (``runs/mends-layout-1.rst``).

What was not run
----------------

- The end of ``sic_top_hs``'s and of ``sic_top_eco``'s second runs (DRC),
  and ``sic_top_t4``'s whole run.
- ``--release`` on any configuration, and the hand-off views of the
  mended layouts.
- The bound on crosstalk (``make top-coupled-timing``) and the review draw
  of the mutants with ``--seed 3`` on the mended layouts and RTL.
- A second build of any level to show that the layouts repeat; the
  derivative's top's final stage was rebuilt once at the same settings and
  gave the same DEF size and summary.
