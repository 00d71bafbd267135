release-1.3: the release bars on the speed grade
================================================

In the clean checkout of ``signoff-5``, fast-forwarded to the commit of its
record (``b8228ca``), ``make release-hs`` ran ``signoff run --release`` on
``sic_column_hs`` and then ``sic_top_hs``, in 46.6 minutes, exit 0::

    PASS  goals        3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS sic_column_hs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS sic_top_hs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of the record matched ``signoff-5``. The standard grade was not
run again: its DEFs are byte for byte those of ``signoff-4`` and its GDS
files equal theirs but for their dates (``signoff-5``), so the release runs
of ``release-1.2`` stand for it. ``make handoff`` in the same checkout, at
the same commit and before these runs, built the views of all four
revisions; every ``MANIFEST.txt`` names ``b8228ca``.
