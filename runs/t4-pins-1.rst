t4-pins-1: the derivative's south pins, spread over M7
======================================================

Starting point: the derivative's top of ``signoff-11`` (``95f2065``), on
which sign-off's extraction read 334.2 ps of slew at the input buffer of
``ahb_haddr[3]`` and 307.2 ps at that of ``ahb_haddr[2]`` (limit 320 ps),
so that the repair stage's slew gate stopped ``make t4-top-route``. Its
south pins stood below the south row's middle channel (11.232 um wide,
188 um long), two tracks apart on M5 and M7, and the input port nets took
a wide rule on M7 (0.160 um at 0.072 um). Every build below ran from the
floorplan on, with four threads, on the partition's routed views of
``e87921c`` and the synthesized top of ``signoff-11``, and every figure is
read on the final database extracted as sign-off extracts it.

Cause
-----

The router laid about half of the input nets on M5 and M3 in the channel,
and the two worst had 28 and 36 fF of coupling at the least spacing
there. The partitions beside the channel block M1 to M6 only, so M7 over
them is free but for the mesh's straps (two 0.544 um straps in every
10.8 um). The first idea was therefore to spread the south pins beyond
the channel, so that their nets could go straight up over the partitions.

With the pins spread and the rule of 0.256 um at the least width (build D
below), the nets of the pins over the partitions still did not use M7 there.
``scan_in[11]``, whose pin is at x = 591.7 um, ran east along the margin
below the partitions, 149 um up the channel on M3 and back west along the
spine's edge on M6, 263 um in all, and its buffer read 442.5 ps. Global
route alone, on build D's tree database with no timing, gave these guides
on M7 for three south nets:

=============================  ===============  ==============  ==================
rule of the port nets          ``scan_in[11]``  ``scan_in[0]``  ``ahb_hwdata[12]``
=============================  ===============  ==============  ==================
none                           204.1 um         206.3 um        194.4 um
held to M6 and M7, no rule     204.1 um         206.3 um        194.4 um
port rule, 0.064 um apart      204.1 um         206.3 um        194.4 um
0.128 um apart                 21.7 um          21.1 um         8.0 um
0.160 um wide, 0.072 um apart  17.7 um          208.0 um        7.4 um
0.256 um apart                 0.6 um           0.6 um          0.6 um
=============================  ===============  ==============  ==================

Global route keeps a net whose rule asks for more than two M7 tracks off
M7 nearly altogether. Every wider or more widely spaced rule of earlier
builds (0.128 to 0.256 um, and the wide rule) therefore sent the input
nets into the channel's lower layers rather than keeping them apart on M7.

Builds
------

=====  ==============================  ==============================  ==================================
build  south pins                      input nets' rule                result
=====  ==============================  ==============================  ==================================
A      45 um on M7, packed two tracks  0.160 um wide, 0.072 um apart   detailed route not converging
       apart by pin placement                                          (stopped at 196 markers)
B      45 um on M7, 0.320 um apart,    0.160 um wide, 0.072 um apart   52 Rect Only markers on M7
       some under straps
C      56 um on M7, 0.320 um apart,    0.160 um wide, 0.072 um apart   105 markers on M7
       clear of straps
D      as C                            0.256 um apart                  routed; 8 pins over the limit,
                                                                       worst 442.5 ps (``scan_in[11]``)
E      as C                            0.064 um wide, 0.064 um apart   routed; worst input buffer 203.4
                                                                       ps (``ahb_hwdata[20]``)
F      as C                            the port rule (0.064 um apart)  routed; worst input buffer 166.8
                                                                       ps (``ahb_hwrite``)
=====  ==============================  ==============================  ==================================

Build F is kept (``dd15ec4``). Pin placement still chooses the pins'
order within the span and packs them two tracks apart; the supply stage
then sets them evenly over the span on whole track steps, 0.320 um apart,
clear of the straps by 0.25 um, since a pin under a strap must turn on M6
in the 5 um margin. Its repair stage, on sign-off's extraction::

    check   corner     worst  failing  total (ps)
    setup   slow       15.5       0        0.0
    setup   fast      248.2       0        0.0
    hold    fast       12.0       0        0.0
    hold    slow       28.4       0        0.0

The worst input buffers behind the south pins, with each net's wire
length:

==================  =====================  ==========  ===========
port                buffer pin             wire (um)   slew (ps)
==================  =====================  ==========  ===========
``ahb_hwrite``      ``input14656/A``       198         166.8
``ahb_hwdata[0]``   ``rebuffer24507/A``    221         160.7
``ahb_hwdata[17]``  ``input14645/A``       204         153.3
==================  =====================  ==========  ===========

Against ``signoff-11`` (334.2 and 307.2 ps on ``ahb_haddr[3]`` and
``ahb_haddr[2]``) no south input reads more than 167 ps. Build E, with the
same pins and a wider wire at the same spacing, read 203.4 ps: the
wider wire adds more capacitance than it takes resistance off.

Other configurations
--------------------

The standard and speed grade's tops set neither new setting. At
``dd15ec4`` the speed grade's top was built again from the floorplan to
its repair stage, and every DEF and netlist is byte-identical to the
layout that ``signoff-11`` signed off at ``ada640b``.

Not run
-------

Builds A to E were not signed off. The pins' order along the span was
left to pin placement, and no order was tried against slew.
