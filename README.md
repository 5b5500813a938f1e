# Termite-ROP

Termite-ROP is the render-target writer of one render backend in a mobile GPU.
It blends 2x2 quads of RGBA pixels source-over onto a destination tile, converts
the result to BT.709 limited-range Y'CbCr and keeps it as P010 semi-planar 32x32
tiles in a two-tile buffer of six 128x64 masked 1R1W SRAMs. A tile mover loads
each destination tile over a 256-bit AXI4 read port and drains the finished tile
to the frame-buffer compression block over a 256-bit valid/ready link. The block
is hardened flat on ASAP7 at 1,066 MHz (core_clk) with a 533 MHz AXI4-Lite
configuration clock, in an L-shaped outline whose north-east notch holds the
compression block.

![Routed layout](runs/r37_final.png)

The routed block of run r37 (commit d4df6f5, release 1.2 under way),
198.720 x 124.200 um. The six tile-buffer SRAMs stand in mirrored pairs
along the south of the L, and the drain pins sit on the notch edges.
Release 1.1's layout (run r27, commit 7ecafe2) is `runs/r27_final.png`,
and release 1.0's (run r17, commit 3bd738d) `runs/r17_final.png`.

## Status

Main is release 1.2 under way: a new implementation of release 1.1's
function, cycle for cycle, that takes the workload's power at TT from
43.3 mW to at most 39.0 mW with the same pins, pin order, outline and
abstract LEF (datasheet section 16). Release 1.1's RTL, testbench and model
changes, which were patches applied to a copy in release 1.1, are now part
of `rtl/`, `tb/` and `model/`; the testbench and its cases are the locked
release 1.1 bench, so the workload that gives the power activity cannot
change. ID stays 32'h5452_0101 (datasheet, section 15.1). `make signoff`
builds this mainline from synthesis to GDS and signs it off
(`signoff/termite_rop.toml`); the ECO of release 1.1 is no longer part of
the mainline build, and its generic machinery (`eco/`) stays for the next
functional ECO. The sign-off configuration carries the goal `power_mw` at
most 39.0; `signoff/pending` holds one row, the slew miss of run r37.

Done for release 1.2 so far:
- The fold (commits 2df3cc0 and d7ecc47). `signoff run --only
  lock,design,bench,coverage,mutants` on the folded RTL passed 5 of 5.
- The measurement (run r28, `runs/r28_power_baseline.rst`). The folded RTL
  in the release 1.0 flow reads 43.47 mW at TT. The standard cells take
  22.37 mW: clock buffers 5.95, ungated flops 7.26, gated flops 1.16 and
  logic 7.97. Each register bank's load duty over the workload is
  recorded, and so is the estimated clock saving of each candidate gate:
  4.0 mW, short of 4.3 mW. The remaining source is the tree's 1,006
  BUFx12f cells, leaves included.
- Clock gating in the RTL (commit 9a09b29, and 18a76ca, which puts the
  destination converter's term registers back on the free clock). 41
  gates:
  - the pipeline's stage registers, opened by the tracker's stage valids;
  - the destination path's colour registers, opened only for quads that
    read;
  - the low-duty banks of the queue, tile control, mover and
    configuration, with the synchronised reset ORed into the enable
    where a bank has reset flops (P1).

  The hazard tracker stays ungated (P2). The locked bench, coverage, the
  mutants and the lanes runs pass. One reviewer, given only the
  requirements, plan section 13 and the changed RTL, showed no fault
  (`doc/design_review.rst`, section 5). A new check,
  `scripts/power/check_gate_duty.sh`, holds each gate's open share on the
  workload to its recorded value, because a gate held open changes no
  port. It runs in CI, with a fault case. With the term gate in, sign-off's
  rtl check failed to pair the two designs' registers on every gated build
  (runs r31 and r33); without it the check passes (run r34). Its cause
  inside the check was not found (`runs/r30_gated_builds.rst`, section 2).
- The clock tree (commits 5128a87, d6091f5, 5d4923a; datasheet section
  16.2). Every leaf is sized to the smallest buffer that keeps its sinks
  within 45 ps at SS, each SRAM's clock pins get a leaf of their own, the
  gated read registers are held at or after the SRAM read clocks, and
  early gated subtrees get delay buffers in front of their gate.
- The flow's ECO stage runs a round whenever setup or hold is under +5 ps
  (commit 67c3d89). Run r34 reached +22.2 ps of setup at SS and +9.3 ps of
  hold at FF in sign-off.
- The released abstract of release 1.1 is in
  `flow/handoff/released.lef`, written by run r29 from a clean clone of
  7ecafe2.

Run r34 (18a76ca) failed sign-off on port register skew, 58.7 ps against
46.9 ps at SS, behind the write stage's copy gate. Commit 05cd874 moves the
clock pin of a gate whose port-path registers come more than 30 ps after
the mean up its feed on the tree stage (datasheet section 16.2); run r35's
ECO stage stopped on DRT-1231 without a verdict, and the diagnostic r35b
passed clocks at 23.4 ps (`runs/r35_release_candidate.rst`).

The change set of `runs/r36_lanes_scan_enable.rst` was laid out and signed
off once, in run r37:
- LANES 3 ran at half the quad rate: every quad took two whole beats.
  Commit d4df6f5 lets the lanes take the quads' pixels with no gap, so 3
  quads issue in 4 cycles (datasheet section 7.4). The locked testbench's
  hazard run at `+lanes=3` failed before (quads 2129 to 2160 in 63 cycles,
  specified 43) and passes after, and `tests/run_lanes.sh` runs the hazard
  case at LANES 2 and 3.
- Shift mode held `scan_en` at 1, so no sign-off mode timed it. Commit
  e9d3186 leaves it free in shift mode, and sign-off times it from its port
  at 100 MHz into every SE pin (run r37: setup +6.03 ns at SS, the shift
  mode's worst path; hold +41.2 ps at FF, read with sta on sign-off's FF
  SPEF). `tests/check_scan_enable_timing.sh` fails on an SDC that holds it.
- The ECO stage also repairs slew and capacitance misses (commits b8b1c59
  and 5293371), since run r37, a clean clone of d4df6f5, failed sign-off's
  electrical check alone on one SRAM read data pin at 327.1 ps against
  320 ps after detailed routing, with setup +14.5 ps and hold +7.6 ps.

Run r37, a clean clone of d4df6f5, is the latest whole sign-off. It failed
electrical alone, on the one slew pin above; every other check passed,
clocks at 28.2 ps of core_clk port register skew at SS, power at 37.415 mW
against the goal of 39.0, setup +14.5 ps at SS and hold +7.6 ps at FF, and
every own check passed. That miss stands in `signoff/pending`. The later
commits change only the ECO stage, documents and tests. Runs r37b and
r37c reran the ECO stage in r37's folder: r37b changed nothing, and r37c
buffered the net and was stopped when its router met DRT-1231 twice and
fell back to a full reroute. Run r38, a clean clone of 5293371, reached
detailed route with +8.4 ps of setup and +4.5 ps of hold and was in its
ECO round (59 cells, 2,472 nets to route again) when the session's work
was landed, with no verdict.

Open: a release run that completes with SIGNOFF PASS, its hand-off, the
renewed `runs/signoff.csv`, the tag v1.2 and the integration notes'
release 1.2 figures. See "Closed and open" below.

## Releases

| Release | Commit | Tag | How to rebuild |
|---|---|---|---|
| 1.0 | d607615 | `v1.0` | clone, check out the tag, `make signoff`, then `make handoff` |
| 1.1 | 7ecafe2 | `v1.1` | clone, check out the tag, `make signoff` (rebuilds 1.0, applies the ECO), then `make handoff` |

A clone of main may not carry the tags; the commits are on main. Each
release was signed off with the locked limits of its time. The lock now
also holds release 1.1's testbench and cases, which differ from the
`tb/` of both release commits (release 1.1's bench was a patch there), so
`signoff lock` fails on a checkout of either tag; their own sign-off runs
(r18 and r27) passed it against the lock of their time.

## Targets and measured results

Every figure names the commit and run that produced it. Figures that rest on
the abstract SRAM views (`views/`, generated by `scripts/gen_sram_views.py`)
are estimates, and so are power and IR drop. Release 1.0's column is run
r17, the clean rebuild of commit 3bd738d (`runs/r17_clean_rebuild.rst`),
where a row names no other run. Release 1.1's column is the release run
r27 of commit 7ecafe2, from its whole sign-off run of the ECO and its own
checks; its record and netlist equal those of run r25, which gave the
figures that sign-off does not print (`runs/r24_release_1_1.rst`). The
main column is run r37, a clean clone of d4df6f5, whose sign-off failed
electrical alone (`runs/r36_lanes_scan_enable.rst`); it is no release.

| Target | Requirement | Release 1.0 (3bd738d, r17) | Release 1.1 (7ecafe2, r27) | Main (d4df6f5, r37) |
|---|---|---|---|---|
| Opaque quad rate | 1,000 per kcycle | 1,000 (3bd738d, r17 whole sign-off, bench) | 1,000 | 1,000 (bench) |
| Merged quad rate | 500 per kcycle | 667 (3bd738d, r17 whole sign-off, bench) | 667 | 667 (bench) |
| Latency, acceptance to tile-buffer write | at most 14 cycles | 11 (3bd738d, r17, `scripts/check_latency.sh`) | 11 | 11 |
| Standard cells | about 50,000 (estimate) | 51,063 routed (41,361 synthesized) | 51,436 routed (467 added, 94 removed) | 51,693 routed (41,205 synthesized) |
| Die area | at most 24,682 um2 | 24,681 um2 (198.720 x 124.200 um) | 24,681 um2, outline unchanged | 24,681 um2, outline unchanged |
| Setup at SS, func mode | met | +1.6 ps | +15.4 ps | +14.5 ps |
| Hold at FF and SS | met | +2.8 ps at FF, +15.1 ps at SS | +6.0 ps at FF, +14.5 ps at SS | +7.6 ps at FF, +14.5 ps at SS |
| Shift mode at 100 MHz | met | setup +6.40 ns, hold +2.8 ps at FF | setup +6.42 ns, hold +6.0 ps at FF | setup +6.03 ns (`scan_en`), hold +7.6 ps at FF |
| Clock pin slew at TT | at most 60 ps | 31.5 ps | 31.6 ps | 37.2 ps |
| Port register skew | 5% or 30 ps | 41.7 ps of 46.9 (core_clk, FF) | 41.7 ps of 46.9 (core_clk, FF) | 28.2 ps of 46.9 (core_clk, SS) |
| Static IR drop | 3% per rail | VDD 1.34%, VSS 1.30% (9.09 mV; estimate) | 1.34% (9.37 mV; estimate) | VDD 1.30%, VSS 1.26% (9.13 mV; estimate) |
| Power, workload | none | 43.3 mW at TT (estimate) | 43.3 mW at TT (estimate) | 37.4 mW at TT (estimate) |
| Router violations, DRC, LVS | none | 0, 0 (38,187 markers in 16 stock rules not judged), clean | 0, 0 (38,943 stock markers not judged), clean | 0, 0 (38,485 stock markers not judged), clean |
| Utilisation of the L core | 54% | 53.9% at floorplan, 55.3% placed (3bd738d, r17, `scripts/check_floorplan.py`) | not measured | 47.5% (sign-off figure) |
| Outline | 1.6:1, notch 0.4 W x 0.5 H | 198.720 x 124.200 um, box 24,681.0 um2 (c97b816, frozen) | unchanged (frozen check) | unchanged |
| Fan-out of datapath flops | at most 32 | 23 (3bd738d, r17 routed, `scripts/check_netlist.py`) | 24 | 23 |
| SLVT share | at most 32% of cells | 2.9% (3bd738d, r17 routed, `scripts/check_netlist.py`) | 2.9% | 2.7% |
| Scan shift through every chain | every chain | 8 chains, 8,204 flops at 100 MHz (3bd738d, r17 routed, `scripts/check_scan_shift.sh`) | 8 chains, 8,253 flops (chain 6 1,178, chain 7 203) | 8 chains, 8,280 flops |
| Drain link timing models | within the 330 ps budget | clock-to-output 229.0 ps at SS (limit 580); `drain_ready` hold -72.5 ps at FF (limit -10), from the mean register arrival (3bd738d, r17 routed, `scripts/check_drain_models.sh`) | clock-to-output 228.7 ps at SS; `drain_ready` hold -72.5 ps at FF | clock-to-output 230.2 ps at SS; `drain_ready` hold -60.7 ps at FF |
| Coverage | 90% lines and branches | 100% and 100%, one exclusion | 100% and 100%, one exclusion | 100% and 99.13%, one exclusion |
| Mutants | 85% of all, 70% of control | 29 of 30 and 19 of 20 caught, two survivors | 29 of 30 and 18 of 20 caught; survivor 105 proved equivalent | 100% and 90%; survivors 90 and 104 (control) |

## Hand-off views

`make handoff` writes every view into `build/handoff/` from the routed
database, checks each of them, and compares the abstract with the released
one (`scripts/compare_lef.py` against `flow/handoff/released.lef`), which
must be equal. At the release 1.1 commit it wrote release 1.1's views from
the ECO's database and release 1.0's into `build/handoff_1_0/`, and
compared the two. On run r17 the release 1.0 views took 194 s after `make
signoff`. Sections 9, 11 and 12 of the integration notes
(`doc/integration.rst`) describe them and give their figures.

| View | Files | Check |
|---|---|---|
| Routed layout | `termite_rop.gds` (SRAM cells empty) | sign-off's DRC and LVS |
| Abstract | `termite_rop.lef`, the L as an OVERLAP outline | `scripts/check_lef.py` |
| Netlist, parasitics | `termite_rop.v`, `termite_rop.spef` | sign-off's equivalence and timing |
| Constraints | `termite_rop_{func,shift}_{ss,ff}.sdc`, stand-alone | `scripts/check_handoff_sdc.sh` (same slack as the project SDC within 1 ps) |
| Timing models | `termite_rop_ss.lib`, `termite_rop_ff.lib` | `scripts/check_drain_models.sh` (drain budgets, read-back) |
| SRAM views | `sram/`, abstract models whose figures are estimates | none |
| Scan chains | `termite_rop_scan_chains.txt`, each chain's flops in order | `scripts/check_scan_shift.sh` |

## Release 1.1

Release 1.1 is commit 7ecafe2, tagged `v1.1` (a fresh clone of main may not
carry the tag). Its release run is r27, a clean clone of that commit, in
which `make signoff`, `make handoff`, the fault cases and both `signoff
run --release` passed. Its figures are those of the table above, equal to
run r25's:
the ECO added 467 cells (409 gates and 49 flops of the patch, 9 hold delay
cells), removed 94 gates left without a load, swapped 4 release cells to
LVT in place, moved none and rerouted 1,537 nets. Setup at SS rose from
+1.6 ps to +15.4 ps and hold at FF from +2.8 ps to +6.0 ps, past the ECO's
aim of +5 ps. `runs/r25_eco_cells.png` marks the ECO's cells on the
placement: the slave's register at the west edge, the mover's error
register in the middle, and the hold delay cells beside the drain word
flops between the SRAMs. At commit 7ecafe2, `make handoff` writes the release 1.1 views into
`build/handoff` and release 1.0's into `build/handoff_1_0`, and
`scripts/compare_lef.py` finds the two abstracts equal
(`tests/faults/lef_compare_fault.sh` shows it failing on a moved pin).
Open: the review's finding F3 (re-rendering after a fabric error reuses
the buffer), left to a software rule, and the weaknesses listed below.

## Release 1.0

Release 1.0 is commit d607615, tagged `v1.0`. It signs off the block as
built by run r17 from commit 3bd738d and again by the release run r18 in a
fresh clone of d607615: in r18, `make signoff` (3,396 s at 8 threads),
`make handoff` (168 s), every own check's fault case and `signoff run
--release` all passed, the sign-off runs with SIGNOFF PASS (30 checks
passed, four with nothing to judge) and the record within 2% of r17's.
Nothing stands in `signoff/pending`. The hand-off views of r18 are the
release's views, and the integration notes give their figures. The layout
and timing rest on the abstract SRAM views, so power, IR drop and the SRAM
paths are estimates until the real macro views replace them. The thin
margins below are passes, not misses.

## Closed and open

Closed:
- The fold of release 1.1 into the mainline: `signoff lock` passes, and
  `signoff run --only lock,design,bench,coverage,mutants` on the folded RTL
  passed 5 of 5 (commit 2df3cc0; survivors 16, 90 and 105 as for release
  1.1, see below).
- Release 1.1's release run r27 from a clean clone of 7ecafe2: SIGNOFF
  PASS for both configurations from `make signoff`, every own check on
  both databases, `make handoff` with both abstracts equal, every fault
  case, and `signoff run --release` for both configurations.
- Release 1.1's function: the error_tile bench run (first error, two and
  three errors, a clear between, an error meeting a clear at -1, 0 and +1
  edges, the drain-then-load case, core and cfg resets, the write to 0x08
  and the ID), coverage and mutants of the patched RTL, in CI; and every
  check of run r25's whole sign-off of the ECO, frozen placement, clock
  tree, pins, pin order and outline included.
- The release 1.1 review findings E1 to E3, F1 to F9 and A1, A2
  (`doc/design_review.rst`, section 4), F3 with a software rule only.
- Every check of the whole sign-off run on the clean rebuild of run r17:
  function, coverage and mutants (also in CI), equivalence, structure,
  crossings, gate simulation on both netlists, placement, macros, grid,
  routing, DRC, LVS, constraints, exceptions, setup and hold in both
  modes, clock slew and port skew, electrical, power, IR drop and the die
  area goal. `runs/signoff.csv` is that run's `--record`.
- The project's own checks on r17's final database: scan shift, the
  four-state reset run, latency, fan-out and Vt mix, floorplan and pins,
  the drain link models (judged from the mean register arrival, as the
  link's budget counts), the hand-off SDCs and the abstract LEF. Each
  fails on its bad input (`make -f scripts/checks.mk own-checks-faults`,
  run on r17).
- The VSS drop, at its cause: the core M5 straps now reach the SRAMs'
  edges (3.00% on r13, 1.30% on r17).
- Setup, at its causes: the mover's registered write word, the load
  buffers' clock gates in quarters with `fab_rvalid` in the last gate, and
  repair on global-route parasitics (routed -47.6 ps on r13, +1.6 ps on r17
  with no ECO change; `runs/r14_write_word.rst`).
- The SRAM read ports are checked against section 6 of the datasheet on
  every bench run (`tests/run_sram_reads.sh`, in CI).
- RTL freeze and the frozen outline; the review findings R1 to R8 and C1
  to C6 (`doc/design_review.rst`); the protocol models (`make model`); the
  flow's stops on bad inputs (`tests/flow_stops_fault.sh`, in CI).
- The LANES 3 quad rate (commit d4df6f5): 750 opaque quads per kcycle and
  the hazard run's acceptance windows within LANES/4 of one quad a cycle,
  with the hazard case run at LANES 2 and 3 in CI (`tests/run_lanes.sh`).
- `scan_en` timed by sign-off in shift mode from commit e9d3186 (run r37),
  and the flow's `scan_en` multicycle with it, with
  `tests/check_scan_enable_timing.sh` in CI and its fault case.
- The interface documents' open points: recovery after a fabric error,
  the power-up reset order, `fab_rready` with no load, IDLE in a core
  reset, outstanding commands in the protocol models, MULTIPLE, a cfg reset
  that cuts a TILE write, two frames at one position, the hazard rules and
  latency with fewer lanes, the write response, TILE answer and status
  lags in cycles, TILE read access and the quad source's reset.

Open, and weaknesses:
- Release 1.2 (datasheet section 16): no whole sign-off of a flow's own
  final database has passed yet. The latest, run r37 (d4df6f5), failed
  only on one SRAM read data pin's slew (327.1 ps against 320 ps at SS),
  which `signoff/pending` lists; the ECO stage's fix (5293371) has no
  sign-off yet. The release run, its hand-off, the tag v1.2 and the renewed
  `runs/signoff.csv` are not done. The power goal (37.415 mW on r37) and
  the abstract's equality (r34, r35b) were met.
- Detailed routing takes hold at FF well below the global route's: run r38
  went from +15.0 ps to +4.5 ps, so the +15 ps hold margin of global route
  does not keep the ECO stage from running.
- The ECO stage's router stopped on DRT-1231 twice in one round on run
  r35 (a blend digit flop's D and a source delay flop's SI), and once on
  run r37c (`queue.entry_chroma_addr[32]/SE`, after one buffer was added),
  each stop a routing attempt of 20 to 45 minutes. The stage retries once
  and then reroutes every net, which bounds the number of attempts but
  not their time.
- The status lags and TILE answer of the Interface Specification, section
  6.2, were derived from the RTL and then measured by a probe testbench
  outside the repository on nine runs of the locked bench. The probe is not
  in CI, and it did not reach an erroneous load completing in a core or cfg
  reset.
- LANES 3 was measured only in simulation (a probe testbench outside the
  repository, and the locked bench through `tests/run_lanes.sh`); it is not
  synthesized or timed, as only LANES 4 is laid out. With the source
  offering a quad every cycle, a third of the quads wait in the skid
  buffer and are written 15 cycles after acceptance, which is contention.
- Sign-off's rtl check could not pair the registers of the RTL and the
  netlist with the destination converter's term registers gated (runs r31
  and r33); those registers run on the free clock since commit 18a76ca
  and the check passes. The cause inside the check is not known, so
  another gate could bring the failure back.
- `make clock-figures` counted port registers without the scan ports
  until this commit: on run r34 it counted 2,515 core_clk registers
  against sign-off's 2,524 and missed the failing one, the last flop of
  scan chain 2. With the scan ports it counts 2,525 on the tree stage of
  the same netlist; the one register more than sign-off is not traced.
- The baseline run r28 does not sign off. Hold at FF misses by 1.2 ps on
  `fab_arready` to `mover.spare_valid`, where the flow's ECO had claimed
  +9.6 ps. Sign-off timed that input against the register nearest the mean
  clock arrival (`mover.drain_chroma_addr[18]`), 34 ps before the capture
  flop at FF. The SDC picks that register again at each reading, so the
  flow's last reading may have timed it against another one; this was not
  traced. Clock pin slew is also 103.6 ps on two pins of
  `pipeline.read.quad_colour`. These are the release 1.0 flow's thin
  margins (P4), not an effect of the fold.
- The ECO's router stops with `DRT-1231` on scan inputs of the mover's
  drain word next to new cells (`drain_word[214]` and `drain_word[127]`
  on r21 to r27). The stage catches each stop and routes again, but every
  stop costs a whole routing attempt (20 to 25 minutes), and freeing the
  wires around the pin before routing did not prevent it.
- The ECO's router keeps about 1,000 markers on clock nets with the tree's
  non-default rule, which sign-off's routing check does not count.
- Mutant survivors of release 1.1's mutant run: 16 and 90 as for release
  1.0, and 105, which `tests/formal/run_load_capture.sh` proves equivalent.
- Re-rendering a tile after a fabric error reuses its buffer unless a core
  reset comes first (`doc/design_review.rst`, F3); no hardware change in
  release 1.1.
- Thin margins of release 1.0 that pass: setup +1.6 ps at SS (+0.6 ps on
  r18), hold +2.8 ps at FF, port skew 41.7 of 46.9 ps at FF and the worst
  signal slew 315.2 of 320 ps at SS (319.3 on r18). Detailed routing does
  not repeat exactly from run to run, and moved setup by 1 ps and hold at
  SS by 6 ps between r17 and r18, so a rebuild could miss. Release 1.0's
  own ECO stage runs only when a figure misses, so it added no margin.
  Release 1.1's ECO aims at +5 ps and reached +15.4 ps of setup and
  +6.0 ps of FF hold (r25, r27); port skew and slew are unchanged there.
- Release 1.0's ECO stage (`flow/`, kept as released) routes every net
  again when its incremental route stops with `DRT-1231`, which took back
  most of a round's repair on r14 (-8.5 to -7.3 ps). Release 1.1's ECO
  stage catches the stop and stays incremental.
- Two mutant survivors of sign-off's mutants check, whose benches may not
  reach inside the design: SRAM read enable held on (caught by the SRAM
  read check of `tests/sram_read_check_tb.sv`, which that check does not
  run), and the hazard tracker's buffer index reset, which
  `tests/formal/run_index_reset.sh` proves changes no output of the
  tracker where that output is used (in CI, with a fault case); that the
  tile buffer and tile control use the index only with its enable rests
  on the reading in the test plan (`tests/cases/README.rst`, section 5).

The design is flat, so no script for flat timing across a hierarchy is needed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `termite_rop` |
| `tb/` | self-checking top-level testbench and fabric model |
| `model/` | bit-exact Python reference model, case generator, Murphi models |
| `tests/cases/` | generated bench cases (`model/generate_cases.py`) |
| `views/` | generated SRAM abstract (LEF, Liberty at SS/TT/FF, behavioural model) |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `signoff/` | sign-off configuration, locked limits, power feed points and the pending list |
| `eco/` | functional ECO machinery: netlist comparison, patch into a routed database, repair rounds, incremental routing, frozen table and make rules (release 1.1's patches are in its commit) |
| `scripts/power/` | register bank load duty from a workload trace, power breakdown by unit and class |
| `doc/` | specification, interface, integration notes, review record, protocol models |
| `runs/` | run table, run records, report excerpts and layout pictures |
| `scripts/` | view generator, floorplan check, CI driver |

## Tools

The project needs the machine's `signoff` command, which is the sign-off of this
design; only its SIGNOFF PASS counts as signed off. It also uses OpenROAD,
OpenROAD-flow-scripts (synthesis only), Yosys with its built-in slang front end,
Verilator, Icarus Verilog, Python 3 with docutils and, outside CI, rumur for
the protocol models.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's unit checks, a document check, `signoff run --only
lock,design,bench,coverage,mutants`, the load-capture proof
(`tests/formal/run_load_capture.sh`) and the index reset proof
(`tests/formal/run_index_reset.sh`), each with its fault case, the gate
duty check with its fault case, the testbench at LANES 2 and 3 with the
hazard case, the SRAM read check of every bench run with its failure on a
bad wrapper, the four-state reset run and the latency run (Icarus),
synthesis, the flow through placement (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the floorplan and scan check with its failure on a bad
database, the constraint check with its failure on an unbounded reset, the
shift-mode check that `scan_en` is timed into every SE pin with its failure
on an SDC that holds it, the fan-out and Vt check, a scan shift simulation
through every chain, and `signoff run --early` on the placed database (23
steps). The landing of commit 9b4e685 passed CI in 1,675 s. It places
without timing-driven iterations to stay near 20 minutes;
the run records use timing-driven placement (`make -f flow/pnr.mk place`).

Other targets: `make` (every stage to GDS and the hand-off views),
`make signoff` (every stage from a clean checkout, then the whole `signoff
run` and the project's own checks on the routed database; 49 minutes on 8
threads for run r20, and `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`), `make handoff` (the views into `build/handoff`, each
checked, and the abstract compared with the released one in
`flow/handoff/released.lef`), `make synth`, `make own-checks`,
`make model` (the Murphi models, outside CI), `make views`,
`make power-sources`, and the ECO targets of `eco/eco.mk`, which need an
ECO's name, patches and configuration.
