t4-hold-1: hold on the route stage's parasitics against the written extraction
=============================================================================

The standard partition's route stage repairs hold to +10 ps with its own
extraction, yet flat timing of the standard top reads +4.2 ps at the fast
corner on ``u_stage.square_lower_i[1]`` to ``u_stage.power[1]``, and
sign-off's timer +17.9 ps (``hold-flat-1``). We looked for the gap between
the flow's working parasitics and the extraction that the stage writes, on
the derivative's routed partition (``build/sic_column_t4``, both builds of
``t4-route-1``) and, for reference, on the standard one
(``build/sic_column``). Nothing was rebuilt for this run.

Three parasitics, one session
-----------------------------

Each database was loaded once with the route stage's session (corners SS
and FF, the partition's constraints read again after each load, clocks
propagated) and timed three times:

* ``selective``: extraction as the routed repair makes it (it adds
  ``-selective`` to its extraction options, so only nets near the worst
  slack or a limit are priced exactly);
* ``exact``: the same extraction with ``-exact``, as the route stage runs it
  before writing the SPEF;
* ``spef``: ``read_spef`` of the written ``8_route.spef``.

=============================================  =========  =========  =========
figure (ps)                                    selective  exact      spef
=============================================  =========  =========  =========
derivative, first build, worst hold end        +10.21     +10.09     +10.09
derivative, first build, worst setup end       +40.48     +45.24     +45.24
derivative, first build,                       +25.57     +25.34     +25.34
``square_lower_i[1]`` to ``power[1]``, hold
derivative, second build, worst hold end       +10.09     +10.03     +10.03
derivative, second build, worst setup end      +47.71     +52.56     +52.56
derivative, second build,                      +23.36     +23.16     +23.16
``square_lower_i[1]`` to ``power[1]``, hold
standard, worst hold end                       +9.85      +10.11     +10.11
standard, ``square_lower_i[1]`` to             +19.85     +19.64     +19.64
``power[1]``, hold
=============================================  =========  =========  =========

The repair's parasitics and the written extraction agree on hold within
0.3 ps on both partitions, and the written SPEF reads exactly as the
stage's own exact extraction. The selective extraction is a few ps
pessimistic for setup. Repairing hold again after reading the written SPEF
would therefore change nothing, and the route stage was left as it is.

Where the +4.2 ps comes from
----------------------------

The same path in the layout tool's timer reads +19.6 ps on the standard
partition alone, both from the database and from the routed netlist with
its SPEF, and +4.2 ps in flat timing of the top with the same SPEF read
under each instance. The inputs of the full adder on the path are the same
in both analyses, and so is the delay calculation of its arc::

    alone  QN ^ 144.2   CI ^ 144.4 (slew 20.9)   SN v 152.9 (+8.6, slew 11.6)   slack 19.6
    flat   QN ^ 319.9   CI ^ 320.1 (slew 20.9)   SN v 313.5 (-6.6, slew  9.3)   slack  4.2
    report_dcalc CI ^ -> SN v, both sessions: input slew 23.38, Ceff 0.84 fF, delay 9.39

In flat timing the adder's falling sum arrives before its inputs rise, on
the ``B`` input too (-5.3 ps from ``square_lower_q[1]``), though the arc's
own delay is positive. The flat figure is therefore the timer's arrival at
that pin, not the path through the adder, and the partition's parasitics
play no part in it. Sign-off's own timer and extraction read the path at
+17.9 ps.

Sign-off on the derivative
--------------------------

Sign-off's own extraction and timer read the two routed builds of the
derivative's partition (``t4-route-1``) at +9.2 and +9.0 ps of hold at the
fast corner, about 1 ps under the flow's +10.1 and +10.0 ps. Their worst
ends are input port paths (``bs_data[104]`` to ``u_stage.basis[51][8]``,
then ``bs_data[9]`` to ``u_stage.basis[36][9]``, each through its port
buffer), whose figures rest on the port's minimum delay and the clock at
the mean register. The route stage's margin of 10 ps leaves sign-off's
figure positive on the partition.

Not settled
-----------

* Why the flat session gives the sum pin an arrival earlier than any of
  its inputs was not found. The flat check's hold figure on this path
  should be read with that in mind until it is.
* The gap of about 1 ps on the port paths between the flow's timer and
  sign-off's was not traced further.
