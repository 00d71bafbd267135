spare-power-1: what the spare cells draw
========================================

The README said that the spares add leakage and no switching. That holds
for the gates, whose inputs are tied, but not for the 16 spare flops and the
clock gate of every group, which are sinks of the clock tree (Spare cells in
the specification). Their clock pins switch with ``core_clk``, or with
``hclk`` in the register block's group, whether or not a change ever takes
them.

The figures come from signoff-4, the clean-checkout sign-off of
``7b42f38``. Its power check wrote one row per instance (internal,
switching, leakage and total power) for ``sic_column``, ``sic_top``,
``sic_top_eco`` and ``sic_top_eco2``, at the typical corner (TT Liberty,
TT parasitics) in mode ``func``, on the activity of the testbench's
workload from 421 to 50,495 ns. ``scripts/spare_power.py`` sums the rows
whose instance starts with ``spare_`` by kind and by group. Its share
column is of the rows' own total, which leaves out the 3 mW that sign-off
adds for each SRAM and, at the top, the partitions.

Results
-------

Power in uW:

=========================  ==========  ==========  ===========  ============
kind                       sic_column  sic_top     sic_top_eco  sic_top_eco2
=========================  ==========  ==========  ===========  ============
flops (64 / 112)           79.12       127.86      127.86       127.85
clock gates (4 / 7)        1.53        2.69        2.69         2.69
gates (436 / 763)          0.36        0.64        0.64         1.13
tie cells (4 / 7)          <0.001      <0.001      <0.001       <0.001
spare cells (508 / 889)    81.02       131.18      131.18       131.67
of the level's rows        0.459%      0.378%      0.375%       0.377%
of sign-off's power        0.151%      0.168%      0.168%       0.168%
=========================  ==========  ==========  ===========  ============

Sign-off's power is 53.65 mW for the partition and 463.93 mW for the block
(464.14 mW for both ECO revisions). The block's share counts eight
partitions and the top, 779.3 uW. The partition's lines::

                       count    internal   switching     leakage       total    share
    by kind
      flops               64      78.959       0.000       0.163      79.122   0.448%
      clock gate           4       1.521       0.000       0.012       1.532   0.009%
      gates              436       0.000       0.000       0.363       0.363   0.002%
      tie cells            4       0.000       0.000      <0.001      <0.001  <0.001%
    by group
      apply              127      20.100       0.000       0.135      20.235   0.115%
      ...
      spare cells        508      80.479       0.000       0.538      81.017   0.459%
      all instances   115508    9365.199    6689.949    1593.790   17648.937 100.000%

Every ``core_clk`` group draws 20.2 to 20.6 uW. The register block's group
draws 8.5 uW, since its flops run at 400 MHz (0.51 uW a flop against 1.23
uW on ``core_clk``). In the second ECO revision the 56 spares that it wired
in (51 of ``regs`` and 5 of ``bcast``) add 0.49 uW. Only 0.54 uW of a
partition's 81.0 uW is leakage. The rest is the internal power of the flops
and clock gates.

The report gives one row for each instance, not one for each pin. The
activity that it read has the spare flops' data, scan enable, scan input
and output constant and only the clock pin toggling (1.966e9 transitions a
second on ``core_clk``, 8.0e8 on ``hclk``), so all of a spare flop's 1.23
uW is the internal power of its clock pin. The same holds for the clock
gate, whose enable is tied.

Clock buffers
-------------

The charge of a spare's clock pin and of the wire to it is switching power
of the clock net, which the report books to the buffer that drives the net,
not to the spare. That buffer also drives other registers, and its one row
cannot be split between its loads. We read the final netlist and the TT
parasitics to find the leaf nets and estimated the spares' part as the
Liberty capacitance of their clock pins times V squared times the clock
frequency (0.24 uW a flop on ``core_clk``):

==========================================  ==========  ========
figure                                      sic_column  sic_top
==========================================  ==========  ========
spare clock pins (flops and clock gates)    68          119
leaf nets that reach them                   10          11
of which drive only spares                  2           0
charge of the spares' clock pins, estimate  19.5 uW     31.3 uW
with whole rows of the two buffers          33.0 uW     31.3 uW
==========================================  ==========  ========

In the partition ``clkbuf_leaf_62_core_clk`` drives only the 16 spare
flops of ``apply``, and ``clkbuf_leaf_80_core_clk`` only the eight flops
and the clock gate of ``update``, so those two rows (10.6 and 9.7 uW) are
owed to the spares whole. With them the spares and their part of the tree
come to about 114 uW a partition and 162 uW at the top, 1,075 uW or 0.23%
of the block.

What was not checked
--------------------

- The tree figures are our estimate, not lines of the report. They leave
  out the wire to the spares on shared nets, the shared buffers' internal
  power and the buffers above the leaves.
- Only the typical corner, mode ``func`` and the one workload were read.
  In scan shift the spare flops shift like any other, and their outputs
  switch, which no report here covers.
- No layout without spares was signed off with the same scripts, so there
  is no before-and-after. signoff-3 differs in the tree and repair as well
  (its partition clock power was 4.06 mW against 3.53 mW in signoff-4).
- The script sees a cut line and stops, but a table cut exactly at a line
  end still sums, since the report carries no count of its rows. It failed
  as it should on a copy of the partition's table cut at 3 MB
  (``instances.tsv:57232: 1 fields, header has 6``, exit 1), on a missing
  file, a missing ``leakage_w`` column, a table with only its header, a
  ``-`` for a power and a spare whose name has no group.
