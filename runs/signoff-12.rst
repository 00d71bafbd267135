signoff-12: the derivative's top with its south pins spread
===========================================================

The derivative's top was the one configuration that ``signoff-11`` left
open: its input port nets across the south row's middle channel read up
to 334.2 ps of slew at their buffers (limit 320 ps), and the repair
stage's slew gate stopped its layout. From ``dd15ec4`` the derivative's
south pins are spread over 56 um of the south edge on M7, clear of the
mesh's straps, and their nets keep the port rule, so most of them run
straight up on M7 over the partitions beside the channel. The cause, the
trial builds and the kept settings are in ``runs/t4-pins-1.rst``.

Layout
------

The top was built from its floorplan in a clean checkout of ``dd15ec4``
with four threads, on the partition's routed views of ``signoff-11``; a
second build gave byte-identical DEFs and netlist. The repair stage found
nothing to mend on sign-off's extraction (+15.5 ps of setup, +12.0 ps of
hold), and the worst input buffer behind a south pin reads 166.8 ps. The
top places 32,985 of its own cells (33,065 in ``signoff-11``).

Verdicts
--------

``signoff run --record`` ran in that checkout, the partition with ten
threads and then the top with eight. The first run of the top failed one
check alone, since that checkout held no run of the partition's own::

    FAIL  levels       0 of 1 items passed, 0 s
            fail sic_column: no run of its own has judged this GDS; see 'signoff help levels'

The partition was signed off again there (its GDS and every input its run
reads are those of ``signoff-11``), and the top's second run followed:

::

    SIGNOFF PASS sic_column_t4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sic_top_t4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================  ========  ==========  =========  ======  =================  ===========
configuration      cells     power       IR drop    setup   hold               mutants
=================  ========  ==========  =========  ======  =================  ===========
``sic_column_t4``  37,357    67.8 mW     0.32%      +57.2   +6.9 ps            28, 16
``sic_top_t4``     32,985    581.6 mW    1.30%      +16.1   +12.0 ps           29, 20
=================  ========  ==========  =========  ======  =================  ===========

The top's run counts 15,032 synthesized cells and 1,506,027 um of wire.
The first run's power (39.4 mW) and IR drop (0.60%) were read without the
partition's run and do not stand.

Other configurations
--------------------

The later commits up to ``dd15ec4`` touch the stage scripts that every top
runs, so the standard top, both ECO revisions and the speed grade's top
were built again at ``dd15ec4`` from their floorplans. Each final DEF is
byte-identical to the one that its ``signoff-11`` run read (by the sha256
in that run's report), and so is every other input that those runs and
the partitions' runs read. Their verdicts of ``signoff-11`` therefore
stand at ``dd15ec4``.

Own checks
----------

On the derivative's top (``make own-checks-top-t4``): the final netlist
proved equivalent to the RTL, scan shift through chains 16 and 17,
channels (11.232 um), SLVT 21.7% (7,153 of 32,985), the cell breakdown,
pin budgets with every group within 356.0 ps and no list, and flat timing
(slow ``func`` +25.6 ps of setup, fast +248.2 / +10.2 ps). All pass.

CI (``.ci/run`` in a clean clone of ``dd15ec4`` with an empty HOME, beside
the partition's sign-off run) passed in 19 minutes.

Crosstalk bound
---------------

Flat timing with the data nets' coupling capacitances taken twice for
late delays and not at all for early ones (``make top-coupled-timing`` and
its grade variants, not an own check) on the signed-off layouts:

==============  =================  =================  =====================================
top             setup, slow (ps)   hold, fast (ps)    worst paths
==============  =================  =================  =====================================
standard        -162.6             -20.6              basis broadcast to ``u_column0``;
                                                      ``dl_in`` into stage 1
speed grade     -331.0             -37.7              receive broadcast to ``u_column7``;
                                                      ``dl_in`` into stage 1
derivative      -433.2             -23.0              downlink stage 1 to stage 2;
                                                      ``dl_in`` into stage 1
==============  =================  =================  =====================================

Not run
-------

The release bars (``--release``) were not applied and the seed-3 review
draws were not run again. The hand-off views of these layouts were built
afterwards (``runs/handoff-12.rst``).
