t4-top-1: partition pin registers of the four-tap top
=====================================================

The derivative's top is the standard top in a wider outline, so its spine
is 1,239 um long against 1,102. In the released grades the top's side of
many partition pins is over the 35% budget (run ``pin-budgets-1``), because
the broadcast's column registers and the merge's pair registers stand where
timing-driven placement left them, up to 350 um from their pins. These runs
find the placement and repair settings that keep every pin of the
derivative's top within 356.0 ps. Every figure below is from the slow
corner, mode ``func``, on the final stage's own extraction, with the pin
budget check of ``scripts/check_pin_budgets.tcl``.

Settings
--------

The standard stage scripts gained these settings, each off or at its old
value by default. Both released tops were rebuilt with the scripts as they
stand at the end of these trials, from their own synthesized netlists and
partition views, in ``build/t4top_stdcheck`` and ``build/t4top_hscheck``;
see the end of this record.

- ``pin_register_density`` (floorplan): the registers that drive a
  partition's input pins through buffers and inverters, or take its output
  pins through at most one gate, go into a region at those pins. Inputs
  take the quarter of the spine beside the partition, outputs the next
  quarter in, across the x range of the bus's pins. The pair registers,
  which two partitions feed, get a region only as wide as they need,
  midway between the two partitions' pins.
- ``pin_budget_share`` (every stage's setup, and again after the tree): each
  partition pin's path gets a ``set_max_delay`` that holds the top's side of
  that pin to the share of the period, worked out from the pin's present
  path. This is a layout constraint only, and sign-off does not read it.
- ``shared_stage_density``, ``downlink_stage`` (floorplan),
  ``tree_setup_margin`` (after the tree), ``max_wire_length`` (placement),
  ``port_net_width`` (every stage) and ``final_slew_margin`` (final stage),
  from the second round below.

Runs
----

``standin`` ran on a stretched copy of the standard partition's abstract
(304.992 x 190.080 um) before the derivative's partition existed. The
others ran on its routed views (297.648 x 187.920 um). The columns give the
worst pin of each group over the eight partitions, in ps.

============  ==========================  =====  =====  =====  =====  =====  =====  ========  ========
run           budgets held                rx     bs     cfg    rst_n  cx     st     setup     hold
============  ==========================  =====  =====  =====  =====  =====  =====  ========  ========
standin       none                        281.0  338.8  270.9  247.9  560.3  215.1  +26.9     +10.7
t4top_a       none                        347.4  281.9  262.3  210.6  499.9  205.6  +28.9     +11.1
t4top_c       placement and tree          302.5  261.1  268.5  233.7  535.4  317.0  +22.1     +10.7
t4top_f       as c, and the final stage   302.5  261.0  268.4  233.6  307.3  309.5  +21.9     +10.7
============  ==========================  =====  =====  =====  =====  =====  =====  ========  ========

With the registers at the pins every input group keeps within the budget
without any constraint: the column copies now stand at most 75 um from
their pins (352 um in the standard grade). The cancelled tones do not. Their
pair register stands about 155 um from each of its two partitions' pins,
and with the whole path meeting by 200 ps repair left those wires on
``BUFx2`` (RVT) slew buffers. From ``t4top_c`` (``u_column5``)::

    345.2  722.0 ^ u_column5/cx_data[81] (sic_column)
     86.3  808.3 ^ load_slew26342/Y (BUFx2_ASAP7_75t_R)
    125.9  934.2 ^ load_slew26343/Y (BUFx2_ASAP7_75t_R)
     78.1 1012.3 ^ remap17485/Y (OR2x2_ASAP7_75t_L)
    103.4 1115.7 ^ hold41372/Y (HB2xp67_ASAP7_75t_R)
    108.7 1224.4 ^ hold41896/Y (HB2xp67_ASAP7_75t_R)

The delay cells were put in by the global route stage's hold repair. The
global route's clock estimate spread the spine's registers over 97 ps (25 ps
after the tree, 51 ps on the final extraction), and the pair registers'
inputs got 233 delay cells there. On the final extraction the same path
keeps +140 ps of hold at the fast corner, so they are not needed.

Holding the budgets in every stage (the first build in
``build/sic_top_t4``) stopped at global route on the stage's own floor::

    FLOW FAIL: global route timing not near met: setup -62.239379 ps (floor -50.862500000000004), hold 10.203308 ps (floor -10)

The failing paths were all pair inputs behind those delay cells. Holding
them at placement, after the tree and in the final stage (``t4top_f``), the
final stage's setup repair rebuffered the pair inputs (584 buffers) and
every group passed, the cancelled tones with 48.7 ps to spare. That is the
derivative's session (``flow/sic_top_t4/session.tcl``).

Second round
------------

The partition was routed again at 08:08 (same outline, new timing views),
and the spine RTL now takes ``NUM_TAPS`` (patched to 4). On these the
session of ``t4top_f`` failed global route by 375 ps (``t4top_g``), with or
without wider port nets (``t4top_h``, ``t4top_i``). Placement had put the
basis stage of the broadcast at the east end::

    -375.3  0  14  1039  954  u_bcast.bs_data_shared[0]$_DFF_P_/QN  ->  u_bcast.g_column[4].bs_data_q[0]$_DFF_P_/D

Two more floorplan settings, both off by default, followed:
``shared_stage_density`` gives the registers that feed the input registers
of four partitions or more a region in the spine's middle half, at the mean
of the regions that they feed (``shared_rx`` at x = 510 um, ``shared_cfg`` at
646 um, ``shared_bs`` at 716 um), and ``downlink_stage``, formerly a fixed
0.3, moves the downlink's stages. Global route then failed on ``dl_in``
paths of 382 um behind hold delay cells (-125 ps, ``t4top_j``). At 27% of
the width it stopped on hold (-44.7 ps at the fast corner, ``t4top_k``), and
at a quarter and three quarters it passed.

=========  =====================================  =========  ========  ========  ========  ==========
run        settings beyond ``t4top_f``            global     final     final     worst     placed
                                                  route      setup     hold      pin       cells
=========  =====================================  =========  ========  ========  ========  ==========
t4top_g    port nets 0.064 um, slew margin 10%    -375.3     stopped                       
t4top_j    as g, shared stage regions             -125.0     stopped                       
t4top_k    as j, downlink stages at 27%           (hold)     stopped                       
t4top_l    as j, downlink stages at 25%           +21.0      +26.1     +12.4     316.2     34,617
t4top_m    as l, no budgets after the tree        +44.6      +37.5     +12.3     299.6     35,481
t4top_n    as l, shared stage at density 0.3      +15.5      +32.2     +11.2     296.8     34,992
t4top_p    as l, 5 ps in hand after the tree      +66.1      +29.6     +11.5     316.2     34,228
t4top_q    as l, wires repeated from 250 um       +53.7      +17.4     +10.7                34,206
t4top_r    p and q together                       -17.2      +8.8      +11.7                36,106
=========  =====================================  =========  ========  ========  ========  ==========

Every finished run that was checked keeps all pins within the budget, and
each places more cells than the goal of 34,000. The difference to
``t4top_f`` (33,116) is mostly setup repair at the tree: in ``t4top_l`` it
took out 2,381 and put in 3,357 buffers on the monitors' and the merge's
paths, where ``t4top_c`` met the same floor by sizing alone. Between like
runs the count moves by a thousand cells. ``tree_setup_margin`` (after the
tree, unset by default) and ``max_wire_length`` (placement, 200 by default)
became settings for these trials. ``t4top_p`` with placement seeds 2, 3
and 4 in place of 1 (``t4top_s2`` to ``t4top_s4``, a trial setting since
taken out again) placed 36,381 and 36,522 cells, and seed 3 failed global
route at -94.9 ps. The session keeps the settings of ``t4top_p``, 228 cells
over the goal.

The wider port nets and the final slew margin answer two misses of a
trial sign-off of ``t4top_f``'s layout (``build/signoff/sic_top_t4.try``):
the south pins' nets across the middle channel read up to 367 ps of slew
against 320 ps (``ahb_hwdata[26]``, 195 um), and two spine nets 332 and
321 ps.

Cost
----

``t4top_f`` placed 33,116 of the top's own cells against the goal of
34,000, 2,405 more than the standard top. The 584 buffers of the final
repair are part of that. Delay cells still stand right in front of 129
pair register inputs (259 in ``t4top_c``), since the final repair mostly
buffered the wires ahead of them rather than take them out.

Not done
--------

Clock skew at global route was not treated: the tree's estimate there
spreads the spine's registers over 97 to 172 ps, and the stage's hold
repair pads paths that the final extraction does not need padded. That
padding, and the setup repair that follows it, is where the cells over the
goal went.

Released layouts
----------------

With every setting at its default, the standard top rebuilt in
``build/t4top_stdcheck`` gave ``8_final.def`` sha256 ``6e6392f2816227eb...``,
that of ``signoff-5``, both with the first round's settings and with the
last. The speed grade's top rebuilt in ``build/t4top_hscheck`` with the
first round's settings gave sha256 ``35495073abc0d3cc...``, that of
``build/sic_top_hs``. The GDS of these rebuilds was not made.

