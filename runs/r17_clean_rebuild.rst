.. ===========================================================================
.. r17_clean_rebuild.rst    Run r17: clean rebuild and whole sign-off
.. ===========================================================================

=========================================
Run r17: Clean Rebuild and Whole Sign-off
=========================================

Run r17 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 3bd738d, with an empty build folder and OpenROAD pinned at 8 threads
(synthesis at 4). It ran every stage from synthesis to GDS, then the whole
sign-off run and the project's own checks, in 3,595 s of wall time. The
same clone then ran ``make handoff`` (194 s) and the checks' fault cases
(``make -f scripts/checks.mk own-checks-faults``).

The verdict was SIGNOFF PASS: 28 checks passed and six had nothing to
judge (lock, since a clone has no locked copy beside it to compare, frozen,
antenna, levels, faults, and record, whose figures this run wrote to
``runs/signoff.csv``). Every own check passed.

Stage Figures
=============

The flow's own figures at each stage are given in the following table
(setup at SS, hold at FF, flow extraction).

==================  =========  ===========  =========  =========  ==========
Stage               WNS (ps)   TNS (ps)     Hold (ps)  Cells      Area (um2)
==================  =========  ===========  =========  =========  ==========
Placement           -104.7     -29,459.7    not timed  not given  6,657.7
Clock tree          +0.3       0            +0.8       50,889     7,500.2
Global route        -35.7      -5,348.4     -0.1       50,889     7,500.2
(before repair)
Global route        +10.8      0            +10.3      51,063     7,516.9
Detailed route      +1.6       0            +2.8       51,063     7,516.9
ECO                 +1.6       0            +2.8       51,063     7,516.9
==================  =========  ===========  =========  =========  ==========

Detailed routing ended with no violation in 38.5 minutes. Setup and hold
were both met after routing, so the ECO made no change (``eco: setup +1.6
ps and hold +2.8 ps are met after 0 rounds``). Against r13, detailed route
moved from -47.6 ps to +1.6 ps: the registered write word removed the
load path, and the global route repair took the placement estimate's
optimism out before routing.

Sign-off Figures
================

The main figures of the whole run, against run r13, are given in the
following table.

=========================  ====================  ==========================
Item                       r13 (a2f47f2)         r17 (3bd738d)
=========================  ====================  ==========================
Setup, func, SS            +0.3 ps               +1.6 ps
Hold, func, FF             +9.3 ps               +2.8 ps
Hold, func, SS             +14.4 ps              +15.1 ps
Shift setup, SS            +6.35 ns              +6.40 ns
Clock pin slew, TT         35.1 ps               31.5 ps (limit 60)
Port skew, core_clk        30.2 ps at SS         41.7 ps at FF (limit 46.9)
IR drop, VDD               1.32%                 1.34% (9.37 mV)
IR drop, VSS               3.00% (21.0 mV)       1.30% (9.09 mV)
Worst signal slew, SS      not recorded          315.2 ps (limit 320)
Power, workload at TT      42.1 mW               43.3 mW (estimate)
Cells, routed              49,501                51,063
Cell area                  7,314.7 um2           7,516.9 um2
Die area                   24,681 um2            24,681 um2 (goal 24,682)
DRC judged, LVS            0, clean              0, clean (38,187 markers in 16
                                                 stock rules not judged)
Mutants                    29/30, 19/20          29/30, 19/20
=========================  ====================  ==========================

The VSS drop fell to less than half, and its worst point moved from the
clock buffer in the band under ``buffer.buffer[1].luma_even`` to the edge
of ``buffer.buffer[0].luma_even``: the core M5 straps now reach the SRAMs'
edges. Both rails keep more than half of the 3% limit in hand.

Setup and hold at FF are the thin figures. The worst setup path runs from
``buffer.buffer[0].luma_even``'s read data (445 ps at 229 ps of slew into
36 fF) through four gates into ``pipeline.read.quad_luma[3]``, and the
worst FF hold is a scan path into ``mover.drain_word[757]``. Hold at FF is
6.5 ps lower than r13's because global route's hold repair (10 ps margin)
replaced the ECO's, and detailed routing took 7.5 ps of it back. Port skew
rose with the deeper tree of the 24 quarter gates and the write registers
(mean core_clk arrival 277.2 ps at SS, against 245.8 ps on r13). The ECO
runs only when a figure misses, so it did not add margin, and the cells
grew by 1,562 with the 217 write-register flops, 18 more clock gates and
the repair at global route. The 1.2 mW more of estimated power was not
broken down by cell. The worst paths of each kind are in
``r17_worst_paths.txt``.

Own Checks
==========

The project's own checks on the final database are given in the following
table.

================  ==========================================================
Check             Result
================  ==========================================================
Scan shift        8 chains, 8,204 flops, each through at 100 MHz
Reset, 4-state    no control output unknown in 118 cycles after reset
Latency           11 cycles (limit 14)
Fan-out, Vt mix   23 loads (limit 32); SLVT 2.9% of cells (limit 32%)
Floorplan         pass
Drain models      SS: insertion 252.7 ps, clock-to-output 111.5 to 229.0 ps
                  (limit 580, floor 10), ``drain_ready`` setup 437.6 ps,
                  hold -147.7 ps (limit -10). FF: insertion 158.2 ps,
                  53.7 to 118.6 ps, setup 213.2 ps, hold -72.5 ps. Both
                  models read back with no message.
Hand-off SDCs     same worst setup and hold as the project SDC in both
                  modes at SS and FF, every port within 0.001 ps
Abstract LEF      pass (outline, obstructions, 963 pins, drain order,
                  27 straps a rail)
================  ==========================================================

The drain models pass from the mean register arrival, as the link's budget
counts, so their row left ``signoff/pending``, which is now empty.
