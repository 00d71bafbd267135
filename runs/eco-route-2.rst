eco-route-2: the ECO revision on the rebuilt base
=================================================

The ECO stage ran again inside the clean-checkout sign-off run
(``signoff-2``), on the base top of ``top-route-4``, whose final DEF the
clean checkout rebuilt to the byte. The pin order file was written again
from that base first (``make eco-pin-order``): the base's pin placer had
given ``dl_out[180]`` another layer on the new base, and the pins stage
stopped on it as it should::

    FLOW FAIL: dl_out[180] is on M6, the file says M4

Before
------

The base layout under the revision's constraints (``make eco-before``) has
no failing path in either mode, so there was nothing to fix ahead of the
pin move::

    interface        direction  setup slow  hold fast
    rx_              input           116.5       24.1
    bs_              input           185.0       34.4
    cx_              output          138.0       39.3
    dl_out           output          119.9      153.6

    check   corner     worst  failing  total (ps)
    setup   slow       59.8       0        0.0
    hold    fast       12.0       0        0.0

The worst path is the monitor's square, as in the base revision.

Pin move and repair
-------------------

The 256 ``dl_out`` pins moved 40 um north (M4 pins 39.984 um, on their
tracks) in their base order, and their 256 nets were routed again with no
router marker. The repair stage found setup at +59.8 ps and hold at
+12.0 ps and changed no cell::

    setup 59.790527 ps at slow, hold 12.029479 ps at fast: no repair, no cell changed

Results
-------

=============================  ==============  ==============
figure (flow's own timing)     base, func_eco  ECO revision
=============================  ==============  ==============
setup, slow corner             +59.8 ps        +59.8 ps
hold, fast corner              +12.0 ps        +12.0 ps
``dl_out`` setup, slow         +119.9 ps       +97.3 ps
``rx_`` setup at 50%           +116.5 ps       +116.5 ps
``cx_`` setup at 55%           +138.0 ps       +138.0 ps
cells added, resized, moved    0, 0, 0
disturbed share                0.00%
clock cells changed            0 of the base's tree
=============================  ==============  ==============

The disturbed share and the frozen tree come from ``make eco-share``, and
sign-off's frozen check agrees (``signoff-2``). No logic moved across a port
register, so the combinational match of the equivalence job holds and no
induction proof is needed (``make eco-equiv``, exit 0).
