.. ===========================================================================
.. r30_gated_builds.rst    The gated builds of release 1.2
.. ===========================================================================

============================================
Runs r30 to r34: Gated Builds of Release 1.2
============================================

These runs built the clock-gated RTL of commit 9a09b29 with the release 1.2
changes to the flow as they landed. Each ran in a fresh clone with OpenROAD
at 8 threads.

1. The Runs
===========

r30, commit 9a09b29 (gating only, release 1.0's tree)
  At the tree stage the gated read registers were clocked 51 ps before the
  SRAM read clocks at SS, and setup was -23.2 ps on the SRAM read data into
  ``pipeline.read.quad_luma``. The ECO stage stopped on DRT-1231 and fell
  back to a full reroute, during which the run was killed for memory with
  two other flows on the machine (exit status 2 after 8,533 s). It gave no
  result. It led to the SRAM leaves of commit 5128a87, the read gate delay
  of d6091f5 and the DRT-1231 recovery of 35a722c.

r31, commit 4eae398 (gating, leaves sized, SRAM leaves of their own)
  `make signoff` took 6,227 s. Sign-off gave SIGNOFF FAIL on three checks,
  rtl, goals and record; every other check passed, and every own check
  passed (0 of 5 failed). Its build folder was lost with the machine
  before any excerpt or picture was committed, so the figures below are
  those read from its report.json and power tables at the time:

  - setup +20.5 ps at SS, hold +6.6 ps at FF;
  - port register skew of core_clk 45.8 ps at SS (limit 46.9 ps), 38.6 ps
    at TT and 36.0 ps at FF; worst clock pin slew 35.7 ps at TT;
  - power 37.414 mW at TT, of which the standard cells 16.414 mW against
    run r28's 22.473 mW: clock buffers 5.951 to 3.477, clock gates 0.032 to
    0.092, gated flops 1.160 to 4.838, ungated flops 7.260 to 0.990,
    combinational 7.970 to 6.915;
  - by unit against r28: blend lanes -1.16, tile mover -1.33, destination
    converter -1.36, tile queue -0.76, forward converter -0.51, tile
    control -0.47, read stage -0.30 and configuration -0.11 mW;
  - leaves 917 BUFx4f and 7 BUFx6f; cell area 7,502.2 um2; wirelength
    323,714 um; static IR drop 1.31%; 8 scan chains of 8,288 flops.

  The goals check failed only on the pending row of power_mw, whose goal
  was met. The record check failed because the figures moved from
  runs/signoff.csv, as any new implementation's do. The rtl check failed:
  769 of 8,322 registers' next states and 16 of 516 SRAM inputs (every
  chip select, and the chroma SRAMs' write mask bits 1 and 3) were not
  shown equal to the RTL, while all 449 outputs and all 8,211 clocks and
  resets were proved equal (section 2).

r32, commit 35a722c
  Stopped at global route, to leave memory to the runs beside it. No
  result.

r33, commit 00d3935 (as r31, with the ECO target of +5 ps and the
  DRT-1231 recovery)
  See section 3.

2. The rtl Check on the Gated RTL
=================================

The rtl check compares the final netlist with the RTL register by register.
It passed on the ungated baseline r28 and fails on every gated build. To
find the change that makes it fail without a whole flow, the check was run
with ``--only rtl`` on a database that holds only the synthesised netlist
of each variant (its result equals that of the routed netlist, since the
equiv check of r31 showed the two equal). Each variant is a copy of the
RTL with some of the gates of commit 9a09b29 taken out, the gated
registers then clocked by the free clock under the same enable, which
leaves the function unchanged. The results are given in the following
table.

=========================================================  =========================================
RTL                                                        rtl check
=========================================================  =========================================
2df3cc0, ungated                                           pass
00d3935, every gate                                        fail, 769 registers, 16 SRAM inputs
00d3935 with the mover's new gates taken out               fail, 771 registers
00d3935 with the tile control's head gate taken out        fail, 2,649 registers
2df3cc0 with the queue, control, mover, configuration      pass
gates
2df3cc0 with the pipeline's gates                          fail, 516 registers
the pipeline's gates without the stage gates               pass
the pipeline's gates without the read stage's              fail, 509 registers
the pipeline's gates without the destination and blend     pass
the pipeline's gates without the destination converter's   pass
the pipeline's gates without the blend lanes'              fail, 518 registers
the pipeline's gates without the forward, write and delay  fail, 517 registers
00d3935 with the destination's enables not qualified by a  fail, 769 registers
reading quad
00d3935 with the tracker's write control, the mover's      fail, 3,578 registers
load state and buffer kept from merging
=========================================================  =========================================

In every failing variant the registers that the check could not pair
include registers that keep the same name in both designs (for example
``control.state`` and ``mover.read_count``), and the check's note says that
every difference comes through the unpaired registers. The failing
registers themselves (tile control identities, mover addresses and write
data, the SRAM chip selects) lie outside the destination converter, whose
gating alone decides the result in the pipeline's variants. No functional
difference between the netlist and the RTL was found: the locked bench,
gate simulation from random starts and the equivalence of the routed and
synthesised netlists pass on the gated build (r31).

The term gate of the destination converter alone decided the result: the
RTL of commit 00d3935 with that gate taken out, and the colour gate kept,
passed, and so did the converter with both of its gates taken out. Commit
18a76ca takes the term gate out; the rtl check then passed on that
commit's synthesised netlist (run r34's). The cause inside the check was
not found, so whether another gate could bring the failure back is not
known; the rtl check of every build shows it.

3. Run r33
==========

Run r33 built commit 00d3935 in a fresh clone (`make signoff`, 10,793 s,
two flows on the machine). Its results equal run r31's in every figure
that both runs give: its ECO stage took one round (38 cells changed, 3,543
nets routed again, no DRT-1231 stop) and reached +17.2 ps of setup and
+6.6 ps of hold on its own extraction. Sign-off gave SIGNOFF FAIL with 27
checks passed and the same three failed as r31 (rtl, goals, record), and
every own check passed (0 of 5 failed). The figures from its report.json
are given in the following table.

======================================  ======================================
Figure                                  r33
======================================  ======================================
Setup at SS, hold at FF                 +20.5 ps, +6.6 ps
Power at TT                             37.414 mW (standard cells 16.414 mW)
Clock tree and gate power               3.570 mW (sign-off's clock group)
Port register skew (sign-off)           45.8 ps, limit 46.9 ps
Worst clock pin slew at TT              35.7 ps
Static IR drop                          1.31% (9.18 mV)
Cell area, wirelength                   7,502.2 um2, 323,710 um
Registers, routed cells                 8,280, 51,552
======================================  ======================================

The power by class and unit is in ``runs/r33_power/classes.tsv`` and
``units.tsv`` (`make power-tables`), and the clock tree's figures on the
routed database in ``runs/r33_power/clock_figures.txt`` (`make
clock-figures`). The latter shows that sign-off's 45.8 ps of port skew is
cfg_clk's at SS, whose registers on the AXI4-Lite ports come up to 45.8 ps
after its mean; core_clk's port registers lie from 40.0 ps before to
42.7 ps after its mean at SS (36.0 ps at FF), 1.0 ps over the 41.7 ps of
release 1.1. The registers behind the load beat's quarter gates and the
skid buffer's first slot are the earliest, and the leaves of the drain
ready and fabric response registers beside the SRAMs the latest. The gated
read registers are clocked 4.1 ps before the SRAM read clocks at SS and
17.0 ps before them at FF, and the SRAM clock pins' worst slew is 26.3 ps
at SS. `runs/r33_final.png` is the routed layout.

4. Run r34
==========

Run r34 built commit 18a76ca, the release candidate with the destination
converter's term registers on the free clock and the tree stage's gate
balance of commit 5d4923a, in a fresh clone (`make signoff
SIGNOFF_FLAGS=--record`, 10,967 s, two flows on the machine). Its build
folder was lost with the machine before its routed picture, power tables
and figure record were copied here; the figures below are those that its
sign-off report and the scripts run on it printed.

Sign-off gave SIGNOFF FAIL on one check, clocks. The rtl check passed, so
did goals (power 37.454 mW at TT against the goal of 39.0 mW) and every
other check but record, which gave no verdict since the run wrote the
record (18 figures into its clone's ``runs/signoff.csv``, not kept); every
own check passed (0 of 5 failed). The miss is
port register skew at SS on core_clk, 58.7 ps against the limit of
46.9 ps, on the one register ``pipeline.write.copy_lanes[53]``, whose clock
arrives at 345.6 ps against core_clk's mean register arrival of 286.9 ps;
it is 1 of the 2,524 registers on port paths. That register sits behind
the write stage's copy gate, whose clock pin the tree builder feeds through
a chain of its own delay buffers (``delaybuf_6_core_clk`` to
``delaybuf_9_core_clk`` with a leaf buffer between), so that the whole
subtree is late. The tree stage's gate balance of commit 5d4923a only
delays early subtrees and leaves late ones as they are.

======================================  ======================================
Figure                                  r34
======================================  ======================================
Setup at SS, hold at FF                 +22.2 ps, +9.3 ps (hold at SS +21.0)
Shift mode setup at SS, hold at FF      +6.15 ns, +9.3 ps
Power at TT                             37.454 mW
Clock tree and gate power               3.589 mW (sign-off's clock group)
Port register skew (sign-off)           58.7 ps, limit 46.9 ps (fails)
Mean core_clk arrival SS, TT, FF        286.9, 208.1, 164.5 ps
Mean cfg_clk arrival SS, FF             285.0, 166.4 ps
Worst clock pin slew at TT              42.6 ps
Static IR drop                          1.309% (9.16 mV)
Cell area, wirelength                   7,485.9 um2, 319,120 um
Registers, routed cells, utilisation    8,280, 51,430, 55.0%
SLVT cells                              2.1%
Line and branch coverage                100%, 99.13%
Mutants killed, control mutants         100%, 90%
DRC (sign-off, router)                  0, 0
======================================  ======================================

The ECO stage took one round (22 cells changed, 2,362 nets routed again)
and reached +22.5 ps of setup and +9.3 ps of hold on its own extraction.
The tree stage added 909 BUFx4f and 6 BUFx6f leaves, 58 gate delay
buffers and 7 root balance buffers, and left the read registers 39.3 ps
after the SRAM read clocks on its estimate. `make clock-figures` on the
routed database gave core_clk port register skew (its own set of 2,515
registers, which misses 9 of sign-off's, ``copy_lanes[53]`` among them)
of 39.0 ps at SS and 25.5 ps at FF, cfg_clk's 20.2 ps at SS and 15.6 ps at
FF, a worst clock pin slew of 51.3 ps at SS, SRAM clock pins at most
26.5 ps, and the read registers 23.9 ps after the SRAM read clocks at SS
and 6.8 ps before them at FF. The drain link models gave a core_clk
insertion of 254.0 ps at SS (clock to output 119.9 to 254.0 ps) and
152.0 ps at FF.

`make handoff` in the same folder passed (305 s), and the abstract's
comparison found its 7,813 statements and 965 pins equal to release 1.1's.
`make power-tables` against run r28 gave, in mW at TT, clock buffers 5.951
to 3.498, clock gates 0.032 to 0.091, gated flops 1.160 to 4.621, ungated
flops 7.260 to 1.400 and combinational logic 7.970 to 6.742: standard
cells 22.473 to 16.454 (-6.019); by unit, blend -1.293, mover -1.256,
destination converter -1.065, queue -0.760, forward -0.627, control
-0.551, read -0.253 and configuration -0.112.
