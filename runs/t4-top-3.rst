t4-top-3: slew and placed cells of the four-tap top
=====================================================

The full sign-off run of the layout of ``t4-top-2`` (``build/signoff/sic_top_t4``,
session of ``t4top_p``) failed on two items only::

    slew/func/SS   23 pins over; worst load_slew20425/A 0.3668 ns (at most 0.32)
    slew/func/TT    6 pins over; worst load_slew20425/A 0.3325 ns
    slew/func/FF   63 pins over; worst spare_mon_INVx1_11/A 0.3316 ns
    placed_cells   34228 (at most 34000)

These runs looked for the causes and for a session that meets both. Every
build ran the standard stage scripts with a copy of the session in its own
folder (``build/t4top_*/session.tcl``), on the partition's routed views of
``build/sic_column_t4`` and the synthesized netlist of ``build/sic_top_t4``.

Causes
------

Slow corner slew. Sign-off's extraction of ``ahb_hwdata[4]`` gives 52.4 fF,
of which 22.7 fF and 23.1 fF are coupling to the two neighbouring port nets
of the channel and 5 fF to ground, all behind one 2,392 ohm M7 segment. The
neighbours run at the least M7 spacing because the channel port nets' rule
was never made: ``hold_port_nets`` in ``flow/sic_top/setup.tcl`` passes
``-spacing {M6:0.064 M7:0.064}`` and ``-width {M6:... M7:...}``, and the
router reads layer and value as separate list items, so the supply grid
stage's log of every top (the released ones too) has::

    [WARNING ODB-1009] Invalid input in create_ndr cmd
    [WARNING ODB-1002] Layer 0.064 not found

and the DEF's ``port_spacing`` rule holds only the default widths. That is
why ``port_net_width 0.064`` changed nothing: a build with it (``t4top_w``,
first round) came out identical to one without (``t4top_u``). The mesh's
M7 pair in the channel is not the cause. With ``mesh_m7_offset 9.72`` the
pair stands at the channel's east edge, and the flow's own extraction of the
channel's port nets is unchanged (worst 52.8 fF against 54.1 fF, 52 nets over
40 fF against 59), and the ad hoc extraction below still finds 25 pins over
the slew limit (``t4top_u``).

The flow's own extraction splits that segment into 50 pieces, and timed on
it the same pin reads 234 ps, so the final stage's slew repair never saw
the miss. To judge the builds while sign-off's lock was held, OpenROAD's
extraction with the kit's rules was run ad hoc on each final DEF and timed
in OpenSTA at the slow corner; on the layout of ``t4-top-2`` it gives 22 pins over, worst 366.3 ps,
against sign-off's 23 and 366.8 ps. This is a diagnostic only, not a
project script.

Fast corner slew. Each spare group hangs 336 inputs on one tie cell. The
monitor's group is spread widest, and sign-off reads 331.6 ps on it.

Placed cells. Against the standard top (30,711), the derivative's top
spends its extra cells mostly in three steps (``t4top_p``):

============================================  ========  ===========
cells put in                                  sic_top   sic_top_t4
============================================  ========  ===========
setup repair after the tree (rebuffer)        1,128     2,750
slew repair after the tree                    1,385     2,154
slew repair at global route                   1,324     3,542
============================================  ========  ===========

Of the 3,542 buffers of the global route's slew repair, 3,358 drive a
single load and 1,851 follow a repeater of setup repair: a long net's
repeaters each get one more. The stage starts from a clock estimate of its
own, which priced the trunks by the layers they will
be routed on and placed the spine's registers 58 to 111 ps later, with 57 to
71 ps of spread, than the tree's placement estimate, which the final
extraction follows within 30 ps (``t4top_v``: mean 653.6 ps at global route,
539.2 ps final). Setup there starts from -190 to -262 ps, repair takes
it back mostly by sizing (12,761 cells, 4,699 of them to a faster Vt, which
is where most of the SLVT share comes from) and hold repair puts in 400 to 900 delay cells. With
``set_global_route_estimate centers`` the stage uses gcell centres and the
placement's trunk pricing: setup starts at +17.1 ps (``t4top_u``), the slew
repair puts in 1,070 buffers instead of 3,309, and the top places about
2,400 cells fewer with half the SLVT share.

The final stage's slew repair runs after its setup repair and is not timed
again. In ``t4top_y`` it put two buffers on the 650 um hop from
``u_bcast.bs_data_shared[15]`` to the column copies of ``u_column0`` and
``u_column4``, which then missed setup by 19.4 ps; its setup repair had
ended at +20.2 ps in its own view. With ``final_slew_margin`` at 25 the same
hop missed by 36.3 ps.

Runs
----

Settings beyond the session of ``t4top_p``. Setup is the flow's own at the
slow corner (budget paths included), flat is ``FLAT TIMING`` slow ``func``,
the pin figure is the least margin of any partition pin group against
356.0 ps, slew is the ad hoc extraction above (pins over 320 ps at the slow
corner).

==========  ====================================  =======  =======  =======  ======  ======  ======  ========
run         settings                              global   final    flat     placed  SLVT    pins    slew SS
                                                  route    setup    setup    cells
                                                  start
==========  ====================================  =======  =======  =======  ======  ======  ======  ========
t4top_p     (the session as it stands)            -262.1   +29.6    +35.8    34,228  26.0%   +39.8   22
t4top_v     mesh 9.72, port width 0.032,          -191.0   +21.2             35,266  26.2%   +44.6
            tie fanout 128
t4top_u     v, and centres at global route        +17.1    +14.0    +25.8    32,864  13.3%   +19.3   25
t4top_w     u, and port width 0.064 (no change)   +17.1    +14.0             32,864  13.3%   +19.3
t4top_x     u, and tree margin 20                          -1.9              33,077  15.8%   pass
t4top_y     u, and the port rule made             -36.8    -19.4    -22.7    32,232  14.8%   +32.6   0
t4top_z     y, and port width 0.064               -36.8    -21.2             32,664  14.5%   +15.4
t4top_w     y, and final slew margin 25                    -36.3             32,510  14.9%   +32.1
t4top_x     y, and tree margin 40                 -55.6    (1)
t4top_ya    y, and high effort in the final       -36.8    -19.4             32,232  14.8%   +32.6
            stage (no change)
t4top_yb    y, and no final slew margin           -36.8    +20.2    +27.6    32,176  14.8%   +32.4   0
==========  ====================================  =======  =======  =======  ======  ======  ======  ========

(1) Detailed routing left 4,953 markers and the flow stopped.

``t4top_w`` and ``t4top_x`` were built twice; the first builds' figures
are in the table, their folders hold the second. ``t4top_yb`` is the final
stage alone, run on the routed database of ``t4top_y`` with the changed
session. Hold at the fast corner ended between +12.0 and +12.5 ps in every
finished build, and flat hold at +4.9 ps inside the partitions, as before.
The first runs of ``t4top_y`` and ``t4top_z`` stopped when the disk filled
(``ODB-0172``) and were continued from the stage that failed.

``t4top_yb`` places 32,176 of the top's own cells: 7,233 registers, 110
clock gates, 277 clock tree cells, 1,587 hold buffers, 1,014 port buffers,
9,711 setup repair and 3,469 slew and length repair buffers, 924 polarity
inverters, 6,948 cells of functional logic and 903 spare cells (14 more tie
cells). Its own checks::

    pass  SLVT 4762 of 32176 cells, 14.8% (limit 28%); LVT 6553, RVT 20861
    channels: PASS
    PIN BUDGETS PASS: every group within 356.0 ps
    FLAT TIMING PASS: corner slow, mode func: setup 27.6 ps, hold 25.9 ps
    FLAT TIMING PASS: corner slow, mode shift: setup 4808.2 ps, hold 25.9 ps
    FLAT TIMING PASS: corner fast, mode func: setup 292.4 ps, hold 4.9 ps
    FLAT TIMING PASS: corner fast, mode shift: setup 5279.0 ps, hold 10.0 ps

The closest pin group is ``cx_`` of ``u_column6`` at 323.7 ps. On the ad
hoc extraction no pin is over the slew limit at either corner. The worst
south input nets read 275.2 ps (``ahb_hwdata[29]``) at the slow corner, and
the worst tie net 41.9 ps at the fast one (``spare_spine_w_low``).

Sign-off
--------

``signoff run --only timing,electrical`` on a copy of the configuration
that points at the build (``build/t4top_yb/cfg.toml``, out folder
``build/signoff/t4top-try-1``), under the lock, beside the full run of
``t4top_p``:

=========================  ==============================  ==============================
item                       ``t4top_p`` (full run)          ``t4top_yb`` (try-1)
=========================  ==============================  ==============================
slew, slow corner          23 pins over, 366.8 ps          pass, worst 318.8 ps
                                                           (``hold32684/Y``)
slew, typical corner       6 pins over, 332.5 ps           pass, worst 300.3 ps
slew, fast corner          63 pins over, 331.6 ps          pass, worst 295.6 ps
setup, slow corner         +45.0 ps                        +7.0 ps
hold, fast corner          +11.0 ps                        +11.6 ps
clock slew, typical        pass, 55.2 ps                   **fail**, 67.4 ps (at most 60)
placed cells (goal)        34,228, fail                    not run (own count 32,176)
=========================  ==============================  ==============================

The same run on ``t4top_u`` (no port rule, out folder
``build/signoff/t4top-try-2``) bears out both causes: with the mesh moved
the slow corner still has 27 pins over (worst ``input15175/A``, 370.7 ps,
against 368.4 ps from the ad hoc extraction), and with tie cells of 128
inputs the fast corner has none. It also fails the clock slew at the
typical corner, 65.1 ps on five pins of another status word gate
(``u_regs_core.status_word[76]``), with setup at +21.9 ps and hold at
+11.8 ps.

The run of ``t4top_yb`` ended::

    FAIL  clocks       14 of 16 items passed, 376 s
            fail slew/func/TT: 67.374 ps (at most 60), u_regs_core.status_word[161]$_DFFE_PP_/CLK; 4 of 7345 pins over
    SIGNOFF FAIL cfg (not signed off): 7 passed; failed: clocks

The four pins hang on the clock gate ``clockgate$_22``
(``ICGx8DC_ASAP7_75t_SL``, net ``_07943_``) of the register block's status
word. In the builds of the ``t4top_y`` line the tree stage left that gate's
16 registers on its output directly, over 76 um, from the tree stage on;
in ``t4top_p`` it put three leaf buffers under the gate. ``t4top_u`` misses
on another gate, so the miss most likely came in with the changes that act
before the tree (tie cells and mesh, which moved the placement), and not
with the port rule or the final margin. ``t4top_u``'s tree stage database
was not kept, and which change lets the tree builder leave a gated net
unbuffered was not found. The flow checks no
clock slew limit after the tree, so nothing caught it. Setup at sign-off, +7.0 ps on
``u_dlpipe.stage1[210]`` to ``u_dlpipe.stage2[210]``, is thinner than the
flow's +20.2 ps and the flat +27.6 ps, and the worst data slew (318.8 ps on
a hold delay cell's output) is 1.2 ps inside the limit with no final slew
margin.

Recommended session
-------------------

The session of ``t4top_yb`` (listed at the end of this record): the session of
``t4top_p`` with ``port_net_width`` and ``final_slew_margin`` taken out,
``mesh_m7_offset 9.72``, ``spare_tie_fanout 128``,
``set_global_route_estimate centers`` in the global route stage, and
``create_ndr`` given its layer pairs apart, so that the channel port nets
get the spacing that the stage script meant them to have. It meets the
slew limits, the cell goal (32,176 of 34,000), timing, the pin budgets and
the SLVT share (14.8%), but it is not signed off: its layout fails
sign-off's clock slew at the typical corner on four pins, which the layout
of ``t4top_p`` passes.

Open
----

- The port rule belongs in ``flow/sic_top/setup.tcl``: ``create_ndr``
  there should be given ``{M6 0.064 M7 0.064}`` and the widths as pairs.
  The session's wrapper is a stand-in. Mending the stage script changes
  the released tops' layouts, so it needs a setting that is off by default,
  or a new sign-off of the released tops.
- The mesh offset was kept because every build with the centres estimate
  had it. It did not lower the slews by itself, and a build without it was
  not made.
- Setup on the broadcast's shared-stage hops varied by about 45 ps between
  like builds (``t4top_u`` +14.0, ``t4top_y`` -19.4), and the centres
  estimate leaves these hops to the final stage. The recommended session
  keeps +20.2 ps in the flow and +27.6 ps flat, but a rebuild on changed
  partition views can land short.
- The clock slew miss above is open. The tree stage aims at 60 ps at the
  slow corner on its placement estimate, and left the gated net of
  ``clockgate$_22`` without a leaf buffer in this line of builds. A check
  of the clock slew on the final extraction, or a leaf buffer under every
  clock gate with more than a few registers, would catch or cure it; both
  need a stage script change.
- Sign-off's IR drop check was not run on the moved mesh, and neither were
  scan shift, equivalence, the GDS or sign-off's cell count.

Session of ``t4top_yb``
-----------------------

Not the landed session; kept here for the next round::

    # sic_top_t4 session: the standard top's stage scripts with the four-tap
    # derivative's settings
    #   env: GRADE_STAGE (the standard stage script), and the stage's own

    # Partition pins (specification, Partition budgets): their registers stand
    # at the pins, and repair holds the top's side of each pin to its share.
    set pin_register_density 0.5

    # The broadcast's shared stage stands in the middle of the column copies
    # that it feeds, so its longest hop is about half the spine. Left to
    # placement, the basis stage went to the east end and its 1,000 um hop to
    # u_column0 failed global route by 375 ps.
    set shared_stage_density 0.5

    # The downlink's stages stand at a quarter and three quarters of the width.
    # At 30% the port segments are 372 um, and global route failed the dl_in
    # paths by up to 125 ps behind the delay cells of their hold repair.
    set downlink_stage 0.25

    # The budgets are held at placement, after the tree and on the final
    # stage's extracted wires, not on the global routes. There the tree's
    # estimate spread the spine's registers by up to 100 ps (about 50 ps once
    # extracted), hold repair padded the merge's pair inputs with up to four
    # delay cells, and the stage failed its setup floor on budgets alone. The
    # final stage buffers those paths again within the budget.
    if {$::env(GRADE_STAGE) in {flow/sic_top/place.tcl flow/sic_top/cts.tcl flow/sic_top/final.tcl}} {
        set pin_budget_share 0.35
    }

    # Setup repair after the tree keeps 5 ps in hand instead of 20, which took
    # 389 buffers off the top's placed cells (34,617 to 34,228) for the same
    # slack at the end.
    set tree_setup_margin 5

    # No slew margin in the final repair
    # Its slew repair runs after the setup repair and is not timed again. With
    # 10% in hand it put two buffers on a 650 um hop of the broadcast's shared
    # stage, which then missed setup by 19 ps.

    # Mesh
    # At the usual offset a pair of the mesh's M7 straps ran down the middle of
    # the south row's middle channel. Half a pitch on puts it at the channel's
    # east edge and leaves the middle to the port nets.
    set mesh_m7_offset 9.72

    # Each spare group has 336 tied inputs. On one tie cell the monitor's group
    # read 331 ps of slew at the fast corner at sign-off, so a tie cell takes
    # at most 128 of them.
    set spare_tie_fanout 128

    # Global route estimate
    # The global routes' own pricing of the clock trunks put the spine's
    # registers 60 to 110 ps later than the tree's placement estimate, which
    # the final extraction follows within 30 ps, and setup repair there began
    # from -190 to -260 ps. Its slew repair then put one more buffer on about
    # 3,300 nets behind the tree's repeaters, 2,200 more than with gcell
    # centres and the trunks priced as at placement.
    if {$::env(GRADE_STAGE) eq "flow/sic_top/groute.tcl"} {
        set_global_route_estimate centers
    }

    # Port net rule
    # The stage script gives create_ndr its layers as M6:0.064, which the
    # router reads as a layer named 0.064 (ODB-1009, ODB-1002), so the channel
    # port nets' rule came out with neither its spacing nor its width. The nets
    # then ran at the least spacing, and sign-off read up to 23 fF to each
    # neighbour and 367 ps of slew on the south pins' nets. The pairs are
    # passed apart here.
    if {[llength [info commands port_rule_create_ndr]] == 0} {
        rename create_ndr port_rule_create_ndr
        proc create_ndr {args} { uplevel 1 [list port_rule_create_ndr {*}[string map {: " "} $args]] }
    }

    source flow/lib/grade.tcl
    grade_stage $::env(GRADE_STAGE)
