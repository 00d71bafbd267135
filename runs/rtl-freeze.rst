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
