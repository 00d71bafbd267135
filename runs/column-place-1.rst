column-place-1
==============

First placement of the committed partition RTL, at commit 15b2446, from
synthesis through detailed placement with ideal clocks at the slow corner.
``make column-ci`` ran the flow, the equivalence proof, the floorplan check
and signoff's early checks, and all passed.

The run before it, ``column-place-0``, used the partition RTL from the working
tree before its first commit, with a 12% allowance for what placement adds to
the swapped cells. Placement added only 6.3% (taps 64 um2, the rest repair),
and the partition came out at 51.2%. The allowance is now 7%.

============================  ===============  ===============
figure                        column-place-0   column-place-1
============================  ===============  ===============
growth allowance              12%              7%
outline (um)                  273.0 x 170.6    269.6 x 170.6
utilization, placed           51.16%           51.70%
cells (without taps)          44,255           44,209
worst setup slack             0 or better      +16.5 ps
worst hold slack              -8.9 ps          -3.9 ps
============================  ===============  ===============

Synthesis gave 41,207 cells, 8,394 of them flops, and 5,977 um2 of
standard cells. About 8,000 of the cells are inverters beside the flops: the
kit's flops without scan have only a QN output, and synthesis keeps each
register's polarity for the equivalence proof. The partition is 1.6 times
the 27,000 cells that the plan estimated, within the ceiling of 54,000.

Timing at placement, ideal clocks, 30 ps uncertainty and 5% derates::

    wns max 0.00
    tns max 0.00
    worst slack min -3.91

=======  ====================================  ====================================  =====
slack    from                                  to                                    cells
=======  ====================================  ====================================  =====
16.5 ps  u_stage.u_reciprocal.remainder[1][0]  u_stage.u_reciprocal.remainder[2][8]  21
27.6 ps  u_stage.square_lower_q[0]             u_stage.power[23]                     27
30.0 ps  u_stage.square_lower_i[13]            u_stage.power[30]                     21
=======  ====================================  ====================================  =====

The closest paths are a radix-4 step of the stage's reciprocal and the sum of
squares of the basis power, both inside ``u_stage``. Repair inserted 45
buffers and resized 49 cells. SLVT cells are 6.6% of the total.

The floorplan check passed::

    pass  utilization 51.70% (cells 6929 um2, macros 16854 um2, core 45999 um2), target 52% +- 1.5
    pass  scan: 2 chains of 4197, 4197 flops cover 8394 of 8394 flops (0 listed out)

The placed netlist, with scan flops and chains and scan_en held at 0, was
proved equal to the RTL in mode replace. The reference holds x where
``u_stage`` reads ``weight`` and ``exponent`` past their six windows, so
the job runs with ``golden_x: dont_care``, and the proof says nothing there.
Early sign-off on the placed DEF: SIGNOFF PARTIAL with lock, placement (taps),
exceptions, constrained and sdc passing in both modes.

Not checked in this run: the clock tree and hold repair, routing and its
overflow, the static IR drop of the grid, and timing at the fast corner.
