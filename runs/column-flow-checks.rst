column-flow-checks
==================

Each stop of the partition's flow, the floorplan check and the equivalence
job were run once on a deliberately bad input, in a scratch copy of the flow
at commit 15b2446, to see them fail. Nothing of the copies was kept.

=====================  ================================================  ==========================================
fault                  how it was made                                   result
=====================  ================================================  ==========================================
unconstrained ports    ``st_*`` left out of the output delays            global placement stopped, exit 1:
                                                                         ``check_setup: 4 unconstrained, undelayed
                                                                         or unclocked objects, first st_late``
query matching         ``basis_*`` added to the input delays' ports      stopped at read_sdc, exit 1:
nothing                                                                  ``get_ports basis_* matches nothing``
illegal macro          one SRAM turned R180 in the scan-swapped          stopped, exit 1: ``...g_slot[1].g_tap[0]
                       database                                          .u_sram.u_ram stands R180``
open supply            one cell's VDD pin disconnected                   stopped, exit 1: ``1 supply pins
                                                                         unconnected, first _45269_/VDD``
SRAM rotated in DEF    one MY SRAM written as R0 in a copy of the        check_floorplan.py exit 1: ``FAIL  SRAMs:
                       placed DEF                                        ... stands N, not MY``
changed gate           one AND2 of the placed netlist made an OR2        equivalence exit 1: ``NOT-EQUIVALENT``,
                                                                         difference at an SRAM's ``wd_in[0]``
=====================  ================================================  ==========================================

All were made from the databases and the placed DEF of run
``column-place-1``.
