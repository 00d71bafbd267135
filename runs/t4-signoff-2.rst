t4-signoff-2: sign-off of the four-tap derivative from a clean checkout
=========================================================================

A fresh clone of the project beside the lock, with ``build/`` linked to an
empty cache folder. Its partition was built first at ``3959e8b`` (``make
t4-column-gds t4-column-views TOOL_THREADS=4``); the clone was then moved
on to ``93500fa``, which changes no input of the partition (make redid no
partition stage). In that checkout ``make t4-top-gds T4_TOP_AFTER=
TOOL_THREADS=4`` built the top while ``make -k signoff-t4 TOOL_THREADS=4
SIGNOFF_FLAGS=--record`` ran, serially, the partition's sign-off, the top's
sign-off and the derivative's own checks. The sign-off make took 59
minutes and ended with exit 0. A first attempt with ``make -j2`` was
stopped at once: it ran ``pin-budgets-t4`` before the top existed
(``DEVELOPERS.md`` now says why ``make signoff`` runs serially).

The partition's routed DEF equals the team's build's of ``t4-signoff-1``
(sha256 ``27e635f5a9d34bb5...``), and the top's routed DEF equals that of the
trial build ``t4top_a2`` of ``t4-top-4`` (sha256 ``48e8f98f3b6ba120...``).

Verdicts
--------

::

    SIGNOFF PASS sic_column_t4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sic_top_t4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The check lines of both runs are in ``signoff/reports/sic_column_t4.txt``
and ``signoff/reports/sic_top_t4.txt``, and ``runs/signoff.csv`` holds the
figures (commit ``8e042aa``). The partition's figures are those of
``t4-signoff-1``. The top's goals, electrical, clock and drop checks::

    PASS  goals        5 of 5 items passed
          bench_latency_cycles 10 (at most 12)
          bench_symbol_cycles  32648 (at most 32652)
          die_area_um2         5.2806e+05 (at most 5.494e+05)
          power_mw             578.3 (at most 610)
          placed_cells         33042 (at most 34000)
    slew/func/SS          0 pins over; worst load_slew23674/A 0.3131 ns (at most 0.32)
    slew/func/FF          0 pins over; worst rebuffer12436/A 0.3006 ns (at most 0.32)
    clock slew/func/TT    50.027 ps (at most 60), u_dlpipe.stage1[198]$_DFF_P_/CLK; 0 of 7345 pins over
    port_skew/func/SS     31.0 ps (at most 50.9), 0 of 902 port registers over
    setup/func/SS         +12.7 ps, u_dlpipe.stage1[8] to u_dlpipe.stage2[8]
    hold/func/FF          +10.9 ps, spare_spine_w_SDFHx1_0 to spare_spine_w_SDFHx1_15 (scan link)
    drop/VDD              1.1754 % (at most 2)
    drop/VSS              1.304 % (at most 2)

The block draws 578.3 mW: eight partitions of 67.44 mW and 38.8 mW in the
top's own cells (sum of sign-off's instance table). The top's DRC took
35 minutes of the run.

Own checks
----------

All passed::

    scan shift: PASS          partition chains 0 and 1 (4,586 and 4,530 flops), top chains 16 and 17
    SRAM CLOCK PASS: TT: 16 SRAM clock pins behind 16 gates, worst slew 42.6 ps at a gate; limit 60.0 ps
    equivalence job: EQUIVALENT (exit 0)     the partition's routed netlist
    floorplan check: PASS     utilization 52.36%
    PIN BUDGETS PASS: every group within 356.0 ps (closest: cx_ of u_column0, 320.6 ps)
    channels: PASS            11.664 um
    pass  SLVT 2594 of 37401 cells, 6.9% (limit 28%)       partition
    pass  SLVT 5485 of 33042 cells, 16.6% (limit 28%)      top
    FLAT TIMING PASS: corner slow, mode func: setup 14.6 ps, hold 25.9 ps
    FLAT TIMING PASS: corner slow, mode shift: setup 4669.9 ps, hold 25.9 ps
    FLAT TIMING PASS: corner fast, mode func: setup 246.9 ps, hold 4.9 ps
    FLAT TIMING PASS: corner fast, mode shift: setup 5236.4 ps, hold 10.0 ps
    model cases: tests/cases_t4 equals the regenerated set
    testbench at T = 4: 12 of 12 runs PASS; the derivative's own bench: 7 of 7 PASS
    blend ring: BENCH PASS, 3000000 cycles, 153460 beats, 2321431 blends, 0 mismatches

The top places 33,042 of its own cells: 7,233 registers, 110 clock
gates, 385 clock tree cells, 2,157 hold buffers, 1,014 port buffers,
10,224 setup repair and 3,112 slew and length repair buffers, 927
polarity inverters, 6,977 cells of functional logic and 903 spare cells.
The partition places 37,401, as before.

GDS
---

Digests of the derivative's GDS files, the dates that KLayout writes left
out (``scripts/gds_digest.py``)::

    sic_column_t4/sic_column.gds   0bdf9f68cf72688d...
    sic_top_t4/sic_top.gds         ebe05da27145cb6c...
