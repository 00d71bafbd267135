column-route-1
==============

First routed partition, from the clock-gated netlist of ``column-place-3``
through the clock tree, global and detailed routing, fill, GDS and views.
Four things were found and changed on the way; the last two came from
``signoff run signoff/sic_column.toml --only timing`` on the routed DEF and
were mended in ``column-route-2``.

SRAM branch not early
---------------------

The SRAM clock pins were taken off the register tree and first hung on a
branch of four buffer levels (root, trunk, one buffer for each half of the
row, a leaf per SRAM). The leaves drive 87 um of wire up the channels into
25 fF pins: on plain wires that gave a slew of 314 ps at the SRAM, and on
wires three times as wide 75 ps. Even so the branch was hardly early::

    SS flops' mean 220.9 ps
    SS u_cbank.g_slot[1].g_tap[0].u_sram.u_ram/clk  207.1 ps, -13.8 ps from the mean
    FF u_cbank.g_slot[0].g_tap[0].u_sram.u_ram/clk  138.6 ps, +5.0 ps from the mean

Dropping the half-row level, so that one BUFx24 trunk drives all twelve
leaves over a wide wire, put the SRAMs 43 to 50 ps ahead at the slow corner
and 16 to 23 ps at the fast one, on placement estimates. The routed DEF later
showed every segment of these nets as ``TAPER``: the router had built them
at the normal width, and the rule was dropped in ``column-route-2``.

Global route overflow
---------------------

With the wide wires on M4 to M6 the global router could not fit six of the
leaves at the channel mouths and dropped their rule (GRT-0273). With the
rule on M5 and M6 only, 4 to 12 gcell edges in the middle of the logic band,
where ``u_cbank`` gathers the read data of the twelve SRAMs, stayed one track
over the derated capacity, whatever the layer adjustment (0.15 to 0.25)::

    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

Placement aiming at 85% of the tracks left four; aiming at 70%
(``-routability_target_rc_metric 0.7``) left none::

    Total          4178070        843576           20.19%             0 /  0 /  0

Routed timing without wires
---------------------------

The first detailed route reported hold at -15.2 ps. ``extract_parasitics``
alone does not hand its result to the timer (LPN-0014), so those figures had
no wire at all, and the port delays were referenced to a register chosen on
unloaded clock nets. The route stage now extracts with ``-for_timing``,
reads the constraints again, and repairs on the extracted wires before fill.
The final figures come from the written SPEF, which the views read as well.

Sign-off timing: two failures
-----------------------------

::

    FAIL  parasitics   0 of 3 items passed
            fail SS: 14 of 43021 loaded nets have no or partial parasitics (unrouted or open?): sram_clock_leaf1, ...
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 16 ports meet logic with no buffer or pad between: bs_half, bs_sos, bs_tone[0], ...
    PASS  slack        36 of 36 items passed

The SRAM branch's buffers had the same names as their output nets, which a
Verilog netlist can't hold apart (the simulator warned of it too); the
instances are now ``sram_clock_*_buffer``. The clock gates made the basis
tags and a few control inputs meet logic before their first register, so
every input that meets logic now gets a kept BUFx4 at its pin (96 ports,
found by query in the placement stage).

==========================  ==============  ==============
figure                      column-route-1  column-route-2
==========================  ==============  ==============
setup slack, sign-off SS    +57.8 ps        +40.0 ps
hold slack, sign-off FF     +11.8 ps        +12.3 ps
sign-off timing             FAIL (2)        PARTIAL, 8 of 8 pass
router violations           0               0
global route overflow       0               0
port buffers                0               96
==========================  ==============  ==============

Not checked here: the layout group (see ``column-route-2``), DRC and LVS of
the GDS, power and drop.
