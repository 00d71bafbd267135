signoff-7: one make signoff of all eight configurations
========================================================

Release 1.4 asks for one ``make signoff`` from a clean checkout that ends in
``SIGNOFF PASS`` on every configuration of the project, with every own
check passing. ``signoff-6`` and ``t4-signoff-2`` had covered seven of the
eight at ``93500fa`` in two checkouts. This run does it in one.

A clean clone of ``d488b7e`` beside the lock, with ``build/`` linked to an
empty folder and an empty ``HOME``, ran::

    make -k signoff TOOL_THREADS=4

serially under the project's sign-off lock. It took 258 minutes and ended
with exit 0. It built every level from the RTL to GDS and views, ran
``signoff run`` on each of the eight configurations without ``--record``
(each compared its figures with ``runs/signoff.csv``), and ran the own
checks of the standard grade, both ECO revisions, the speed grade and the
derivative. ``d488b7e`` differs from ``93500fa``, the commit of
``t4-signoff-2`` and ``signoff-6``, in documents and records only.

Verdicts
--------

::

    SIGNOFF PASS sic_column: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS sic_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS sic_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS sic_column_hs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sic_top_hs: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS sic_column_t4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sic_top_t4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every record check passed, so every recorded figure is within 2% of
``runs/signoff.csv``. The check lines of each run are in
``signoff/reports/``.

=================  ============  ===========  =========  ===========  ===========
configuration      placed cells  power (mW)   IR drop    setup (ps)   hold (ps)
=================  ============  ===========  =========  ===========  ===========
``sic_column``     35,160        53.7         0.41%      +46.0        +9.9
``sic_top``        30,711        463.9        1.15%      +68.0        +11.9
``sic_top_eco``    30,711        464.1        1.15%      +38.6        +11.9
``sic_top_eco2``   30,711        464.1        1.15%      +38.6        +11.9
``sic_column_hs``  35,850        56.2         0.43%      +39.4        +9.2
``sic_top_hs``     30,540        489.4        1.21%      +42.6        +11.7
``sic_column_t4``  37,401        67.4         0.31%      +59.2        +9.0
``sic_top_t4``     33,042        578.3        1.30%      +12.7        +10.9
=================  ============  ===========  =========  ===========  ===========

Figures from each run's ``report.json``: a top's power includes its
partitions, and its placed cells are its own.

Layouts
-------

Every DEF is byte for byte the one that ``signoff-5`` (released grades)
and ``t4-signoff-2`` (derivative) signed off, and every GDS equals those
runs' with the dates KLayout writes set aside (``scripts/gds_digest.py``)::

    sic_column/8_route.def        f60548c6...   GDS c75deac6...
    sic_top/8_final.def           6e6392f2...   GDS 865fd461...
    sic_top_eco/9_eco.def         023e3a76...   GDS 2a103e15...
    sic_top_eco2/10_eco2.def      d8d7faf5...   GDS 23f07429...
    sic_column_hs/8_route.def     138da2a6...   GDS 4182c1cb...
    sic_top_hs/8_final.def        35495073...   GDS f1028e57...
    sic_column_t4/8_route.def     27e635f5...   GDS 0bdf9f68...
    sic_top_t4/8_final.def        48e8f98f...   GDS ebe05da2...

So the release runs stand: ``release-1.2`` for the standard grade,
``release-1.3`` for the speed grade and ``release-1.4`` for the
derivative.

Own checks
----------

All passed, in the same run:

- standard grade: the partition's five proofs with their reach runs (the
  proofs of ``make seed3-proof`` came after ``d488b7e``), scan shift of
  both levels, the SRAM clock slew (43.2 ps at a gate, TT), the routed
  partition proved equivalent, the floorplan check, channels (11.232 um),
  SLVT (7.4% and 14.6%), the cell breakdown, the pin budgets with their 16
  listed misses, and flat timing::

      FLAT TIMING PASS: corner slow, mode func: setup 40.4 ps, hold 25.2 ps
      FLAT TIMING PASS: corner slow, mode shift: setup 4927.3 ps, hold 25.3 ps
      FLAT TIMING PASS: corner fast, mode func: setup 257.5 ps, hold 4.2 ps
      FLAT TIMING PASS: corner fast, mode shift: setup 5271.8 ps, hold 10.1 ps

- both ECO revisions: no cell disturbed (0.00% of 30,711) and the clock
  tree unchanged, equivalence, scan shift, SLVT 14.6%, the second
  revision's 13 bench runs, flat timing (slow ``func_eco`` +24.7 and
  +23.4 ps, fast hold +4.2 ps);
- speed grade: scan shift, SRAM clock slew (39.9 ps TT), equivalence,
  floorplan check, channels, SLVT, flat timing (slow ``func`` +31.8 /
  +24.2 ps, fast +232.5 / +10.1 ps), pin budgets within 316.5 ps but the
  20 listed misses;
- derivative: SRAM clock slew (42.6 ps TT, 16 gates), pin budgets within
  356.0 ps with no listed miss, flat timing (slow ``func`` +14.6 / +25.9 ps,
  fast +246.9 / +4.9 ps, shift +4,669.9 and +5,236.4 ps), scan shift,
  channels, SLVT, cell breakdown, the model's cases, the derivative's bench
  and the blend ring's lockstep bench (3,000,000 cycles, 0 mismatches).

What this run did not do
------------------------

It took no ``--record`` and no ``--release``: the record and the release
runs of every configuration stand, since the layouts are the same. It ran
no crosstalk analysis (``xtalk-bound-1`` was run on the same layouts
afterwards) and no review draw of the mutants.
