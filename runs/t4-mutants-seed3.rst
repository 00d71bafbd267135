t4-mutants-seed3: survivors of the partition's review draw with seed 3
======================================================================

Sign-off's mutant check binds with its default draw, which passes on the
derivative's partition. The review draw with ``--seed 3`` misses the bar on
both grades' partitions, 24 of 30 against 26, with the same ten survivors
(``t4-function-1``). We read each survivor against the RTL, at ``d488b7e``,
to find a legal input at the pins of ``sic_top`` that shows it. There is none
for any of the ten, so the derivative's bench gained no run. Six of them are
now proved equivalent by proofs of our own, one rests on proved facts and one
step of reasoning, and three on reasoning alone. The full reasoning for each is
in *Top-level testbench*, section Review draw with seed 3. The RTL, the
testbench and the draw are unchanged.

The draw
--------

The seed-3 draw was run again at ``d488b7e`` with its own output folder, as
``t4-function-1`` ran it::

    signoff run signoff/sic_column_t4.toml --only mutants --seed 3 --out build/mut3/so_seed3 -j 3

    FAIL  mutants      1 of 2 items passed, 574 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)
            note: survivor 11 (all): .../sic_apply.v:270: u_stage.u_reciprocal.rst_n stuck at 1 in '!rst_n',
                  in the logic of u_apply.entry_valid
            ...
            note: survivor 107 (control): .../sic_stage.v:113: u_stage.symbol_start inverted as the condition
                  of 'if (symbol_start) begin', in the logic of u_stage.delta

The ten survivors and what now takes each (numbers of the derivative's draw;
the standard partition's draw has 12 for 11 and 100 for 101):

======  ==========================  ============================================  ======================
mutant  change                      what takes it                                 status
======  ==========================  ============================================  ======================
11      apply's estimate queue      ``make apply-queue-proof``: nothing reads     equivalent
        without its reset           the queue between a reset and the marker
                                    that empties it
16      slot 3 written back at      ``make cbank-writeback-proof``: the clean     survivor, facts proved
        every release               slot's words equal its SRAMs'; the port
                                    cycle taken from the sweep by reasoning
21      interlock's term on the     ``make apply-interlock-proof``: the term is   equivalent
        receive stream weakened     1 whenever the queue has room
22      release allowed in the      reasoning: under the pacing no slot is old    survivor, our reading,
        cycle of the fill           or passed while its fill arrives              not proved
27      slot 2's zero flag taken    ``make cbank-zero-proof``                     equivalent
        in every cycle
28      odd tone's apply one cycle  reasoning: the critical loop's spare, 1       survivor, our reading,
        after the first write       cycle at T = 3 and 5 at T = 4                 not proved
91      slot 0's zero flag taken    ``make cbank-zero-proof``                     equivalent
        in every cycle but the
        read's
99      bit 1 of the antenna        ``make apply-antenna-proof``                  equivalent
        counter cleared while idle
101     sweep's done flags held     reasoning: the slower sweep ends in the same  survivor, our reading,
        while it runs               cycle after a reset and stays far ahead in a  not proved
                                    symbol
107     DELTA taken outside the     ``make stage-snapshot-proof``                 equivalent
        basis markers
======  ==========================  ============================================  ======================

The draws were run once, on the benches as they stand at ``d488b7e``. This
work adds proofs and documents and changes no RTL, bench or configuration, so
sign-off's figures before and after it are the same run. What changed is our
account of the survivors.


====================  ==================================  ==================================  ================================
draw                  sign-off at d488b7e                 after this work                     folder, time
====================  ==================================  ==================================  ================================
seed 3, all modules   24 of 30 (80%, bar 85%): FAIL;      11, 21 and 27 proved equivalent by  ``build/mut3/so_seed3``, 574 s
                      survivors 11, 16, 21, 22, 27, 28;   us; 16, 22 and 28 stay survivors;
                      sign-off proved 1 and set 2 aside   sign-off still counts 24 of 30
seed 3, control       16 of 20 (bar 14): pass; survivors  91, 99 and 107 proved equivalent    the same run
                      91, 99, 101, 107                    by us; 101 stays a survivor
default, all modules  27 of 30 (90%): pass; survivors 4,  unchanged (binding draw)            ``build/mut3/so_default``, 380 s
                      21, 29
default, control      16 of 20: pass; survivors 94, 96,   unchanged                           the same run
                      100, 101
====================  ==================================  ==================================  ================================

Before writing the proofs we looked for an input that shows any of the ten.
A probe bench under the build folder (``build/mut3/probe``, not kept) played
random legal traffic on the design and on each mutant, built from the mutated
design that the seed-3 check wrote, and compared every cancelled beat,
``POWER`` and ``ERROR`` of the two. Over 19 seeds it played 3,016 symbols of 2
to 1,020 tones (2,193,910 beats) with random configurations, CLEAR and
FREEZE, at full rate, paced and as early as the pacing allows, 372 of them at
the minimum gap after the symbol before, and 352 core resets in mid-traffic.
None of the 190 mutant runs differed from the design in any value, and no
symbol raised a flag. The same probe on four mutants that the bench catches
(0 to 3) differed from the 17th cancelled beat on. The first versions of the
probe read the registers between symbols and so never reached the minimum gap.
Its last version, run on 6 of the 19 seeds (``build/mut3/probe/r4``), plays up
to four symbols back to back.

Monitors in the design over those 6 seeds measured the margins that the
reasoning for 22, 28 and 101 relies on:

========================================================  =========
margin                                                    smallest
========================================================  =========
fill to the next marker at the bank (mutant 22)           13 cycles
fills that met an old slot (mutant 22)                    none
odd tone's estimates in the queue before its beat (28)    5 cycles
sweep ahead of a write-back made during a sweep (101)     115
                                                          addresses
========================================================  =========

The proofs
----------

Six proofs are new, each with a reach check and a ``-fault`` target that must
end in FAIL. They form ``seed3-proof``, which ``make mutant-proof`` (and so
``make test``) now runs, and ``make t4-proofs`` runs them again with NUM_TAPS
at 4. The figures are from ``make -j4 seed3-proof`` and ``make -j3
seed3-proof-fault`` with ``BUILD=build/mut3/mk2`` (T = 3, 4 min 22 s and 3 min
11 s), and from ``make -j4 t4-proofs`` and ``make -j2 t4-proofs-fault`` with the
same folder (T = 4, 13 min 37 s for the 28 tasks and 6 min 7 s for the 11
faults of all the partition's proofs, the older ones included, all passing or
failing as meant). At T = 4 the times of the proofs are from an earlier run
in ``build/mut3/mk``, before the proof of mutant 11 was added, which was timed
alone, and those of the faults from this run. The earlier run also gave
``make -j3 mutant-proof`` at T = 3, 24 tasks passing in 7 min 27 s.

===============================  ==========  ====================================================  ============================
target                           mutants     T = 3                                                 T = 4
===============================  ==========  ====================================================  ============================
``apply-queue-proof``            11          PASS at depth 2, 37 s; covers in steps 1 and 17, 9 s  PASS, 44 s (alone); cover
                                                                                                   PASS
``apply-interlock-proof``        21          PASS by k-induction at depth 4, 1 s; cover in step    PASS, 1 s; cover in step 19
                                             15
``apply-antenna-proof``          99          PASS at depth 2, 6 s; covers in steps 14 and 16,      PASS, 7 s; covers 196 s
                                             27 s
``stage-snapshot-proof``         107         PASS at depth 2, 135 s; covers in steps 2 and 8,      PASS, 105 s; covers 217 s
                                             125 s
``cbank-zero-proof``             27, 91      PASS at depth 16, 75 s; cover in step 3, 5 s          PASS, 383 s; cover 7 s
``cbank-writeback-proof``        16 (facts)  release PASS, 1 s; words PASS at depth 16, 114 s      PASS, 1 s and 617 s
``apply-queue-proof-fault``      11          FAIL as meant, ``pop_out`` in step 1, 1 s             FAIL in step 1, 1 s
``apply-interlock-proof-fault``  21          FAIL as meant, ``interlock_receive`` in step 14, 1 s  FAIL in step 18, 1 s
``apply-antenna-proof-fault``    99          FAIL as meant, ``select_out`` in step 8, 35 s         FAIL in step 10, 100 s
``stage-snapshot-proof-fault``   107         FAIL as meant, ``delta_in_use`` in step 7, 188 s      FAIL in step 8, 242 s
``cbank-zero-proof-fault``       27, 91      FAIL as meant, ``zero_every`` in step 3, 5 s          FAIL in step 3, 7 s
===============================  ==========  ====================================================  ============================

The faults are: the queue check with receive beats taken at any time after a
reset, an apply that ignores its queue and the interlock (the existing
``cbank_apply_fault.patch``), the mutated apply with bit 0 of the antenna
counter also cleared as the antenna steps on, the stage check with
DELTA free to change in any cycle, and a bank whose zero flag misses the
address the sweep stands at.

Function checks
---------------

The benches are unchanged, and their sign-off runs pass as before::

    signoff run signoff/sic_column_t4.toml --only bench,coverage --out build/mut3/so_column_bench -j 2
    signoff run signoff/sic_top_t4.toml --only bench,coverage --out build/mut3/so_top_bench -j 2

=================  ==================  ========================================================
configuration      bench               coverage
=================  ==================  ========================================================
``sic_column_t4``  15 of 15, 113 s     lines 581 of 581, branches 222 of 222, 115 s
``sic_top_t4``     16 of 16, 115 s     lines 1,032 of 1,032, branches 388 of 388, 121 s
=================  ==================  ========================================================

Both runs give a latency of 10 cycles and a symbol of 32,648 cycles.

What stays open
---------------

* The seed-3 draw still fails at sign-off, 24 of 30 on the derivative's
  partition and, by ``t4-function-1``, on the standard one. Sign-off counts
  only its own proofs, which decide none of the ten in their minute, and no
  legal stream shows any of them, so no test can raise the count. The binding
  draw passes.
* Four survivors stay: 22, 28 and 101 rest on our reading alone, and 16 on
  proved facts and the port cycle that its extra write-back takes from the
  sweep, as mutants 26 and 94 of the binding draw. A release proof on a copy
  with mutant 101 did not decide (its induction at depth 16 does not close on
  ``receive_behind_sweep``) and was not pursued.
* The proofs rest on stated rules. Mutant 21's needs the receive stream to
  step by one beat at a time between markers, which a sender that restarts the
  receive count with a marker alone breaks, and after that violation the
  cancelled values are not specified. Mutants 11 and 107 rest on rules that
  the top gives the column and the stage, and the proof of 11 starts both
  copies in the same state. Mutants 27 and 91 rest on the write buffer's
  rules, and the reach check did not show the two flags apart at a fill
  within 40 cycles.
* The two-copy proofs of mutants 11, 99 and 107 are given that equal
  operands make equal products (and, in the stage, equal shifts and divider
  steps). Without that the apply proof of 99 had not finished after 5
  minutes.
* A first form of the stage's fault check, which compared the window sums, ran
  into its time limit at depths 30 and 12, so the fault check now compares
  DELTA where a window sum is formed.
* The standard partition's seed-3 draw was not run again. Its survivors are
  the same ten (``t4-function-1``), and ``make mutant-proof`` runs the proofs
  on the standard RTL, but its configuration has no bench of the derivative,
  so nothing here changes its count either.
* ``make mutant-proof`` and so CI's ``make -j4 test`` gain these proofs,
  about 5 minutes at four jobs, most of it the stage's proof and reach check.

