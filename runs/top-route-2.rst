top-route-2: scan outputs held low, regions kept to their registers
===================================================================

Two changes after ``top-route-1``, at commit 69f0761. The top's own chain
outputs (``scan_out[16]`` and ``scan_out[17]``) now pass an AND with
``scan_en`` in place of a plain buffer, so that in func they are 0 as the
RTL's tied outputs are, and the workload runs on the final netlist. The
first placement on the refreshed partition views then read -828 ps: repair
had put the repeaters of the long wire from ``rx_sos_q`` to the sequencer
into the ``west_ports`` region of that register, and legalizing pulled one
of them 431 um back to the west edge. Only registers stay in a region now;
every other cell leaves its group before each legalization.

Sign-off on this run (``--only timing`` and ``--only layout`` on a copy of
the configuration) passed every check that ran, but setup by only 9.7 ps,
where the flow's own summary had read +80.4 ps. The summary came from
``report_worst_slack``, which takes no corner and, after one extraction in a
session of two corners, did not give the slow corner's figure;
``report_checks -corner slow`` gave +11.1 ps, on the monitor's square
(``u_merge.stream_data[16]`` to ``u_mon.square[1][30]``, 27 logic cells).
The summaries now take each corner's worst path, and setup is repaired to
20 ps in hand after the tree (run ``top-route-3``, commit d8f6fbe).

==============================  ============  ============  ============
figure                          top-route-1   top-route-2   top-route-3
==============================  ============  ============  ============
sign-off setup, slow (ps)       +87.4         +9.7          +40.8
sign-off hold, fast (ps)        +11.6         +11.9         +11.9
flat timing setup, slow, func   +32.0         +11.1         +27.2
flat timing hold, fast, func    +12.3         +12.1         +12.1
sign-off power and ir           fail          pass, 1.83%   pass, 1.83%
placed cells                    39,584        42,245        43,081
SLVT share                      16.9%         18.4%         22.6%
==============================  ============  ============  ============

Sign-off's layout group on ``top-route-2``::

    PASS  power        4 of 4 items passed, 170 s
            note: each sic_column counts with the 85.07 mW of its own run
    PASS  routing      5 of 5 items passed, 373 s
    PASS  ir           2 of 2 items passed, 447 s
    figures: ... power_mw=715.47 ir_drop_pct=1.826

The drop of 1.83% is within this level's 2% but close to it, and 2.7 times
the flow's own estimate (0.67%, ``make top-ir``), which takes the platform's
layer values and the slow corner. The own estimate is a guide for the bump
map only.

Not run here: DRC and LVS of the merged GDS, the equivalence and RTL
checks of the final netlist, and the rest of a whole sign-off run.
