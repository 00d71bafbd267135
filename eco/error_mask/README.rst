ERROR_MASK testbench change
===========================

Revision ``sic_top_eco2`` adds register ``ERROR_MASK`` at offset 0x024 (RW,
reset 0x000000FF, bits [7:0] in the bit order of ``ERROR``) and bit [2] ERROR
to ``STATUS``, which is 1 while a flag whose mask bit is 1 is set. The locked
bench in ``tb/`` stays as it is. ``tb.patch`` holds the change and applies
with ``patch -p1`` to copies of ``tb/sic_tb_pkg.sv`` and
``tb/sic_top_tests.svh``. Nothing else in the bench changes.

The patch adds the run ``+test=error_mask`` and takes 0x024 out of the
offsets that ``+test=ahb`` expects to be refused. The back-to-back ERROR
probe of that test now uses 0x028.

What the run checks
-------------------

Every STATUS read in the run is compared as a whole word. The run keeps the
core ready and lets every configuration transfer finish before it reads, so
READY must read 1 and CFG_BUSY 0.

===============================  ==========================================================
step                             check
===============================  ==========================================================
reset value                      0x000000FF after the power-up hresetn, STATUS 0x1
bits [31:8]                      writes of 0xFFFFFF00, 0x000000FF and eight random words read
                                 back with bits [31:8] at 0, each read directly after its write
no configuration transfer        six mask writes, each followed directly by a STATUS read and
                                 three more, with CFG_BUSY 0 in all; configuration registers
                                 unchanged
each flag                        the flag is raised by a contract violation with its own mask
                                 bit clear (it must still be set), the other flags are cleared,
                                 then STATUS is read directly after mask writes of the own bit,
                                 0x00, 0xFF, every other bit and four random values, and ERROR
                                 must not change
clear while STATUS is read       with the own mask bit set, a clear of every other flag then a
                                 STATUS read (ERROR bit 1), a clear of the flag then a STATUS
                                 read (ERROR bit 0)
sizes and directions             reads and writes of hsize 0 to 7 at 0x024: a word write
                                 answers OKAY with no wait state, a word read OKAY with one, and
                                 every other size ERROR; reads and writes of byte, halfword and
                                 word size at 0x025 to 0x027 answer ERROR; IDLE and BUSY writes
                                 change nothing; the mask keeps its value throughout
hresetn in mid-traffic           eight rounds of back-to-back mask writes and reads, with
                                 hresetn asserted for 4 hclk cycles at a different offset each
                                 round; reads before the reset return the last write and the
                                 read in the first cycle after release returns 0xFF; the run
                                 fails if no transfer was cut
after hresetn                    STATUS reads 0x1, and a BS_LATE flag raised under the reset
                                 mask sets STATUS.ERROR
===============================  ==========================================================

The flags are raised by the same stimuli as in ``+test=violations`` on
symbols of 8 tones with a zero basis, so every cancelled beat is still checked
by the scoreboard. Some violations raise other flags as well (RX_PACE brings
LATE, BS_AHEAD and LATE bring BS_LATE and BS_AHEAD), and those are cleared
before the flag is checked alone.

Where the interface leaves it open, the bench reads the rule that a read
directly after a write returns the written value as covering STATUS too, so a
STATUS read directly after a mask write or an ERROR clear must already show
the new ERROR bit.

Results
-------

Each result below is a Verilator run of ``tb/bench.mk`` at seed 1 on a scratch
copy of ``tb/`` and ``rtl/`` with the patches applied. The RTL patch was the
one whose SHA-256 begins 214ee991.

========================  ============================  ==========================
run                       RTL                           result
========================  ============================  ==========================
``error_mask``            patched                       PASS (seed 1 and seed 2)
``error_mask``            unpatched                     FAIL, 197 errors
every base run            patched                       PASS, all twelve
``ahb``                   patched, seed 2               PASS
========================  ============================  ==========================

The base runs are ``smoke``, ``workload``, ``config``,
``edge_taps,saturation``, ``small_n``, ``violations``, ``core_reset``,
``ahb_reset``, ``both_resets``, ``ahb``, ``freeze`` and ``downlink``. On the
unpatched RTL every access to 0x024 is answered with ERROR, which is the first
check to fire.

Fault runs
----------

We made five wrong versions of the patched ``sic_regs.v``, each by a one-line
edit in a scratch copy, and ran ``+test=error_mask`` on each at seed 1. Every
one failed.

============================  ==============================================  ======  ============================================
fault                         edit                                            errors  first check to fire
============================  ==============================================  ======  ============================================
mask reset 0x00               hresetn loads 0x00 into the mask                10      ERROR_MASK after power-up hresetn
no hresetn on the mask        hresetn leaves the mask as it was               10      ERROR_MASK after power-up hresetn (the
                                                                                      simulator starts the flops at 0), then the
                                                                                      read in the first cycle after hresetn
STATUS ignores the mask       STATUS.ERROR is the OR of every flag            47      STATUS with RX_PACE alone, its mask bit clear
mask bits rotated by one      STATUS.ERROR uses the mask rotated by one bit   51      STATUS with RX_PACE alone, its mask bit clear
mask write starts a transfer  a mask write marks the configuration image      80      STATUS directly after an ERROR_MASK write,
                                                                                      CFG_BUSY must stay 0
============================  ==============================================  ======  ============================================

Not checked
-----------

* The patched bench was run only in Verilator. The four-state simulator
  and ``make xcheck`` were not run on it.
* hresetn was asserted during AHB traffic only, with no stream traffic in
  flight.
* The reset value check at the start of the run assumes that
  ``error_mask`` is the first test of its run, right after the power-up
  hresetn.
* No fault was tried in the address and size decode of 0x024 beyond the
  unpatched RTL, which refuses the offset as a whole.
* The mutant check of the sign-off command was not run on the patched
  bench.
