signoff-9: sign-off of the three tops left open by signoff-8
==============================================================

``signoff-8`` left three tops of the mended layouts unsigned:
``sic_top_hs`` failed the electrical check, ``sic_top_t4`` missed setup by
4.0 ps in a ``--only slack`` run, and ``sic_top_eco``'s runs had not ended.
This run mends the two layouts, runs the three whole, one at a time, and
records them with ``--record`` in the checkout of each grade, each with its
own build folder and four threads.

Speed grade's top
-----------------

Hold repair at the top had put HB1xp67 delay cells in front of four
``cx_data`` output ports, whose pins read up to 324.1 ps of slew at the
slow corner (limit 320 ps). The grade's session now holds hold repair to
HB3 and HB4, as the derivative's does (``bdbf4be``), and the top was built
again from its floorplan on the same partition. The flow's final stage
reads +37.7 ps of setup and +11.1 ps of hold, and the top places 30,704
cells (1,328 hold buffers). No HB1 or HB2 cell is left.

Derivative's top
----------------

Setup on sign-off's extraction. The final stage's extraction read the
downlink hop ``u_dlpipe.stage1[105]`` to ``stage2[105]`` (664 um) at
+33.7 ps; sign-off read -4.0 ps. Timed by the layout tool on sign-off's own
SPEF of that run, the hop read -4.2 ps, and on its own extraction +33.7 ps:
the difference is the extraction. Net by net, sign-off's capacitance was
0.61 to 1.30 times the stage's (0.92 on the mean, 20,482 nets over 2 fF),
and the hop's launch clock was 33 ps later (the trunk's wires, such as
``clknet_5_0_0_core_clk`` at 43.0 fF against 38.8 fF). None of the layout
tool's extraction versions or options changed that net (``tools/README.rst``).
OpenROAD's extraction of the DEF with the platform's via resistances gave
sign-off's capacitance on every net over 2 fF, so a new stage
(``9_repair``, ``c2ee31b``) extracts the final database that way and
repairs it there by an ECO on the routed database. On the layout of
``d3aa755`` it sized up ``load_slew23362`` (BUFx3 SLVT to BUFx12f LVT) and
rerouted two nets: +24.2 ps of setup and +11.6 ps of hold on the new
extraction.

Slew at the input ports. The whole sign-off run of that repaired layout
(checkout ``bad6b6e``) passed every check but electrical, 28 passed, after
2,221 s::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 32 pins over; worst load_slew22017/A 0.5044 ns (at most 0.32), input14905/A 0.4329 ns (at most 0.32)

Every pin over is the first buffer behind an AHB, scan or test input pin
of the south row's middle channel (``ahb_hwdata``, ``ahb_haddr``,
``test_mode``, ``hresetn`` and others). The channel holds no rows, so the
port's outside driver turns the whole wire to the spine, and on the
mended outline it is 11.232 um wide (11.664 um before) for some 125 port
nets. The router laid many of them on M5 and M3 for up to 158 um. The
flow's final electrical report had 32 pins over on its own extraction, and
the route stage's database, extracted as sign-off does, already had 46
(worst 499.3 ps, 32 of them at input buffers); no stage of the flow stopped
on them.

A buffer at each pin cannot stand: a trial repair that put one there
legalized it into the spine's rows, beside the old buffer, and left 37 pins
over. Trials of the spacing, each a whole top build from the same
placement, timed on sign-off's extraction at the repair stage:

================================================  ============  ===============
port nets' rule from global route on              pins over     worst slew (ps)
================================================  ============  ===============
all at 0.064 um (as built)                        32            504.4
all at 0.128 um                                   7             365.5
all at 0.192 um                                   1             328.1
all at 0.128 um, M6 and M7 0.048 um wide          23            374.5
inputs 0.192 um, outputs 0.064 um                 1             358.7
inputs 0.256 um, outputs 0.064 um                 0             282.4 at an
                                                                input buffer
================================================  ============  ===============

The last is the derivative's session now (``a2b67fd``). Most input nets
still run on M5 or M3 in the channel, but with less capacitance
(``ahb_hwdata[11]`` 20.2 fF against 33.7 fF at 0.128 um for all). Its
repair stage reads +15.3 ps of setup and +11.7 ps of hold before repair,
over its 10 ps margin, and changes no cell. The repair's timing now also
writes the slew and capacitance violators on sign-off's extraction, and
the build stops on any; on the layout built before (0.128 um for all port
nets) that gate printed ``REPAIR FAIL: slew or capacitance over its limit
on sign-off's extraction, mode func``. The top was then built again from
its floorplan in the grade's own checkout at ``a2b67fd``: its DEF is
byte-identical to the trial build's (md5 ``a2918bb8``), 33,516 placed
cells, SLVT 19.9%.

ECO revision
------------

The ECO revision's configuration now runs the contract bench as the base
top's does (``bad6b6e``), so that its mutant draw, the base top's, meets
``slot_restart``'s part that catches survivor 29. Its run at ``1126874``
was killed for want of memory, and a run at ``d3aa755`` was stopped at DRC
for this change. Its layout is the ECO stages' build on the mended base
top of ``1ac4ce8`` (``runs/signoff-8.rst``), not rebuilt.

Verdicts
--------

==================  ===========  ===========  ===================================================
configuration       checkout at  layout       verdict
==================  ===========  ===========  ===================================================
``sic_top_hs``      ``bad6b6e``  ``bdbf4be``  ``SIGNOFF PASS sic_top_hs: 29 passed``, 1,794 s
``sic_top_eco``     ``bad6b6e``  ``1ac4ce8``  ``SIGNOFF PASS sic_top_eco: 30 passed``, 1,882 s
``sic_top_t4``      ``bad6b6e``  ``c2ee31b``  ``SIGNOFF FAIL``, electrical only (above), 2,221 s
``sic_top_t4``      ``a2b67fd``  ``a2b67fd``  ``SIGNOFF PASS sic_top_t4: 29 passed``, 1,717 s
==================  ===========  ===========  ===================================================

Not applicable in every passing run: antenna (the kit has none), rebuilt,
faults and record, with frozen where a configuration has none.

==================  ============  ==========  =========  ===========  ==========  ==========
configuration       placed cells  power (mW)  IR drop    setup (ps)   hold (ps)   mutants
==================  ============  ==========  =========  ===========  ==========  ==========
``sic_top_hs``      30,704        495.7       1.23%      +47.0        +10.5       28, 20
``sic_top_eco``     30,978        467.4       1.16%      +47.3        +11.6       28, 20
``sic_top_t4``      33,516        580.1       1.30%      +15.5        +11.7       29, 20
==================  ============  ==========  =========  ===========  ==========  ==========

The mutants are those caught of 30 and of the 20 control mutants. The
speed grade's top and the ECO revision keep survivors 19 and 24, the
derivative's top survivor 25, the same change as 24 in its draw
(``tb/README.rst``). The ECO revision disturbs 0.00% of the base's cells.
The derivative's block power is 580.1 mW against its goal of 610 mW,
38.3 mW of it the top's own cells. The layouts of the other five configurations are those of
``signoff-8``, whose records stand.

Own checks
----------

===================  ============================================================
level                own checks
===================  ============================================================
``sic_top_hs``       scan shift, channels (11.232 um), SLVT (18.9%), the cell
                     breakdown, pin budgets with the 19 listed misses, flat
                     timing (slow ``func`` +37.3 / +23.5 ps, fast +241.5 /
                     +10.1 ps); all pass
``sic_top_t4``       pin budgets with no listed miss, scan shift, channels
                     (11.232 um), SLVT (19.9%), the cell breakdown, flat timing
                     (slow ``func`` +15.3 / +26.8 ps, fast +270.2 / +10.0 ps);
                     all pass
===================  ============================================================

Flat timing is the layout tool's timer on its own extraction of the final
databases, as in every earlier record.

CI on ``1093e29`` (``.ci/run`` in a clean clone with an empty HOME, beside
the derivative's sign-off run) passed in 1,014 s.
CI on ``e64f5a9``, this record's first commit, passed the same way in 504 s,
with no other run beside it; later commits change documents only.

Review draw with seed 3
-----------------------

The partitions' review draw was run on the mended RTL, each configuration
in its grade's checkout with its own output folder::

    signoff run signoff/sic_column.toml --only mutants --seed 3 -j 4 --out .../seed3-column
    FAIL  mutants      1 of 2 items passed, 301 s
        fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 2 set aside)

    signoff run signoff/sic_column_t4.toml --only mutants --seed 3 -j 4 --out .../seed3-column-t4
    FAIL  mutants      1 of 2 items passed, 389 s
        fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)

The survivors are the ten changes of release 1.4's draw
(``runs/t4-mutants-seed3.rst``), two of them under new numbers, since the
mends added expressions: the derivative's 11, 16, 21, 22, 26 (slot 2's zero
flag taken in every cycle, 27 before), 27 (the odd tone's apply one cycle
after the first write, 28 before), and the control mutants 91, 99, 101 and
107; the standard partition's draw has 12 for 11 and 100 for 101. The
draw still misses the bar, and the account of each survivor stands as
that record gives it. The binding draw passes.

Bound on crosstalk
------------------

The bound of ``runs/xtalk-bound-1.rst`` (flat timing of mode ``func`` with
the data nets' coupling taken twice late and not at all early; not an own
check) on the mended layouts, ``make top-coupled-timing``, ``make
hs-top-coupled-timing`` and ``make t4-top-coupled-timing`` in the grades'
checkouts::

    standard     FLAT TIMING FAIL: corner slow ... setup -218.2 ps, hold 5.7 ps
                 FLAT TIMING PASS: corner fast ... setup 142.2 ps, hold 0.2 ps
    speed grade  FLAT TIMING FAIL: corner slow ... setup -173.5 ps, hold 6.5 ps
                 FLAT TIMING FAIL: corner fast ... setup 169.4 ps, hold -1.3 ps
    derivative   FLAT TIMING FAIL: corner slow ... setup -493.6 ps, hold -32.5 ps
                 FLAT TIMING FAIL: corner fast ... setup 101.3 ps, hold -25.5 ps

On the released layouts the slow corner read -194.4, -277.1 and -376.3 ps.
The derivative's worst setup is its downlink hop ``stage1[30]`` to
``stage2[30]``, and its worst hold the ``dl_in`` inputs into stage 1
(``dl_in[213]``). Nothing was changed for the bound.

What was not run
----------------

- ``--release`` on any configuration, and the hand-off views of the
  mended layouts.
- The tops' review draw with ``--seed 3``.
- The standard and speed grade's tops were not repaired on sign-off's
  extraction, and their final stages' electrical reports were not compared
  with sign-off's beyond sign-off's own checks, which pass.
