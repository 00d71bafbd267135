signoff-2: make signoff from a clean checkout
=============================================

Commit ``967f7eb`` was cloned into a fresh folder whose ``build/`` linked to
an empty cache folder, and ``make -k signoff TOOL_THREADS=4
SIGNOFF_FLAGS=--record`` ran once, serially, in 94.5 minutes. It rebuilt both
levels and the ECO revision from committed files to GDS and views, ran the
sign-off command whole on ``sic_column``, ``sic_top`` and ``sic_top_eco`` in
that order, and then every own check. make ended with exit 0.

A first attempt with ``-j2`` was stopped: the top's stages hash the
partition's views, which a parallel make reads before the partition's flow
has written them. ``make signoff`` runs serially since, as the developer
notes say. An earlier clone outside the project's parent folder was stopped
too, since its lock check had nothing to compare with.

Verdicts
--------

::

    SIGNOFF PASS sic_column: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS sic_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Own checks, all passing::

    xcheck                 PASS
    SBY [build/formal/sos_marker_proof] DONE (PASS, rc=0)
    SRAM CLOCK PASS: TT: 12 SRAM clock pins, -25.0 to -13.0 ps from the flops' mean, worst slew 17.6 ps ...; limit 60.0 ps
    scan shift: PASS   (partition chains 0 and 1, top chains 16 and 17, ECO chains 16 and 17)
    floorplan check: PASS
    channels: PASS
    pass  SLVT 3035 of 38025 cells, 8.0% (limit 28%)         partition
    pass  SLVT 9262 of 41132 cells, 22.5% (limit 28%)        top and ECO revision
    FLAT TIMING PASS: corner slow, mode func: setup 43.2 ps, hold 24.1 ps
    FLAT TIMING PASS: corner fast, mode func: setup 306.5 ps, hold 8.8 ps
    FLAT TIMING PASS: corner fast, mode func_eco: setup 282.7 ps, hold 8.8 ps
    ECO SHARE PASS: 0.00% of 41132 standard cells disturbed, clock tree unchanged
    equivalence job: EQUIVALENT (exit 0)     partition routed netlist, ECO netlist

The proof of the partition's mutant 4 (``make reset-window-proof``) came in
after this run and is part of ``make signoff`` from ``95fedd4`` on; it was
run on its own and passes.

Reproducibility
---------------

The partition's routed DEF, the top's final DEF and the ECO revision's final
DEF of the clean checkout are byte for byte those built stage by stage in the
working build folder from the same scripts, with the thread count pinned at
4. The figures moved from ``signoff-1`` because the design moved, not the
rebuild: the partition gained its SRAM clock drivers (``column-route-3``) and
the top its clock trunks on M6 and M7 (``top-route-4``). So the run was made
with ``--record``, and ``runs/signoff.csv`` holds its figures.

Before and after
----------------

=====================================  ==============  ==============
figure                                 signoff-1       signoff-2
=====================================  ==============  ==============
``sic_column`` setup, slow             +32.8 ps        +53.1 ps
``sic_column`` hold, fast              +12.0 ps        +12.4 ps
``sic_column`` power                   85.2 mW         85.7 mW
``sic_column`` static drop (1%)        0.36%           0.67%
``sic_column`` placed cells            39,559          38,025
``sic_column`` SRAM clock slew, TT     102.4 ps        17.6 ps
``sic_top`` setup, slow                +40.8 ps        +70.6 ps
``sic_top`` hold, fast                 +11.9 ps        +12.1 ps
``sic_top`` power                      717 mW          720 mW
``sic_top`` static drop (2%)           1.83%           1.84%
``sic_top`` placed cells               43,081          41,132
``sic_top_eco`` setup / hold           (not built)     +70.6 / +12.1 ps
``sic_top_eco`` disturbed share        (not built)     0.00%
=====================================  ==============  ==============

The partition's static drop rose from 0.36% to 0.67% of its 1%, with
power almost unchanged. Sign-off's voltage map of the release run
(``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``) puts the worst points on
the new SRAM clock drivers in their row pieces at the top of the pin
channels::

    VDD  sram_clock_pin11_buffer  M1  239.274  168.210  0.695734 V
    VSS  sram_clock_pin9_buffer   M1  195.318  167.940  0.004683 V

Each piece is fed only through its own short rails from the channel's M5
straps, and each BUFx12f switches a 25 fF pin every cycle. The drop stays
within the partition's 1%; more straps into the pieces would lower it.

What was not run
----------------

DRC ran on the windows that the sign-off command draws (866 of the top's
4,329), as in every run. The hand-off views were built afterwards from the
same build folder (``make handoff``) and are not part of this run.
