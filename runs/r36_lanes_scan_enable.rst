.. ===========================================================================
.. r36_lanes_scan_enable.rst    Runs r36 to r38, LANES 3 rate and scan_en
.. ===========================================================================

=================================================
Runs r36 to r38: LANES 3 Rate and Timed scan_en
=================================================

These runs build the change set of three faults: the quad rate at
LANES = 3, the shift mode that never timed ``scan_en``, and the hazard run
that was left out at LANES 2 and 3. Every run used OpenROAD at 8 threads
and `make signoff SIGNOFF_FLAGS=--record`.

1. Causes and Fixes
===================

At LANES = 3 every unit that paces the pipeline cut a quad into two whole
beats, so the second beat carried one pixel and every quad took two
cycles. With the locked testbench's ``+lanes=3`` the hazard run failed on
commit e9d3186:

.. code-block:: text

   window of quads 2129 to 2160 accepted in 63 cycles
   BENCH FAIL quads 2129 to 2160 accepted in 63 cycles, specified 43

Commit d4df6f5 lets the lanes take the quads' pixels with no gap, so a beat
can end one quad and start the next. The lane distributor keeps the pixels
of a quad's second beat, the destination converter keeps the chroma terms
one cycle more for those lanes, the forward converter splits the chroma
sums at the lanes that end a quad, the write stage assembles the quad
across its two beats, and the hazard tracker issues a quad only when its
first beat has a free lane. The same run then gave 43 cycles and passed.
``tests/run_lanes.sh`` runs the hazard case at LANES 2 and 3, and all 12
of its runs pass. A probe testbench outside the repository (a copy of the
locked bench with counters) measured the following rates on the case of
eight tiles of 256 opaque quads with the fabric at 100 cycles, and merged
streams built with the reference model.

================================  =========  =========  =========
Figure                            LANES 2    LANES 3    LANES 4
================================  =========  =========  =========
Opaque quads per kcycle           500        750        1,000
Merged, site every 4 quads        450        468        533
Merged, site every 6 quads        500        676        774
Merged, one site                  111        112        125
Latency of a lone quad (cycles)   12         12         11
================================  =========  =========  =========

The same probe compared every output and tile-buffer write, cycle by
cycle, with the RTL of e9d3186 at LANES 2 and 4 on 22 runs each, and found
them equal. With the source offering a quad in every cycle at LANES = 3, a
third of the quads wait 2 to 3 cycles in the skid buffer and are written
15 cycles after acceptance; that is contention, which the latency limit
excludes. Timing at LANES 3 was not run, as only LANES 4 is laid out.

The SDC held ``scan_en`` at 1 in shift mode, so no sign-off mode timed its
net. Commit e9d3186 leaves it free in shift mode, so sign-off times it
from its port at 100 MHz with the scan ports' 30% budget into the SE pin of
every scan flop and clock gate. ``tests/check_scan_enable_timing.sh``
lists the path ends from ``scan_en`` in shift mode on the placed database
and fails when an SE pin has none: on r36's placement all 8,374 SE pins
are timed for setup and hold, and with the old SDC none is.

The same commit raises the global route stage's hold margin from 10 to
15 ps, since detailed routing had taken 6.3 ps of FF hold off run r35's
global route and left it under the flow's +5 ps target, and it lets the
ECO router retry once after DRT-1231 before the full reroute.

2. Runs
=======

Run r36 was a clean clone of e9d3186. It was stopped in detailed route to
free memory for r37, because the RTL change of d4df6f5 gave a different
LANES 4 netlist (41,205 cells against 41,223), so r36 could not stand for
the final sources.

Run r37 was a clean clone of d4df6f5. Detailed route reached +14.5 ps of
setup at SS and +7.6 ps of hold at FF, so its ECO stage ran no round.
Sign-off failed on one check, electrical:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/SS: 1 pins over; worst _40404_/A 0.3271 ns (at most 0.32)

``_40404_`` is the read select gate of ``buffer.buffer[0].luma_even``'s read
data bit 11, driven by the SRAM macro's output. Global route had left that
net within its limit; detailed routing did not. Every other check passed,
clocks with core_clk port register skew of 28.2 ps at SS (limit 46.9), and
every own check passed. Its other figures are in section 3.

Commit b8b1c59 makes the ECO stage run a round for a slew or capacitance
violation as well, with repair_design at a 3% slew margin. Run r37b reran
the ECO stage and what follows in r37's folder (the stamps kept every
earlier stage): repair_design found the violation in each of four rounds
and changed nothing, because it judges routed nets by wire load models
(EST-0027), and an SRAM output cannot be resized. Sign-off failed as in
r37.

Commit 5293371 buffers a net whose load pin is over its slew limit beside
the net's driver. Run r37c reran the ECO stage in r37's folder with it: one
buffer, 2 nets touched by the repair and 76 around them. Its incremental
route stopped with DRT-1231 on
``queue.entry_chroma_addr[32]/SE`` after two iterations (709 and 605
violations), and the stage freed 197 nets around that cell and routed
again. The second attempt stopped on DRT-1231 as well, on
``queue.entry_pitch[13]/SI`` after 1,218 violations, and the stage fell
back to routing every net again; r37c was stopped there to leave the
machine to r38, with no verdict.

Run r38 is a clean clone of 5293371. It did not repeat r37 from global
route on (51,675 cells against 51,693, and +10.2 ps of setup and +15.0 ps
of hold against +10.5 and +13.6 ps), although the flow's inputs up to
detailed route are the same. Detailed route took hold at FF from
+15.0 ps to +4.5 ps (setup +8.4 ps), under the +5 ps target, so its ECO
stage ran a round:

.. code-block:: text

   eco: round 1 for setup +8.4 ps, hold +4.5 ps and 0 slew or capacitance violations
   eco: round 1, 59 cells changed, 117 nets touched by the repair, 2472 around them

The round was routing when the session's work was landed, and r38 has no
verdict.

3. Figures of Run r37
=====================

The figures of r37's sign-off are given in the following table.

======================================  ======================================
Figure                                  r37
======================================  ======================================
Setup at SS, hold at FF                 +14.5 ps, +7.6 ps (hold at SS +14.5)
Shift mode setup at SS, hold at FF      +6.03 ns (``scan_en`` to a drain
                                        word SE pin), +7.6 ps
``scan_en`` hold at FF                  +41.2 ps (sta on sign-off's FF SPEF)
Port register skew, core_clk at SS      28.2 ps, limit 46.9 ps
Clock pin slew at TT                    37.2 ps
Mean core_clk arrival SS, TT, FF        277.8, 202.9, 161.7 ps
Power at TT                             37.415 mW (clock group 3.536 mW)
Static IR drop                          VDD 1.305% (9.13 mV), VSS 1.262%
Cell area, wirelength                   7,492.7 um2, 315,413 um
Registers, placed cells, synth cells    8,280, 51,693, 41,205
DRC (sign-off, router)                  0 (38,485 stock markers), 0
Line and branch coverage                100%, 99.13%
Mutants killed, control mutants         100%, 90% (survivors 90 and 104)
======================================  ======================================

The own checks passed: scan shift through 8 chains of 8,280 flops,
latency 11 cycles, fan-out 23, SLVT 2.7% of cells, and drain models with a
core_clk insertion of 246.9 ps at SS (``drain_ready`` hold -153.9 ps) and
150.1 ps at FF (hold -60.7 ps).

4. Not Run or Not Met
=====================

- No sign-off of commit 5293371 has ended. The slew miss of r37 stands in
  ``signoff/pending``; `signoff run --only electrical` on r37's folder
  reports it as open.
- ``make handoff``, the power tables and the clock figures were not run on
  r37, and ``runs/signoff.csv`` still holds release 1.0's record.
- The ECO router's DRT-1231 stops came back on r37c, on scan pins of the
  tile queue next to the one new buffer, twice in one round.
- Detailed routing lost 10.5 ps of FF hold against global route on r38
  (6.3 ps on r35, 6.0 ps on r37), so the global route margin alone does
  not keep hold above the +5 ps target.
- LANES 3 is not synthesized or timed.
