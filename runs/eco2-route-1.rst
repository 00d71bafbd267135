eco2-route-1: ERROR_MASK on the spare cells
===========================================

The second ECO revision's stage (``make eco2-route``) ran on the routed first
ECO revision of ``c51dadc``, whose DEF the clean checkout of ``signoff-4``
rebuilt to the byte. The change is described in *KOLGUYEV-SIC
specification*, section "Second ECO revision".

The stage
---------

It took 56 spares, 51 of the register block's group and 5 of the broadcast
group beside it (8 scan flops and 48 gates), touched 103 nets and added
383.3 um of new nets by half perimeter. From its report::

    spares taken: 56, nets touched: 103
    ahb_haddr[5]: 4 loads of the refused decode moved
    reset leg of ahb_hrdata: 49 loads moved
    function                   spare                    master                    x_um      y_um  new_net_um
    address_low_zero           spare_bcast_NOR4xp25_3   NOR4xp25_ASAP7_75t_L   547.020   192.915         2.2
    decode_haddr5              spare_bcast_AND2x2_7     AND2x2_ASAP7_75t_L     548.910   190.755        18.2
    mask_next_0                spare_regs_AO221x1_8     AO221x1_ASAP7_75t_L    553.230   188.595         1.9
    error_mask_0               spare_regs_SDFHx1_12     SDFHx1_ASAP7_75t_L     554.553   189.675         0.0

A flop shows no new net, since its output is the scan link that the new
loads join; its data net counts with the gate that drives it.

=================  =====  ==================================================
kind               taken  for
=================  =====  ==================================================
SDFHx1             8      ``error_mask[7:0]``
INVx1              11     mask read back, selects, write enable, reset
AO221x1            9      mask next state, read data bit 2
AO22x1             7      read data bits 7 to 0 but 2
NOR2xp33           4      address, selects, write enable
AND2x2             4      address, select, read, masked flags in reset
OAI22xp5           4      masked flags
AND3x1             3      selects, STATUS term
NOR4xp25           2      address compare
OR2x2              2      reset leg of ``ahb_hrdata`` (two tree nets)
NAND4xp25, OR4x1   1 each address compare, masked flags
=================  =====  ==================================================

Earlier tries stopped, as they should, on three things that the stage now
handles: a spare marked against repair cannot be rewired until the mark is
cleared; the nearest free scan flop was in the broadcast group, on
``core_clk``, so flops are now picked among those on the hclk tree only;
and repair had put an inverter pair on ``ahb_haddr[5]`` whose loads reach
both ``phase_select`` and the decode, so the stage now follows buffers and
inverters and sorts their loads again.

Results
-------

The router left no marker and no antenna violation. No cell was added,
removed, resized or moved and the clock tree is unchanged (``make
eco2-share``, and sign-off's frozen check). The paths through the change's
nets, mode ``func_eco`` (``make eco2-route``, flow's extraction)::

    group      nets   setup slow    hold fast    hold slow
    decode        5        779.6        90.4       183.1
    mask         11       1161.2        44.4        96.2
    read         17        815.6        46.4        96.8
    status        7       1139.5        87.4       187.7

The decode's worst path runs from ``ahb_haddr[4]``, which arrives at 40% of
the hclk period by the AHB-Lite budget, to ``write_phase``. The revision's
whole timing equals the first ECO revision's, since the change's paths are
all on hclk with hundreds of ps in hand.

The equivalence tool proves the ECO netlist equal to the patched RTL in
about 20 s once the eight taken flops carry the RTL's names (``make
eco2-equiv``); it was seen to fail on a list with two flops swapped and on a
netlist with one read input moved to the wrong mask bit (``tools/`` README).
Scan shift through chains 16 and 17 of the ECO netlist passes, with the
taken flops still in chain 17.
