top-xtalk-2: crosstalk cure on, repeaters placed at 100 um
==========================================================

``top-xtalk-1`` showed that the cure buffers the spine's repeated segments,
which are 100 to 200 um long. This trial asks whether repeaters placed
closer at placement let the cure spend fewer cells at global route. It is
``top-xtalk-1`` with the placement's wire length limit lowered from 200 to
100 um (``max_wire_length`` in ``flow/sic_top/place.tcl``), built at commit
2b14bf4 from the floorplan to global route. The trial was not committed.

The AHB outputs were left as they were. No cell can stand in the south
channel, and a stronger driver at the spine end would not bring the 175 um
wire under 71 ps (see ``top-xtalk-1``).

Results
-------

Placement added 5,750 buffers for length and kept 2,544 after setup repair
took 3,206 out, so the placed count hardly moved. At global route the cure
still took up 7,246 nets and added 8,012 buffers, since a 100 um segment
still switches slower than 71 ps in the spine's crowded wires.

=======================================  ============  ============  ============
figure                                   release 1.1   top-xtalk-1   top-xtalk-2
=======================================  ============  ============  ============
placed cells after placement             27,368        25,265        27,413
placed cells after the clock tree        28,451        25,276        28,166
slew and length buffers at global route  1,572         8,630         8,012
placed cells at global route             32,644        about 35,100  36,740
setup slack, slow corner (ps)            +28.5         -98.5         -21.0
pins over the edge after repair          not reported  6,266         5,797
worst edge after repair (ps)             not reported  365.6         336.1
die share over 100% at global route      0.9%          0.8%          0.9%
=======================================  ============  ============  ============

The worst edge is ``ahb_hrdata[7]`` here. The cell count is read from the
DEF of global route, without partitions, taps, fillers and decaps. Global
route cost 4,096 cells more than release 1.1 and left 5,797 pins over the
edge, so the closer spacing only moved cells from the cure to placement.

Conclusion
----------

Neither trial comes near the 350 cells that the cell goal can give the
cure. The cure stays off. The flagged count, the worst edge and the classes
of nets are listed in the README's open points, and the scripts are those
of release 1.1.

What failed or was not run
--------------------------

Detailed route, sign-off and the top's own checks were not run on either
trial. The release 1.1 scripts were built again to global route after the
trials and gave the same counts (27,368, 28,451 and 32,644 cells, setup
+28.5 ps).
