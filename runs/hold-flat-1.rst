hold-flat-1: hold inside the partition, flat against alone
==========================================================

Flat timing of release 1.1 reads the partition's worst hold end at +1.7 ps
at the fast corner and +3.1 ps at the slow one, on the same path in all eight
instances (``u_stage.square_lower_i[1]`` to ``u_stage.power[1]``, through
the sum output of one full adder). Sign-off of ``sic_column`` alone reads
+8.3 ps as its worst hold end, on an input port path. We first suspected
the clock that the top delivers at the partition's ``core_clk`` pin, since
the partition's constraints drive that port with a ``BUFx4`` and the top's
tree does not. This run compares the path in both analyses on the build of
release 1.1 (the partition's ``8_route`` database and extraction, the top's
``8_final``). Nothing was rebuilt for it.

Clock at the partition pin
--------------------------

=====================================  ===================  ===================
figure                                 fast                 slow
=====================================  ===================  ===================
slew at ``core_clk``, partition alone  18.2 to 20.1 ps      33.5 to 37.3 ps
slew at ``u_column*/core_clk``, flat   22.3 to 31.5 ps      31.7 to 50.9 ps
partition root buffer, alone           19.3 / 22.4 ps       32.4 / 37.9 ps
partition root buffer, flat (col. 5)   24.9 / 29.3 ps       39.4 / 45.8 ps
=====================================  ===================  ===================

The root buffer figures are launch and capture delays. The two inner pairs of
columns (1 and 5, then 2 and 6) see the slowest edges, because one leaf
buffer of the top drives columns 1 and 5.

The path itself
---------------

Launch and capture diverge at the partition's root buffer
(``clkbuf_0_core_clk``), so everything up to its output is common and comes
back as reconvergence credit. A slower edge at the pin makes that buffer
slower on both sides and changes nothing that hold sees. At the fast
corner::

    alone  launch 112.0  capture 125.9  credit  -4.3  slack 1.7
    flat   launch 262.6  capture 297.0  credit -24.7  slack 1.7

From the root buffer's output to the two flops, the clock takes 87.3 ps
(launch) and 97.0 ps (capture) in both analyses, and the data arrive 20.9 ps
after the launch edge in both. At the slow corner both read +3.1 ps.

The difference lies between the timers. Sign-off's own timer, on its own
extraction of the same layout (``signoff run --only timing``), reads this
path at +17.9 ps at the fast corner and +27.7 ps at the slow one. The
layout tool's timer, which the flow and the flat check use, reads +1.7 and
+3.1 ps, both on the flow's extraction and on sign-off's (+1.9 ps at the
fast corner). Most of the gap is the full adder's sum arc, which the layout
tool times at -8.2 ps from a rising input to a falling output.

Outcome
-------

The constraints of the partition were left as they are. The clock at the
partition pin does not change hold inside the partition, so a driver, a
transition or a latency on ``core_clk`` in its constraints would change
no figure above. The flat check and the partition alone agree to 0.1 ps
in the same timer.

Not settled
-----------

* The flow repairs hold after routing with 10 ps in hand and logs a hold
  slack of +10.1 ps for the partition, on the repair's own working
  parasitics. A later session on the written extraction reads this end at
  +1.7 ps, with one corner loaded and with both. Why the repair's figure
  differs was not found in this run. Until that is known, the 10 ps hold
  margin does not cover the flat figure.
* No flow stage was rerun, so no figure after a change is given.
