.. ===========================================================================
.. r24_release_1_1.rst    Runs r20 to r27: the release 1.1 ECO
.. ===========================================================================

=======================================
Runs r20 to r27: The Release 1.1 ECO
=======================================

Release 1.1 adds the ERROR_TILE register as a functional ECO on the routed
database of release 1.0 (the Datasheet, section 15). Run r20 rebuilt
release 1.0 as the start of the ECO work, runs r21 to r23 found the
faults of the ECO stage, run r25 ran the stage of the release commit on
r20's database, and runs r24, r26 and r27 are release runs from clean
clones. Run r27, a clean clone of the release commit 7ecafe2 (tag
``v1.1``), is the release run of release 1.1.

The Patch
=========

``eco/error_tile/netlist_patch.py`` compares the release netlist with the
netlist that the 1.0 synthesis settings give for the patched RTL. Each
register's data input is simulated over 16,384 random patterns on the
same leaves (register outputs, macro outputs, clock gate outputs and
input ports) in both netlists. Registers are matched by their RTL name.
Four of them carry another name in the patched netlist, three that Yosys
leaves unnamed and one that it keeps under another name when it merges
equal registers, and these are matched by their data input. The
comparison reads, on every run so far:

.. code-block:: text

   netlist_patch: pipeline.tracker.entry_buffer[10] is the release register pipeline.tracker.flush_buffer
   netlist_patch: 18 changed sinks, 49 new registers, 409 cone gates, 458 new nets

The changed sinks are ``axil_rdata[16:0]`` (the read of 0x08 and bit 0 of
ID) and ``axil_rresp[1]`` (a read of 0x08 is OKAY). The fan-in cones of
these and of the 49 new registers are copied from the patched netlist.
Removing the gates left without a load took 94 release gates. Sign-off's
equivalence check on the final netlist is the proof that the copy is
complete, since the random simulation alone proves nothing.

The Stage
=========

``eco/error_tile/eco.tcl`` takes the release ``final.odb`` and, in one
session:

1. takes the fill out, starts global routing incrementally and applies the
   patch (``apply.tcl``): the cone gates and flops are created, each new
   cell is put at the mean of the placed cells that share its nets, and
   legalisation moves only new cells, with every release cell locked;
2. hangs each new flop's clock on the ungated leaf of the nearest release
   flop of its domain, at most four new flops a leaf, and its scan enable
   on the nearest scan enable net under 32 loads;
3. puts the 32 core_clk flops into chain 6 and the 17 cfg_clk flops into
   chain 7 as one segment each, in front of the next flop's scan input;
4. repairs, in round 0 on the release parasitics: new cells are sized and
   buffered with every release cell and every net with a release pin kept
   from the resizer, release cells on setup paths under +5 ps take the
   next faster Vt in place, and hold repair puts delay cells in front of
   failing pins, after which every release cell must have its footprint
   and place;
5. removes the wires of the changed nets, of every net of a release cell
   that a changed net newly reaches and of the cells beside such a cell,
   routes, and on DRT-1231 removes the wires of that pin's cell and its
   neighbours and routes again;
6. puts the release fill back by name where no new cell stands and fills
   the gaps, extracts, and repeats 4 and 5 while setup at SS or hold at FF
   is under +5 ps, up to two rounds.

Runs r20 to r23
===============

Run r20 rebuilt release 1.0 from commit f90b9ec in 2,911 s at 8 threads,
with SIGNOFF PASS (30 checks passed) and every own check passing. Its
detailed routing repeated r17's figures (setup +1.6 ps at SS, hold +2.8 ps
at FF), where r18 had +0.6 ps and +2.7 ps.

Run r21 routed the patch with the nets of every cell within 0.5 um of a
new cell unrouted (2,902 nets). The router stopped with DRT-1231 on a
release flop's scan input, which the stage caught and mended:

.. code-block:: text

   [ERROR DRT-1231] Pin mover.drain_word\[214\]$_DFF_P_/SI does not have access point
   eco: DRT-1231 on mover.drain_word\[214\]$_DFF_P_/SI, 4 nets of its cell lose their wires

The flop is the successor of the new chain 6 segment, so its SI moved to a
new net. r21 was stopped to move the repair in front of the first route,
since a trial found that repair after it needed a second full route.

Run r22 repaired first (4 release cells to a faster Vt, 9 hold delay
cells) and routed. It met DRT-1231 twice (``drain_word[214]/SI`` and
``drain_word[127]/SI``, the second behind a new hold delay cell) and each
was caught. The router then kept 973 markers from its third iteration to
its 64th, 654 of them metal spacing, on clock nets with the tree's
non-default rule against supply rails. A sign-off run on r22's database
(``--only routing,drc,placement,frozen,antenna,slack,electrical,goals``)
found no routing fault, since it holds such nets to the LEF's spacing, and
no DRC violation (38,840 stock markers). It read setup +14.5 ps at SS, hold
+6.3 ps at FF, 467 cells added, 94 removed, 4 resized, none moved and
3,514 nets rerouted, and passed frozen, electrical and slack. It failed
placement:

.. code-block:: text

   fail legal: check_placement: overlap (208282): FILLER_0_100 (FILLER_ASAP7_75t_R)
   overlaps ECO_FILLER_0_0_100 (FILLER_ASAP7_75t_R) ...

The filler placer, after legalisation in the same session, took the fill
put back by name for free sites. The stage now drops new fill over fill in
place. Commit 32bba0d also took the fill out during routing, in the belief
that its rails caused the 973 markers. They did not: r23 showed 818
markers in its first iteration without fill. They are the non-default
rule markers above, which sign-off does not count.

Run r23 routed only the changed nets and the nets of the release cells
they newly reach (709 and 25). The router still stopped on
``drain_word[214]/SI`` after its own nets had lost their wires, so the
wires of its neighbours box the pin in. The stage now also unroutes the
nets of the cells beside each such release cell, before routing and at
each stop. r23 was stopped to keep memory for r24.

Run r25
=======

Run r25 ran ``make signoff-eco`` at commit 42bafd6 on r20's database, at 8
threads beside r24. The ECO stage took 4,110 s, most of it in three
routing attempts. The router stopped twice and the stage went on each
time:

.. code-block:: text

   eco: 709 nets changed (242 had wires), 25 more on 24 release cells they reach and 286 around those cells lose their wires
   eco: DRT-1231 on mover.drain_word\[214\]$_DFF_P_/SI, 4 nets of its cell lose their wires
   eco: 13 nets of the cells around it lose their wires
   eco: DRT-1231 on mover.drain_word\[127\]$_DFF_P_/SI, 2 nets of its cell lose their wires
   eco: 35 nets of the cells around it lose their wires
   eco: 208346 new fill cells over fill in place dropped
   eco: after round 0, setup +15.4 ps, hold +6.0 ps

Both stops came in the router's second iteration, after the pins had
been reached in the first, so freeing the wires beside the two flops
before routing did not prevent them. Each stop costs a whole routing
attempt (20 to 25 minutes here). The router ended with 1,361 markers, all
of the kind that r22 showed; sign-off's routing check found none.

Round 0 met both aims, so no further round ran. Sign-off of the result
(``signoff run signoff/termite_rop_1_1.toml``) passed every check but
record, which had no row for the new configuration yet:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for termite_rop_1_1: run once with --record, and commit it
   SIGNOFF FAIL termite_rop_1_1 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The same run with ``--record`` then wrote the rows of
``runs/signoff.csv`` for ``termite_rop_1_1``:

.. code-block:: text

   SIGNOFF PASS termite_rop_1_1: 30 passed; not applicable: antenna, levels, faults, record

Of the own checks, the scan shift check failed, because the stage wrote
each chain's port names in braces (``{scan_in[0]}``):

.. code-block:: text

   check_scan_shift: FAIL unparsed chain line 'chain 0 core_clk {scan_in[0]} {scan_out[0]} length 1145 inversions 1145'

Commit 7ecafe2 fixes the writer. The braces were taken out of r25's
``scan_chains.txt`` with ``sed`` and the check run again, and it passed
through all eight chains (8,253 flops, chain 6 of 1,178 and chain 7 of
203). The reset, latency, netlist and drain model checks passed as they
ran.

The figures of r25 against release 1.0 are given in the following table.
Setup gained 13.8 ps from four release cells on the SRAM read path taking
LVT in place. FF hold gained 3.2 ps from nine delay cells in front of
scan inputs of the mover's drain word.

===========================  ==============  ==============  ==============
Item                         r18 (v1.0)      r20 and r24     r25 (1.1)
===========================  ==============  ==============  ==============
Setup, func, SS              +0.6 ps         +1.6 ps         +15.4 ps
Hold, func, FF               +2.7 ps         +2.8 ps         +6.0 ps
Hold, func, SS               +8.9 ps         +15.1 ps        +14.5 ps
Setup, shift, SS             -               +6.40 ns        +6.42 ns
Port skew, core_clk, FF      41.1 ps         41.7 ps         41.7 ps
Cells                        51,063          51,063          51,436
Cell area                    7,516.9 um2     7,516.9 um2     7,563.5 um2
Wire length                  314,272 um      314,297 um      319,320 um
IR drop                      1.34%           1.34%           1.34%
Power, workload at TT        43.26 mW        43.25 mW        43.34 mW
DRC stock markers            38,187          38,187          38,943
===========================  ==============  ==============  ==============

The ECO's own figures, from sign-off's frozen check, against the goals
of ``signoff/termite_rop_1_1.toml``, are given in the following table.

===================  ======  =====  ===========================================
Figure               r25     Goal   Content
===================  ======  =====  ===========================================
cells_added          467     900    409 cone gates, 49 flops, 9 hold delay cells
cells_removed        94      150    gates left without a load
cells_resized        4       none   release cells to LVT in place
cells_moved          0       0
nets_rerouted        1,537   12000  changed nets, the nets of the 24 release
                                    cells they reach and their neighbours,
                                    and the neighbours of the two stops
===================  ======  =====  ===========================================

The power, IR drop and SRAM path figures rest on the abstract SRAM views
and are estimates.

``make handoff`` then wrote both releases' views from r20's and r25's
databases in 311 s. Every view's check passed, and the abstracts are
equal:

.. code-block:: text

   check_handoff_sdc: PASS func ss: worst setup 15.431 / 15.431 ps, hold 14.512 / 14.512 ps (project / hand-off), 963 ports within 0.001 ps
   check_lef: PASS build/handoff/termite_rop.lef
   compare_lef: PASS 7813 statements and 965 pins equal

``make -f scripts/checks.mk own-checks-faults`` on r25's database and the
release 1.1 views passed every fault case in 143 s, the new one of
``tests/faults/lef_compare_fault.sh`` included.

``make handoff`` ran with ``-o`` on the ECO's database files, since the
fix of 7ecafe2 changes an input of the ECO stage and make would otherwise
have run the stage again.

Run r24
=======

Run r24 cloned tag ``v1.1`` (commit 42bafd6) beside the locked limits and
ran ``make signoff SIGNOFF_FLAGS=--record`` with an empty build folder at 8
threads. Its release 1.0 part took 3,300 s and repeated r20 exactly
(setup +1.6 ps, hold +2.8 ps, wire length 314,296.8 um):

.. code-block:: text

   SIGNOFF PASS termite_rop: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own-checks: 0 of 5 checks failed

It was stopped in the ECO's routing at 06:33, when the routing attempts
of r25 showed that the run could not end in the time left. It was
resumed at 07:00 with ``make signoff-eco SIGNOFF_FLAGS=--record`` and
stopped again at 07:09, when the scan chain file fault of 42bafd6 made a
clean clone of the fixed commit 7ecafe2 (run r26) the better use of the
machine.

Runs r26 and r27
================

Run r26 cloned commit 7ecafe2 beside the locked limits and started
``make signoff``. It reached release 1.0's detailed routing with its
global route figures equal to r20's (setup +10.8 ps, hold +10.3 ps) and
was stopped there, since the ECO's routing attempts would not have ended
before the session did.

Run r27 is the release run of release 1.1. It cloned tag ``v1.1``
(commit 7ecafe2) beside the locked limits, with an empty build folder,
and ran ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads. The whole
command took 7,789 s and ended with status 0. Its release 1.0 part
repeated r20 exactly (setup +1.6 ps, hold +2.8 ps, wire length
314,297 um) and ended after 48 minutes, sign-off and own checks included:

.. code-block:: text

   SIGNOFF PASS termite_rop: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own-checks: 0 of 5 checks failed

The ECO stage took 3,868 s, with the same two DRT-1231 stops as r25, each
caught and routed again:

.. code-block:: text

   eco: 709 nets changed (242 had wires), 25 more on 24 release cells they reach and 286 around those cells lose their wires
   eco: DRT-1231 on mover.drain_word\[214\]$_DFF_P_/SI, 4 nets of its cell lose their wires
   eco: 13 nets of the cells around it lose their wires
   eco: DRT-1231 on mover.drain_word\[127\]$_DFF_P_/SI, 2 nets of its cell lose their wires
   eco: 35 nets of the cells around it lose their wires
   eco: after round 0, setup +15.4 ps, hold +6.0 ps

The ECO's sign-off and the own checks on its database followed, with
the scan shift check reading the chain file as the stage wrote it:

.. code-block:: text

   PASS  goals        7 of 7 items passed
   SIGNOFF PASS termite_rop_1_1: 30 passed; not applicable: antenna, levels, faults, record
   check_scan_shift: PASS 8 chains, 8253 flops, each scan_out matches its scan_in after exactly the chain length (... chain 6 1178 flops, chain 7 203 flops) over 1578 cycles at 100 MHz
   own-checks: 0 of 5 checks failed

The ECO's netlist is byte for byte that of r25, its placement picture
is r25's (``r25_eco_cells.png``), and the ``--record`` wrote the same
``runs/signoff.csv`` as r25's, so every figure of r25 in the tables above
is also r27's: setup +15.4 ps at SS, hold +6.0 ps at FF, cells_added 467,
cells_removed 94, cells_moved 0 and nets_rerouted 1,537.
``r27_final.png`` is the routed layout of release 1.1, drawn by
``flow/scripts/finish.tcl`` from r27's final database.

After ``make signoff``, in the same clone, the following ran, the three
runs of the first row side by side:

==========================================================  ==============  ===========
Command                                                     Result          Wall time
==========================================================  ==============  ===========
``make handoff``                                            every check     1,134 s
                                                            passed, LEF
                                                            equal
``signoff run signoff/termite_rop.toml --release``          SIGNOFF PASS,   989 s
                                                            30 passed
``signoff run signoff/termite_rop_1_1.toml --release``      SIGNOFF PASS,   1,037 s
                                                            31 passed
``make -f scripts/checks.mk own-checks-faults`` on the      every fault     137 s
ECO's database                                              case caught
==========================================================  ==============  ===========

The ``--release`` runs had their own ``--out`` folders. The hand-off's
own lines read:

.. code-block:: text

   check_handoff_sdc: PASS func ss: worst setup 15.431 / 15.431 ps, hold 14.512 / 14.512 ps (project / hand-off), 963 ports within 0.001 ps
   check_handoff_sdc: PASS func ff: worst setup 172.199 / 172.199 ps, hold 5.982 / 5.982 ps (project / hand-off), 963 ports within 0.000 ps
   check_lef: PASS build/handoff/termite_rop.lef
   compare_lef: PASS 7813 statements and 965 pins equal
   lef_compare_fault: PASS the comparison failed on a moved pin

Run r29
=======

Run r29 cloned commit 7ecafe2 again for the released abstract that
release 1.2 is compared with, and ran ``make synth`` and ``make handoff``
at 8 threads (6,403 s) with an empty build folder. Release 1.0 ended at
+0.6 ps of setup and +2.7 ps of FF hold before the ECO, as in r18. The
ECO stopped once on DRT-1231, on ``mover.drain_word[1344]/SE`` rather than
the pins of r25 and r27, routed again and reached +14.2 ps of setup and
+5.8 ps of FF hold (r27: +15.4 and +6.0). Both abstracts were equal
(7,813 statements, 965 pins), and the release 1.1 abstract is now
``flow/handoff/released.lef``. No sign-off ran in r29.

Not Run or Not Met
==================

- The DRT-1231 stops fall on scan inputs of the mover's drain word next
  to new cells (the same two pins in r25 and r27, another in r29), and
  each costs a whole routing attempt (about 20 minutes of r27's 3,868 s
  ECO stage). The ECO's routing does not repeat exactly from run to run.
- The ECO's router keeps about 1,000 markers on clock nets with the
  tree's non-default rule, which sign-off's routing check does not count.
- Power, IR drop and the SRAM paths rest on the abstract SRAM views and
  are estimates.
