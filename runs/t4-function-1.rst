t4-function-1: function of the four-tap derivative
==================================================

The derivative (``sic_column_t4``, ``sic_top_t4``) is the RTL at ``NUM_TAPS``
= 4, built from copies that ``make t4-src`` patches with
``derivative/t4/rtl.patch`` and ``derivative/t4/tb.patch``. We verify it in
three layers: the reference model at T = 4 and the cases it writes, the
testbench of ``tb/`` with all twelve of its runs on the derivative, and a bench
of its own for what T = 4 changes (``tests/four_tap``). Every figure below names
the run folder under ``build/t4`` that made it. The RTL is that of ``b115986``
(the derivative's RTL commit) with its patch, unless a row says otherwise.

Model and cases
---------------

``model/sic_model.py`` was already parametric in the taps. It gains a
``--taps`` option on its command line, the largest apply sum of a run
(``peaks``), and cases that record their uncancelled beats
(``uncancelled.txt``). ``model/gen_cases.py --taps 4`` (``make t4-cases``)
writes ``tests/cases_t4``: the six cases of the testbench under their own
names, with a fourth leakage path on each antenna's fourth tap, and five cases
of the derivative alone (``single_element``, ``interlock``, ``pace_exact``,
``pace_short``, ``sum_corner``). At T = 3 the generator writes ``tests/cases``
byte for byte as committed (checked by generating them again into
``build/t4/model/t3`` and comparing). ``make t4-cases-check`` compares the
committed folders with a new generation, and passes
(``build/t4/model/cases_t4``).

The model was checked against the specification at T = 4 by hand-worked
cases in ``model/test_model.py`` (24 checks, 9 of them new, all pass in
``build/t4/model/model_test.log``):

==========================================  ===================================================
check                                       content
==========================================  ===================================================
``test_tap_map_four``                       the full table of 8 antennas x 4 taps; the fourth
                                            tap is element r - 2 for antennas 2 to 5 (tie at
                                            distance two) and 3, 3, 4, 4 for antennas 0, 1,
                                            6, 7
``test_normalize_four``                     largest D = 3 x 2^32 - 1: x = 33, m = 49151,
                                            q = 43691, w = 43690, n = 19
``test_apply_four_taps``                    a four-tap sum by hand
``test_apply_four_tap_range``               the ends of A and E over the 16 corners of the
                                            input range (below); the imaginary part's top,
                                            A = 2^33 + 2^14 and E = 2^18, at C = B =
                                            (-32768, -32768) alone
``test_fourth_tap``                         antenna 0 cancels element 3 with four taps, not
                                            with three
``test_tie_at_distance_two``                antenna 3 takes element 1 and never element 5
``test_edge_taps_four_needs_the_tap_map``   with ties to the higher index, or with three
                                            taps, the ``edge_taps`` case ends with over 10%
                                            more POWER
``test_pace_short_uncancelled``             the uncancelled beats of ``pace_short``
``test_cases_t4_reproduce``                 every folder of ``tests/cases_t4`` again
==========================================  ===================================================

The range of the apply sum sets the estimate's width. Each part of a product
C B is linear in each input part, so its extremes lie where every input part
is -32768 or 32767:

====================  ========================  =====================================
quantity              smallest                  largest
====================  ========================  =====================================
Re(C B)               -(2^31 - 2^15)            2^31 - 2^15
Im(C B)               -(2^31 - 2^16)            2^31, at C = B = (-32768, -32768) only
A_I, four taps        2^14 - 2^33 + 2^17        2^14 + 2^33 - 2^17
A_Q, four taps        2^14 - 2^33 + 2^18        2^33 + 2^14
E_I = A_I >>> 15      -2^18 + 4                 2^18 - 4
E_Q = A_Q >>> 15      -2^18 + 8                 2^18
====================  ========================  =====================================

Only the imaginary part's top goes beyond 34 bits signed (largest 2^33 - 1),
and it needs every coefficient and every basis tone of the antenna's taps at
(-32768, -32768). A 34-bit sum wraps it to -2^33 + 2^14, so E = -2^18 and
R = sat16(Y + 2^18) = 32767 where the model gives E = 2^18 and R = -32768. The
sum therefore needs 35 bits at T = 4 and E 20 bits, as the RTL has them since
``b115986``. At T = 3 the largest sum is 3 x 2^31 + 2^14, below 2^33, so 34
and 19 bits hold. The model computes A with unbounded integers, and the check
reads its ends from ``apply`` at all 16 corners and the peak of A from
``peaks``.

Each new check was seen to fail on a broken copy of the model
(``build/t4/model/mut`` to ``mut5``):

=====================================  ==========================================================
broken copy                            checks that fail
=====================================  ==========================================================
ties to the higher index               ``test_tap_map``, ``test_tap_map_four``,
                                       ``test_tie_at_distance_two``,
                                       ``test_edge_taps_four_needs_the_tap_map``,
                                       ``test_cases_t4_reproduce``
apply sum wrapped at 33 bits signed    ``test_apply_four_tap_range``, ``test_cases_reproduce``,
                                       ``test_cases_t4_reproduce``; the generator stops on
                                       the T = 4 ``saturation`` case (``mut_sum33``)
apply sum wrapped at 34 bits signed    ``test_apply_four_tap_range``,
                                       ``test_cases_t4_reproduce`` (``sum_corner``, 72
                                       mismatches); the generator stops on ``sum_corner``
                                       (``mut_sum34``)
D wrapped at 33 bits                   ``test_normalize``, ``test_normalize_four``,
                                       ``test_cases_t4_reproduce`` (only the T = 4
                                       ``saturation`` case reaches D beyond 2^33)
apply of the first three taps only     ``test_apply_four_taps``, ``test_apply_four_tap_range``,
                                       ``test_fourth_tap``, ``test_tie_at_distance_two``,
                                       ``test_edge_taps_four_needs_the_tap_map``,
                                       ``test_cases_t4_reproduce``
``uncancelled.txt`` not read           ``test_pace_short_uncancelled``, ``test_cases_t4_reproduce``
=====================================  ==========================================================

A copy with the sum wrapped at 35 bits (``mut_sum35``) passes all 24 checks and
generates both cases, so the range check asks for no more than the design
needs. The copies of the apply sum are in ``build/t4/model/mut_sum33`` to
``mut_sum35``.

The T = 4 ``saturation`` case reaches every clamp (R 1,824, g 4,981 and C 3,081
times), D = 0 at 808 and 0 < D < 2^14 at 680 antenna tones, the largest D
(0x2FFFFFFFF) and ``|A|`` = 0x1B32CC000, beyond the 0x180004000 (3 x 2^31 +
2^14) that three taps can give. The generator asserts all of these. The earlier
threshold for three taps, 3 x (2^31 - 2^15) + 2^14, took the real part's bound
for both parts and was corrected. The case still stays within 34 bits.

``sum_corner`` reaches the imaginary part's top. Its first symbol (16 tones,
MU 0xFFFF, ALPHA 0, DELTA 0) plays a basis of (-1, -1) against receive tones
of (0, 32767), so D = 8, n = 0 and every step clamps, and it leaves every
coefficient of the 8 pairs at (-32768, -32768). The second symbol is frozen.
At each tone every element of a column carries one corner of the basis range,
(-32768, -32768), (-32768, 32767), (32767, 32767) or (32767, -32768) in turn,
so the sum reaches every end in the table above, and 2^33 + 2^14 on two
columns of each tone. The generator asserts ``|A|`` >= 2^33 (it reaches
0x200004000) and that every coefficient is at the corner after the first
symbol.

Testbench of tb/ at T = 4
-------------------------

``derivative/t4/tb.patch`` changes only what T sets:

=================================  ==================  ==================
item                               T = 3               T = 4
=================================  ==================  ==================
``NUM_TAPS``                       3                   4
``ID_VALUE`` ([7:0] NUM_TAPS)      0x51C00003          0x51C00004
``SYMBOL_LIMIT``                   24,492              32,652
full-rate beat (t, c, h)           24t + 12h + 3c/2    32t + 16h + 2c
smallest paced basis lead          54                  62
per-lane pacing spacings           8 to 11             12 to 15
early ``rx_sos`` restart           start + 79          start + 3 x 32 + 7
case folder                        ``tests/cases``     ``tests/cases_t4``
=================================  ==================  ==================

The beat times are written with ``COLUMN_SPACING``, so they give the T = 3
values at T = 3. The lead of 54 (62) puts the last basis beat of a tone exactly
32 cycles ahead of the tone's first receive beat. The restart of the early
``rx_sos`` run keeps every lane at least 8T from its last beat, as 79 did at
T = 3; at 79 the T = 4 stream would have broken the pacing and raised a flag
that the run does not allow.

=======================================  =========================  ========================================
run                                      result                     folder
=======================================  =========================  ========================================
12 runs, Verilator (``make t4-bench``)   12 of 12 pass, 18.0 s of   ``build/t4/bench/locked``
                                         simulation
12 runs, four-state simulator            12 of 12 pass              ``build/t4/bench/four_state``
(``make t4-bench-four-state``)
sign-off of ``sic_top_t4``, design       design 14 of 14, bench 16  ``build/t4/so_bench``
and bench only                           of 16; latency 10 cycles,
                                         symbol 32,648 cycles
the same, with ``sum_corner``            design 14 of 14, bench 16  ``build/t4/so_bench3``
                                         of 16 in 39 s (15.6 s of
                                         simulation); latency 10,
                                         symbol 32,648 cycles
sign-off of ``sic_column_t4``,           design and bench pass,     ``build/t4/so_bench_column``
design and bench only                    bench 15 of 15, the
                                         partition tested through
                                         ``sic_top`` (8 copies)
=======================================  =========================  ========================================

``bench_symbol_cycles`` is 32,648 against the goal of 32,652, and
``bench_latency_cycles`` 10 against 12.

On the RTL before ``b115986`` (released RTL with only ``sic_column``'s default
at 4, ``build/t4/tests/prefix``) seven runs passed and five failed, on two
faults of the RTL, both since mended in ``b115986``:

================  ==================================================================
run               first error
================  ==================================================================
``violations``    RX_PACE missing for a beat 12 cycles after the other half of its
                  column: the sequencer's limits were 12 and 24 cycles
``core_reset``,   ``ID`` reads 0x51C00003, expected 0x51C00004
``ahb_reset``,
``both_resets``,
``ahb``
================  ==================================================================

Every data run matched the T = 4 cases on that RTL, ``saturation`` included,
with the apply sum still 34 bits wide. None of those cases reached the
imaginary part's top, which is why the 34-bit sum went unseen. ``sum_corner``
now reaches it and fails on a 34-bit sum (below).

The derivative's own bench
--------------------------

``tests/four_tap/sic_four_tap_tb.sv`` drives ``sic_top`` at its pins with the
testbench's AHB master, scoreboard and downlink checker and plays cases of
``tests/cases_t4``. Its runs and what each adds are in
``tests/four_tap/README.rst``.

==================  ===============================================  ==========  ==========
run                 checks                                           Verilator   four-state
==================  ===============================================  ==========  ==========
``single_element``  taps table, 8 antennas x 4 taps, as sets         pass        pass
``interlock``       full rate, MU 0xFFFF, ALPHA 0, minimum gap       pass        pass
``pacing``          16 and 32 cycles exactly; 15 on each of the 16   pass        pass
                    lanes (RX_PACE and LATE, the late beat
                    unchanged; or BS_PACE alone)
``half_rule``       32 and 31 cycles on one lane after a restart     pass        pass
``throughput``      1,020 tones at the 62-cycle basis lead:          pass        pass
                    32,648 cycles, latency 10
``saturation``      the T = 4 saturation case at full rate, then     pass        pass
                    ``sum_corner``: coefficients clamped to
                    (-32768, -32768), then frozen with the apply
                    sum at its ends, 2^33 + 2^14 included
``power_range``     POWER bits 16 to 31 each seen at 1 and 0         pass        pass
==================  ===============================================  ==========  ==========

Folders: ``build/t4/bench/own`` and ``build/t4/bench/four_state``. The seven
runs take 3.4 s of simulation in Verilator, ``saturation`` 0.17 s of it, so
with the testbench's 18.0 s the whole set stays under sign-off's 40 s. After
``sum_corner`` was added, ``saturation`` was run again in both simulators and
the other six in Verilator. The four-state simulator was also seen to fail on
a bad input: ``throughput`` with ``+symbol_limit=32639``, the testbench's
``smoke`` with ``+corrupt_beat=5``, and ``saturation`` on the 34-bit copy below
(72 errors, as in Verilator) end in ``BENCH FAIL``
(``build/t4/bench/four_state/fault-*.log``).

Every check was seen to fail once (``make t4-bench-faults``, folder
``build/t4/tests/faults``, 16 of 16 failed as intended):

=============================================  =======================  ==============================================
bad input                                      run                      first error
=============================================  =======================  ==============================================
released RTL (T = 3)                           all but ``power_range``  cancelled beats differ; at 31 cycles
                                                                        RX_PACE missing (``half_rule``)
taps with ties to the higher index             ``single_element``       cancelled beats differ from the case
interlock off (odd tones start at once)        ``interlock``            beat 16 differs
column rule 4T - 1 in the sequencer            ``pacing``               RX_PACE missing at 15 cycles
half rule 8T - 1 in the sequencer              ``half_rule``            RX_PACE missing at 31 cycles
bit 27 of the power latch stuck                ``power_range``          POWER0 reads F6FC0403, expected FEFC0403
apply sum 33 bits                              ``saturation``           beat 33 of symbol 1 differs
apply sum 34 bits (``ESTIMATE_BITS`` 19)       ``saturation``           ``sum_corner`` beat 0 of symbol 1: R_Q
                                                                        reads 7FFF, expected 8000 (64 beats and
                                                                        8 POWER values differ)
three-tap table in the bench                   ``single_element``       element 0 changed antenna 2, not a tap
symbol limit 32,639                            ``throughput``           32,648 cycles against 32,639
one expected beat changed                      ``interlock``            beat 476 of symbol 1 differs
=============================================  =======================  ==============================================

Sign-off's function checks
--------------------------

The derivative's bench is given to sign-off as ``[[extra_bench]]`` in both
configurations. The runs before ``sum_corner`` used copies of the two
configurations with those entries added (``build/t4/tests/so_config``), the
runs with it the configurations themselves, which now hold the same entries.

=====================================  ========================================  ==============================
run                                    result                                    folder
=====================================  ========================================  ==============================
``sic_column_t4 --only mutants``       27 of 30 caught (bar 26), 16 of 20        ``build/t4/so_mutants_column``,
                                       control (bar 14); survivors 4, 21, 29,    ``build/t4/so_mutants_column2``
                                       94, 96, 100, 101 (the same in both runs,  (with ``power_range``)
                                       before and with ``power_range``)
``sic_top_t4 --only mutants``,         28 of 30 (6 set aside by rule), 20 of     ``build/t4/so_mutants_top``
before ``power_range``                 20; survivors 19, 24
``sic_top_t4 --only mutants``,         29 of 30 (6 set aside by rule), 20 of     ``build/t4/so_mutants_top2``
with ``power_range``                   20; survivor 24; mutant 19 caught by
                                       ``power_range``
``sic_column_t4 --only coverage``      lines 581 of 581, branches 222 of 222     ``build/t4/so_coverage_column``
``sic_top_t4 --only coverage``         lines 1,032 of 1,032, branches 388 of     ``build/t4/so_coverage_top``
                                       388
mutants of both, with ``sum_corner``   top 29 of 30 (6 set aside by rule), 20    ``build/t4/so_mutants_top3``,
                                       of 20, survivor 24; partition 27 of 30,   ``build/t4/so_mutants_column3``
                                       16 of 20, survivors as above
coverage of both, with ``sum_corner``  the same figures; the extra bench's       ``build/t4/so_coverage_top3``,
                                       ``saturation`` plays ``sum_corner`` and   ``build/t4/so_coverage_column3``
                                       passes
=====================================  ========================================  ==============================

Top survivor 19 holds bit 27 of the power monitor's latch (POWER bit 27) at
0. No case reaches POWER of 2^27 or more, so the run ``power_range`` was
added, which holds every bit of POWER[31:16] at 1 in some column and at 0 in
another; it fails on that mutant (table above). Top survivor 24 is the
standard grade's mutant 26 (the stage's ``first_half_in`` bit 7 at a basis
marker), which ``make mutant-proof`` proves equivalent on the standard RTL.

The partition's survivors are the standard grade's: 4 (cancelled-beat
register without reset), 21 (the standard's 19, the stage's ``read_count``),
29 (the standard's 26, ``slot_dirty`` set in every cycle), 94, 96, 100 and 101.
Their proofs were written at T = 3. ``make t4-proofs`` runs them again on the
patched RTL with NUM_TAPS at 4 in their checks (``build/t4/tests/formal_root``):

================================  ==========================================  =============================
proof                             mutants                                     result at T = 4
================================  ==========================================  =============================
``reset-window-proof``            partition 4                                 proof and reach PASS
``reciprocal-reset-proof``        partition 96                                proof and reach PASS
``stage-count-proof``             partition 21                                proof PASS (2 min), reach
                                                                              PASS (9 min)
``cbank-release-proof``           partition 100, 101; facts of 29 and 94      all eight tasks PASS
``cbank-release-deep``            facts of 94                                 reach_old ends in FAIL as
                                                                              meant, mutant_words PASS
``mutant-proof`` (marker)         top 24                                      proof and reach PASS, with
                                                                              the register block's stub
                                                                              given NUM_TAPS (below)
all five ``-fault`` targets       broken copies                               each ends in FAIL, as meant
================================  ==========================================  =============================

The stage's check compared only two earlier powers of the window sum, which
is all that T = 3 keeps. At T = 4 its induction failed on the third
(``stored_state``, an unreached state, not a fault), so the T = 4 run adds that
comparison (``tests/four_tap/stage_read_count_t4.patch``).

Review draws
~~~~~~~~~~~~

Other draws of the partition (``--seed``) were run for review only; they do
not bind.

=========================================  ======================================  ========================================
draw                                       result                                  folder
=========================================  ======================================  ========================================
``sic_column_t4``, seed 2                  27 of 30, 19 of 20: passes; survivors   ``build/t4/so_mutants_column_seed2``
                                           1, 5, 17, 101
``sic_column_t4``, seed 3                  24 of 30 (bar 85%): fails; 16 of 20;    ``build/t4/so_mutants_column_seed3``
                                           survivors 11, 16, 21, 22, 27, 28, 91,
                                           99, 101, 107
standard ``sic_column``, seed 3            24 of 30: fails, with the same ten      ``build/t4/so_mutants_std_column_seed3``
                                           survivors (12 for 11, 100 for 101)
=========================================  ======================================  ========================================

The seed-3 shortfall is therefore not the derivative's: the standard grade's
bench and RTL leave the same ten. Most are in the write buffer's release and
sweep (16, 22, 27, 91, 101), or hold a guard that another term already
enforces. Two of them we looked at. Survivor 28 lets an odd tone's apply
start one cycle after the first coefficient is written instead of in that
cycle, which the critical loop's spare absorbs (1 cycle at T = 3, 5 at
T = 4), so no legal stream shows it. Survivor 21 weakens the receive-stream
term of apply's ``even_done``; a probe copy without that term at all
(``build/t4/tests/probe_even_done``) passes all 19 runs of both benches, so
the two-entry queue and the slot's flag hold the interlock on their own, or a
test is missing. Of seed 2, survivor 17 is the marker fact that
``mutant-proof`` proves, and 1, 5 and 101 change only the stage's start time
or the update gate or freeze source in cases that legal streams do not reach
(our reading, not proved).

Open points and weaknesses
--------------------------

* The review draw at seed 3 misses the mutant bar on both grades' partitions
  (above). ``t4-mutants-seed3`` reads all ten survivors and proves six of
  them equivalent.

* ``make mutant-proof`` stopped on the standard RTL too after ``b115986``,
  because ``tests/formal/sic_regs_boundary.sv`` declared ``sic_regs`` without
  the ``NUM_TAPS`` parameter that ``sic_top`` now passes
  (``build/t4/tests/std_sos_marker.log``). ``1711aa8`` adds the parameter to
  that stub. The T = 4 run above used a copy with the parameter added by hand
  and was not repeated on ``1711aa8``.
* Survivors 29 and 94 stay survivors at T = 4, as at T = 3: their facts are
  proved, the extra port cycle is argued, not proved.
* The extra bench counts for mutants and coverage but not at a release, and
  sign-off's bench check (``--only design,bench``) runs the testbench alone.
  The answer to top survivor 19 (``power_range``) is in the extra bench, so at
  a release the top's draw stands at 28 of 30 with the testbench alone, still
  above the bar. ``sum_corner`` is also played only by the extra bench: the
  testbench's patch changes only what T sets and adds no run, so at a release
  nothing binding reaches the apply sum's top, and a 34-bit sum would pass the
  release's function checks.
* The order of the taps within an antenna cannot be seen at the pins, so the
  RTL is tested for the taps as a set. The order is checked in the model only
  (``test_tap_map_four``).
* ``make t4-bench-faults`` breaks lines of the patched RTL by their text, so an
  RTL change to one of those lines stops the target with "could not be built"
  until its line is updated.
* The apply sum's top, 2^33 + 2^14, was missed by the earlier bound in this
  record and in ``test_apply_four_tap_range``, which took the real part's
  2^31 - 2^15 for both parts. None of the cases then reached it, so the 34-bit
  RTL passed every test. Only ``sum_corner`` and the range check tell 34 bits
  from 35 today.
