xtalk-bound-1: a bound on crosstalk in the flat timing of every top
===================================================================

Sign-off has no crosstalk analysis, and the router's crosstalk cure is off
at every top (``top-xtalk-3``), so the spine's buses have been held to the
slew, capacitance and timing limits only. This run puts a number on what
the coupling could cost. It is the flat timing of the own checks (both
levels, every partition's netlist and extraction under its instance, mode
``func``) with the coupling capacitances of the data nets scaled before they
are grounded: by 0 for early delays and by 2 for late ones. Factors of 0 and
2 are the usual bound for a neighbour that switches with the net or against
it during its transition. The clock nets (``USE CLOCK`` in the DEF) keep
their coupling as extracted, so the trees do not move. A coupling
capacitance on a data net is scaled also where its neighbour is a clock net.

The bound takes every neighbour of every net as switching at the worst
moment. Timing windows would take most of that away between unrelated
nets, but not between the bits of one bus: the spine's buses are launched
by one clock edge and repeated by like chains, so their neighbours do
switch together, and for random data they switch against each other half
the time. On those buses the bound is close to the real worst case.

How it was run
--------------

``scripts/spef_coupling.py`` writes the scaled copies of the top's and the
partition's extraction, and ``scripts/flat_timing.tcl`` reads the first as
early and the second as late parasitics where ``FLAT_LATE_TOP_SPEF`` and
``FLAT_LATE_COLUMN_SPEF`` are set. Its report now also counts the failing
endpoints by register group, bus and copy indices folded. The targets are
``make top-coupled-timing``, ``make hs-top-coupled-timing`` and ``make
t4-top-coupled-timing``, as of ``b1f7ba3``. They are not own checks and
do not gate sign-off. A session runs in about 30 seconds a corner.

Two runs checked the method on the standard grade. Copies scaled by 1 and
read as early and late parasitics gave the nominal flat figures exactly
(slow ``func`` +40.4 / +25.2 ps). Scaling the clock nets too (plain
``read_spef -coupling_reduction_factor``) gave -299.8 ps, most of it the
clock trees' own spread, 576.4 ps late against 350.5 ps early at one pair
of registers, which is why the trees are held as extracted.

Layouts
-------

=================  ====================================  ======================================
grade              layout (DEF checksum)                 built
=================  ====================================  ======================================
standard           top ``6e6392f2``, partition           the team's build, byte for byte the
                   ``f60548c6``                          layouts of ``signoff-5`` and ``signoff-7``
speed grade        top ``35495073``, partition           the team's build, byte for byte
                   ``138da2a6``                          ``signoff-5``'s
derivative         top ``48e8f98f``, partition           the clean checkout of ``signoff-7``,
                   ``27e635f5``                          byte for byte ``t4-signoff-2``'s
=================  ====================================  ======================================

Results
-------

==============  ===================  ===================  ============================  ==========================
grade           nominal flat,        bound, slow          bound, fast                   failing endpoints, slow
                slow / fast (ps)     setup / hold (ps)    setup / hold (ps)             (setup, in groups)
==============  ===================  ===================  ============================  ==========================
standard        +40.4 / +4.2         -194.4 / -6.7        +148.4 / -7.1                 244 in 14 groups,
                                                                                        TNS -12,605.8 ps
speed grade     +31.8 / +10.1        -277.1 / +10.9       +121.3 / -4.0                 390 in 17 groups,
                                                                                        TNS -18,379.6 ps
derivative      +14.6 / +4.9         -376.3 / +9.1        +135.0 / -28.1                1,188 in 41 groups,
                                                                                        TNS -93,346.1 ps
==============  ===================  ===================  ============================  ==========================

The nominal column gives the setup slack at the slow corner and the hold
slack at the fast corner, as the own checks read them.

Standard grade, slow corner, setup::

    -194.4      77  u_bcast.g_column[*].bs_data_q[*]
    -177.2       6  u_bcast.g_column[*].delta_q[*]
    -162.5      45  u_bcast.g_column[*].rx_data_q[*]
    -115.1      59  u_merge.pair_data[*]
    -112.8      16  u_dlpipe.stage2[*]
     -86.1       2  u_bcast.g_column[*].rx_tone_q[*]
     -45.0       7  u_dlpipe.stage1[*]
     -36.2       3  u_bcast.g_column[*].mu_q[*]
     -35.0       2  u_bcast.g_column[*].rx_half_q
     -32.7       8  dl_out[*]
     -29.5       8  u_column*/u_stage.basis[*][*]
     -19.5       2  u_column*/in_data[*]
     -18.3       8  u_column*/u_update.add_c_i[*]
      -4.2       1  u_merge.stream_data[*]

The worst path is the broadcast's shared basis register to the column
register of ``u_column0`` across the spine: eight inverters, each 55 to
171 ps under the bound. The hold misses are downlink inputs (``dl_in`` to
``u_dlpipe.stage1``, 2 at the slow corner and 13 at the fast one, down to
-7.1 ps), one ``scan_in`` path into the register block (-4.0 ps) and eight
SRAM write data pins in the partitions (-1.1 ps). Inside the partitions
the bound costs the SRAM read path into ``u_stage.basis`` and the update's
adder inputs, down to -29.5 ps.

Speed grade, slow corner, setup (first eight of 17 groups)::

    -277.1      87  u_bcast.g_column[*].rx_data_q[*]
    -214.9      48  u_bcast.g_column[*].bs_data_q[*]
    -120.2     172  u_merge.pair_data[*]
    -108.6       4  cx_data_q[*]
    -106.6      17  u_dlpipe.stage2[*]
    -100.4       4  u_rstgen.column_rst_q[*]
     -89.9       2  cx_valid_q
     -83.6      24  u_dlpipe.stage1[*]

Derivative, slow corner, setup (first twelve of 41 groups)::

    -376.3     113  u_dlpipe.stage2[*]
    -259.7     113  u_merge.stream_data[*]
    -239.6     176  u_bcast.g_column[*].bs_data_q[*]
    -235.1       1  u_merge.stream_valid
    -226.6      16  u_bcast.g_column[*].mu_q[*]
    -224.1       1  u_regs_core.late
    -204.1     155  u_bcast.g_column[*].rx_data_q[*]
    -196.7      75  u_seq.rx_beat[*]
    -187.3      40  cx_data_q[*]
    -185.3      21  u_seq.bs_beat[*]
    -180.4       1  u_regs_core.columns_ready
    -175.9      12  u_bcast.g_column[*].rx_tone_q[*]

The derivative's spine is longer (1,239 um) and its hops carry the most
wire, so it loses the most: the downlink's hop between its two stages, the
merge and both broadcasts, and the sequencer's beat registers. Its
partitions lose up to 79.7 ps on apply's operand registers. At the fast
corner 36 downlink inputs miss hold by up to 28.1 ps under the bound.

What it means
-------------

Nominally every top meets timing flat with 14.6 to 40.4 ps in hand, and
the bound takes at least 235 ps (standard), 309 ps (speed grade) and
391 ps (derivative) from the worst hop. No top
of the project would meet its clock if the bits of its broadcast buses
switched against each other at the worst moment and the extraction's
coupling were right. The partitions are much less exposed (down to
-29.5 ps at the standard grade's SRAM read path). The released layouts
were not changed. The usual cures are wider spacing or shields on the
spine's buses (the derivative's channel port nets already keep twice the
spacing), repeaters at shorter steps, or timing with the windows of a
crosstalk-aware timer, which this flow does not have. The README lists
this among the open points.

Not checked: the shift mode, the fast corner's setup beyond the figure
above, glitches on quiet nets, and the partitions alone.
