.. ===========================================================================
.. runs.rst    Table of flow runs
.. ===========================================================================

==========
Flow Runs
==========

Each run of the flow that decided something is listed in the following
table, with its record beside it in this folder. Slack is at the SS corner
with 5% derates and 28 ps of setup uncertainty; hold is at the FF corner.
Area is the standard-cell area after placement, or at the last stage
reached from r07 on. Slack from r07 on is that of the flow's own extraction
at its last stage. A dash means that the stage
that gives the figure was not reached. Runs r01 to r04 used synthesis with
every module kept, and r05 flat synthesis; r04 repeated r03's repair with
tie cells spread.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - b864914
     - placement
     - -104.6
     - -4,084.9
     - -
     - -
     - -
     - 7,727.4
     - r01_trial_placement.rst
   * - r02
     - f7d5907
     - placement
     - -69.9
     - -1,110.7
     - -
     - -
     - -
     - 7,804.5
     - r02_fabric_request_path.rst
   * - r03
     - 0a2c022
     - placement
     - +38.9
     - 0
     - -
     - -
     - -
     - 7,799.0
     - r03_request_queue.rst
   * - r04
     - 0a2c022
     - placement
     - +38.9
     - 0
     - -
     - -
     - -
     - 7,986.9
     - r05_flat_synthesis.rst
   * - r05
     - 0eb6c66
     - placement
     - -33.6
     - -2,114.6
     - -
     - -
     - -
     - 6,512.3
     - r05_flat_synthesis.rst
   * - r06
     - f7d5907
     - detailed route, no fill
     - +1.8 after CTS
     - 0 after CTS
     - -4.0 after CTS
     - 0
     - 0
     - 8,947 after CTS
     - r06_first_tree_and_route.rst
   * - r07
     - 220bb7f
     - GDS, ECO, whole sign-off
     - -21.1
     - -336
     - +10.2
     - 0
     - 0
     - 7,259.0
     - r07_hold_delay_cells.rst
   * - r08
     - 9c80f96
     - GDS, ECO with port buffers
     - -41.9
     - -802
     - +10.0
     - 0
     - 0
     - 7,260.9
     - r08_clean_rebuild.rst
   * - r09
     - 6cf218d
     - clock tree only
     - -12.6
     - -49.7
     - +8.1
     - -
     - -
     - 7,297.3
     - r08_clean_rebuild.rst
   * - r10
     - 6cf218d
     - detailed route
     - -17.1
     - -299.2
     - +4.0
     - 0
     - 0
     - 7,297.3
     - r10_leaf_buffers.rst
   * - r10 ECO
     - uncommitted
     - ECO round 1 on r10
     - -36.3
     - -634.6
     - +10.0
     - 0
     - 0
     - 7,301.3
     - r10_leaf_buffers.rst
   * - r11
     - dc6552c
     - GDS, ECO, whole sign-off
     - +6.2
     - 0
     - +6.7
     - 0
     - 0
     - 7,314.9
     - r11_closure.rst
   * - r12
     - dc6552c + M5
     - detailed route, ``ir`` alone
     - -47.6
     - -452.7
     - -6.4
     - 0
     - 0
     - 7,313.1
     - r12_m5_straps.rst
   * - r13
     - a2f47f2
     - GDS, ECO, whole sign-off
     - +0.3
     - 0
     - +9.3
     - 0
     - 0
     - 7,314.7
     - r12_m5_straps.rst
   * - r14
     - uncommitted
     - detailed route, ECO stopped
     - -8.5
     - -24.3
     - +6.8
     - 0
     - 0
     - 7,458.9
     - r14_write_word.rst
   * - r15
     - uncommitted
     - global route
     - -7.8
     - -36.8
     - +10.1
     - 0
     - -
     - 7,513.2
     - r14_write_word.rst
   * - r16
     - 01185ae
     - global route
     - +10.8
     - 0
     - +10.3
     - 0
     - -
     - 7,516.9
     - r14_write_word.rst
   * - r17
     - 3bd738d
     - clean rebuild, GDS, whole sign-off
     - +1.6
     - 0
     - +2.8
     - 0
     - 0
     - 7,516.9
     - r17_clean_rebuild.rst
   * - r18
     - d607615 (v1.0)
     - release clean clone, GDS, whole sign-off, hand-off
     - +0.6
     - 0
     - +2.7
     - 0
     - 0
     - 7,516.9
     - r18_release.rst
   * - r19
     - 687abe1 + trial ECO
     - ECO on r18's route, target +5 ps; stopped
     - +0.6
     - 0
     - +2.7
     - 0
     - 0
     - 7,516.9
     - r18_release.rst
   * - r20
     - f90b9ec
     - release 1.0 rebuild, GDS, whole sign-off
     - +1.6
     - 0
     - +2.8
     - 0
     - 0
     - 7,516.9
     - r24_release_1_1.rst
   * - r21
     - 17ff671 + edits
     - release 1.1 ECO on r20; stopped in routing
     - -
     - -
     - -
     - 0
     - -
     - -
     - r24_release_1_1.rst
   * - r22
     - 4400671
     - release 1.1 ECO on r20, routed; fill overlaps
     - +14.5
     - 0
     - +6.3
     - 0
     - 0
     - 7,563.5
     - r24_release_1_1.rst
   * - r23
     - 32bba0d
     - release 1.1 ECO on r20; stopped in routing
     - -
     - -
     - -
     - 0
     - -
     - -
     - r24_release_1_1.rst
   * - r24
     - 42bafd6
     - release 1.1 clean clone; release 1.0 signed off, stopped in the ECO
     - +1.6
     - 0
     - +2.8
     - 0
     - 0
     - 7,516.9
     - r24_release_1_1.rst
   * - r25
     - 42bafd6
     - release 1.1 ECO on r20, GDS, whole sign-off
     - +15.4
     - 0
     - +6.0
     - 0
     - 0
     - 7,563.5
     - r24_release_1_1.rst
   * - r26
     - 7ecafe2
     - release 1.1 clean clone; stopped in release 1.0's routing
     - +10.8
     - 0
     - +10.3
     - 0
     - -
     - 7,516.9
     - r24_release_1_1.rst
   * - r27
     - 7ecafe2
     - release 1.1 release run, clean clone; both releases signed off, hand-off
     - +15.4
     - 0
     - +6.0
     - 0
     - 0
     - 7,563.5
     - r24_release_1_1.rst
   * - r28
     - 2df3cc0
     - release 1.2 baseline, folded RTL in the release 1.0 flow, whole sign-off (fails hold by 1.2 ps and clock slew on two pins)
     - +19.1
     - 0
     - +9.6
     - 0
     - 0
     - 7,575.9
     - r28_power_baseline.rst
   * - r29
     - 7ecafe2
     - release 1.1 clean clone, make synth and make handoff at 8 threads (6,403 s); the ECO stopped once on DRT-1231 at ``drain_word[1344]/SE``, routed again, and reached setup +14.2 ps and hold +5.8 ps; both abstracts equal, written to ``flow/handoff/released.lef``
     - +14.2
     - 0
     - +5.8
     - 0
     - -
     - -
     - r24_release_1_1.rst
   * - r30
     - 9a09b29
     - release 1.2 gated RTL in the release 1.0 tree; -23.2 ps at the tree stage on the SRAM read data, the ECO stopped on DRT-1231 and fell back to a full reroute, killed for memory (8,533 s), no result
     - -23.2
     - -
     - -
     - -
     - -
     - -
     - r30_gated_builds.rst
   * - r31
     - 4eae398
     - gated RTL, leaves sized, SRAM leaves; whole sign-off fails rtl, goals (pending row of a met goal) and record only; 37.41 mW; build folder lost with the machine
     - +20.5
     - 0
     - +6.6
     - 0
     - 0
     - 7,502.2
     - r30_gated_builds.rst
   * - r32
     - 35a722c
     - stopped at global route to leave memory to the other runs, no result
     - -
     - -
     - -
     - -
     - -
     - -
     - r30_gated_builds.rst
   * - r33
     - 00d3935
     - repeat of r31 in a fresh clone, equal in every figure; whole sign-off fails rtl, goals and record, as r31; 37.41 mW
     - +20.5
     - 0
     - +6.6
     - 0
     - 0
     - 7,502.2
     - r30_gated_builds.rst
   * - r34
     - 18a76ca
     - release candidate, term registers ungated; whole sign-off fails clocks only, port register skew 58.7 ps on one register behind the write stage's copy gate; 37.45 mW; handoff passed, abstract equal; build folder lost with the machine
     - +22.2
     - 0
     - +9.3
     - 0
     - 0
     - 7,485.9
     - r30_gated_builds.rst
   * - r35
     - 05cd874
     - late gates moved up their feed on the tree stage; routed port register skew 23.4 ps at SS on the flow's extraction; the ECO stage's route stopped on DRT-1231 and routed again; stopped in the ECO stage's second routing attempt (DRT-1231 again), no verdict
     - +12.6
     - 0
     - +4.4
     - 0
     - 0
     - 7,465.0
     - r35_release_candidate.rst
   * - r35b
     - 05cd874
     - diagnostic: r35's detailed-route database in place of its ECO stage's, `make signoff`; SIGNOFF FAIL on record alone (power 37.45 mW against the recorded 43.25); clocks passed, port register skew 23.4 ps; every own check passed
     - +10.9
     - 0
     - +4.4
     - 0
     - 0
     - 7,465.0
     - r35_release_candidate.rst
   * - r36
     - e9d3186
     - scan_en free in shift mode, global route hold margin 15 ps; stopped in detailed route to free memory, as the next commit changed the LANES 4 netlist
     - +13.5
     - 0
     - +15.0
     - 0
     - -
     - 7,476.2
     - r36_lanes_scan_enable.rst
   * - r37
     - d4df6f5
     - LANES 3 rate; clean clone, no ECO round needed; whole sign-off fails electrical alone (one SRAM read data pin 327.1 ps against 320 ps at SS), port register skew 28.2 ps, 37.415 mW, every own check passed
     - +14.5
     - 0
     - +7.6
     - 0
     - 0
     - 7,492.7
     - r36_lanes_scan_enable.rst
   * - r37b
     - b8b1c59
     - ECO stage rerun in r37's folder with slew rounds; repair_design changed nothing in four rounds; sign-off as r37
     - +14.5
     - 0
     - +7.6
     - 0
     - 0
     - 7,492.7
     - r36_lanes_scan_enable.rst
   * - r37c
     - 5293371
     - ECO stage rerun in r37's folder, one buffer on the SRAM net; router stopped on DRT-1231 twice, stopped in the full reroute fallback, no verdict
     - -
     - -
     - -
     - -
     - -
     - -
     - r36_lanes_scan_enable.rst
   * - r38
     - 5293371
     - clean clone; detailed route +8.4 ps and +4.5 ps, ECO round of 59 cells and 2,472 nets running when the session's work was landed, no verdict
     - +8.4
     - 0
     - +4.5
     - 0
     - -
     - 7,489.9
     - r36_lanes_scan_enable.rst
