top-ports-1: port nets across the middle channels
=================================================

Sign-off of the top with spare cells (``top-spares-1``) failed its
electrical check on two input ports in mode ``shift``::

    fail slew/shift/SS: 2 pins over; worst input13060/A 0.3968 ns (at most 0.32), input13053/A 0.3314 ns (at most 0.32)

``input13060`` is the port buffer of ``scan_in[5]``. Its pin sits at the
die's south edge in the middle channel of the south row, and the buffer
stands at the bottom row of the spine 175 um above, since the channels hold
no rows. The wire runs on M5 the whole way. Against release 1.1 its
resistance is the same (3.63 against 3.75 kohm) but its extracted
capacitance rose from 26.5 to 45.1 fF, from the channel's other port nets
beside it. The layout tool's own timing read 261 ps there, so the flow's
repair saw no miss.

Fix
---

Nets between a pin and its one cell that span more than 120 um are held to
M6 and M7, which have about half M5's resistance, and get a rule of twice
the usual spacing on those layers (``flow/sic_top/setup.tcl``). Two trials
on the build of ``97482db``:

===========================================  ==================  ==============
trial                                        worst port slew     sign-off
                                             (layout tool, SS)   electrical
===========================================  ==================  ==============
none (``top-spares-1``)                      261 ps              397 ps, fail
held to M6 and M7                            229 ps              335 ps, fail
held to M6 and M7 at twice the spacing       213 ps              pass
===========================================  ==================  ==============

With the second, ``signoff run --only electrical,slack`` passed both groups
(setup +68.0 ps, hold +11.9 ps) and the router left no marker. The AHB
output nets that share the channel are held the same way, since they also
join a pin to one cell.
