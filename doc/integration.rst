KOLGUYEV-SIC integration
========================

KOLGUYEV-SIC is delivered as one hard block, ``sic_top``, which holds eight
copies of the hardened partition ``sic_column`` (``u_column0`` to
``u_column7``). It is built in ASAP7 and closed at the slow corner. Three
revisions are delivered. The base revision has the port budgets and pin order
of the specification. The ECO revision takes the chip floorplan's tighter
budgets on the receive and cancelled tones and moves ``dl_out`` north, as
described in *KOLGUYEV-SIC specification*, section "ECO revision". The second
ECO revision adds ``ERROR_MASK`` and ``STATUS.ERROR`` on the ECO revision's
spare cells, with metal only, and has the ECO revision's budgets, modes and
pins. The partition is the same in all three revisions.

The chip integrates the top level's views. The partition's views are
delivered too, since the top's GDS and netlist instantiate it and flat timing
needs its netlist and SPEF.

Hand-off views
--------------

``make handoff`` builds the three revisions, the speed grade and the
four-tap derivative (``make handoff-base``, ``make handoff-eco``, ``make
handoff-eco2``, ``make handoff-hs`` and ``make handoff-t4`` build one each)
into the build folder, under
``handoff/REVISION/LEVEL``:

=============================  ============================================
folder                         content
=============================  ============================================
``handoff/base/sic_column``    the partition
``handoff/base/sic_top``       the top of the base revision
``handoff/eco/sic_column``     links to the files in ``base/sic_column``
``handoff/eco/sic_top``        the top of the ECO revision
``handoff/eco2/sic_column``    links to the files in ``base/sic_column``
``handoff/eco2/sic_top``       the top of the second ECO revision
``handoff/hs/sic_column``      the partition of the speed grade
``handoff/hs/sic_top``         the top of the speed grade
``handoff/t4/sic_column``      the partition of the four-tap derivative
``handoff/t4/sic_top``         the top of the four-tap derivative
=============================  ============================================

The speed grade is the base revision's function at 1,105.92 MHz, in the
same outlines and with the same pins, pin order and port shares, so the
chip floorplan takes either grade unchanged. Its cells keep the names
``sic_column`` and ``sic_top``, and its views must not be mixed with the
standard grade's: the top's GDS, netlist and timing views are built with
its own partition.

The four-tap derivative is the base revision's function at T = 4, with 16
SRAMs a partition, in outlines of its own (partition 298.080 x 187.920 um,
top 1,239.840 x 426.060 um; 297.648 and 1,239.408 um wide at release 1.4).
Its ports, clocks, modes and port budgets are the base revision's, and its
cells keep the names too, so its views must not be mixed with the other
products' either. Its south pins are spread over 56 um of the south edge
on M7, so their positions must be taken from its own pin order file.

Each folder has a ``MANIFEST.txt`` that lists every file with its sha256 and
size, and the commit of the checkout that built the folder. The make targets
take every view from the final stage of its level, and a stage is rebuilt
first when its inputs have changed, so the views match that commit. Nothing
under ``handoff/`` is committed. The ECO revisions' partition folders hold
symbolic links to the base's files, so it must be copied with the links followed
(``cp -rL``).

==============================  ===================================================================
file                            how it is made
==============================  ===================================================================
``LEVEL.gds``                   Partition: the routed DEF merged with the kit's cell layouts
                                (``make column-gds``). Top: the final DEF merged with the cell
                                layouts and the partition's GDS, every cell kept as an instance
                                (``make top-gds``). ECO: the GDS of the ECO stage.
``LEVEL.lef``                   Abstract written by the place-and-route tool. Partition: from the
                                routed database, with its slow timing view (``make column-views``).
                                Top: from the final database (``make handoff``). Every layer in
                                use is blocked over the whole die.
``LEVEL_CORNER.lib``            Timing view at ``slow``, ``typical`` and ``fast``, written by the
                                place-and-route tool from the routed database and its extraction,
                                one corner a session. The constraints are those of the functional
                                mode with the test controls left free, read without the input
                                drivers. Partition: ``make column-views``. Top: ``make handoff``,
                                with the partition's view of the same corner.
``LEVEL.v``                     Netlist of the final stage (partition: detailed route, top: final
                                repair, ECO: the ECO stage), written before extraction, without
                                fill and tap cells.
``LEVEL_CORNER.spef``           Extraction of the final stage by the place-and-route tool, for
                                ``slow``, ``typical`` and ``fast`` (see below).
``LEVEL_MODE.sdc``              Plain SDC of each mode, written by the place-and-route tool in
                                ``make handoff`` after it reads the project's constraints with
                                the mode set, on the final database with its extraction.
``LEVEL_pins.txt``              Pin order, read from the final DEF by
                                ``flow/handoff/pin_order.py``.
==============================  ===================================================================

The kit has one set of extraction rules, and sign-off uses it for its slow
corner (max RC) and its fast corner (min RC) alike. The three SPEF files of a
level are therefore copies of the same extraction, and they differ only in
name.

The SDC files contain no Tcl of the project. The port delays carry a
``-reference_pin`` on the clock pin of a register at the mean clock arrival,
as the port budgets count from there, so they apply to the delivered netlist.
The clocks are propagated. The reasons for each exception stand in the
project's constraints.

The netlists instantiate the kit's cells and ``fakeram_256x128``. The top's
netlist instantiates ``sic_column`` as a cell, which the partition's netlist
defines. Note that the kit has no layout for the SRAM, so its cell in both
GDS files is empty and must be replaced by the SRAM's own layout.

Modes and corners
-----------------

=========  ======================  ==========================================
revision   modes                   constraints
=========  ======================  ==========================================
base       ``func``, ``shift``     the top's constraints
ECO        ``func_eco``,           the ECO's constraints, which read the
           ``shift_eco``           base file and restate the port budgets
second     ``func_eco``,           the ECO's constraints, unchanged
ECO        ``shift_eco``
speed      ``func``, ``shift``     the grade's constraints, which read the
grade                              base file and define ``core_clk`` again
                                   at 904.22 ps
=========  ======================  ==========================================

The functional mode holds ``scan_en`` and ``test_mode`` at 0, and the shift
mode holds both at 1 and runs every clock at 10 ns. The partition has modes
``func`` and ``shift`` in both revisions. Timing views and SPEF are given at
the slow (SS), typical (TT) and fast (FF) corners of the kit. Sign-off times
setup and hold in every mode at the slow and fast corners, with 5% derates on
cells and wires, 30 ps of setup and 8 ps of hold uncertainty.

Port budgets
------------

The budgets are the external share of a period, counted from the mean clock
arrival at the block's registers. Minimum delays are 0 everywhere. The
picosecond values are those of the SDC, which rounds each share up to whole
picoseconds. In the shift modes every port keeps its share, taken of 10 ns.
The speed grade keeps the base revision's shares of its own period,
904.22 ps.

=====================================  ==============  ==============  ==============  ===============
ports                                  base            ECO             speed grade     clock
=====================================  ==============  ==============  ==============  ===============
``rx_`` in                             40% (407 ps)    50% (509 ps)    40% (362 ps)    ``core_clk``
``bs_`` in                             45% (458 ps)    45% (458 ps)    45% (407 ps)    ``core_clk``
``cx_`` out                            45% (458 ps)    55% (560 ps)    45% (407 ps)    ``core_clk``
``dl_in`` in                           40% (407 ps)    40% (407 ps)    40% (362 ps)    ``core_clk``
``dl_out`` out                         40% (407 ps)    40% (407 ps)    40% (362 ps)    ``core_clk``
``ahb_`` in and out, ``hresetn`` in    40% (1000 ps)   40% (1000 ps)   40% (1000 ps)   ``hclk``
``core_rst_n`` in                      40% (407 ps)    40% (407 ps)    40% (362 ps)    ``core_clk``
scan chains 0 to 16, ``scan_en``,      40% (407 ps)    40% (407 ps)    40% (362 ps)    ``core_clk``
``test_mode``
scan chain 17                          40% (1000 ps)   40% (1000 ps)   40% (1000 ps)   ``hclk``
=====================================  ==============  ==============  ==============  ===============

``core_rst_n`` is asserted asynchronously, so its path is bounded to one
core clock period and has no hold check. In the functional modes the scan
inputs are timed for hold only, since nothing reads them there.

Clocks and resets
-----------------

``core_clk`` runs at 983.04 MHz (1.01725 ns) and ``hclk`` at 400 MHz (2.5 ns),
asynchronous to it. ``hclk`` reaches only the register block. In the shift
mode both clocks run at 100 MHz. Both clock pins are on the south edge, with
``core_clk`` at its centre. The clocks are described in *KOLGUYEV-SIC
specification*, section "Clocks", and the ports in *KOLGUYEV-SIC interface*,
section "Top ports".

``core_rst_n`` is asserted asynchronously and released through a
synchronizer inside the block. ``hresetn`` must be released synchronously to
``hclk``, as AHB-Lite systems provide, since the block does not synchronize
it. The minimum lengths and effects of both resets are given in *KOLGUYEV-SIC
interface*, section "Resets".

Pin order
---------

The pin order of each level is in ``LEVEL_pins.txt`` of its folder. It lists
every signal pin with its edge, its position along the edge, its layer and
its coordinates in um from the die's lower left corner. West and east edges
are read south to north, the south edge west to east. Note that the order of
bits within ``dl_in`` and ``dl_out`` is not the index order, and it must be
taken from the file.

The ECO revision moves the 256 ``dl_out`` pins 40 um north on the east edge
into the band that the base floorplan keeps free, and keeps their order. All
other pins stand where they are in the base revision. The second ECO revision
moves no pin. The partition's pins are all on its spine edge, and they are the
same in every revision.

Power and IR drop
-----------------

Power is that of the testbench's full-rate workload at the typical corner,
with every SRAM counted at 3 mW. The ECO revisions read 464.1 mW against
the base's 463.9 mW in run ``signoff-4``, where they changed no cell. The top's figure holds all eight
partitions, each at the power of the partition's own run. Release 1.1 clocks
each SRAM only on the cycles that access it, which took a partition from
85.7 mW to 54.1 mW. The SRAMs are clocked on most cycles only during the
clear sweep (about 256 cycles after a reset or a clear) and in test mode,
where every gate is open.

=================  ======================================  ====================
level              power                                   run
=================  ======================================  ====================
``sic_column``     53.6 mW per copy, 38.4 mW of it SRAMs   ``signoff-4``
``sic_top``        463.9 mW in all, partitions included    ``signoff-4``
``sic_column_hs``  56.2 mW per copy, 38.5 mW of it SRAMs   ``signoff-5``
``sic_top_hs``     489.4 mW in all, partitions included    ``signoff-5``
``sic_column_t4``  67.4 mW per copy, 50.9 mW of it SRAMs   ``t4-signoff-2``
``sic_top_t4``     578.3 mW in all, partitions included    ``t4-signoff-2``
=================  ======================================  ====================

The static drop of 3% per rail is shared between the levels, since their
drops add. The partition was analysed with ideal supplies at its M6 pins, and
the top with ideal supplies at its bumps and each partition's power drawn at
its supply pins.

=================  ==========  ==========  ====================
level              allocation  measured    run
=================  ==========  ==========  ====================
``sic_top``        2%          1.15%       ``signoff-4``
``sic_column``     1%          0.41%       ``signoff-4``
``sic_top_hs``     2%          1.21%       ``signoff-5``
``sic_column_hs``  1%          0.43%       ``signoff-5``
``sic_top_t4``     2%          1.30%       ``t4-signoff-2``
``sic_column_t4``  1%          0.31%       ``t4-signoff-2``
=================  ==========  ==========  ====================

The figures hold for ideal supplies at the bumps. Drop in the bumps, the
package and the chip's own grid is not included.

Supplies and bumps
------------------

The top has two supply nets, ``VDD`` and ``VSS``. Its supply pins are the M9
straps of the mesh, 1.6 um wide and running the full height of the die, and
the top's LEF gives them as pins. The grid is described in *KOLGUYEV-SIC
specification*, sections "Top outline" and "Supply grid".

The grid is meant to be fed at bumps of 16 um on a 50 um grid for each rail.
``VDD`` bumps are centred at (12.5 + 50i, 12.5 + 50j) um and ``VSS`` bumps at
(25 + 50i, 25 + 50j) um from the die's lower left corner, wherever the pad
covers an M9 strap of its net, which gives 176 bumps per rail. ``make top-ir``
writes the bump centres of each rail to ``ir_VDD.vsrc`` and ``ir_VSS.vsrc`` in
the top's reports, and the supply points that sign-off reads from them stand
in ``signoff/sic_top_bumps.toml``. The drop figures above hold for this bump
map only. The four-tap derivative's larger die takes 225 ``VDD`` and 200
``VSS`` bumps on the same grid, in ``signoff/sic_top_t4_bumps.toml``
(written by ``make t4-top-ir``).

The partition's supply pins are its M6 straps. The top joins them from its M7
straps, so the chip never connects to the partition directly.

Estimates and limits
--------------------

These figures and views rest on models rather than on the layout itself:

- The SRAM has only a typical timing view. The flow and sign-off time it at
  the slow and fast corners with that view and a 10% derate of its own, so the
  slack of every path that touches an SRAM is an estimate. The SRAM's power is
  the 3 mW stated for it, not a model, so power and IR drop are estimates too.
- The top was laid out and checked with the partition as its abstract.
  Sign-off traced the top's GDS to the partition's pins and did not check
  inside it, and the partition's own sign-off covers its interior.
- The top's timing views and its sign-off use the partition's timing views,
  so they leave out the paths inside the partition. Flat timing of both levels
  (``make top-flat-timing``) covers those paths.
- The top's timing views leave out the exceptions that name ``-to`` or
  ``-through`` points, the bounds between the two clocks among them. Those
  paths are timed more tightly in the views than in the SDC.
- No timing of the block counts crosstalk. A bound that doubles the data
  nets' coupling for late delays and drops it for early ones misses setup
  on the spine's buses of every top by up to 376.3 ps and hold on downlink
  inputs by up to 28.1 ps (run ``xtalk-bound-1``). The block's timing views
  carry the nominal figures only.
- The top's abstract blocks every layer over the whole die, so no chip wire
  may cross the block.
