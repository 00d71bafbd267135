top-xtalk-3: the speed grade's top with the crosstalk cure on
=============================================================

This is the third attempt at the router's crosstalk cure, now on the speed
grade's top (``sic_top_hs``, 904.22 ps). It was built from the floorplan to
global route at commit ``48a3bf3`` with the speed grade's files that were
not yet committed (``Makefile``, ``flow/speed_grade.mk``,
``flow/lib/grade.tcl``, ``flow/lib/spares.tcl``, ``flow/sic_column_hs/``,
``flow/sic_top_hs/``, ``constraints/sic_column_hs.sdc``,
``constraints/sic_top_hs.sdc``, ``designs/*_hs.json``,
``signoff/*_hs*.toml``), on the grade's partition views as its own build
had written them. The partition was not built again. The cure is turned
on by ``keep_noise_cures`` in ``flow/sic_top_hs/setup.tcl``, which the
grade's session read in place of ``flow/sic_top/setup.tcl`` for this
trial. The baseline is that change alone, and three runs of the design
followed. The standard grade's files did not change. The trial's session
file was not committed, since the grade lands with the cure off (below);
its content is described here.

What the cure judges
--------------------

The cure reads every edge at the fast corner with the wire's neighbours
switching. Its worst pin in the baseline, ``ahb_hrdata[1]`` at 198.2 ps, is
exactly that port's plain slew at the fast corner (243.6 ps at the slow
one). Its limit was 71.263 ps at every global route here, the value that
the standard grade's trials printed at 1,017.25 ps, and not 7% of
904.22 ps (63.3 ps). On a database that was built with the cure off it
printed 113.201 ps instead. Where the limit comes from was not found.

The cure reports only how many pins are over the limit and the worst one.
``scripts/xtalk_classes.tcl`` therefore takes the count and the worst pin
from the cure itself, by a repair in which every cell and net is held and
which is then taken back, and sorts the pins by a model of the cure's
edge: the fast corner's slew with every wire's capacitance raised by 43%
(the channel port nets, which keep a spacing rule, excepted). That factor was fitted on the baseline (7,843 pins against the cure's
7,918). On run 2 the model gives 3,056 against 3,124, but on run 1 it gave
4,613 against 3,548, so the classes are good to about a third. A pin is
counted once, in the first class that fits: the AHB nets (any ``ahb_``
port), into a partition pin, over a partition (more than 5 um of global
route on M7 above an outline), other port nets, and along the spine.

Two of the usual means get no credit at global route. A double-spacing
rule changes nothing: on the baseline's clock-tree database the cure
flagged 20,524 pins with and without the rule on the 8,139 nets that span
more than 40 um, and the global-route stage on run 1's clock-tree
database, with the rule on its 8,365 nets of more than 40 um, gave the
same congestion, counts and slack to the last digit. The parasitic
estimate also ignores a rule's width, so the AHB outputs read the same
slew on a wire three times as wide. The cure does respond to segment
length, driver size and layer.

Cause in the baseline
---------------------

The baseline's flagged pins are not long runs. They are the spine's
repeated segments of 40 to 100 um, driven by the buffers that the repair
picks first because they are small: BUFx3 drives 3,106 of the flagged spine
pins and BUFx2 1,982. At global route the cure added 8,711 buffers on 8,133
nets, again mostly these sizes, and left 7,534 pins over the limit by its
last warning. Share of segments over the limit (model) by driver and length
of global route:

=======  ========  =========  ==========  ===========
driver   40-60 um  60-80 um   80-100 um   100-120 um
=======  ========  =========  ==========  ===========
BUFx2    28%       64%        90%         87%
BUFx3    19%       41%        61%         82%
BUFx6f   0.2%      4%         31%         52%
BUFx12f  0%        0%         26%         35%
=======  ========  =========  ==========  ===========

Beyond about 80 um the wire sets the edge, so a larger driver buys nothing
there. The baseline also failed the stage's timing floor at -56.8 ps: the
cure's reset treatment cut the trunk from ``core_rst_n`` to the
cancelled-tone port registers into 24 hops of about 30 um, and the
asynchronous assertion over its 726 um of wire missed its bound of one
period.

Design
------

Track budget. On run 2's global routes the busiest section of the spine is
at x = 330 um, where the downlink's first stage stands. 1,346 east-west
nets cross it, 831 of them longer than 60 um:

=====  ===========  =========  ========  ==========  ========  ================================
layer  direction    tracks in  nets      of them     use over  held for
                    the spine  crossing  over 60 um  the die
=====  ===========  =========  ========  ==========  ========  ================================
M2     east-west    1,110      497       234         18.5%     short nets and pin access
M4     east-west    832        570       341         28.5%     repeated segments of the buses
M6     east-west    546        402       256         28.9%     clock trunks, repeated segments
M3     north-south                                   4.2%      stubs to registers
M5     north-south                                   3.5%      stubs to partition pins
M7     north-south                                   0.7%      south port nets, over partitions
=====  ===========  =========  ========  ==========  ========  ================================

M6 counts seven eighths of its tracks, the rest being supply straps. The
last column is the first global route of run 2, before repair. Over a
partition only M7 is free, about 3,900 north-south tracks a partition,
which serve the south pins but no east-west bus.

Spacing rule. Double spacing on the 831 long segments would take 1,662
tracks against 1,378 on M4 and M6, and the router and the cure give it no
credit at global route, so no rule was added. The channel port nets keep
the standard grade's rule.

Segment length and drivers. In the baseline a BUFx6f or larger stays
under the limit up to 60 to 80 um of global route, and no driver much
beyond. Every repair of the grade therefore repeats wires at 70 um
(``-max_wire_length``). Run 2 bore that out where the wire stays off M2:
its BUFx6f segments were over the limit (model) in 0.5% of cases at 60 to
70 um, 4.6% at 70 to 80 um and 26% at 80 to 90 um. BUFx2, BUFx3, INVx1 and INVx2 are
barred from the layout, and BUFx4, BUFx4f, BUFx5 and INVx3 from the
repairs, so that every repeater is a BUFx6f or larger. Port buffers and the
clock tree keep their cells. The channel port nets are left out of the
length repair, since no row stands in the channel.

Reset trunk. From the clock tree on, the nets from the asynchronous reset
and set pins back through their buffers stay as built. On run 1's
clock-tree database that took global route from -64.6 to +23.8 ps of setup.

Run 1 had the length and the smallest sizes barred. Run 2 added the larger
bar and the reset trunk. Run 3 is below.

Results
-------

The first column is the grade's own build with the cure off. Placed cells
are the top's own, without partitions and tap cells, from the stage's DEF.
Run 3's figures at global route are those of its completion in a scratch
session (below).

============================================  ============  ========  ========  ========  ===========
figure                                        cure off      baseline  run 1     run 2     run 3
============================================  ============  ========  ========  ========  ===========
placed cells after placement                  31,462        27,515    28,955    29,405    36,686
placed cells after the clock tree             30,980        25,102    24,867    25,166    30,961
placed cells at global route                  33,702        34,963    34,713    37,299    37,848
nets that the cure took up at global route                   6,373     5,042     5,286     3,025
buffers of the repair at global route         1,292         8,711     10,452    11,403    6,536
pins over the limit, cure's last warning                     7,534     3,497     3,016     3,249
pins over the limit on the database                          7,918     3,548     3,124     3,533
worst edge (ps)                                              198.2     213.9     193.7     342.4
setup slack, slow corner (ps)                 +82.3         -56.8     -64.6     +43.7     -62.5
hold slack, fast corner (ps)                  +10.4         +10.4     +10.1     +10.5     +10.1
die share over 100% at global route           0.9%          0.8%      0.6%      1.3%      overflow
============================================  ============  ========  ========  ========  ===========

Pins over the limit by class (model, on the database):

====================  ========  =====  =====  =====
class                 baseline  run 1  run 2  run 3
====================  ========  =====  =====  =====
AHB nets              85        85     93     86
into a partition pin  201       126    112    62
over a partition      8         7      12     0
other port nets       70        96     30     49
along the spine       7,479     4,299  2,809  4,179
all classes           7,843     4,613  3,056  4,376
cure's own count      7,918     3,548  3,124  3,533
====================  ========  =====  =====  =====

Run 2 meets setup and hold at global route, with no overflow, and cuts the
flagged pins to about 40% of the baseline. It does not meet the cell goal:
37,299 placed cells against 34,000, 3,597 more than the grade with the cure
off. The cure still took up 5,286 nets and added 11,403 buffers at global
route, because setup repair after the tree took out 8,036 of the 14,116
length repeaters and left segments of 120 to 150 um for the cure to split
again. The pins still flagged along the spine are mostly BUFx6f segments of
60 to 80 um that run partly on M2: with 15% or more of their route on M2 or
M3, 24% of those at 60 to 70 um are over the limit, against 0.5% without.
The AHB outputs stay at 190 ps, since their 175 um down the rowless middle
channel can take no repeater, and no driver and no rule that global route
credits makes that wire faster.

Run 3 kept the length repeaters through setup repair
(``-skip_buffer_removal``) and held every net of more than 60 um to M4 and
M5. Global route then stopped with 107 overflowing gcell edges (M2 35,
M4 72) around x = 331 um, y = 172 to 193 um, beside the downlink's first
stage. The hold also took the channel port nets, which have two pins,
off M6 and M7, and the AHB edges rose to 342 ps. Completed in a scratch
session with congestion allowed, it ended at 37,848 cells and -62.5 ps,
on the path from ``core_rst_n`` to the data pins of the partition reset
registers in ``u_rstgen``, which the reset trunk does not cover. It was
not kept.

The landed grade
----------------

The grade lands with the cure off. On its own global route (``make
hs-xtalk-classes``, commit of this record) the cure, turned on for the
count alone, finds 20,366 pins over 71.263 ps, the worst 260.7 ps at
``scan_out[3]``, since no stage has sharpened an edge for it. By the model:

====================  =====  =====  ==========  ===========================
class                 pins   nets   worst (ps)  worst pin
====================  =====  =====  ==========  ===========================
AHB nets              91     85     280.9       ``_16126_/B``
into a partition pin  611    610    231.3       ``u_column4/bs_data[25]``
over a partition      19     19     210.2       ``scan_out[11]``
along the spine       19404  10142  356.6       ``output14257/A``
other port nets       103    103    260.7       ``scan_out[3]``
====================  =====  =====  ==========  ===========================

What failed or was not run
--------------------------

The cell goal is missed in every run, so the grade lands with the cure
off, as the standard grade does, and the README gives the three attempts,
the flagged count, the worst edge and the classes.

The baseline and run 1 stopped on the stage's timing floor, and run 3 on
overflow, so none wrote a database. Their figures on the database come
from the same stage run again in a scratch session where the failure is
only printed (run 3 also with congestion allowed). For the baseline and
run 1 that gave the same log figures as the build. The diagnostics above
(spacing rule, reset trunk, layers) were single stages in scratch sessions
on a run's databases. Detailed route, sign-off and the top's own checks
were not run, and the cell counts after the final repair on extracted
wires are not known (the grade with the cure off went from 33,702 at global
route to 31,504 there). The classes rest on the model, which was off by up
to a third on run 1. Run 3 showed that keeping the repeaters costs about
5,800 cells at the tree stage, so the cell goal needs a spine with less
repeated wire, not only shorter segments.
