t4-top-4: the four-tap top's slews, clock slew and setup
==========================================================

Starting point: the session of ``t4top_yb`` at the end of ``t4-top-3``,
which met sign-off's slew limits but missed its clock slew limit at one
clock gate (67.4 ps at the typical corner, limit 60) and kept +7.0 ps of
setup. Each build below ran the standard stage scripts through a copy of
the session in its own folder (``build/t4top_*``), on the routed views of
the derivative's partition and the synthesized top netlist of
``t4top_y``, with four threads. Sign-off's timing, electrical and clock
checks were run with ``--only`` on a copy of ``signoff/sic_top_t4.toml``
that points at the build.

Settings made
-------------

Three settings of the standard top scripts, each off by default:

``port_rule_pairs`` (``flow/sic_top/setup.tcl``)
    makes the channel port nets' spacing rule with its layers and values
    as pairs (``{M6 0.064 M7 0.064}``), which the router reads. The
    default keeps the released form, which the router rejects (ODB-1009),
    so that the released tops keep their layouts. With the setting the
    supply grid stage's log has no ODB-1009 or ODB-1002 warning. It
    replaces the session's wrapper of ``t4-top-3``.

``tree_sink_slew`` (``flow/sic_top/cts.tcl``)
    passes a slew limit at the registers' clock pins to the tree builder,
    which aims at 4/5 of it (48.0 ps for 60, in the tree stage's log) on
    its placement estimate. The register block's clock gates drive 15 or
    16 registers each; in the derivative these lie up to 100 um apart
    (about 46 um in the standard top), and on the estimate the gates drove
    them directly at 47 to 52 ps at the slow corner. Once routed, the worst,
    ``clockgate$_22``, read 80.2 ps at the slow corner on the final
    stage's extraction of ``t4top_yb`` and 67.4 ps at sign-off's typical
    corner. With the setting the tree builder split the widest gates'
    registers under leaf buffers (clock tree cells 277 to 385); the worst
    gate that still drives its registers directly reads 62.8 ps at the slow
    corner on the final extraction of ``t4top_a`` (``clockgate$_17``, 16
    registers over 67 um), and sign-off's clock checks pass.

``hold_cell_sizes`` (``flow/sic_top/setup.tcl``)
    narrows the delay cells that hold repair may use (default all four
    sizes).

Runs
----

``t4top_a``: the session of ``t4top_yb`` with ``port_rule_pairs 1`` for
the wrapper and ``tree_sink_slew 60``, built from the floorplan on.
Global route began at +49.1 ps of setup (``t4top_y``: -36.8 ps). The
flow's final extraction read +2.7 ps of setup, the flat timing -3.4 ps
(slow, func), and sign-off (out folder ``t4top-a-1``)::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        47 of 48 items passed
            fail setup/func/SS: -0.02099 ns (at least 0), dl_in[66] to u_dlpipe.stage1[66]$_DFF_P_/D; 6 of 17370 endpoints miss, by 0.06481 ns in all
    PASS  clocks       16 of 16 items passed

Every miss is a downlink input into the downlink's first stage
(``stage1`` bits 66, 43, 155, 3 and 210). The cause is the final stage's
hold repair. The route stage's extraction read hold at -41.1 ps at the
fast corner (scan inputs into the partitions, and ``dl_in[207]`` at
-26.9 ps), where global route had left +10.3 ps, and the final stage put
in 549 delay cells and resized 172 cells. It sized port buffers of the
downlink inputs down to the smallest delay cell (``input15528``, a BUFx3
after global route, became an HB1xp67), which drives the 10.5 fF of the
port net with 242 ps of slew and takes 134.5 ps at the slow corner. Setup
repair then ended at +19.7 ps by its own account, and the slew repair
after it put a BUFx2 of 100.9 ps on the same path, which nothing timed
again. On ``dl_in[43]`` the flow's final extraction then reads +81.5 ps of
hold at the fast corner, far more than hold needs, and +9.8 ps of setup.

``t4top_a2``: ``t4top_a`` with ``hold_cell_sizes {3 4}``, from the tree
stage on (floorplan to placement as in ``t4top_a``). The larger delay
cells drive their nets at ordinary slews. The route stage again read
-41.1 ps of hold, and the final stage put in 457 delay cells and resized
78. The flow's final extraction reads +20.0 ps of setup and +12.0 ps of
hold. Its own checks::

    channels: PASS
    pass  SLVT 5485 of 33042 cells, 16.6% (limit 28%); LVT 6955, RVT 20602
    FLAT TIMING PASS: corner slow, mode func: setup 14.6 ps, hold 25.9 ps
    FLAT TIMING PASS: corner slow, mode shift: setup 4669.9 ps, hold 25.9 ps
    FLAT TIMING PASS: corner fast, mode func: setup 246.9 ps, hold 4.9 ps
    FLAT TIMING PASS: corner fast, mode shift: setup 5236.4 ps, hold 10.0 ps
    PIN BUDGETS PASS: every group within 356.0 ps

and sign-off's timing, electrical and clock checks (out folder
``t4top-a2-1``)::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed
    PASS  corners      11 of 11 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=1.0172 setup_slack_ns=0.012744 hold_slack_ns=0.010915

It places 33,042 of the top's own cells: 7,233 registers, 110 clock
gates, 385 clock tree cells, 2,157 hold buffers, 1,014 port buffers,
10,224 setup repair and 3,112 slew and length repair buffers, 927
polarity inverters, 6,977 cells of functional logic and 903 spare cells.
This is the landed session (``flow/sic_top_t4/session.tcl``).

Two more trials on the routed database of ``t4top_a``, not kept:

- ``hold_cell_sizes {3 4}`` in the final stage alone (``t4top_a3``): 567
  delay cells and 53 resized, and the detailed route left one marker, so
  the flow stopped.
- Slew repair between hold and setup repair in the final stage
  (``t4top_a4``): setup +2.8 ps on the flow's extraction, no gain; with a
  setup margin of 35 ps as well (``t4top_a5``) the detailed route left
  one marker and the flow stopped. Neither setting was kept in the stage
  script.

The released tops
------------------

After the settings were final, ``make top-route``, ``make hs-top-route``
and ``make eco-route eco2-route`` rebuilt the released tops in the team's
build folder (every stage, since the stage scripts changed). The routed
DEFs are byte for byte those of ``signoff-5``::

    sic_top/8_final.def        6e6392f2816227eb...
    sic_top_hs/8_final.def     35495073abc0d3cc...
    sic_top_eco/9_eco.def      023e3a761f48c8f3...
    sic_top_eco2/10_eco2.def   d8d7faf54370c383...

No partition script changed.

Open
----

- The route stage's extraction reads hold 50 ps worse than global route on
  scan inputs into the partitions and on downlink inputs. The port rule's
  spacing, which the global routes do not see, most likely makes those
  nets faster once routed; the final stage repairs them, at the cost of
  about 450 delay cells.
- Setup at sign-off is +12.7 ps, on the downlink's first stage, whose hold
  repair at the fast corner and setup at the slow corner share one path
  from the pin.
- Sign-off's IR drop, DRC, LVS, power and cell count were not run on these
  trial builds; the clean checkout's run that follows covers them.
