release-1.0: the release bars on every configuration
====================================================

Right after ``signoff-2``, in the same clean checkout of ``967f7eb`` and its
build folder, ``make release`` ran ``signoff run --release`` on
``sic_column``, ``sic_top`` and ``sic_top_eco`` in turn, in 85.6 minutes. A
release run is a whole run in which nothing may be open, and its record check
compares every figure with ``runs/signoff.csv`` as ``signoff-2`` wrote it::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sic_column: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       7 of 7 items passed, 188 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sic_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every figure repeated its recorded value within the record's tolerance, so
the release runs give the same figures as ``signoff-2`` (README and
``runs/signoff-2.rst``). ``signoff/pending`` does not exist: nothing is open.

Not applicable, with sign-off's reasons: antenna (the kit has no antenna
rules), rebuilt (no committed view is compared with a rebuilt one), faults
(no project fault is listed), frozen at the two base configurations (they
freeze nothing) and levels at the partition (it holds no hardened block).
DRC ran on the windows that sign-off draws, as in ``signoff-2``.
