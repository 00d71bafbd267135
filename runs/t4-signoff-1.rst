t4-signoff-1: sign-off of the four-tap derivative in the team's build folder
============================================================================

Both levels of the derivative were signed off in the team's build folder,
not yet from a clean checkout. The partition is that of ``t4-route-1``,
built from the sources of ``00065dd``. The top is that of ``t4-top-2``,
built on that partition's routed views from the sources of ``ac73c21``,
but for the power grid stage's M7 mesh offset, which became a setting
after the build, with the value that it was built with as its default.
Each level had one whole ``signoff run ... --record``, the partition first,
under the machine's one-run-at-a-time lock.

Released layouts
----------------

Every setting that the derivative added to the standard stage scripts
defaults to the old behaviour. After the last of them, the released levels
were built again in the team's build folder by their own make targets and
their routed DEFs compared with those of ``signoff-5``:

==========================  ===================  ==========================
level                       DEF                  sha256 (first 16)
==========================  ===================  ==========================
``sic_column``              ``8_route.def``      ``f60548c646bcb239``, equal
``sic_column_hs``           ``8_route.def``      ``138da2a6840555f6``, equal
``sic_top``                 ``8_final.def``      ``6e6392f2816227eb``, equal
``sic_top_hs``              ``8_final.def``      ``35495073abc0d3cc``, equal
``sic_top_eco``             ``9_eco.def``        ``023e3a761f48c8f3``, equal
``sic_top_eco2``            ``10_eco2.def``      ``d8d7faf54370c383``, equal
==========================  ===================  ==========================

The partitions' routed netlists are equal too, and so are the synthesized
netlists of both grades' partitions and tops and of the second ECO
revision's top (``t4-synth-1``). The GDS files were not built again.

Partition
---------

``SIGNOFF PASS sic_column_t4: 28 passed``, with 16 figures written to
``runs/signoff.csv`` (commit ``9527349``). Excerpt in
``signoff/reports/sic_column_t4.txt``.

==============================  ==========  ========
figure                          value       goal
==============================  ==========  ========
placed cells                    37,401      37,500
power (typical, workload)       67.4 mW     72 mW
die area                        55,934 um2  58,000
setup slack, slow corner        +59.2 ps
hold slack, fast corner         +9.0 ps
IR drop                         0.31%       1%
latency, symbol                 10, 32,648  12, 32,652
mutants (all, control)          90%, 80%
coverage (lines, branches)      100%, 100%
==============================  ==========  ========

Top
---

``SIGNOFF FAIL sic_top_t4: 27 passed; failed: electrical, goals``, with 17
figures written to ``runs/signoff.csv``. Excerpt in
``signoff/reports/sic_top_t4.txt``::

    FAIL  electrical   7 of 13 items passed, 461 s
          fail slew/func/SS: 23 pins over; worst load_slew20425/A 0.3668 ns (at most 0.32), input15194/A 0.3664 ns (at most 0.32)
          fail slew/func/FF: 63 pins over; worst spare_mon_INVx1_11/A 0.3316 ns (at most 0.32), spare_mon_INVx1_20/A 0.3316 ns (at most 0.32)
    FAIL  goals        4 of 5 items passed, 0 s
          fail placed_cells: 34228 (at most 34000)

==============================  ==============  ========
figure                          value           goal
==============================  ==============  ========
placed cells, top's own         34,228          34,000
power, block (typical)          579.0 mW        610 mW
top's own cells                 39.5 mW: clock
                                4.5, registers
                                10.4, logic
                                24.6
setup slack, slow corner        +45.0 ps
hold slack, fast corner         +11.0 ps
IR drop                         1.37%           2%
clock slew, typical corner      55.2 ps         60 ps
die area                        528,063 um2     549,400
latency, symbol                 10, 32,648      12, 32,652
mutants (all, control)          93.3%, 100%
==============================  ==============  ========

The slow-corner slew misses are the south-edge port nets across the
middle channel, 195 um long with no room for a repeater, and sign-off's
extraction reads twice the standard top's capacitance on them (52.4 fF
on ``ahb_hwdata[4]`` against 23.0 fF). Trial builds afterwards
(``t4-top-3``) found that the nets carry no spacing rule: the stage script
gives the rule's spacing as pairs that the router rejects, so the wider
wire of the derivative's session never reached them either. The fast-corner misses are all on
the monitor spare group's single tie net of 336 loads. Both items and the
cell goal are listed in ``signoff/pending`` until the top is closed.

Own checks of the top (``make own-checks-top-t4``, run ``t4-top-2``): pin
budgets (worst ``cx_`` 316.2 ps of 356.0), scan shift, channels (11.664 um),
SLVT 26.0%, flat timing (slow ``func`` +35.8 / +25.1 ps, fast ``func``
+279.5 / +4.9 ps, ``shift`` passing at both), all passing.

Not run
-------

The derivative's GDS and hand-off views were not built from a clean
checkout, and no release run was made.
