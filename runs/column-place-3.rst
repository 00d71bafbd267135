column-place-3
==============

Synthesis now turns every register enable of 16 bits or more into an
``ICGx2_ASAP7_75t_L`` clock gate, at commit 13dbeb9. ``make column-ci``
passed: the flow to detailed placement, the equivalence proof, the
floorplan check and early sign-off.

The gates replace the enable multiplexers in front of 8,394 flops, so the
cell count falls by almost a quarter while the clock is still met at
synthesis::

    [FLOW-040] 31652 cells, 8394 of them registers, area 21726.7; the clock
    of 1017 ps is met with 1 ps to spare

Synthesis ties the test enable (SE) of the gates it infers low. The scan
swap now finds every clock gate by its cell and moves SE to the net of
``test_mode``, as on the RTL's own gate in ``u_update``, so that gated
registers shift in mode ``shift`` (``scan_swap.txt``: 416 gates moved). The
equivalence job takes the synthesis hints, which ask for ``clock_gates:
as_enables``, and holds ``test_mode`` at 0 beside ``scan_en``; sign-off's
``[[inserted]]`` entry holds both as well.

====================  ===============  ===============
figure                column-place-2   column-place-3
====================  ===============  ===============
synthesized cells     41,207           31,652
clock gates           1                417
outline (um)          269.568 x        263.952 x
                      170.640          168.480
utilization, placed   51.59%           51.55%
cells, placed         43,802           33,842
worst setup slack     +13.2 ps         +5.7 ps
worst hold slack      -4.3 ps          -8.2 ps
====================  ===============  ===============

Utilization stayed within 52% +- 1.5, and the floorplan script derived the
smaller outline from the measured area by the same rule as before. Timing
is with ideal clocks at the slow corner, before hold repair.

Not checked in this run: the clock tree behind 417 gates, routing, the fast
corner.
