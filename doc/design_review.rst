Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it. A second set of cases was raised later
against the plan and the requirements. Every finding has a row below with the
failing case, its severity, the fix (or the reason for none) and the test or
run that covers it. Runs named ``test=...`` are runs of the top-level
testbench.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - AHB outputs registered at the pins cannot serve both an IDLE (ready at
       once) and a read (data not yet known); a two-flop ``hresetn``
       synchronizer drops a write issued in the first cycle after release.
     - blocker
     - The address phase is decoded from the pins into registered
       ``ahb_hreadyout`` and ``ahb_hresp``, with one wait state on reads.
       ``hresetn`` releases the slave directly.
     - ``test=ahb``, ``test=ahb_reset``
   * - R2
     - The critical loop was worked only at T = 3; at T = 2 the pipelines need
       18 of 16 cycles.
     - serious
     - Loop stated for any T (s + d + m <= 4T - 2). T = 3 is built; T = 2
       would need a second lane through update and apply and is not built.
     - Cycle table in the specification, section The critical loop;
       ``test=workload`` cancels every beat with no flag.
   * - R3
     - Broadcast and merge stage counts that differ by column let beats of two
       columns meet in the OR merge.
     - serious
     - Two broadcast and two merge stages for every column, latency 10 for
       all; monitor tags delayed by the same constant.
     - ``test=workload`` checks every beat's order and count; an assertion in
       the merge that at most one partition drives it in a cycle.
   * - R4
     - Tap offsets taken modulo 8 give antennas 0 and 7 a tap on the far end
       of the column.
     - serious
     - Taps are the nearest elements inside the column, own first, ties to
       the lower index.
     - Case ``edge_taps`` (leakage from a neighbour of antennas 0 and 7 only).
   * - R5
     - A configuration change taken at ``rx_sos`` meets basis already staged
       with the old values.
     - serious
     - Every change, the clear included, takes effect at the next
       ``bs_sos``, as one snapshot for the whole symbol.
     - ``test=config``
   * - R6
     - A core reset alone leaves the core on defaults while the registers
       read back the written values; ``hresetn`` during a transfer changes
       held data as the core captures it.
     - serious
     - The core requests the whole image after each core reset and ignores
       beats until it has it. Held transfer registers have no reset.
     - ``test=core_reset``, ``test=ahb_reset``, ``test=both_resets``
   * - R7
     - With N = 2 back to back, the next symbol's first apply reads an entry
       that this symbol is still updating.
     - serious
     - Contract of at least 32 cycles between symbols, flagged when broken,
       and an interlock by pair and half in apply.
     - ``test=small_n`` at the minimum gap and below it
   * - R8
     - A clock-gated update datapath with freeze set during a synchronous
       reset keeps its power-up values.
     - serious
     - Gate enable is adapting, or in reset, or pipeline busy.
     - Four-state simulation with freeze set through reset; ``test=freeze``
   * - R9
     - At T = 4 a single row of 16 SRAMs is 268 um against a 255 um edge.
     - serious
     - At T = 4 four SRAMs stand rotated at the short ends of the logic
       band. T = 3 is built, so the row holds 12.
     - Floorplan check of SRAM orientation and fit; global route overflow
       of the partition
   * - R10
     - The SRAM clock and control pins are the partition's farthest clock
       sinks, not its earliest.
     - minor
     - Orientations keep ``rd_out`` facing the logic; the SRAM clock pins get
       a dedicated early branch of the tree.
     - Partition clock tree report (SRAM arrival against the flops' mean);
       hold slack at the SRAM pins at the fast corner

Second review
-------------

These cases were raised later, by reading the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - The top's static IR check could load its M7 to M9 mesh with the spine
       cells alone, leaving out the partitions' 288 mW of SRAM and their cell
       power, so the 2% check would pass on a mesh that never carried its
       main current.
     - serious
     - The top's sign-off configuration gives ``sic_column`` no power figure
       of its own, so each of the eight copies counts with the power of the
       partition's own sign-off run (its 12 SRAMs at 3 mW and its cells on the
       workload).
     - The top's sign-off power and IR checks in the clean-checkout run
       ``signoff-2`` (excerpt in ``signoff/reports/``): each ``u_column``
       copy counts at its own run's 85.7 mW, and the drop reads 1.84%
       against the top's 2%.
   * - S2
     - In the ECO revision's mode ``func_eco`` the basis-tone ports match only
       the general 40% port budget, so a basis path could pass sign-off at
       407 ps and fail at the agreed 458 ps.
     - serious
     - The ECO revision's configuration and constraints state every port
       budget of mode ``func_eco``: ``rx_`` 50%, ``bs_`` 45%, ``cx_`` 55%,
       ``dl_in``, ``dl_out`` and ``ahb_`` 40%.
     - Sign-off check sdc of the ECO revision's configuration on its
       constraints (run ``eco-sdc-1``), and the revision's whole run in
       ``signoff-2``: sdc 21 of 21, slack and the port budgets of
       ``func_eco`` pass at every corner, SIGNOFF PASS.
   * - S3
     - ``hresetn`` releases the AHB slave directly, yet a false path on it as
       an asynchronous reset would remove the check of its release, and a
       release near an ``hclk`` edge could free the slave's flops in
       different cycles.
     - serious
     - ``hresetn`` is an ``hclk`` input used only as a synchronous reset, so
       it has the 40% input budget and is timed like data, setup and hold,
       with no exception.
     - The top's constraints; sign-off checks sdc, constrained and slack on
       ``hresetn``. ``test=ahb_reset`` writes in the first cycle after
       release.
   * - S4
     - A core reset that ends between ``bs_sos`` and ``rx_sos`` leaves a
       receive symbol without its basis, and the sequencer, model and
       beamformer could each treat it differently.
     - serious
     - After a core reset receive beats are accepted only from the first
       ``rx_sos`` that follows an accepted ``bs_sos``. Earlier receive beats
       are dropped without a flag.
     - ``test=core_reset`` with the release between the two markers.

Findings from the design work
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - D1
     - A blend with a general alpha puts a multiply into the update pipeline
       (d = 6) and a separate mu multiply into the scaling (s = 4), so the
       loop needs 13 of the 10 cycles that T = 3 allows.
     - serious
     - alpha is a power of two (``ALPHA`` holds the shift), and mu is folded
       into the stage's reciprocal (w = mu q), so s is one multiply.
     - Cycle table in the specification, section The critical loop;
       ``test=workload``
   * - D2
     - A blend step taken by floor, u = v + ((g - v) >>> a), is -1 whenever
       g < v by less than 2^a, so at large ``ALPHA`` the coefficients walk
       downward on a quiet channel: with no leakage, N = 1020 and ``ALPHA``
       15, the model's mean coefficient fell to -313 in three symbols and
       POWER rose by 9%.
     - serious
     - The step is rounded half up, u = v + ((g - v + 2^(a-1)) >>> a). The
       rounding constant is registered a stage ahead, so the blend stage
       gains only an adder input.
     - Model self-check ``test_blend`` and ``test_update_one_tone`` (hand
       values); every case regenerated; partition unit runs and
       ``test=config`` (``ALPHA`` 15)
   * - D3
     - Each SRAM clock pin was driven over 87 um of channel wire into its
       25 fF pin, so the edge at the pin was 95 to 102 ps at the typical
       corner, against the 60 ps that sign-off holds register clock pins to.
       Sign-off does not judge macro clock pins, and a slow edge there also
       slows the SRAM read cycle, the partition's known critical loop.
     - serious
     - A row piece at the top of each SRAM pin channel holds a BUFx12f
       driver beside each SRAM clock pin, fed by the existing leaf, and the
       whole SRAM branch is SLVT so that it stays ahead of the register
       tree. The slew at the pins is 17 to 18 ps at the typical corner.
     - ``make column-sram-clock`` in ``make signoff``, which fails above
       60 ps at the typical corner (seen to fail on ``column-route-2``);
       run ``column-route-3``; hold at the SRAM inputs +27.7 ps.
   * - D4
     - The top's clock tree is built on placement estimates with M5's wire
       values, but global routing may put a trunk on M4. Rebuilt on the
       partition of ``column-route-3``, the registers' arrivals spread from
       15 ps after the tree to 80 ps on the global routes, and setup fell to
       -68.6 ps.
     - serious
     - The top's trunks (clock nets that reach no register or macro pin) are
       held to M6 and M7.
     - Run ``top-route-4``: 15.6 ps of spread on the final routes, setup
       +59.8 ps.

SRAM clock gating
-----------------

Release 1.1 gates the clock of each SRAM with the register that decides its
access, which changes the partition's clock structure. The change was
reviewed before layout against the requirements and the specification,
looking for faults at reset, at a clear, in scan shift and at the first
access after an idle stretch, and for what the layout and sign-off make of
it. The rows below are its findings, including the areas where none was
found.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - The layout's clock tree stage took every SRAM clock pin off its net
       and hung it on the SRAM branch straight from ``core_clk``. With the
       gate in the RTL, that bypasses the gate: the SRAMs run ungated, the
       twelve gates drive nothing, and the routed netlist no longer equals
       the RTL. CI stops before the tree and would not see it.
     - blocker
     - The tree stage finds the gate that drives each SRAM clock pin (and
       stops if there is none), takes the gate's clock pin off the register
       tree and ends the SRAM branch there.
     - ``make column-equiv-routed`` and sign-off ``rtl`` and ``equiv`` (both
       failed on the 12 SRAM clock pins of a routed build with the old tree
       stage); sign-off power on ``column-route-4h``, 53.85 mW.
   * - G2
     - The wrapper's gate is an ICGx1 in LVT. Driving the 25 fF SRAM pin, it
       gives about 140 ps of slew at the typical corner and clocks the SRAMs
       75 to 88 ps after the flops at the slow corner, which costs hold
       buffers on up to 1,656 SRAM inputs. Put ahead of the old BUFx12f
       driver, it adds 14 to 28 ps and the SRAMs are no longer early.
     - serious
     - The tree stage resizes each gate to ICGx5 in SLVT and places it where
       the driver stood, in the row piece beside the SRAM clock pin. The
       driver is gone.
     - ``make column-sram-clock``, which fails on a copy with ICGx1 LVT gates
       (151 ps); ``column-route-4h``: 31.8 ps at the SRAM pins, SRAMs 14.6 to
       26.3 ps ahead of the flops' mean at the slow corner.
   * - G3
     - First access after an idle stretch, glitches: the enable and the
       SRAM's ``ce_in`` come from the same port register, decided a cycle
       ahead, and the gate's latch is open while the clock is low, so the
       gate passes exactly the edges at which ``ce_in`` is 1.
     - none found
     - None needed.
     - Unit bench ``sram`` (``make unit``): 100,000 cycles of random
       accesses, idle stretches and test-mode windows against an SRAM
       clocked on every edge, edges and read data compared in every cycle;
       ``make unit-sram-fault`` catches three broken wrappers.
   * - G4
     - Reset, power-up, clear and forwarding: the port registers reset to
       idle, so the gates are closed until the sweep's first write; the
       sweep writes through the same registers; forwarding reads only slot
       registers; ``rd_out`` is read only in the cycle after an access, so
       its value between accesses does not matter.
     - none found
     - None needed.
     - ``test=core_reset``, ``test=both_resets``, ``test=config``, the
       four-state run ``make xcheck`` and sign-off ``gatesim`` (random starts
       and all ones) on the final netlist.
   * - G5
     - Setup and hold of the gate's enable, with the gate's clock early.
     - none found
     - None needed.
     - Sign-off slack, gating checks: +391.7 ps setup and +108.5 ps hold on
       ``column-route-4d``.
   * - G6
     - Scan: ``test_mode`` opens every gate in shift and capture, so the
       SRAMs are clocked on every cycle, as before the change. The twelve
       enable pins cannot be tested by scan, as the SRAMs' ``ce_in`` could
       not be before.
     - note
     - None. No ATPG is run on the block.
     - ``make column-scan-sim``; ``test=downlink`` (a core reset with
       ``test_mode`` set); sign-off crossings and slack in mode ``shift``.
   * - G7
     - The power saving is an estimate until sign-off measures the gated
       layout: about 31.7 mW of SRAM clock-pin energy, of which about 2%
       stays.
     - note
     - Power goal of 60 mW a partition in the locked limits.
     - Sign-off power on ``column-route-4h``: 53.85 mW, macros 38.37 mW;
       static drop 0.402%.
   * - G8
     - Equivalence, mutants and coverage of the new instance.
     - none found
     - None needed.
     - Sign-off ``equiv``, ``rtl``, ``coverage`` and ``mutants`` (the
       partition's draw keeps the survivors of release 1.0; the two mutants
       that now land on the gates are caught).
   * - G9
     - The specification described the ungated SRAMs, the old drivers and
       the cell table of release 1.0.
     - serious
     - Specification sections Coefficient banks, Clock gates, Clock tree,
       Scan and Sizes rewritten for the gated SRAMs.
     - This review.
   * - G10
     - The own SRAM clock check read only the SRAM pins, not the gates' clock
       pins, where a slow edge from the leaf would start.
     - note
     - ``make column-sram-clock`` holds each gate's clock pin to 60 ps too.
     - Seen to fail on a copy with the leaf buffers swapped to BUFx2 (11
       gate clock pins over 60 ps).

Spare cells and the error mask
------------------------------

Release 1.2 puts spare cells into both levels and makes a functional change
(``ERROR_MASK`` at 0x024 and ``STATUS.ERROR``) on them with metal only, as
the second ECO revision. The spare plan and the change were reviewed before
layout against the requirements, the specification and the register
block's RTL and routed netlist, looking at reset, scan shift and capture,
the decode at 0x024 and beside it, and flags that are set and cleared while
the mask is written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - The first form of the read path moved the read multiplexer's loads of
       ``phase_select`` to a remapped copy. Synthesis shares every gate on
       ``phase_select[1:0]`` between the read multiplexer and the write
       decode, so a write to 0x024 would have cleared the ERROR flags.
     - serious
     - ``phase_select`` is left alone. The read data's reset leg (the loads
       of the ``hresetn`` tree that reach only ``ahb_hrdata``) is forced at
       9, and bits 7 to 0 take the mask in its place. The script stops on a
       load that reaches both ``ahb_hrdata`` and other registers.
     - ``error_mask`` step "a mask write leaves ERROR"; equivalence of the
       ECO netlist with the patched RTL (sign-off ``equiv``).
   * - E2
     - The group's mix had too few two-input gates for even one change of
       the corrected form.
     - serious
     - The mix is derived from the change as built (specification, Spare
       cells): 8 flops and 50 gates a change, two changes a group.
     - ``eco2-route-1`` takes 57 spares of one group and its neighbour.
   * - E3
     - An OR of the STATUS term into ``ahb_hrdata[2]``'s next state would
       load 1 at a reset edge, since the register's gate opens in reset.
     - serious
     - The term is ANDed with ``hresetn`` before it joins, as is the
       mask's read path.
     - Sign-off ``equiv`` and ``rtl`` on ``sic_top_eco2``; the bench's
       reset rounds in ``error_mask``.
   * - E4
     - The interface did not say what happens when a flag is set and
       cleared, or the mask written, in the cycle of a read.
     - note
     - The RTL answers as for ERROR: a set wins over a clear, a read returns
       the registers as they stand in its wait state. The test checks STATUS
       directly after each mask write and each clear.
     - ``error_mask``.
   * - E5
     - At ``phase_select`` 9 the base's read multiplexer takes its default
       branch, the power word of column 1, so any bit that the change misses
       reads that power.
     - note
     - Every bit's reset leg is forced at 9.
     - ``error_mask`` reads 0x024 with the power words loaded; sign-off
       ``equiv``.
   * - E6
     - One tie cell a group drives about 340 pins, and every spare a change
       takes touches that net, so it is routed again across the group.
     - note
     - Kept: the router reroutes it with the other touched nets, metal only.
       A tie cell a spare would cost 124 placed cells a group.
     - ``eco2-route-1``: 0 router markers, nets rerouted recorded.
   * - E7
     - The taken spare flops keep their spare names, while synthesis names
       the new registers ``u_regs.error_mask``.
     - note
     - Sign-off's equivalence pairs them by function. The equivalence
       tool's own proof reads a copy of the netlist in which the eight
       taken flops carry the RTL's names, from the ECO stage's list.
     - Sign-off ``equiv`` on ``sic_top_eco2``; ``make eco2-equiv``.
   * - E8
     - The base netlists hold flops with no counterpart in the RTL (64 a
       partition, 112 at the top).
     - note
     - None needed: their data pins are tied and only scan reads them.
     - Sign-off ``structure``, ``equiv`` and ``rtl`` on every configuration.
   * - E9
     - The spare clock gate can take no sink without changing a clock net,
       which a metal-only change must leave.
     - note
     - Kept in the mix, and the limit is stated in the specification.
     - None.
   * - E10
     - With spares the partition's placed cells came to 35,678, over the
       goal of 35,500.
     - serious
     - The partition's tree stage removes the buffers of the repairs before
       the tree and repairs again against it; the top's does the same.
     - Cell table of ``signoff-4``.
   * - E11
     - Spare flops change each chain's length and so its inversion parity.
     - note
     - The shift runs read the chain files of the build.
     - ``make column-scan-sim``, ``top-scan-sim``, ``eco2-scan-sim``.
   * - E12
     - The gates are marked so that repair leaves them, so a change cannot
       size a taken spare; the small sizes are weak for long core_clk wires.
     - note
     - The change clears the mark on the spares it takes. The second ECO
       revision is on hclk, with hundreds of ps to spare.
     - ``eco2-route-1``, worst slack of the change's paths.
   * - E13
     - The remap of ``ahb_haddr[5]`` for the refused decode was checked:
       other sizes, 0x025 to 0x027, the alias 0x0A4, 0x028 and the power
       window keep their answers. A buffer that repair puts on the net can
       mix the two cones.
     - note
     - The script follows buffers and inverters behind the pin and sorts
       their loads again.
     - ``error_mask`` (every size and direction at 0x024 and beside it);
       sign-off ``equiv``.
   * - E14
     - The mask's reset value and the first access after a reset were
       checked.
     - none found
     - None needed.
     - ``error_mask`` reset rounds.

Review of release 1.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - H1
     - Flat hold read +1.7 ps in every partition while the partition's
       sign-off read +8.3 ps.
     - note
     - The two figures come from two timers. The clock the top delivers
       changes only the common part of launch and capture. The layout
       tool times the path at +1.7 ps both flat and alone, sign-off's timer
       at +17.9 ps; the partition's worst sign-off hold is an input path.
     - ``hold-flat-1``.
   * - H2
     - The top's hold buffers sat at the merge registers, clocked after the
       partitions, and their count moved from build to build.
     - serious
     - Partitions that come early at the fast corner against the top's
       registers get up to three delay buffers at their clock pin after the
       tree.
     - ``top-hold-1``; cell table of ``signoff-4``.
   * - H3
     - The top's crosstalk cure was off without its flagged nets on record.
     - note
     - Two trials with the cure on: it adds over 8,000 buffers and still
       leaves thousands of pins flagged. It stays off and the README gives
       the count, the worst edge and the classes of nets.
     - ``top-xtalk-1``, ``top-xtalk-2``.
   * - H4
     - The hand-off views came from the working build folder.
     - note
     - ``make handoff`` runs in the clean checkout of the sign-off run.
     - ``release-1.2``.

Review of release 1.2
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - L1
     - The router's crosstalk cure was tried twice on the standard grade's
       top, both times before the middle channels' port nets were held to
       M6 and M7, and the spine's buses run long and parallel at minimum
       spacing.
     - serious
     - A third attempt on the speed grade's top designs the spine's routing
       for the cure (track budget, spacing rule, repeater length, drivers)
       and reports the flagged pins by class before and after.
     - ``top-xtalk-3``.
   * - M1
     - One tie cell a spare group drives about 340 pins, so any change
       reroutes a tie net across its whole group.
     - note
     - In the speed grade a tie cell serves at most 16 inputs and stands
       just ahead of the spares it ties (specification, Speed grade). The
       standard grade's spares stay as released.
     - Spare reports of ``speed-grade-1``; sign-off ``structure`` of
       ``sic_column_hs`` and ``sic_top_hs``.
   * - N1
     - The hand-off manifests of release 1.2 named a dirty commit, since
       the record run rewrote ``runs/signoff.csv`` before the views were
       built.
     - note
     - The record is committed first and the views are built in a clean
       checkout of that commit.
     - Manifests of release 1.3.
   * - O1
     - The README said that the spares add leakage and no switching, but
       the spare flops and clock gates are sinks of the clock tree.
     - note
     - The README and the specification give what the spares draw, read
       from sign-off's power report: 81.0 uW a partition and 131.2 uW at
       the top in ``signoff-4``, nearly all at those clock pins.
     - ``spare-power-1``.

Speed grade
-----------

The speed grade changes no pipeline, interlock or latency, so it had no
review of its architecture. These findings came from its first builds.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - The route stage puts an HB3 hold pad in front of every SRAM input
       under 18 ps of hold without timing setup again. At 904.22 ps 50 pins
       were under, and behind the clear gate's slow edge a pad took 293 ps:
       -33.8 ps of setup.
     - blocker
     - The grade's route stage chooses the pad by the pin's setup slack
       (HB3 at 350 ps, HB1 at 150 ps, none below).
     - ``speed-grade-1``; sign-off ``slack`` of ``sic_column_hs``.
   * - G2
     - The spare flops of a group stood in one column beside cbank, over an
       M5 strap's vias, and put M2 one to two tracks over capacity at the
       partition's global route.
     - serious
     - The grade takes the spares' kinds in turn and keeps a micron free on
       each side of a spare.
     - ``speed-grade-1`` (global route without overflow).
   * - G3
     - The top's make rules export the partition's views, so the grade's
       top, made from a make that had read them, was built and timed
       against the standard partition's views.
     - blocker
     - The grade's rules give the three views on the command line, which
       the environment cannot override.
     - ``speed-grade-1``; ``make hs-unit-paths``.
   * - G4
     - The grade's faster paths could lower hold at the fast corner.
     - note
     - Hold is repaired with the same margins as in the standard grade.
     - Sign-off ``slack`` and flat timing of both levels of the grade.

Review of release 1.3
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - P1
     - In both released grades the top's side of the partition pins takes
       more than its 35%. Counted from the partition's mean register clock,
       the receive pins of ``u_column7`` take 591.2 ps against 356.0 ps, and
       16 pin groups of the standard grade and 20 of the speed grade are
       over, because the broadcast's column registers and the merge's pair
       registers stand up to 352 um from their pins. Flat timing passes only
       because the partitions' own pin paths are short.
     - serious
     - A check of the project's own measures the top's side of every
       partition pin against its budget and fails on a group over it. The
       released grades' misses are listed in its make targets, so the check
       reports them and fails if one of them should come to meet. The
       derivative's top puts those registers in regions at their pins and
       holds the pin paths to the budget in its layout constraints.
     - ``pin-budgets-1`` (``make pin-budgets``, ``make pin-budgets-hs``, and
       a bad input that fails); ``make pin-budgets-t4`` gates the
       derivative's top.
   * - Q1
     - The speed grade's route stage was a copy of the standard stage with
       one rule added, so a change to the standard stage did not reach it.
     - note
     - The SRAM input pads became a setting of the standard route stage
       (``sram_pads``), whose default pads every short pin with an HB3 as
       before. The speed grade's route stage is now that setting and the
       standard stage.
     - Rebuilt in the team's build folder: the standard and speed grade
       partitions' routed DEF and netlist are byte-identical to those of
       ``signoff-5``.
   * - C1
     - The standard partition's route stage repairs hold to +10 ps on its
       working parasitics, flat timing reads +4.2 ps on
       ``u_stage.square_lower_i`` to ``u_stage.power``, and sign-off +17.9 ps.
     - note
     - None needed in the route stage. Its working parasitics and the
       written extraction agree within 0.3 ps on hold, on both partitions.
       The +4.2 ps comes from the flat session of the layout tool's timer,
       which gives the full adder's sum pin an arrival earlier than its
       inputs. Sign-off reads the derivative's partition 1 ps under the
       flow, on an input port path, within the stage's 10 ps margin.
     - ``t4-hold-1``.

Four-tap derivative
-------------------

The derivative's architecture and floorplan were reviewed by one reviewer
who had no part in their design. The review read the drafts of the
specification's section Four-tap derivative, the run records of its
placement, top and hold runs, the RTL at T = 4 with the derivative's patch
and the stage reports of the built partition and top, and measured the
built layouts with read-only timing scripts of its own. It worked the
schedule through the RTL cycle by cycle. Nothing was built, simulated,
proved or signed off for the review. It found the stage's three basis read
ports enough at T = 4, the interlock sound at full rate with both halves
back to back, and the clear sweep unchanged in length.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - The partitions are 187.92 um tall, so every south-edge port net
       crosses about 193 um of the middle channel, where no repeater can
       stand. Sign-off's timing of the top's second build read 14 port cell
       inputs over the 320 ps slew limit, worst 366.8 ps at the buffer of
       ``ahb_hwdata[26]``.
     - blocker
     - The derivative's south pins are spread over 56 um of the south
       edge on M7, clear of the mesh's straps, so that their nets run
       straight up on M7 over the partitions beside the channel; they keep
       the port rule, made as the router reads it (``port_rule_pairs``).
     - ``t4-top-2``. Sign-off of the top's final build still reads 23 pins
       over the limit at the slow corner, worst 367 ps, so the miss stays
       open (README). The wider wire did not lower the extracted
       capacitance (52.4 fF on ``ahb_hwdata[4]``, 23.0 fF in the standard
       top). Trial builds (``t4-top-3``) found the cause: the stage script
       gives the port nets' rule its spacing as pairs that the router
       rejects, so the rule has no spacing, in the released tops too.
       ``t4-top-4``: the rule is made as the router reads it (setting
       ``port_rule_pairs``, off for the released tops), tie cells take at
       most 128 inputs, the tree aims at 48 ps at the register pins and
       hold repair uses the two larger delay cells; sign-off's electrical,
       timing and clock checks pass on that layout, and the clean
       checkout's run ``t4-signoff-2`` signs the top off. On the mended RTL
       of V8 to V11, with the pins still below the channel, wider and
       spaced rules for the input nets left ``ahb_haddr[3]`` at 334.2 ps
       (``signoff-11``): global route keeps a net whose rule asks for more
       than two M7 tracks off M7. With the pins spread and the port rule
       the worst input buffer reads 166.8 ps (``t4-pins-1``).
       ``signoff-12`` signed that layout off, and ``signoff-13`` the
       layout on the sequencer of V12 (README).
   * - F2
     - A = 2^14 + four products reaches 2^33 + 2^14 in its imaginary part at
       C = B = (-32768, -32768), which wraps a 34-bit sum. The verification
       record's first bound took the real part's 2^31 - 2^15 for both, and no
       case reached the corner.
     - serious
     - The 35-bit sum stays. The model checks the exact bounds, and a case
       generated from it (``sum_corner``) reaches 2^33 + 2^14.
     - ``t4-function-1``: ``sum_corner`` passes on the derivative's RTL and
       fails on a copy with a 34-bit sum (``make t4-bench-faults``).
   * - F3
     - The first routed partition placed 38,249 cells against 37,500. The
       placement repair's inverter pairs stayed after the tree stage took out
       its buffers.
     - serious
     - The derivative's tree stage takes out the inverter pairs too
       (``cts_remove_inverter_pairs``). The partition then places 37,401,
       99 under the goal.
     - ``t4-route-1``; sign-off of ``sic_column_t4`` (goals).
   * - F4
     - The broadcast's shared stage stood at the port ends, so one hop
       spanned the spine (979 um, +64.2 ps) with no crosstalk analysis in
       sign-off.
     - serious
     - The shared stage gets a region in the middle of the copies that it
       feeds (``shared_stage_density``), so its longest hop is 664 um.
     - ``t4-top-2`` (segment table): the hop keeps +35.8 ps. In the signed
       off layout (``t4-signoff-2``) the top's worst path is the
       downlink's hop, +12.7 ps; the hop was not tabled again. A bound on
       crosstalk in flat timing (``xtalk-bound-1``: data nets' coupling
       x2 late, x0 early) fails on every top, the derivative's worst at
       -376.3 ps on the downlink's hop and -239.6 ps on the broadcast's.
       The crosstalk part stays open.
   * - F5
     - The top's SLVT share was 27.0%, 316 cells under the limit; half of
       its slew and length repair buffers were SLVT.
     - serious
     - No SLVT rule of its own. The shorter hops of F4 and F6 took SLVT
       repair off the spine.
     - ``t4-top-2``: 26.0% (8,906 of 34,228 cells), by ``make
       own-checks-top-t4``. ``t4-signoff-2``: 16.6% (5,485 of 33,042), once
       global route priced the clock at the tree's sinks (``t4-top-3``).
   * - F6
     - ``dl_in`` to the downlink's first stage was the spine's worst path,
       +22.5 ps over 385 um, behind a slew buffer and a hold delay cell.
     - serious
     - The downlink's stages stand at a quarter and three quarters of the
       width (``downlink_stage``), so each port segment is 324 um.
     - ``t4-top-2`` (segment table): ``dl_in`` to stage 1 keeps +157.1 ps
       over 324 um. ``t4-top-4``: once routed with the port rule, the final
       stage's hold repair sized these inputs' port buffers down to the
       smallest delay cell, and sign-off read -21.0 ps on five of them;
       with hold repair held to the two larger delay cells the flat timing
       keeps +14.6 ps there (``t4-signoff-2``).
   * - F7
     - Since ``b115986`` ``sic_top`` passes ``NUM_TAPS`` to ``sic_regs``, but
       the marker proof's stand-in for the register block did not declare
       it, so ``make mutant-proof`` stopped on the released RTL.
     - serious
     - The stand-in takes the parameter (``1711aa8``).
     - ``make mutant-proof`` passes on the released RTL.
   * - F8
     - The blend ring is right only if every accepted beat makes exactly 16
       blends of its half and starts are at least 16 cycles apart. The RTL
       gives both, but nothing in the repository checked the ring.
     - note
     - A lockstep unit bench runs the ring against the indexed store at
       T = 4 with resets, symbol starts and beats of both halves at full
       rate. A proof of the two is not written.
     - ``make unit-t4-ring`` (3,000,000 cycles, no mismatch) and
       ``make unit-t4-ring-fault`` (ten broken rings, each caught).
   * - F9
     - The clear sweep reaches ``wd_in`` through the clear gate and an HB3
       hold pad of 201 ps, the speed grade's failure mode, with +107.2 ps
       left.
     - note
     - None. The margin holds at 983.04 MHz. A faster grade of the
       derivative would take the speed grade's pad choice (``sram_pads``).
     - Sign-off ``slack`` of ``sic_column_t4``.
   * - F10
     - No draft projected the partition's power.
     - note
     - The specification gives the measured 67.4 mW by group and the block's
       figure.
     - Sign-off of ``sic_column_t4`` and ``sic_top_t4`` (power).
   * - F11
     - M6 over the band pairs' back SRAMs routes only at an adjustment of
       0.15, and no usage figure shows how close it is.
     - note
     - None. Any change of the outline keeps the strip and the corridor at
       their heights.
     - ``t4-route-1`` (global route without overflow, detailed route
       clean). Usage by region was not recorded.
   * - F12
     - The top's figures rested on the first partition's views, which the
       partition's second build replaced.
     - note
     - The top was built again on the second build's views, and every
       figure of the section comes from that pair of layouts.
     - ``t4-top-2``; ``make own-checks-top-t4``.

Contract violations and hresetn
-------------------------------

These cases were found by driving the top at its pins against the interface
and the specification, with the base revision of the standard grade; each
one also failed on the second ECO revision and the four-tap derivative. The
mends change the RTL of both levels, and with it both ECO revisions, the
speed grade and the derivative's patch, and every level is laid out from
the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - V1
     - A receive beat that reaches its column before the column's first
       basis beat of its symbol (``BS_LATE``, or a restart by
       ``BS_MARKER``) takes an estimate that the previous basis symbol left
       in the queue, is cancelled with it and updates.
     - serious
     - The top raises ``bs_sos`` without ``bs_valid`` at every other column
       with basis beat 0. A receive symbol that starts after that mark and
       before the column's own first basis beat has no basis there, and no
       beat is cancelled in the cycle in which the column's next basis
       symbol starts.
     - Contract bench ``overtake``.
   * - V2
     - The next receive symbol starts while a column's last beat is still
       being blended (``GAP`` with ``BS_LATE``, or ``RX_MARKER``), and the
       rest of that beat's update blends with v = 0.
     - serious
     - The blend states are made fresh by the first step of the new
       symbol's first updated beat, as it reads its state, so the steps
       ahead of it keep theirs (also in the derivative's rings).
     - Contract bench ``update_gap``.
   * - V3
     - A spurious ``bs_sos`` restarts a cleared symbol before some columns
       have had a basis beat; those columns take the restarted snapshot,
       which no longer holds the clear, and keep their coefficients.
     - serious
     - The broadcast holds the clear for each column until that column's
       first basis beat.
     - Contract bench ``clear_restart``.
   * - V4
     - A restart right after a cancelled beat of tone 0 or 1 writes the
       restarted symbol's basis into the slot that the running update reads.
     - serious
     - The stage turns each symbol's slot pairs by a base, and a new symbol
       takes a base that puts its tones 0 and 1 in a pair that no running
       update reads.
     - Contract bench ``slot_restart``.
   * - V5
     - A basis beat dropped for ``BS_AHEAD`` clears the lead flags of the
       slot that still holds tone t - 8, so the receive beats of that tone
       set ``BS_LATE``.
     - note
     - A dropped beat leaves the slot's flags as they were.
     - Contract bench ``ahead_drop``.
   * - V6
     - A status that reports a taken clear waits through an ``hresetn`` and
       is taken after a new ``CTRL.CLEAR`` write, which then reads 0 before
       any symbol took it.
     - note
     - The first image after ``hresetn`` is marked and carries no clear, the
       core forgets an unreported clear when it takes it, and the register
       block ignores clear reports until its handshake has ended and, with a
       status in flight then, until that status's handshake has ended too.
     - Contract bench ``clear_reset``.
   * - V7
     - A status in flight across an ``hresetn`` is still in flight when the
       marked image's handshake ends, and a ``CTRL.CLEAR`` written in the
       first cycle after the release starts the next image at that same
       edge. The report of the clear that the next ``bs_sos`` takes is then
       ignored, and ``CTRL.CLEAR`` reads 1 until the next reset.
     - note
     - Clear reports are ignored only until the status that is in flight
       when the marked image's handshake ends has ended, whatever transfer
       follows.
     - Contract bench ``clear_release``.
   * - V8
     - A clear that reached the core before an ``hresetn`` and that no
       ``bs_sos`` has taken yet is taken by the first symbol after the
       marked image. Its report ends the clear written after the release,
       whose image then comes, so ``CTRL.CLEAR`` reads 0 and a later symbol
       is cleared again.
     - note
     - The core forgets a clear that waits for a symbol when it takes the
       marked image, as it forgets a taken clear not yet reported.
     - Contract bench ``clear_copied``.
   * - V9
     - A basis tone whose first beat is dropped (``BS_AHEAD``) continues the
       previous symbol's chain of the same tone in its slot and completes,
       so its receive beats never set ``BS_LATE``.
     - note
     - An accepted ``bs_sos`` breaks every slot's chain.
     - Contract bench ``late_chain``.
   * - V10
     - An estimate whose beat the receive stream passed while it was being
       computed is queued; after an ``rx_sos`` restart the restarted
       symbol's beat of the same index takes it, partly computed from a
       refilled write-buffer slot.
     - note
     - apply never queues an estimate whose beat the receive stream passed
       during its computation.
     - Contract bench ``passed_estimate``.
   * - V11
     - A basis symbol sent after a cut symbol is measured for ``BS_AHEAD``
       against the cut receive symbol, so its tones 8 to 11 overwrite the
       stage slots of its tones 0 to 3 before its own receive stream starts
       and those beats update with another tone's basis.
     - note
     - From an accepted ``bs_sos`` the receive stream's tone is 0 until the
       next receive symbol starts; beats of a receive symbol open at the
       ``bs_sos`` leave it there.
     - Contract bench ``cut_basis``.
   * - V12
     - A basis beat dropped for ``BS_AHEAD`` after earlier beats of its tone
       were taken leaves its slot's chain intact, for example after an
       ``rx_sos`` restart with no ``bs_sos`` takes the receive tone back to
       0. The later beats of the tone complete the slot, and its receive
       beats never set ``BS_LATE``.
     - note
     - A dropped beat breaks the chain of a slot that holds its own tone.
     - Contract bench ``dropped_chain``.
