signoff-6: the released configurations signed off again at release 1.4
=========================================================================

The four-tap derivative's levels were signed off in one clean checkout of
``93500fa`` (run ``t4-signoff-2``). The six released configurations were
signed off in a second clean checkout of the same commit, the one in which
``release-1.4`` rebuilt every released level to GDS (their DEFs byte for
byte those of ``signoff-5``). Between them, all eight configurations of
the project ran ``signoff run`` and the own checks at ``93500fa`` from
clean checkouts, but not in one ``make signoff``: a single run of all
eight takes longer than one working session here, so it was split by
grade. None of these runs took ``--record``; each compared its figures with
``runs/signoff.csv``.

In the second checkout, serially under one lock:

- ``make -k signoff-column signoff-top signoff-column-hs TOOL_THREADS=4``
  (61 minutes, exit 0), then ``make -k own-checks-base own-checks-hs``
  (exit 0, beside the next sign-off run);
- ``signoff run`` on ``sic_top_hs`` and then ``sic_top_eco2`` (the
  recipes of ``signoff-top-hs`` and ``signoff-eco2``, called directly so
  that make would not run the partition's sign-off again). The first call on
  ``sic_top_eco2`` ended in ``SIGNOFF FAIL`` because it was made without
  ``make eco2-src eco2-synth``, which the make rule runs first: the
  revision's patched sources and netlist were missing (19 named files),
  and every check that reads them failed. The run was made again after
  ``make eco2-src eco2-synth``; the routed DEF was the same before and
  after (``d8d7faf5...``);
- ``make -k own-checks-eco`` and ``make -k own-checks-eco2`` (exit 0).

Verdicts
--------

::

    SIGNOFF PASS sic_column: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS sic_column_hs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sic_top_hs: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS sic_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Every record check passed (every figure within 2% of ``runs/signoff.csv``),
so the figures of ``signoff-4`` and ``signoff-5`` stand for the released
grades. Together with ``t4-signoff-2``'s two verdicts, seven of the eight
configurations are signed off at ``93500fa`` from clean checkouts.
``sic_top_eco`` is not: its run was stopped to leave the session's time to
``sic_top_eco2``; the revision's own checks passed. Its layout is byte
for byte that of ``signoff-5``, whose run passed it. One ``make signoff``
of all eight configurations in a single clean checkout is still to be run.

Own checks
----------

Standard grade (``own-checks-base``), all passing: the five proofs with
their reach runs, scan shift of both levels, the SRAM clock slew (43.2 ps
at a gate, TT), the partition's routed netlist proved equivalent, the
floorplan check, channels, SLVT shares, flat timing::

    FLAT TIMING PASS: corner slow, mode func: setup 40.4 ps, hold 25.2 ps
    FLAT TIMING PASS: corner slow, mode shift: setup 4927.3 ps, hold 25.3 ps
    FLAT TIMING PASS: corner fast, mode func: setup 257.5 ps, hold 4.2 ps
    FLAT TIMING PASS: corner fast, mode shift: setup 5271.8 ps, hold 10.1 ps
    PIN BUDGETS PASS: every group within 356.0 ps but the listed misses (16 groups)

Speed grade (``own-checks-hs``), all passing: scan shift, SRAM clock slew
(39.9 ps at a gate, TT), equivalence, floorplan check, channels, SLVT,
flat timing (slow func +31.8 / +24.2 ps, fast func +232.5 / +10.1 ps) and
the pin budgets within 316.5 ps but the listed misses (20 groups).

First ECO revision (``own-checks-eco``), all passing: no cell added,
removed, resized or moved (0.00% of 30,711 cells) and the clock tree
unchanged, the routed netlist proved equivalent, scan shift, SLVT 14.6%,
flat timing (slow ``func_eco`` +24.7 / +25.2 ps, fast +244.8 / +4.2 ps).
Second ECO revision (``own-checks-eco2``), all passing: its 13 bench runs
on the patched RTL, no cell disturbed against the first ECO revision and
the clock tree unchanged, the routed netlist proved equivalent, scan
shift, SLVT 14.6%, flat timing (slow ``func_eco`` +23.4 / +25.2 ps, fast
+243.7 / +4.2 ps).
