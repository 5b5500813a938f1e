.. ===========================================================================
.. r35_release_candidate.rst    Runs r35 and r35b of commit 05cd874
.. ===========================================================================

==========================================
Runs r35 and r35b: Build of Commit 05cd874
==========================================

Run r35 built commit 05cd874 in a fresh clone with `make signoff
SIGNOFF_FLAGS="--record --release"` (OpenROAD at 8 threads, alone on the
machine until run r35b started). Commit 05cd874 adds the tree stage's
step for late gated subtrees to the release candidate of run r34 (commit
18a76ca); the RTL, constraints and the other stages are those of r34.

1. The Clock Tree
=================

The tree stage sized 909 leaves to BUFx4f and 6 to BUFx6f (worst sink slew
45.0 ps at SS on the estimate), gave the six SRAMs their leaves, and moved
the clock pins of two gates with late port-path registers up their feed:
the mover's tile gate (95 registers 51.7 ps after core_clk's mean at SS,
its latest port register 55.0 ps) to ``delaynet_8_core_clk``, and the write
stage's copy gate (60 registers 65.8 ps after, port register 63.8 ps) to
``delaynet_7_core_clk``. It then put 56 delay buffers in front of early
gates and 7 balance buffers at cfg_clk's root. On its estimate the port
registers of core_clk lay from 24.1 ps before to 15.3 ps after the mean at
SS (on r34's tree up to 56.2 ps after), those of cfg_clk from 5.7 ps
before to 36.1 ps after. The stage ended at -1.1 ps of setup and +3.5 ps
of hold after its repair; global route's repair reached +13.5 and
+10.7 ps, and detailed route +12.6 ps of setup and +4.4 ps of hold, with
no violation left.

`make clock-figures` (scripts/clock_figures.tcl) on the detailed route
stage's database with its extraction gave the following figures.

=========================================  ============  ============
Figure                                     SS            FF
=========================================  ============  ============
core_clk mean register arrival             286.5 ps      165.6 ps
core_clk port registers about the mean     -23.4..+19.0  -19.3..+21.1
core_clk port register skew (2,525)        23.4 ps       21.1 ps
core_clk all registers about the mean      -36.2..+63.2  -19.3..+28.4
cfg_clk mean register arrival              285.8 ps      166.9 ps
cfg_clk port register skew (87)            25.2 ps       19.8 ps
Read registers after the SRAM read clocks  30.1 ps       0.2 ps
=========================================  ============  ============

The worst clock pin slew was 46.2 ps at SS (``mover.drain_word[897]``) and
the SRAM clock pins' 26.7 ps. The tree holds 240 BUFx12f, 972 BUFx4f and
6 BUFx6f buffers and 94 clock gates. Port register skew is within
release 1.1's 41.7 ps at both corners and both clocks on this extraction;
sign-off's own figure is not yet known for this commit (section 2).

2. ECO Stage and Sign-off
=========================

Hold at FF was +4.4 ps, under the flow's +5 ps target, so the ECO stage
ran a round: 7 cells changed, 14 nets touched by the repair and 993
around them lost their wires. Its incremental detailed route reached 682
violations after its second iteration and then stopped with DRT-1231 on
``pipeline.blend_lanes[1].blend.channel_blend[0].blend.digit_negative[3]/D``;
the stage caught it, freed the wires of 168 nets around that cell and
routed again (2,854 violations after the first iteration of that second
attempt). The second attempt stopped again on DRT-1231, on
``pipeline.source_delay.out_value[53]/SI``, after 1,367 violations in its
first iteration. Run r35 was then stopped, about 5.5 hours after it started, to
leave the session time to record run r35b: it gave no routed ECO database
and no sign-off verdict, and its record of ``runs/signoff.csv`` was not
written. Each stop of the ECO's router costs a routing attempt of 30 to
45 minutes on this netlist; the stage's catch and its full reroute
fallback work, but do not bound the time.

Run r35b is a diagnostic, not a release run: a fresh clone of the same
commit with r35's build folder up to detailed route, whose routed database
(+12.6 ps, +4.4 ps) stands in for the ECO stage's, signed off with `make
signoff` (no record). It took 1,892 s and gave SIGNOFF FAIL on the
record check alone, whose power item reads 37.452 mW against the 43.252 mW
that ``runs/signoff.csv`` holds from release 1.0's run r17; 28 checks
passed, clocks among them, and lock, frozen, antenna, levels and faults
had nothing to judge (lock because the clone's parent folder holds no
lock copy; `signoff lock` on main passes, 0 of 53 locked files changed).
Every own check passed (0 of 5 failed). Its figures from report.json are
given in the following table.

======================================  ======================================
Figure                                  r35b
======================================  ======================================
Setup at SS, hold at FF                 +10.9 ps, +4.4 ps (hold at SS +18.2)
Shift mode setup at SS, hold at FF      +6.15 ns, +4.4 ps
Port register skew (sign-off)           23.4 ps, limit 46.9 ps
Clock pin slew at TT                    36.4 ps
Mean core_clk arrival SS, TT, FF        286.5, 208.3, 165.6 ps
Mean cfg_clk arrival SS, TT, FF         285.8, 209.8, 166.9 ps
Power at TT                             37.452 mW (clock group 3.587 mW)
Static IR drop                          1.309% (9.16 mV)
Cell area, wirelength                   7,465.0 um2, 319,368 um
Registers, placed cells, synth cells    8,280, 51,225, 41,223
DRC (sign-off, router)                  0 (38,658 stock markers), 0
Line and branch coverage                100%, 99.13%
Mutants killed, control mutants         100%, 90%
======================================  ======================================

The own checks gave: scan shift through 8 chains of 8,280 flops (1,153,
six of 1,154, 203), latency 11 cycles, fan-out 23, SLVT 2.0% of cells, and
drain models with a core_clk insertion of 257.3 ps at SS (clock to output
115.7 to 214.0 ps, ``drain_ready`` hold -182.6 ps) and 155.0 ps at FF
(50.4 to 99.8 ps, hold -76.8 ps). Hold at FF, +4.4 ps, passes sign-off but
is 0.6 ps under the flow's +5 ps target, which the ECO stage of r35 was
to meet; r35b is therefore no release run. `runs/r35b_final.png` is its
routed layout.

`make handoff` in r35b's folder then passed (618 s): every view was
written and checked, the hand-off SDCs timed as the project SDC, the LEF
check passed, and `scripts/compare_lef.py` found its 7,813 statements and
965 pins equal to release 1.1's abstract in ``flow/handoff/released.lef``.
