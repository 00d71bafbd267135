release-1.2: the release bars on every configuration
====================================================

Right after ``signoff-4``, in the same clean checkout of ``7b42f38`` and its
build folder, ``make release`` ran ``signoff run --release`` on
``sic_column``, ``sic_top``, ``sic_top_eco`` and ``sic_top_eco2`` in turn, in
96.7 minutes, and ended with exit 0. A release run is a whole run in which
nothing may be open, and its record check compares every figure with
``runs/signoff.csv`` as ``signoff-4`` wrote it::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sic_column: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       7 of 7 items passed, 123 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sic_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  frozen       6 of 6 items passed, 123 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sic_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Every goal of release 1.2 passed, and every figure repeated its recorded
value within the record's tolerance, so the release runs give the figures of
``signoff-4`` (README and ``runs/signoff-4.rst``). ``signoff/pending`` does
not exist: nothing is open.

Not applicable, with sign-off's reasons: antenna (the kit has no antenna
rules), rebuilt (no committed view is compared with a rebuilt one), faults
(no project fault is listed), frozen at the two base configurations (they
freeze nothing) and levels at the partition (it holds no hardened block).
DRC ran on the windows that sign-off draws, as in ``signoff-4``.

Hand-off views
--------------

``make handoff`` then ran in the same checkout and build folder and ended
with exit 0: ``handoff/base``, ``handoff/eco`` and ``handoff/eco2``, each
with ``sic_column`` (linked to the base's files in the two ECO revisions)
and ``sic_top``, every folder with its ``MANIFEST.txt``. The manifests name
the commit as ``7b42f38-dirty``, since the record run had rewritten
``runs/signoff.csv`` in that checkout; the file was committed afterwards
as the run wrote it. Nothing under ``handoff/`` is committed.
