contract-bench-1: contract bench on the current RTL
===================================================

``sic_contract_tb`` (``tests/contract``) plays six cases at contract
violations and after hresetn, one for each defect in the cancelled data, the
adaptation state, the flags and ``CTRL.CLEAR`` that simulation at the pins
showed. Every run fails on the RTL of ``e2d7c5c``, and all three sources fail
the same way: ``rtl/`` (``make contract-bench``), the second ECO revision's
patched copy (``make eco2-contract-bench``) and the four-tap derivative's
(``make t4-contract-bench``, with the cases of ``tests/contract/cases_t4``).
The runs were also played at the speed grade's period (0.90422 ns) with the
same result. The six runs take 0.05 to 0.07 s each in Verilator.

First failing line of each run on ``rtl/`` (``build/contract/base``):

=================  ======  ==========================================================================
run                errors  first failing line
=================  ======  ==========================================================================
``overtake``       6       ``symbol 3 beat 7 (tone 0, half 0, column 7): cx_data
                           fb9311f3ff10ea94f73dffa8f6a102e6, expected the receive beat
                           00521189fdb0e6ccf7ad0300f76e018a``
``update_gap``     32      ``symbol 2 beat 8 (tone 0, half 1, column 0): cx_data
                           01acfd1dff08033a0538fe3a0466fa09, expected
                           0116fd46fe2903050538fe3a0466fa09``
``clear_restart``  8       ``symbol 3 beat 4 (tone 0, half 0, column 4): cx_data
                           febe089a0004f655f6d6f966fc1cf987, expected the receive beat
                           fe53090affc6f5cff680f967fbf9f965``
``slot_restart``   4       ``symbol 2 beat 0 (tone 0, half 0, column 0): cx_data
                           0505fc9700affba8024904a5fcd203bd, expected
                           011efdb10037fc8a001301d4fe46030d``
``ahead_drop``     1       ``ahead_drop: ERROR reads 0000000c (BS_LATE BS_AHEAD) after receive tones
                           0 and 1, expected 00000008 (BS_AHEAD)``
``clear_reset``    2       ``clear_reset: CTRL once the symbol before the new clear has ended:
                           register 004 reads 00000000, expected 00000002``
=================  ======  ==========================================================================

The second part of ``overtake`` plays the first defect's second form: a
4-tone basis restarted by a spurious ``bs_sos`` on its beat 26, two cycles
before its receive stream opens at the least lead. On the RTL of ``e2d7c5c``
its receive beats 3 to 7 reach their columns before the columns' first basis
beats of the restarted symbol, take the estimates that the first basis left
queued and come out cancelled. These are the run's other five errors, for
example

::

  BENCH ERROR at 1100.967 ns: symbol 0 beat 6 (tone 0, half 0, column 6): cx_data
    c94e3feca5a692905b8da30a80009266, expected the receive beat cef03f7ea78f93285ddaa25b80099470

The bench numbers the restarted symbol 0, after the zero-basis case whose
beats it sends. ERROR reads ``000000c7`` (RX_PACE BS_PACE BS_LATE BS_MARKER
LATE) after it. The same five
beats fail with the first part of the run left out (a scratch copy of the
bench, not committed) and at the speed grade's period.

The error counts and the failing places are the same on the ECO revision. At
T = 4 the places are the same and the data are those of the derivative's
cases. In ``update_gap`` the first symbol after the restart fails in half 1
of every column, whose antennas 4 to 7 the last beat of each column updated,
and the second symbol fails too. In ``clear_restart`` columns 0 to 3 pass and
columns 4 to 7 come out cancelled with their old coefficients. In
``clear_reset`` the read just after the write still gives 2. The status that
reports the earlier clear arrives later and clears the bit, so CTRL already
reads 0 before the next ``bs_sos``.

To see that the expectations hold where the design works, three runs were
played with the restart or the reset moved out of the fault's reach
(``+delay``, not among the sign-off runs): ``update_gap`` with the next
symbol 12 and 40 cycles later, ``slot_restart`` 16 and 40 cycles later and
``clear_reset`` with hresetn 20 hclk cycles later. All five passed, every
model beat and CTRL value matching. With the mended RTL of ``9dd2d66`` all six
runs pass on all three sources, ``overtake`` with its second part included,
and ``overtake`` also passes at the speed grade's period.

``signoff run signoff/sic_top.toml --only design,bench`` passes
(``build/signoff/contract-try``), since the bench check runs only the
testbench of ``designs/sic_top.json``. The extra bench counts in coverage and
mutants. ``--only coverage`` (``build/signoff/contract-coverage``) ends in
SIGNOFF FAIL with

::

  ERROR coverage     1 of 2 items passed, 79 s
        error run: run test=overtake of sic_contract_tb does not pass: BENCH FAIL (1 errors)

so sign-off will fail on coverage and mutants until the defects are mended.
The mutant check was not run.
``signoff validate`` accepts all four configurations with their new entry.
With the second part of ``overtake`` added (still six runs) and the mended
RTL, ``signoff run signoff/sic_top.toml --only coverage``
(``build/signoff/contract-b-coverage``) passes, 3 of 3 items in 77 s, the
extra bench's ``overtake`` among them. The other configurations and the
mutant check were not run again.

Restart with an empty input register
------------------------------------

The mutant check on the mended RTL of ``1126874`` left
``u_column6.update_slot[2]`` stuck at 0 alive (survivor 29), because
``slot_restart`` restarts the basis one cycle after its beat, while the beat
still sits in column 0's input register. A second part of the run (still six
runs) now plays case ``slot_idle``, 8 tones, MU 0xE000 and ALPHA 0. Symbols 1
to 4 send their receive beats up to column 6, half 0 of tone 0, 2, 4 and 6.
The next symbol's ``bs_sos`` follows 3 cycles after that beat, with its first
eight basis beats one a cycle, so column 6 starts the new basis 9 cycles after
its last beat while that beat's update still runs and no receive beat is in
its input register. The base then comes from the slot of the last update, and
the four tones give that slot both values of its upper bit whatever the bases
before. Every beat sent and two whole symbols after them are checked against
the model.

On a scratch copy of ``rtl/`` with ``update_slot <= {1'b0, in_slot[1:0]}``
in a copy of the column module that only ``u_column6`` uses (not committed),
``slot_restart`` fails with 18 errors, the first

::

  BENCH ERROR at 1764.703 ns: symbol 2 beat 6 (tone 0, half 0, column 6): cx_data
    ffbaf403fb2a0226f5e9ff83fa92053d, expected ffb1f3ebfaf10387f5e9ff83fa92053d

The errors lie in column 6, half 0, tones 0 to 3 of symbols 2 to 6, so the
restarts after tones 0 and 2 hit the slot of the running update and those
after tones 4 and 6 did not. The other five runs pass on that copy.

=================================================  ============  ======  ==================================
source                                             T             errors  result
=================================================  ============  ======  ==================================
``rtl/`` of ``1126874``                            3             0       PASS, 733 cancelled beats checked
same, ``update_slot[2]`` at 0 in ``u_column6``     3             18      FAIL, first line above
same, ``update_slot[2]`` at 0 in every column      3             41      FAIL
derivative's sources, ``u_column6`` stuck at 0     4             18      FAIL, symbol 2 beat 6 first
derivative's sources of ``1126874``                4             0       PASS
second ECO revision's sources of ``1126874``       3             0       PASS
``rtl/`` and ``derivative/`` of ``e2d7c5c``        3             73      FAIL, 69 in the second part
same                                               4             74      FAIL, 70 in the second part
=================================================  ============  ======  ==================================

With the restart moved by a scratch plusarg, the stuck copy fails for a
``bs_sos`` 1 to 6 cycles after the beat at T = 3 and 1 to 11 cycles after it
at T = 4, and passes from 7 and 12 on. The mended RTL passes at every distance
from 1 to 20 and with ``+delay`` of 4, 8, 16 and 40. All six runs together take
under 0.5 s of CPU time, ``slot_restart`` 0.12 s. The sign-off mutant check
was not run again, and the stuck copy was not built on the second ECO
revision's sources.
