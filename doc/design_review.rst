.. ===========================================================================
.. design_review.rst    Review findings and their coverage
.. ===========================================================================

====================
Design Review Record
====================

1. Scope
========

The architecture was reviewed against the requirements by working concrete
cases through it: ordinary operation, limits and errors, mode changes, and
the timing and area budgets. A second review of the plan added six cases
(C1 to C6). The release 1.1 change was reviewed in the same way (section
4), and so were the plan and the RTL change of release 1.2 (section 5). Each finding below gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. A finding stays
open until that test or run passes, and its status gives the commit and run
in which it passed. The bench runs were judged by ``signoff run --only
lock,design,bench``.

2. Findings
===========

The findings of the first review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 18 9

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - high
     - One four-word beat buffer per SRAM makes a tile drain take about 244 cycles, so the mover needs 255 of the 256 cycles of an opaque tile and any fabric latency lowers the opaque rate.
     - Two-beat buffers per SRAM on load and drain, refilled word by word. Reads are issued as soon as a buffer is assigned. The tolerated fabric latency is stated (100 cycles).
     - Bench run workload, opaque FIGURE at 100 cycles of fabric latency
     - closed: workload run, opaque 1000 at 0a2c022
   * - R2
     - high
     - Commands (0,0), (0,0) or (0,0), (1,0), (0,0): the second instance is loaded from stale memory and its drain overwrites the first.
     - A command for a tile held in either buffer reuses it. Held tiles stay valid until their buffer is reassigned.
     - Bench run revisit
     - closed: revisit run passes at 0a2c022
   * - R3
     - high
     - A TILE write during a core reset is lost, a toggle left at 1 replays a command, and a third command to a full queue is lost.
     - The core domain decides room for each command and returns OKAY or SLVERR. Both toggle ends are cleared by either reset.
     - Bench runs core_reset and queue_full
     - closed: core_reset and queue_full runs pass at 0a2c022
   * - R4
     - medium
     - Read at cycle 1 and write at cycle 10 force 10 cycles between merged quads to one site, 400 merged quads per kcycle.
     - Forwarding from the write stage and a one-cycle copy of it, with a stall for cycles 2 to 8 only.
     - Bench runs hazard and workload, merged FIGURE
     - closed: hazard run passes, merged 667 at 0a2c022
   * - R5
     - medium
     - A cfg reset 30 reads into a tile changes the addresses of the remaining reads.
     - Each queue entry captures the base addresses and pitch when it is written.
     - Bench run cfg_reset
     - closed: cfg_reset run passes at 0a2c022
   * - R6
     - medium
     - An out-of-gamut site (Y 64, Cb 512, Cr 960) under a quad with mask 0001 and alpha 0 is clamped and re-encoded.
     - Alpha 0 counts as uncovered, and uncovered pixels add the stored chroma into the quad sum.
     - Bench run extremes, model unit checks
     - closed: extremes run and model checks pass at 0a2c022
   * - R7
     - medium
     - Ports accept a transfer in the first cycle of internal reset.
     - Handshake output flops are cleared from the second synchroniser stage.
     - Bench runs core_reset and cfg_reset
     - closed: core_reset and cfg_reset runs pass at 0a2c022
   * - R8
     - medium
     - The cell ceiling is twice the estimate.
     - No change. The outline is frozen from the measured synthesis at 54% utilisation.
     - Floorplan check of the L utilisation
     - closed: floorplan check, 53.5% of the L core in run r02

3. Second Review
================

The cases of the second review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 18 9

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - C1
     - high
     - A metastable first synchroniser flop that also clears the port flops lets quad_ready and the pipeline leave reset on different edges.
     - Three-flop synchroniser. The first flop drives only the second, port flops clear from the second and the rest of the domain from the third.
     - Structure of reset_sync in the crossings check
     - closed: sign-off's crossings check passed on the routed netlist (run r07, commit 220bb7f)
   * - C2
     - high
     - Frame B's tile (0,0) matches frame A's held tile (0,0) and skips its load, and the drain link cannot tell the two apart.
     - The tile identity is the first luma and chroma row addresses and the pitch, and the drain link carries them.
     - Bench run revisit
     - closed: revisit run passes at 0a2c022
   * - C3
     - high
     - Reopening a draining tile gives fresh or stale data depending on drain_ready timing.
     - A drained tile stays held until its buffer is reassigned, so reuse depends on the command order only.
     - Bench run revisit, ownership model
     - closed: revisit run passes at 0a2c022
   * - C4
     - high
     - The stall ends one cycle late for the bypass and for the merged rate (444 per kcycle).
     - Stall for cycles 2 to 8 only, forward at spacings 8 and 9, and add spare stages only before the read.
     - Bench runs hazard and workload, pipeline model
     - closed: hazard run and pipeline model pass at 0a2c022
   * - C5
     - high
     - A cfg reset clears the queue credits while the queue keeps its entries, so a command is accepted into a full queue.
     - The core domain decides room for each command.
     - Bench run cfg_reset
     - closed: cfg_reset run passes at 0a2c022
   * - C6
     - medium
     - Commands X, X, Y with two quad batches for X leave the second batch with no open tile.
     - Each command pairs with exactly one quad_last, and a repeated command waits for the current session.
     - Bench run revisit, ownership model
     - closed: revisit run and ownership model pass at 0a2c022

4. Release 1.1 Review
=====================

The review of the release 1.1 change covered the ERROR_TILE register and
the ECO that adds it to the routed database of release 1.0. E1 to E3 were
fixed in the plan before the change was designed. The release 1.1 ECO run
named below is the sign-off run of the ECO's own configuration, run r25;
the release run r27 of commit 7ecafe2 repeated its netlist and figures
and passed the same checks (``runs/r24_release_1_1.rst``). The findings are given in the following table,
with the later cases F1 to F9 and two ambiguities of the text (A1 and A2).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 18 9

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - E1
     - high
     - Release 1.0 ends at +0.6 ps of setup at SS and +2.7 ps of hold at FF, on paths that the change does not touch. A repair of every endpoint below +5 ps (run r19) changed 19 release cells, clock gates among them, left them free to move at legalisation and unrouted 2,229 nets before it stopped on DRT-1231. The frozen placement and clock tree then fail.
     - New cells are sized and buffered freely. A release cell may only take another Vt of the same footprint in place, the clock tree's buffers and gates are not touched, and hold is mended by delay cells on the failing pins' nets. The +5 ps is an aim, and the run record gives what was reached and what limited it.
     - Release 1.1 ECO run with frozen placement and clock tree kept, its setup and hold against run r18
     - closed: run r25, setup +15.4 ps and FF hold +6.0 ps, frozen checks pass
   * - E2
     - high
     - A wrong base address gives DECERR on every tile of a pass. Tile (0,0) sets FABRIC_ERROR and is named, and tile (1,0) errs about 130 cycles later with no trace, so software renders (0,0) again and every later tile stays corrupt.
     - MULTIPLE (ERROR_TILE bit 16) is set by an error event while FABRIC_ERROR is set and cleared with it. Software renders the whole pass again when it is set.
     - Bench run error_tile: two and three erroneous tiles, a clear between them, an error meeting a clear
     - closed: bench run error_tile passes in CI
   * - E3
     - medium
     - Buffer 1 drains (2,5) and then loads (4,5), which errs. The mover's only tile fields still hold the drained tile when the load completes, so the register would read 0x0502 for 0x0504. After a core reset those fields are unknown.
     - The loading tile's column and row are captured at load start from tile control's session slot for the loading buffer, and copied into the core error register when an erroneous load completes. A core reset clears both.
     - Bench run error_tile, its step in which buffer 1 drains (2,5) and loads (4,5), and its core reset step
     - closed: bench run error_tile passes in CI
   * - F1
     - high
     - A new flop hung on the nearest leaf can land on a gated leaf, behind a clock gate that pulses only when another register bank loads. The error register then misses the erroneous completion and the cfg side names a stale tile. Scan shift hides the fault, because the test enable forces the gates on.
     - The new registers hold by a data enable, with no clock gate. Each new flop hangs only on an ungated leaf of its domain, one whose clock net traces back to the clock port through buffers and inverters only.
     - Frozen clock tree of the release 1.1 ECO run, with only the new flops excepted as sinks, and sign-off's gate-level runs of error_tile on the ECO's final netlist
     - closed: run r25, frozen clock tree and gate-level runs pass
   * - F2
     - medium
     - A core reset close to an error event could give a phantom error or name a cleared tile (0,0).
     - No change to the logic. The cfg side ignores the error toggle while the core domain is in reset and clears its own copy, and the core error register clears only at the edge after ``core_logic_reset`` rises. The cfg side therefore either takes the register before it clears, or ignores the event. An error that completes as the core reset takes effect is not reported, and no wrong tile is named. The Interface Specification states this in its sections on the core reset and on collisions.
     - Bench run error_tile, core reset 40 beats into a load that has received its error beat. ERROR_TILE stays unchanged during and after the reset, and the cut load raises no event.
     - closed: bench run error_tile passes in CI
   * - F3
     - medium
     - Rendering an erroneous tile again with the same command reuses its buffer, which holds the bad data, and nothing is reported.
     - No change in this release, because reuse is the rule of release 1.0 and the ECO changes only the register. Software forces a reload with a core reset before it commands the named tiles again, and the core reset keeps FABRIC_ERROR and ERROR_TILE. The Interface Specification states the rule in section 5.3.
     - None in hardware. Bench run error_tile checks that a repeated command for an erroneous tile reuses its buffer and leaves MULTIPLE clear.
     - open for a later release
   * - F4
     - medium
     - Whether an error meeting a clear wins depends on the cfg_clk edge of the error event, which no port shows.
     - The bench measures that edge from outside in each run, with a calibration tile after a core reset at fixed fabric latency and back-to-back STATUS reads. It lands the clear one edge before, on and one edge after the event, and checks the two outcomes that the Interface Specification gives. A read on the event's edge proves that the on-edge trial hit.
     - Bench run error_tile
     - closed: bench run error_tile passes in CI
   * - F5
     - medium
     - Many new flops on one leaf could break the leaf's slew or capacitance limit and move its arrival, and no tree cell may be repaired.
     - Each leaf takes at most four new flops, nearest first.
     - Sign-off's electrical and clock checks in the release 1.1 ECO run
     - closed: run r25, electrical and clocks checks pass
   * - F6
     - low
     - A filled routed database has no free sites, and removing the fill changes the placement that the frozen check compares.
     - Fill gives way only under the new cells, and the rest is put back by name in its place. The gaps are filled again after routing.
     - Frozen placement of the release 1.1 ECO run
     - closed: run r25, frozen placement passes
   * - F7
     - low
     - The new scan flops change the chain lengths that chip integration holds.
     - The hand-off carries the chain description of each release (``termite_rop_scan_chains.txt``), and the Integration Notes give the lengths of release 1.1.
     - Scan shift simulation through every chain of the ECO's database
     - closed: run r25, scan shift through every chain passes
   * - F8
     - low
     - Capturing the loading tile at load start looks redundant, because the loading buffer's session slot still holds the tile when the load completes.
     - No change. The capture at load start keeps the error register's source independent of the slot bookkeeping at completion.
     - A proof that, during every load, tile control's load target is the running load's buffer and its tile fields keep their load-start values (``tests/formal/run_load_capture.sh``, in CI, with its fault case). Mutant 105 of the release 1.1 mutant run, which captures in every cycle, is equivalent by this proof.
     - closed: no change, proved equivalent
   * - F9
     - low
     - An error between software's read of ERROR_TILE and its clear of FABRIC_ERROR sets MULTIPLE, which the clear removes unseen.
     - Software reads ERROR_TILE and clears FABRIC_ERROR only while STATUS shows IDLE and before the next TILE write, when no load can complete (Interface Specification, section 5.3).
     - None, a rule for software
     - closed: rule stated
   * - A1
     - low
     - "Chain 7" can be read as the seventh of the eight chains.
     - Chains are numbered from 0. The cfg_clk chain is chain 7, on ``scan_in[7]`` and ``scan_out[7]``.
     - None, a change of text
     - closed: text fixed
   * - A2
     - low
     - "Changed registers" is not defined.
     - They are the registers whose next-state function differs between the release netlist and the patched netlist, found by comparing the two netlists.
     - Sign-off's equivalence check on the ECO's final netlist
     - closed: run r25, equivalence check passes

5. Release 1.2 Review
=====================

The plan of release 1.2, which lowers the workload's power by clock gating
in the RTL and a planned clock tree, was reviewed against the requirements
before the change was designed. The findings P1 to P5 are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 18 9

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - P1
     - high
     - Every reset is synchronous. A bank of reset flops gated by its write strobe alone, such as the AXI4-Lite slave's base, pitch and tile registers, has its clock stopped while its reset is asserted, so the cfg_reset run, which reads them in the first cycle after the reset, reads old values. Gate simulation from random starts fails the same way.
     - A gated bank that holds reset flops takes its enable ORed with its domain's synchronised reset. In commit 9a09b29 these are the slave's base, TILE and ERROR_TILE banks and the queue's calculation and entry banks.
     - The locked reset runs and gate simulation from random starts on the release 1.2 netlist
     - closed: the bench's reset runs pass on the RTL, and sign-off's gate simulation from random starts passed on the routed netlists of runs r31 and r33
   * - P2
     - high
     - The hazard tracker is a shift table in which every entry moves in every cycle. Gated by ``issue``, it stops shifting when a merged quad stalls (sites s0 s1 s2 s3 s0), the first s0 never leaves and ``quad_ready`` stays low.
     - The tracker stays ungated. Its stage valids only feed the enables of the pipeline's gates.
     - The locked hazard and workload runs
     - closed: both pass on the RTL of 9a09b29
   * - P3
     - medium
     - Half of the flops are gated already, so gating the mover's buffers gains nothing, and a pipeline stage busy in 70% of the cycles saves at most 30% of its clock power.
     - The gain of each candidate is estimated from its measured duty before any run of the gated RTL (``runs/r28_power_baseline.rst``, section 5). The mover's buffers are not candidates.
     - The baseline measurement, and the breakdown of release 1.2 against it by unit and class
     - closed: the estimate gave 4.0 mW of clock power against 4.3 mW needed; run r33 measured 6.06 mW less in the standard cells than r28, of which 2.47 mW in the clock buffers (leaf sizing) and 1.06 mW in logic (held data) (``runs/r30_gated_builds.rst``)
   * - P4
     - medium
     - The +5 ps margins of release 1.1 came from its ECO rounds. A new build in the release 1.0 flow gave +0.6 to +1.6 ps of setup and +2.7 to +2.8 ps of FF hold, and the baseline run r28 missed hold at FF by 1.2 ps.
     - +5 ps of setup at SS and of hold at FF is a target of the flow, with repair at a setup margin and a scripted ECO round when either figure is short. No cell moves to a slower threshold for leakage.
     - The release 1.2 sign-off run, against release 1.1
     - closed on run r34: the flow repairs at a setup margin and its ECO stage runs a round whenever either figure is under +5 ps (commit 67c3d89); sign-off read +22.2 ps of setup at SS and +9.3 ps of hold at FF (``runs/r30_gated_builds.rst``, section 4)
   * - P5
     - medium
     - Port register skew is 41.7 of 46.9 ps. New gates and smaller leaves change the arrivals, and the SRAM clock pins hang on the nearest ungated BUFx12f leaf, which may be far away once the read registers are gated (70 to 74 ps of slew at SS on run r10).
     - The gated subtrees are balanced against the port registers and SRAM clock pins, the SRAM clock pins get leaves of their own, port skew stays at or under 41.7 ps, and the integration notes give the new insertion delay.
     - Sign-off's clock checks, and a record of port skew, SRAM clock pin slew and the SRAM-to-read-register skew
     - open: the SRAM leaves are in (commit 5128a87, SRAM clock pin slew at most 26.5 ps on r34) and early gated subtrees get delay buffers (commit 5d4923a), but on run r34 one register behind the late subtree of the write stage's copy gate, the end of a scan chain, was 58.7 ps after the mean at SS, and sign-off's clock check failed; commit 05cd874 moves the clock pin of a gate with a late port-path register up its feed, and on the diagnostic run r35b sign-off's clock check passed with 23.4 ps of port register skew at SS (``runs/r35_release_candidate.rst``); it stays open until a release run shows it

The RTL change of commit 9a09b29 was reviewed by one reviewer who got only
the requirements, plan section 13 and the changed RTL. The reviewer
worked resets, scan, stalls, forwarding from the write stage and its copy,
opaque and merged quads, builds at 2 and 3 lanes, the gate enables and the
bank sizes through the change, and showed no fault. Five points were left
as not shown, because only a placed and routed build can settle them: the
clock gating checks of the mover's write gate (the longest enable cone,
through tile control's state and an 8-bit compare), of the large gated
banks spread over the datapath, and of the cfg gates whose enables take
core-domain terms; the read registers' setup path behind their new gate;
and whether the gates reach the power goal. Run r30 is the first build
that can show them.

Runs r31 and r33, whole sign-off runs of the gated RTL, settled those
points: sign-off's slack check, whose items include the clock gating
checks of every gate, passed at every corner, the read registers' setup
from the SRAMs met at SS, and the workload read 37.41 mW. The same runs
showed a fault that the review did not: the rtl check could not pair the
registers of the netlist and the RTL with the destination converter's term
registers gated. A bisection of the gates on the synthesised netlist
(``runs/r30_gated_builds.rst``, section 2) found that gate alone deciding
it, and commit 18a76ca clocks those registers freely; the cause inside the
check is not known.
