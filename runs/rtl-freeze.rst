rtl-freeze: RTL frozen at 30131bd
=================================

The RTL of both levels is frozen at commit ``30131bd``. From here an RTL
change needs a reason from a report, a review finding or a failing test, and
is recorded here.

The last changes before the freeze each came from a run:

==========  ==========================================================  ==========================
commit      change                                                      found by
==========  ==========================================================  ==========================
a1bbd3f     blend step rounded half up                                  reference model, design
                                                                        review D2
5654bcb     monitor sums a beat in two stages; partition status          placement of the top,
            registered on the spine                                     ``top-place-1``
7e1aeb6     partition scan outputs gated by ``scan_en``                 placement of the top
2b8e721     ``cx_valid``, ``cx_sos`` cleared as the reset pin falls      testbench runs
                                                                        ``core_reset``,
                                                                        ``both_resets``, ``freeze``
30131bd     merge collision check waits for the reset pin               sign-off gate simulation
                                                                        from a random start
==========  ==========================================================  ==========================

At the freeze the testbench's twelve runs pass, sign-off's coverage reads
100% of lines (1,033) and branches (388), and its mutant check catches 29 of
30 in the draw over all modules and 20 of 20 in control logic. The one
survivor (26, a bit of the stage's first-half flag) cannot change an output,
because the stage only sees ``bs_sos`` on a beat of tone 0 and half 0. Sign-off
could not prove that within its time, so it stays a listed survivor.
Coverage runs in CI from the freeze on.

Changes after the freeze
------------------------

Release 1.1 opened the RTL for two changes only, each called for by a report
of release 1.0 (``signoff-2``):

==========  ==========================================================  ==========================================
commit      change                                                      called for by
==========  ==========================================================  ==========================================
0b60e5a     each SRAM clocked through its own clock gate, enabled by    sign-off power: 85.66 mW a partition, of
            the slot's port enable register (the register that drives   which 31.7 mW is the SRAMs' clock-pin
            ``ce_in``), with ``test_mode`` as its test enable           energy on every edge, against the goal of
                                                                        60 mW; reviewed first (design review,
                                                                        rows G1 to G10)
02ee101     registers of pure pipelines hold the complement in every    cell breakdown: 1,418 polarity inverters
            second stage, so the flops' inverted outputs feed the next  in the partition and 5,585 at the top,
            stage and the pins directly: ``sic_dlpipe`` ``stage2``;     most of them between registers of a
            ``sic_bcast`` column copies of half, tone, data, mu, alpha  pipeline or between a register and a pin
            and delta (their keep attribute removed); the beats
            through ``sic_seq`` (complemented at its ports in
            ``sic_top``); ``cx_data_q``; ``sic_mon`` ``power_latch``;
            ``sic_column`` ``out_data``; odd stages of
            ``sic_reciprocal``
==========  ==========================================================  ==========================================

Every register keeps its name, and the complement is written in the RTL, so
sign-off's ``rtl`` check and the equivalence job still pair each register with
itself. Synthesis cannot choose the polarity on its own here (``tools/``
README). The polarity inverters by group, from the trial builds of the change
on ``0b60e5a``:

======================================================  ========  =====
group (source registers, load)                          1.0       after
======================================================  ========  =====
top: broadcast column data copies, to partition pins    2,048     0
top: port, sequencer and shared beat stages, to D       768       0
top: broadcast column tone and half copies, to pins     176       0
top: broadcast column mu, alpha, delta, to pins         416       0
top: downlink stages, to D and to ``dl_out``            512       0
top: monitor sums and latch, to D                       512       0
top: ``cx_data_q``, to ``cx_data``                      128       0
partition: ``out_data``, to ``cx_data``                 128       0
partition: reciprocal tag and quotient                  147       9
partition: reciprocal divisor                           100       83
======================================================  ========  =====

The testbench passes unchanged after both changes. The new expressions moved
the mutant draws a little; ``tb/README.rst`` lists the draws and survivors at
``02ee101``.

Release 1.2
-----------

The base RTL is unchanged in release 1.2: ``rtl/`` is as at ``02ee101``.
The spare cells of both levels came in by the layout scripts alone, after
global placement (specification, Spare cells), so the synthesized netlists
of both levels are those of release 1.1 and sign-off's ``equiv`` and ``rtl``
checks compare them, spares and all, with the same RTL.

The second ECO revision's change (``ERROR_MASK`` and ``STATUS.ERROR``) is a
patch, ``eco/error_mask/rtl.patch``, that ``make eco2-src`` applies to a copy
of ``rtl/``. Its testbench change is a patch beside it, applied to a copy of
``tb/``, which stays equal to the locked bench.
