handoff-12: hand-off views of every product on the signed-off layouts
=====================================================================

``make handoff`` ran in a clean checkout of ``dd15ec4`` with four threads
and an empty build folder for the hand-off, after the standard grade's
levels had been built there. It built the speed grade's and the
derivative's levels in that checkout from synthesis on, and wrote the
views of the three revisions, the speed grade and the derivative in 18
minutes. Every ``MANIFEST.txt`` names ``dd15ec4`` with no ``-dirty``.

Each level's final DEF in that checkout has the sha256 that its sign-off
run read (``signoff-11``, and ``signoff-12`` for the derivative), and each
GDS has the same content as the signed-off one once the dates in its
records are zeroed (``scripts/gds_digest.py``), so the views are those of
the signed-off layouts.

==========  ================  =====  ====================
folder      level             files  ``MANIFEST.txt``
==========  ================  =====  ====================
``base``    ``sic_column``    12     ``0f6506557cc362a1``
``base``    ``sic_top``       12     ``df1eca1055af8960``
``eco``     ``sic_column``    12     ``c3b4402aabd3ecae``
``eco``     ``sic_top``       12     ``ec6f94a351f393a8``
``eco2``    ``sic_column``    12     ``358c6d41222e5138``
``eco2``    ``sic_top``       12     ``700bf8dd1abb7ef9``
``hs``      ``sic_column``    12     ``119da0b3905b3db4``
``hs``      ``sic_top``       12     ``8ef990256b6140a1``
``t4``      ``sic_column``    12     ``6f733f4c8bf64932``
``t4``      ``sic_top``       12     ``6657da18e85529f1``
==========  ================  =====  ====================

Each folder holds twelve views beside its manifest, and the last column
is the first 16 digits of the manifest's sha256. The ECO revisions'
``sic_column`` folders link the base revision's files.

The speed grade's and the derivative's tops were repaired on sign-off's
extraction (``9_repair_rc.spef``), but their hand-off SPEF at every corner
is the layout tool's own extraction of the same database, as for the other
tops. The release bars were not applied.
