signoff-4: make signoff from a clean checkout, release 1.2
==========================================================

Commit ``7b42f38`` was cloned into a fresh folder beside the lock, whose
``build/`` linked to an empty cache folder, and ``make -k signoff
TOOL_THREADS=4 SIGNOFF_FLAGS=--record`` ran once, serially, in 117.5
minutes. It rebuilt both levels and both ECO revisions from committed files
to GDS and views, ran the sign-off command whole on ``sic_column``,
``sic_top``, ``sic_top_eco`` and ``sic_top_eco2`` in that order, and then
every own check. make ended with exit 0. The spares and the tree stages'
repair moved the figures, so the run was made with ``--record``, and
``runs/signoff.csv`` holds its figures.

Verdicts
--------

::

    SIGNOFF PASS sic_column: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS sic_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS sic_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The second ECO revision's frozen check compares its layout with the first
ECO revision's::

    PASS  frozen       6 of 6 items passed, 106 s
            note: nets_rerouted = 146, with no bound
    frozen base_layers 0 changes
    frozen clock_tree 0 changes
    goals eco_changed_cells 0 (at most 0)

Its ``equiv`` check compares the ECO netlist with the patched RTL as
synthesis maps it (7,235 registers' next states), its ``rtl`` check with the
patched RTL, and its bench and gate simulations ran the patched testbench,
``error_mask`` included, on the RTL, the synthesized netlist and the final
netlist.

Own checks, all passing::

    xcheck                 PASS
    proofs                 sos_marker, reset_window, reciprocal_reset, stage_count, cbank_release: PASS (proof and reach each)
    SRAM CLOCK PASS: TT: 12 SRAM clock pins behind 12 gates, -20.1 to -6.4 ps from the flops' mean,
                     worst slew 43.2 ps at a gate's clock pin; limit 60.0 ps
    scan shift: PASS       (partition chains 0 and 1, top chains 16 and 17, both ECO revisions' chains 16 and 17)
    equivalence job: EQUIVALENT (exit 0)     partition routed netlist, ECO netlist, second ECO netlist
                                             against the patched RTL
    floorplan check: PASS  utilization 52.28% on the routed DEF
    channels: PASS
    pass  SLVT 2589 of 35160 cells, 7.4% (limit 28%)         partition
    pass  SLVT 4487 of 30711 cells, 14.6% (limit 28%)        top and both ECO revisions
    FLAT TIMING PASS: corner slow, mode func: setup 40.4 ps, hold 25.2 ps
    FLAT TIMING PASS: corner fast, mode func: setup 257.5 ps, hold 4.2 ps
    FLAT TIMING PASS: corner fast, mode func_eco: setup 243.7 ps, hold 4.2 ps   (second ECO revision)
    ECO SHARE PASS: 0.00% of 30711 standard cells disturbed, clock tree unchanged   (both ECO revisions)
    second ECO revision's bench on the patched RTL: 13 of 13 runs PASS

Reproducibility
---------------

The partition's routed DEF, the top's final DEF and the first ECO
revision's DEF of the clean checkout are byte for byte those built stage by
stage in the working build folder from the same scripts, with the thread
count pinned at 4, and the second ECO revision's stage took the same 56
spares (``eco2-route-1``).

Before and after
----------------

Power by group at the typical corner, on the workload's activity:

==========================  ==============  ==============
power (mW)                  signoff-3       signoff-4
==========================  ==============  ==============
``sic_column``              54.12           53.65
  macros (SRAMs)            38.37           38.37
  clock                     4.06            3.53
  sequential                5.50            5.56
  combinational             6.19            6.19
``sic_top``, block          466.69          463.93
  top's own cells           33.7            34.7
  of which clock            4.51            4.40
  of which sequential       10.07           10.56
  of which combinational    19.14           19.78
``sic_top_eco``             466.90          464.14
``sic_top_eco2``            (new)           464.14
==========================  ==============  ==============

Placed cells by kind, from ``make cell-breakdown`` on the final layouts:

================================  ==========  ==========  ==========  ==========
kind                              sic_column  sic_column  sic_top     sic_top
                                  signoff-3   signoff-4   signoff-3   signoff-4
================================  ==========  ==========  ==========  ==========
registers                         8,394       8,394       7,201       7,201
clock gates                       429         429         110         110
clock tree                        269         218         265         268
hold buffers                      597         728         2,846       1,809
port buffers                      199         199         1,022       1,028
setup repair buffers              2,560       1,684       11,662      8,989
slew and length repair buffers    75          665         2,003       2,712
polarity inverters                1,103       1,094       891         862
functional logic                  21,247      21,241      6,722       6,843
spare cells                       0           508         0           889
placed cells                      34,873      35,160      32,722      30,711
================================  ==========  ==========  ==========  ==========

Slacks and other figures:

=====================================  ==============  ==============
figure                                 signoff-3       signoff-4
=====================================  ==============  ==============
``sic_column`` setup, slow             +43.6 ps        +46.0 ps
``sic_column`` hold, fast              +8.3 ps         +9.9 ps
``sic_column`` static drop (1%)        0.36%           0.41%
``sic_column`` SRAM clock slew, TT     31.8 ps         31.7 ps
``sic_top`` setup, slow                +43.3 ps        +68.0 ps
``sic_top`` hold, fast                 +12.0 ps        +11.9 ps
``sic_top`` static drop (2%)           1.16%           1.15%
flat timing, slow func                 +33.8 / +3.1    +40.4 / +25.2
flat timing, fast func                 +253.8 / +1.7   +257.5 / +4.2
``sic_top_eco`` setup / hold           +43.3 / +12.0   +38.6 / +11.9
``sic_top_eco`` nets rerouted          260             289
``sic_top_eco2`` setup / hold          (new)           +38.6 / +11.9
``sic_top_eco2`` cells changed         (new)           0 (146 nets rerouted)
=====================================  ==============  ==============

The spares add 508 cells to each partition and 889 to the top. Both
levels' tree stages now rebuild the repair buffers of placement against the
tree (``column-spares-1``, ``top-spares-1``), which took the top 2,011
cells under release 1.1 with its spares in, and left the partition 287
cells over release 1.1 with its 508 spares. The top's hold buffers fell by
1,037, after the clock buffers at the early partitions' pins
(``top-hold-1``) and the rebuilt repair; which of the two took how many was
not measured.
The first ECO revision's worst path in ``func_eco`` is the receive port
``rx_sos`` into its register, at the revision's 50% budget.

What was not run
----------------

DRC ran on the windows that the sign-off command draws (92 of the
partition's 459 and 866 of the top's 4,329), as in every run. Sign-off's
routing check holds the port nets of the middle channels to the LEF's
spacing, not to their own rule of twice the spacing. The hand-off views of
release 1.2 were built after this run in the same checkout and build folder
(``release-1.2``).
