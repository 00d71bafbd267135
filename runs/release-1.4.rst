release-1.4: the release bars on the four-tap derivative
=========================================================

In the clean checkout of ``t4-signoff-2``, fast-forwarded to the commit of
its record (``8e042aa``), ``make release-t4`` ran ``signoff run --release``
on ``sic_column_t4`` and then ``sic_top_t4``, in 60 minutes, exit
0::

    PASS  goals        3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS sic_column_t4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS sic_top_t4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of the record matched ``t4-signoff-2``. The top's DRC took
38 minutes of its run.

``make handoff-t4`` in the same checkout, at the same commit, while the
partition's release run was at work, built the views of both levels of the
derivative; both ``MANIFEST.txt`` files name ``8e042aa``.

The released grades
-------------------

The derivative's changes to the standard stage scripts are settings whose
defaults keep the released layouts. A second fresh clone, of ``93500fa``,
built every released level to GDS (``make -k column-gds top-gds eco-gds
eco2-gds hs-column-gds hs-top-gds`` and, after a first call that had left
out the partition's views, ``make -k column-views top-gds eco-gds eco2-gds``;
``TOOL_THREADS=4``), without sign-off. Its DEFs are byte for byte those of
``signoff-5``, and its GDS files equal theirs once the dates that KLayout
writes are set aside (``scripts/gds_digest.py``)::

    sic_column/8_route.def          sha256  f60548c646bcb239...  same as signoff-5
    sic_column/sic_column.gds       digest  c75deac6253c79fa...  same as signoff-5
    sic_top/8_final.def             sha256  6e6392f2816227eb...  same as signoff-5
    sic_top/sic_top.gds             digest  865fd461496d9cc1...  same as signoff-5
    sic_top_eco/9_eco.def           sha256  023e3a761f48c8f3...  same as signoff-5
    sic_top_eco/sic_top_eco.gds     digest  2a103e159b6ba99f...  same as signoff-5
    sic_top_eco2/10_eco2.def        sha256  d8d7faf54370c383...  same as signoff-5
    sic_top_eco2/sic_top_eco2.gds   digest  23f074297aba6b79...  same as signoff-5
    sic_column_hs/8_route.def       sha256  138da2a6840555f6...  same as signoff-5
    sic_column_hs/sic_column.gds    digest  4182c1cb40ed8580...  same as the team's build of release 1.3
    sic_top_hs/8_final.def          sha256  35495073abc0d3cc...  same as signoff-5
    sic_top_hs/sic_top.gds          digest  f1028e570a39d545...  same as the team's build of release 1.3

``signoff-5`` recorded no GDS digest of the speed grade; its two GDS files
are compared with those of the team's build folder, written from the same
DEFs on the day of ``release-1.3``. The release runs of ``release-1.2``
(standard grade) and ``release-1.3`` (speed grade) therefore stand, and
their figures are those of ``signoff-4`` and ``signoff-5``.
