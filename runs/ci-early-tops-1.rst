ci-early-tops-1: CI with early sign-off on every top
====================================================

CI is meant to run ``signoff run --early`` on every level, on the placed
database or else on the level's synthesized netlist. Until ``83bbcef`` it
did so for the three partitions and for the standard top, whose netlist
also served the ECO revision's constraints. The speed grade's top and the
four-tap derivative's top got only lock, design and bench, and the second
ECO revision's patched top only design and bench. None of them was
synthesized in CI, so ``sdc``, ``constrained`` and ``exceptions`` never ran
on ``constraints/sic_top_hs.sdc`` (the grade's 904.22 ps ``core_clk``, its
budgets and crossing bounds) or on the derivative's patched spine between
two whole sign-offs.

What changed
------------

Each of these tops is now synthesized on the views of its placed partition,
as the standard top is, and given early sign-off on that netlist.
``make hs-top-ci`` and ``make t4-top-ci`` write the placed partition's views,
synthesize the top and run the early sign-off. The second ECO revision's
patched top is synthesized by ``make eco2-synth`` on the standard
partition's placed views.

CI ran every step in turn, and these steps would have lengthened it, so
``.ci/run`` now runs five jobs side by side, each in build folders and
stamps of its own, with its log under ``build/ci/``:

===============  =========================================================
job              what it runs
===============  =========================================================
``tests``        ``make -j4 test``
``sources``      lock, design, bench, coverage and mutants of ``sic_top``
``standard``     ``make column-ci``, the top's synthesis and early sign-off,
                 the ECO revision's early sign-off on the same netlist,
                 design and bench of ``sic_top_eco2``, its patched top's
                 synthesis and early sign-off
``speed_grade``  lock, design and bench of ``sic_top_hs``,
                 ``make hs-column-ci``, ``make hs-top-ci``
``derivative``   ``make t4-src``, the derivative's model cases, blend ring
                 and benches, lock, design and bench of ``sic_top_t4``,
                 ``make t4-column-ci``, ``make t4-top-ci``
===============  =========================================================

The second ECO revision's patched sources are made before the jobs start,
since the tests and the standard job both read them. The standard job
takes them as they stand (``make -o``), so only the tests evaluate their
stamp. The derivative's patched sources are read by its own job alone. CI
fails when any job fails, and prints every log and verdict at the end.

The tests' proofs stop at 300 s of wall clock. A first trial in a working
build, with all five jobs at the same priority, lost
``reciprocal-reset-proof`` to that limit (``DONE (TIMEOUT, rc=8)`` after
5:01, where it takes about a minute alone), and ``stage_count_reach`` took
12.8 minutes against 8.6 in a serial run. Every job but the tests now runs
at nice 10.

Coverage of early sign-off
--------------------------

=================  ===================  ================================================
level              before               now
=================  ===================  ================================================
``sic_column``     placed DEF           placed DEF
``sic_column_hs``  placed DEF           placed DEF
``sic_column_t4``  placed DEF           placed DEF
``sic_top``        its netlist          its netlist
``sic_top_eco``    standard netlist     standard netlist
``sic_top_eco2``   not run              its patched top's netlist
``sic_top_hs``     not run              its netlist, synthesized with its own constraints
``sic_top_t4``     not run              its netlist, from the patched RTL
=================  ===================  ================================================

Runs
----

Both runs were made at ``83bbcef`` (the tree was measured under its draft
commit ``b8b3fb5``, whose tree is the same), in a clean clone beside the
lock with ``build/`` linked to an empty folder, as CI runs::

    taskset -c 0-7 env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=$(mktemp -d) bash .ci/run

``taskset`` held it to 8 of the machine's 15 cores. Other work shared the
machine in both runs. The second run is the one that counts.

===============  ========================  ========================
job              first run (load 18-44)    second run (load 12-39)
===============  ========================  ========================
``tests``        pass, 15:42               pass, 12:19
``sources``      pass, 28:26               pass, 19:04
``standard``     pass, 25:32               pass, 17:10
``speed_grade``  pass, 22:03               pass, 14:14
``derivative``   pass, 27:06               pass, 18:28
whole run        28:26, exit 0             19:04, exit 0
CPU time         126.5 core-minutes        133.0 core-minutes
===============  ========================  ========================

The load is the machine's one-minute load average, sampled every 20 s,
with CI's own work in it. The machine's used memory peaked at
34.8 GB in the second run, other work included.

The new steps of the second run and their verdicts:

=================================  ========  ==========================================================
step                               time      early sign-off
=================================  ========  ==========================================================
speed grade's top                  3:01      lock 3, sdc 21, constrained 19, exceptions 3 of 3 passed
four-tap derivative's top          0:55      lock 3, sdc 21, constrained 19, exceptions 3 of 3 passed
second ECO revision's patched top  1:18      lock 2, sdc 21, constrained 19, exceptions 3 of 3 passed
=================================  ========  ==========================================================

Each ended in ``SIGNOFF PARTIAL`` with ``placement`` not applicable, which
is the best verdict of an early run on a netlist::

    figures: timed_endpoints=20877 exceptions=13 excepted_endpoints=1622 max_delays_ns=13.404
    SIGNOFF PARTIAL sic_top_hs (not signed off): 4 passed; not applicable: placement; ...
    figures: timed_endpoints=20941 exceptions=11 excepted_endpoints=1542 max_delays_ns=13.517
    SIGNOFF PARTIAL sic_top_t4 (not signed off): 4 passed; not applicable: placement; ...
    figures: timed_endpoints=20893 exceptions=11 excepted_endpoints=1542 max_delays_ns=13.517
    SIGNOFF PARTIAL sic_top_eco2 (not signed off): 4 passed; not applicable: placement; ...

Synthesis estimates of the new netlists, from the working build of the
first trial on the same inputs:
``sic_top_hs`` 14,902 cells, 904 ps met with 1 ps to spare; ``sic_top_t4``
15,027 cells, 1,017 ps missed by 11 ps; ``sic_top_eco2`` 14,902 cells,
1,017 ps missed by 2 ps. The standard top's is 14,870 cells, missed by
3 ps. These are estimates before placement, and CI does not judge them.

What was not run or measured
----------------------------

- The time on the CI machine's 15 cores, and on a machine with no other
  work, was not measured. The old serial CI was not timed again here
  either: a serial run of it was cut short after ``make test``, which took
  11:36.
- The tops are not placed in CI, so no taps are judged at a top, and the
  early runs use partition views written from the placed partition before
  its clock tree, not the routed views of a whole sign-off.
- The ECO revision still has no netlist of its own, since it changes no
  function. Its constraints run on the standard netlist as before.
- No fault was planted to see a new step fail. A job that fails was seen
  to fail CI only with stand-in jobs in a copy of ``.ci/run``'s job loop.
