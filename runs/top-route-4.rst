top-route-4: the top on the partition of column-route-3
=======================================================

The top was rebuilt on the views of ``column-route-3``, whose register tree
is about 20 ps shorter at the slow corner (161 ps of insertion delay in the
view, against 183 ps). Synthesis gave one cell more, and placement and the
clock tree came out differently from ``top-route-3`` (321 clock nets against
428).

What failed
-----------

The first build stopped at global route on its own floor::

    FLOW FAIL: global route timing not near met: setup -68.647460 ps (floor -50.862500000000004), hold 1.340728 ps (floor -10)

The worst paths ran from the shared broadcast registers to the column
registers of ``u_bcast``, with 135 ps of clock skew between them. Right
after the tree, on placement estimates, the registers' arrivals spread by
15 ps; on the global routes they spread by 80 ps (511 to 591 ps at the slow
corner). Tracing the launch clock of ``u_bcast.bs_data_shared[5]`` through
both estimates showed the difference on the long trunk nets::

    buffer               placement   global route
    clkbuf_0 -> 1_1_0      72.6 ps       99.3 ps
    1_1_0 -> 2_1          50.1          47.4
    2_1 -> 3_2_0          83.5         102.8
    3_2_0 -> 4_7_0        56.6          71.4
    clock pin             547.3         620.4

The tree is built on M5's wire values, but the router may put a trunk on
M4, which has about 1.7 times M6's resistance per micron, and it did so on
the branches that ran east along the crowded spine.

Fix
---

Clock nets that reach no register or macro pin (the trunks) are held to M6
and M7 (``set_routing_layers -clock M6-M7`` in the top's session). The
same global route from the same tree then gave a spread of 23 ps at the
slow corner, and the rebuilt top routed with it.

Results
-------

=============================  ===============  ===============
figure                         top-route-3      top-route-4
=============================  ===============  ===============
setup, slow corner             +40.8 ps         +59.8 ps
hold, fast corner              +11.9 ps         +12.0 ps
registers' spread, slow        (not recorded)   15.6 ps
router markers                 0                0
placed standard cells          43,081           41,132
SLVT share                     22.6%            22.5%
channels                       10.8 um          10.8 um
=============================  ===============  ===============

Flat timing of the hierarchy passes (slow func +43.2 / +24.1 ps, fast func
+306.5 / +8.8 ps), as do the scan shift of chains 16 and 17 and the
channel check. Figures are from the flow's own timing (extracted with the
kit's rules at both corners); sign-off's whole run of this layout follows
in the clean-checkout run.
