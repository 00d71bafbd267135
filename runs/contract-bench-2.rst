contract-bench-2: four runs for the mends of V8 to V11
======================================================

The contract bench (``tests/contract``) has four new runs, one for each case
of *KOLGUYEV-SIC design review*, cases V8 to V11. Each was played on the
RTL before the mends (``63db664``: ``rtl/sic_apply.v``, ``rtl/sic_seq.v``
and ``rtl/sic_regs_core.v`` of that commit, the rest as it stands) and on
the mended RTL (``6d1bca0`` on), on the base sources (``make
contract-bench``), the second ECO revision's patched copy (``make
eco2-contract-bench``) and the four-tap derivative's (``make
t4-contract-bench``), and on the base sources at the speed grade's period
(``+period_ns=0.90422``).

Before the mends every run fails on all three sources, and on the mended
RTL every run passes on all four:

- ``clear_copied``: 9 errors on the base and eco2 sources, 12 at T = 4, in
  6 of its 7 repetitions; first line on the base sources ``clear_copied 0:
  16 beats of the 16-tone symbol's first tone equal their receive beats,
  expected 0, since the 1020-tone symbol took the clear``.
- ``late_chain``: 2 errors on each; ``late_chain: receive tone 7: flags
  BS_LATE missing`` (ERROR 0x88, and 0x80 in the cut form).
- ``passed_estimate``: 1 error on each; ``passed_estimate: restarted symbol
  beat 56 (tone 3, half 1, column 0) leaves as fbe40131...``, elements 6
  and 7 taken from the refilled write-buffer slot.
- ``cut_basis``: 513 errors on each; ``symbol 3 beat 16 (tone 1, half 0,
  column 0): cx_data fdffff58..., expected the receive beat fe7201f7...``.

The four failing first lines on the base sources were read again from a
separate build of the bench on those three files of ``63db664``. On the
mended RTL ``clear_copied`` ends six repetitions with the 16-tone symbol
taking the clear and one (the write 36 cycles before the ``bs_sos``) with
the 1020-tone symbol; ``passed_estimate`` passes all of the cut symbol's
beats 48 to 56 and cancels 7 of the restarted symbol's 16 beats of tone 3
with their own estimates; ``cut_basis`` reads ERROR 0xfc after the new basis
symbol (BS_LATE, BS_AHEAD, GAP, RX_MARKER, BS_MARKER and LATE), then 0 after
the two model symbols that follow, which match the model beat for beat.

Each new check was seen to fire once, on copies of the bench broken for it
(``+break=N``, not kept): for ``late_chain`` a beat 112 that is not dropped,
no cut receive symbol, no pause and a receive tone paced one cycle a beat;
for ``clear_copied`` an empty phase window, a write edge off by one, a
symbol planned an edge late, untallied beats of either symbol's first tone,
an in-symbol bound of 0, too few CTRL reads, a CTRL write before the
16-tone symbol and an inverted clear judgement; for ``passed_estimate`` and
``cut_basis`` flip  ped receive values, unrecorded cancelled beats, a wrong
tag, and each flag rule turned the other way. The scoreboard's own checks
in the new parts fired with ``+corrupt_beat``.

The contract bench's eleven runs take about 18 s together in the simulator
(``clear_release`` 9.4 s, ``clear_copied`` 8.2 s, the others under 0.2 s
each), the locked bench's thirteen about 14 s.
