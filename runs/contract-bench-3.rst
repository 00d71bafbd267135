contract-bench-3: a basis beat dropped after its tone's first beats were taken
==============================================================================

The contract bench (``tests/contract``) has a new run, ``dropped_chain``, for
case V12 of *KOLGUYEV-SIC design review*. After an ``rx_sos`` restart with no
``bs_sos`` the receive stream is back at tone 0, so a beat of basis tone 7
whose first beats were taken before the restart comes 7 tones ahead and is
dropped. *KOLGUYEV-SIC interface*, section Contract violations, counts it as
never sent, so receive tone 7 must set ``BS_LATE``, and the receive beats of
its column pass uncancelled. The run plays this six times from a clear and
two model symbols of case ``cut_basis``, with 1, 4, 8 or 12 beats of tone 7
taken before the restart and 1 or 3 dropped after it. Only the columns of the
dropped beats carry a basis in tone 7, so every beat is judged exactly, and
the model symbol that follows shows that no coefficient changed.

It was played on the RTL before the mend (``dd15ec4``) and on the mended
sequencer (``rtl/sic_seq.v`` of ``6b24f8e``; the run itself is in ``e696041``), on the base sources (``make
contract-bench``), the second ECO revision's patched copy (``make
eco2-contract-bench``) and the four-tap derivative's (``make
t4-contract-bench``), and on the base sources at the speed grade's period
(``+period_ns=0.90422``).

================  ===============  ==============  =================  =================
source            dropped_chain    dropped_chain   other 11 runs      other 11 runs
                  before           after           before             after
================  ===============  ==============  =================  =================
base              FAIL (6 errors)  PASS            PASS               PASS
eco2              FAIL (6 errors)  PASS            PASS               PASS
t4                FAIL (6 errors)  PASS            PASS               PASS
base, 0.90422 ns  FAIL (6 errors)  PASS            not run            PASS
================  ===============  ==============  =================  =================

Before the mend every repetition fails once, on every source, with the same
first line (at 2481.620 ns at T = 4)::

  BENCH ERROR at 2229.120 ns: dropped_chain 0: after the restarted symbol: flags BS_LATE missing

ERROR reads 0xa8 (``BS_AHEAD``, ``RX_MARKER``, ``LATE``) where 0xac is due.
Both RTLs read 0xa8 in the pause before receive tone 7, and both pass the
beats of the dropped columns uncancelled, so the missing flag is the only
failure. On the mended RTL every repetition reads 0xac after the restarted
symbol and 0 after the model symbol that follows it.

Each new check was seen to fire once, on a copy of the bench broken for it
(``+break=N``, not kept): a receive beat with no symbol open after the two
model symbols; a restart without ``rx_sos``; the dropped beats sent 6 tones
ahead instead, where the beats of their columns were cancelled (beat 113
left as ``ff1efd53...``, its receive beat being ``fd96fc09...``), the flags
after the symbol lacked ``BS_LATE``, ``BS_AHEAD`` and ``LATE``, and the next
model symbol differed from tone 6 on; the restarted tone 0 and tone 9 one
cycle a beat (``RX_PACE`` before and after the pause); no pause, so that
ERROR was cleared after receive tone 7 had started; and the next model
symbol's receive tone 0 and basis tone 0 one cycle a beat. The scoreboard's
checks of the cut and the restarted symbol fired with ``+corrupt_beat=400``
and ``+corrupt_beat=500``.

``dropped_chain`` takes 0.7 to 1.0 s in the simulator on each source. The
speed grade's runs took 10.0 s (``clear_release``), 9.1 s
(``clear_copied``) and at most 0.7 s each for the others. The three make
targets took 5 min 47 s on the mended RTL and 5 min 32 s before the mend,
builds included. The locked bench (``make bench``) passes all twelve runs on
the mended RTL in 51 s with its build; it was run with ``BENCH_DIR`` set,
since its folder does not follow ``BUILD``.

A restarted receive symbol may set ``BS_LATE`` on any beat, so the run can
tie the flag only to receive tones 7 to 11, not to tone 7 alone. The RTL
before the mend was run at the speed grade's period for ``dropped_chain``
alone.
