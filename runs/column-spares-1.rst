column-spares-1: the partition with spare cells
===============================================

Four groups of spare cells went into the partition after global placement,
one beside each unit that holds registers, 127 cells a group with its tie
cell (specification, Spare cells). The first route of the partition with
them counted 35,678 placed cells against the goal of 35,500, and 35,566 once
the group's mix had its final kinds.

Cause
-----

The spares' own 508 cells were expected to give about 35,380. The rest came
from the repairs, not from legalization: cells moved by nearly the same
distance with and without the groups (22,940 um against 23,363 um in all,
88.9 um at most in both). Repair before the tree builds buffer trees for
ideal clocks, about 1,700 buffers, and the tree stage's setup repair then
took out a share of them that depended on the first path it met: 774 in a
rebuild of the base without spares, 569 with spares. Most of the difference
sat on the fanout trees of ``u_cbank.port_sweep``: ``port_sweep[0]`` alone
had 23 buffers in one build and 114 in the other. Any small change of the
placement moved the count by 100 to 400 cells.

Placing each group at the emptiest spot near its unit, spreading a group
over more rows, or placing globally again around the fixed groups each
stayed within that noise (35,223, 35,032 and 35,457), the last with 1,135
hold buffers.

Fix
---

The tree stage now removes every buffer that the repairs before the tree
left (names ``rebuffer``, ``split``, ``load_slew``, ``max_length``,
``max_cap``, ``wire``, ``fanout``) and lets its own repair build what the
real tree needs. No constraint or margin changed (``97482db``).

======================================  ==============  =========
figure                                  before the fix  with it
======================================  ==============  =========
placed cells                            35,566          35,160
of them spare cells                     508             508
setup repair buffers                    2,667 (mix 1)   1,684
slew and length repair buffers          115 (mix 1)     665
hold buffers                            694 (mix 1)     728
route stage setup / hold (flow)         +37.4 / +10.6   +40.4 / +10.1 ps
sign-off setup / hold                   +42.8 / +8.5    +46.0 / +9.9 ps
======================================  ==============  =========

A rebuild of the base without spares from the same scripts gives 34,447
with the fix and 34,873 without it, so the spares cost about 200 cells of
repair beyond their own count either way. Sign-off figures are from
``signoff run --only slack,electrical`` (both passed); equivalence of the
routed netlist (``make column-equiv-routed``) and the scan shift of both
chains (4,245 and 4,213 flops, 64 of them spares) passed.
