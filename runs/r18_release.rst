.. ===========================================================================
.. r18_release.rst    Run r18: release 1.0 from a clean clone
.. ===========================================================================

=======================================
Run r18: Release 1.0 from a Clean Clone
=======================================

Run r18 cloned the repository at tag ``v1.0`` (commit d607615), beside the
locked limits, and ran in that clone with an empty build folder and
OpenROAD at 8 threads:

1. ``make signoff`` (every stage, the whole sign-off run, the own checks),
   3,396 s,
2. ``make handoff``, 168 s,
3. ``make -f scripts/checks.mk own-checks-faults`` on the final database
   and the hand-off views, 150 s,
4. ``signoff run signoff/termite_rop.toml --release``, 302 s.

Every step passed. Both sign-off runs ended in SIGNOFF PASS with 30 checks
passed and four with nothing to judge (frozen, antenna, levels, faults);
lock passed against the locked limits, and record found every figure within
2% of r17's ``runs/signoff.csv``. Every own check and every fault case
passed, and each hand-off view's check passed.

Repeatability
=============

Commits 3bd738d and d607615 differ only in documents and run records, so
r18 rebuilt r17's design. Synthesis, placement, the tree and global
routing repeated r17's figures exactly. Detailed routing did not: it ended
with no violation but with setup +0.6 ps at SS where r17 had +1.6 ps. The
ECO again had nothing to repair. The figures that moved are given in the
following table.

===========================  ================  ================
Item                         r17 (3bd738d)     r18 (v1.0)
===========================  ================  ================
Setup, func, SS              +1.6 ps           +0.6 ps
Hold, func, FF               +2.8 ps           +2.7 ps
Hold, func, SS               +15.1 ps          +8.9 ps
Port skew, core_clk, FF      41.7 ps           41.1 ps
Worst signal slew, SS        315.2 ps          319.3 ps (limit 320)
Wire length                  314,297 um        314,272 um
IR drop, VDD and VSS         1.34%, 1.30%      1.34%, 1.30%
Power, workload at TT        43.25 mW          43.26 mW
Drain hold from registers    -72.5 ps at FF    -73.9 ps at FF
===========================  ================  ================

So a rebuild moves the routed figures by a few ps, which is more than the
margins that setup, FF hold and the worst signal slew keep. The worst setup
path is the same SRAM read path as r17's (``r17_worst_paths.txt``).

ECO Trial r19
=============

Run r19 tried the step that would give every rebuild room: the ECO on a
copy of r18's routed database, with its loop held until setup and hold
both reach +5 ps instead of 0 (a scratch copy of ``eco.tcl``, not
committed). Its first round changed 19 cells and touched 40 nets, then
the incremental route stopped, as on r12 and r14, on a pin of a cell that
the round did not touch::

    eco: round 1, 19 cells changed, 40 nets touched by the repair, 2229 around them
    [ERROR DRT-1231] Pin mover.drain_word\[1344\]$_DFF_P_/SE does not have access point

The Makefile's fallback, which routes every net again, took back most of a
round's gain on r14, so a margin target first needs the incremental route
to get past ``DRT-1231``. Each stop so far (r12, r14, r19) was on a scan
flop's SE or D pin.

The layout picture is ``r18_final.png``. The hand-off views of this run
are the release's, and the integration notes give their figures.
