t4-synth-1 to t4-synth-3: the partition's RTL at T = 4
======================================================

The derivative's partition was synthesized with the flow's script,
constraints and clock gate setting (``make column-synth`` with the
derivative's sources), first as the RTL elaborated at T = 4 with only the
default of ``NUM_TAPS`` changed, then with the fixes that T = 4 needs, then
with the blend state in rings. Each netlist was also synthesized with the
four units kept as separate modules, to count the cells by unit. The
testbench at T = 4 and the derivative's own bench ran on the sources of
each step.

==========  ================================  ======  =========  ========  ============
run         RTL                               cells   registers  area um2  estimate
==========  ================================  ======  =========  ========  ============
(standard)  T = 3, released                   31,323  8,394      21,709.0  met, 1 ps
t4-synth-1  T = 4, as first elaborated        34,192  9,034      27,628.8  met, 0 ps
t4-synth-2  35-bit sum, 20-bit estimate,      34,118  9,052      27,627.4  met, 4 ps
            pacing 16 and 32, ID
t4-synth-3  and the blend rings               33,309  9,052      27,531.5  met, 1 ps
==========  ================================  ======  =========  ========  ============

The estimate is the synthesis tool's own, with ideal clocks and wires by
fan-out. The area includes the SRAMs (12 or 16 of 1,404.5 um2).

On the sources of ``t4-synth-1`` the testbench at T = 4 failed
``violations`` (no ``RX_PACE`` for beats of the other half 12 to 15 cycles
apart), and ``core_reset``, ``ahb_reset``, ``both_resets`` and ``ahb``
(``ID`` read 0x51C00003), and the derivative's own bench failed
``pacing`` and ``half_rule``. A case of two symbols that drives every
coefficient of a column to (-32768, -32768) and then applies it, frozen, to
a basis of (-32768, -32768) gave R = 32767 against the model's -32768:
the apply sum, 2^33 + 2^14, wrapped in its 34 bits. On the sources of
``t4-synth-2`` and ``t4-synth-3`` all twelve runs of the testbench, the six
runs of the derivative's bench and that case pass, with 10 cycles of
latency and 32,648 cycles for a 1,020-tone symbol (goal 32,652).

From ``t4-synth-2`` to ``t4-synth-3`` the partition lost 809 cells (549
with the units kept apart, 527 of them in update), where the 32-to-1
select of the blend state gave way to a select of two. The first ring had 1,024 polarity inverters between its places, and
storing the complement in every odd place took them out.

The top at T = 4 synthesizes to 14,993 cells and 7,233 registers, against
14,904 and 7,201 for the standard top: the sequencer's 32 lane ages are one
bit wider.

The standard grades' netlists, synthesized again from the changed
``rtl/`` in build folders of their own, compare equal byte for byte with
those of the released working build: ``sic_column`` and ``sic_column_hs``
partitions, ``sic_top`` and ``sic_top_hs`` tops, and the second ECO
revision's top. The ECO revision's patch applies to the changed
``rtl/`` with no fuzz.

Not run: placement, power and timing after layout of the derivative.
The power of the blend rings (about 1 mW a partition) is an estimate from
the kit's typical-corner flop and clock figures.
