pin-budgets-1: the top's side of the partition pins in the released grades
==========================================================================

The specification gives the top 35% of the core period on each side of a
partition pin (Partition budgets): 356.0 ps at 983.04 MHz and 316.5 ps at
1,105.92 MHz. Sign-off and the flat timing only see whole paths, and both
pass, so nothing measured the split until now. ``scripts/check_pin_budgets.tcl``
does, on a routed top with its extracted parasitics and the partition's
slow timing view, at the slow corner in mode ``func``.

How the figure is taken
-----------------------

The budgets count from the mean clock arrival at the partition's registers.
The check takes that, for each partition, as the arrival at its
``core_clk`` pin (midway between early and late) plus the middle of the
view's insertion delay at that pin's slew, the same figure that the top's
tree stage balances against. Then, for every pin of the groups
``rx_``, ``bs_``, ``cfg_`` and ``rst_n`` (inputs) and ``cx_`` and ``st_``
(outputs):

- an input's figure is the latest data arrival at the pin less that mean,
  so it holds the launching register's clock offset, its clock-to-output and
  the wire;
- an output's figure is the data path from the pin to the capturing
  register, that register's setup time, and the mean less the capturing
  clock, less the common path pessimism removed between them.

Both sides then add up to the period less the 30 ps setup uncertainty. The
report gives the worst pin of each group and partition with its register,
and ends in ``PIN BUDGETS PASS`` or ``FAIL``. The check fails on a group over
its budget that is not listed, on a listed miss that now meets (so the list
stays exact), on a missing or unreadable file, on a loaded driver without
parasitics, and on a pin without a constrained path. Pins that the top
leaves unread (``cx_sos`` of ``u_column1`` to ``u_column7``, since the
merge takes sos from ``u_column0``) are named in the report and not timed.

Runs
----

``make pin-budgets`` and ``make pin-budgets-hs`` read the released grades'
final databases as built, without making them. The standard grade's
``build/sic_top/8_final.def`` is the one of ``signoff-5`` (sha256
``6e6392f2816227eb...``). The speed grade's is sha256 ``35495073abc0d3cc...``.

Worst figure of each group over the eight partitions, and the partitions
over the budget:

=========  ===========  =================  ============  =================
group      standard     over 356.0 ps      speed grade   over 316.5 ps
           (ps)                            (ps)
=========  ===========  =================  ============  =================
``rx_``    591.2 (7)    3, 4, 6, 7         574.0 (3)     0, 3, 4, 7
``bs_``    588.5 (0)    0, 4               495.1 (4)     0, 3, 4, 7
``cfg_``   402.1 (7)    3, 7               463.1 (4)     0, 3, 4, 7
``rst_n``  323.6 (7)    none               262.3 (3)     none
``cx_``    617.6 (7)    0, 3, 4, 7         563.1 (4)     0, 3, 4, 7
``st_``    577.0 (7)    0, 3, 4, 7         472.9 (0)     0, 3, 4, 7
=========  ===========  =================  ============  =================

From the standard grade's report::

    partition  group   pins top (ps)     path   margin  verdict      worst pin
    u_column3  rx       141    568.6    367.8   -212.6  LISTED MISS  rx_data[29]
    u_column7  rx       141    591.2    393.9   -235.2  LISTED MISS  rx_data[20]
    u_column7  cx       129    617.6    597.5   -261.6  LISTED MISS  cx_data[14]
    u_column1  cx       129    147.0    101.6   +209.1  PASS         cx_valid

The miss is wider than the specification's note on the speed grade says.
That note names only the receive pins of ``u_column3`` and ``u_column7``
(537 ps after the launching register's own clock). Counted from the
partition's mean clock, as the budget is, those pins take 569 and 591 ps,
and 16 groups of the standard grade and 20 of the speed grade are over. The
broadcast's column registers, the merge's pair registers and the ready and
late registers (``column_ready_spine``, ``column_late_spine``) were placed
where timing-driven placement put them, which for the outer partitions is
up to 350 um from the pins. The pair registers of ``u_column0`` and
``u_column1`` stand at ``u_column1``'s pins, so ``u_column1`` takes
147 ps and ``u_column0`` 570 ps. Every whole path still meets, because the
partitions' own pin paths are short (141.7 ps inside on ``rx_``).

These groups are the released grades' listed misses, given in
``scripts/checks.mk`` (``PIN_BUDGETS_LISTED`` and ``PIN_BUDGETS_LISTED_HS``).
Both targets then end in ``PIN BUDGETS PASS ... but the listed misses``.
The released layouts are not changed. The derivative's top is gated by the
same check with no list (``make pin-budgets-t4``).

Seen to fail
------------

Each of these ended with exit status 1 and the line shown:

=========================================  ==============================================
input                                      verdict
=========================================  ==============================================
standard top, no listed misses             ``PIN BUDGETS FAIL: 16 groups over 356.0 ps``
SPEF missing                               ``PIN BUDGETS FAIL: BUDGET_SPEF: no file ...``
SPEF cut short                             ``PIN BUDGETS FAIL: read_spef ...: STA-1670``
view without the pin ``rx_valid``          ``PIN BUDGETS FAIL: u_column0/rx_valid: 0 constrained paths``
``u_column1:rx`` listed, which meets       ``PIN BUDGETS FAIL: listed misses now within the budget``
``u_column9:rx`` listed                    ``PIN BUDGETS FAIL: listed miss u_column9:rx is not PARTITION:GROUP``
=========================================  ==============================================

Not checked
-----------

The check reads the partition's slow view only, so it says nothing about
hold, which the budget leaves at a minimum delay of 0. It trusts the view's
insertion delay for the partition's mean clock. It was not run on the ECO
revisions, whose spine placement is that of the standard grade.
