column-place-2
==============

Two changes after ``column-place-1``, at commit 8693219: the supply grid now
goes in before the pins, and the scan chains end near the scan pins.
``make column-ci`` passed, and ``make column-ir`` gave the drop estimate.

The first drop estimate showed 6.4 mV (1.0%) on VSS in the bottom row,
under the ``rx_`` pins, against 1.2 mV on VDD. pdngen had dropped 18 of the
50 VSS straps on M5 where they met an M5 pin on the south edge, so the bottom
ground rail was fed from far away. With the grid laid first, the pins take
the free M5 tracks beside the straps and every strap stays.

The chains used to end at the far end of their half of the partition, up to
130 um from the scan pins, which lengthens the partition's ``scan_out`` arcs
that the top times in mode func. Each chain now winds out through the flops
farther from the pin edge and back through the nearer ones, and its last flop
stands about 45 um from the pins.

==============================  ==============  ==============
figure                          column-place-1  column-place-2
==============================  ==============  ==============
VSS straps on M5                32 of 50        50 of 50
drop estimate, VDD              0.20%           0.20%
drop estimate, VSS              1.01%           0.21%
scan_out arrival (func)         not measured    183 ps
worst setup slack               +16.5 ps        +13.2 ps
worst hold slack                -3.9 ps         -4.3 ps
utilization, placed             51.70%          51.59%
==============================  ==============  ==============

The estimate (``build/sic_column/reports/ir_drop.txt``)::

    VDD worst 1.25 mV (0.20%), at the clock gate 24.42 mV
    VSS worst 1.35 mV (0.21%), at the clock gate 24.33 mV

It feeds the grid at its M6 straps, at the slow corner (0.63 V), with every
net toggling 0.2 times a cycle and the SRAMs drawing their Liberty power, 53
mW in all. The clock gate still drives every gated clock pin itself before
the clock tree, so its drop is left out of the worst figure. The sign-off
drop, at the typical corner with the workload's activity, is not run yet.

The closest setup paths are now in apply and update, each with about 13 to
16 ps in hand::

    13.2  u_apply.qi_low[10]         -> u_apply.product_q[31]
    15.7  u_apply.operand_b[25]      -> u_apply.iq_high[22]
    15.8  u_update.fetch_basis[25]   -> u_update.sq_bq_high[20]

After this run, ``signoff run signoff/sic_column.toml --only
rtl,equiv,structure`` passed on the synthesized netlist (run
``column-logic-1``), comparing with scan_en at 0 and without the scan
outputs. Its rtl check is not a full proof: 797 of 26,982 compare points,
``u_apply.ii_high`` among them, rest on 20,000 random cycles.

Not checked: the clock tree, hold repair, routing, the fast corner.
