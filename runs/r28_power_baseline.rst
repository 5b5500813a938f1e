.. ===========================================================================
.. r28_power_baseline.rst    Power measurement of the folded RTL
.. ===========================================================================

======================================
Run r28: Power Baseline of Release 1.2
======================================

Run r28 built commit 2df3cc0, release 1.1's function folded into the
mainline, in a fresh clone with the release 1.0 flow unchanged (OpenROAD at
8 threads, 4,744 s for `make signoff`). It is the baseline against which
every change of release 1.2 is judged.

1. Sign-off
===========

The whole sign-off run gave SIGNOFF FAIL with 27 checks passed and three
failed. The failures are the thin margins of the release 1.0 flow, which
release 1.2 must widen (datasheet section 16), and not the fold:

- hold at FF, both modes: -1.2 ps on one endpoint, `fab_arready` to
  `mover.spare_valid`. The flow's ECO stage had claimed +9.6 ps after its
  one round.
- clock pin slew at TT: 103.6 ps on two pins of
  `pipeline.read.quad_colour`, against the limit of 60 ps.
- record: setup is +22.0 ps, outside the band of the recorded +1.6 ps.

Power, IR drop, DRC, LVS, equivalence, gate simulation, coverage and
mutants passed, and every own check passed (0 of 5 failed). Port register
skew of core_clk was 40.8 ps at SS, 31.0 ps at TT and 25.9 ps at FF (limit
46.9 ps), with a mean register clock arrival of 269.4 ps at SS and
164.3 ps at FF.

2. Power by Class
=================

The workload at TT gave 43.47 mW, of which 21.10 mW is the six SRAMs'
fixed assumption. The standard cells' 22.37 mW split as given in the
following table (`scripts/power/power_breakdown.py` on sign-off's
instance table, `runs/r28_power/classes.tsv`).

===============  ======  ========  =====
Class            Cells   mW        Share
===============  ======  ========  =====
Clock buffers    1,015   5.951     26.5%
Clock gates      53      0.032     0.1%
Gated flops      4,023   1.160     5.2%
Ungated flops    4,230   7.260     32.3%
Combinational    41,954  7.970     35.5%
===============  ======  ========  =====

Of the clock buffers, 1,006 are BUFx12f with 3.25 mW of internal power and
2.69 mW of switching power on their nets, so each leaf costs about 5.9 uW
whatever its load. An ungated flop whose data never change costs 1.34 uW
(mean of the 104 flops of such banks), which is its clock power alone.

3. Power by Unit
================

Each flop and gate belongs to the unit of its RTL path, a clock buffer to
the unit of most flops below it and a combinational cell to the unit of
most of its loads. The units are given in the following table in mW
(`runs/r28_power/units.tsv`).

=====================  ======  =======  =======  =============  =====
Unit                   Tree    Gated    Ungated  Combinational  Total
=====================  ======  =======  =======  =============  =====
Blend lanes            1.215   0.000    1.746    2.348          5.309
Tile mover             1.453   0.454    1.057    0.779          3.767
Forward converter      0.467   0.000    0.783    1.911          3.161
Destination converter  0.463   0.000    0.723    1.775          2.961
Read stage             0.450   0.000    0.764    0.241          1.455
Input stage            0.410   0.512    0.003    0.186          1.115
Tile control           0.456   0.000    0.528    0.024          1.009
Tile queue             0.383   0.000    0.419    0.004          0.806
Pipeline delays        0.111   0.000    0.481    0.065          0.656
Skid buffer            0.125   0.194    0.064    0.116          0.501
Tile buffer            0.012   0.000    0.000    0.385          0.498
Hazard tracker         0.162   0.000    0.281    0.025          0.467
Write stage            0.098   0.000    0.267    0.070          0.435
Configuration          0.147   0.000    0.137    0.006          0.289
=====================  ======  =======  =======  =============  =====

4. Load Duty of the Ungated Banks
=================================

`scripts/power/bank_duty.sh` ran the locked bench's workload on the RTL in
Verilator with a value trace and counted, for each register bank of the
synthesised netlist, the cycles in which it took a new value. Only the
cycles of the power window count (302 to 4,809 ns, 4,795 core cycles),
the window that sign-off's power check uses. The ungated banks of 16 flops
or more are summed by unit in the following table, with their flop-weighted
duty (`runs/r28_power/bank_duty.tsv` has each bank).

=====================  =====  ==========================================
Unit                   Flops  Duty
=====================  =====  ==========================================
Tile mover             569    0.115 (write data 0.25, addresses 0.03)
Blend lanes            420    0.673
Read stage             360    0.674
Destination converter  348    0.722
Tile queue             274    0.001
Tile control           272    0.001
Forward converter      268    0.830
Pipeline delays        252    0.767
Configuration          164    0.002
Write stage            120    0.829
Hazard tracker         95     0.478, stays ungated
=====================  =====  ==========================================

The tracker's stage valids were high in 3,584 of the 4,795 cycles (0.747),
a valid quad that reads the destination in 2,048 (0.427), and the hazard
stage's valid in 4,608 (0.961), since it stays high through stalls. The
pipeline registers change in more cycles than they hold a valid quad (0.83
against 0.75 in the forward converter), because bubbles carry values that
change, such as read data.

5. Estimate of the Candidates
=============================

The candidates are the pipeline stage registers, gated by the valid of
the quad they take, the destination path gated by the valid of a quad that
reads, and the low-duty banks of the queue, tile control, mover and
configuration. A gate saves the clock power of its flops and their share
of the unit's tree in the cycles in which its enable is low:

    saving = flops x (1.34 uW + unit tree power / unit flops) x (1 - enable duty)

`scripts/power/gating_estimate.py` applied this to each of the 42 gates of
commit 9a09b29, with each enable's duty taken from the gated RTL's trace
of the same workload (`runs/r28_power/gating_estimate.tsv`). The sums are
given in the following table.

==========================================  =====  ==========
Candidates                                  Flops  Saving, mW
==========================================  =====  ==========
Pipeline stages, gated by stage valid       1,959  1.24
Destination path, gated by a reading quad   411    0.62
Tile queue                                  307    0.78
Tile control, slot and identity fields      190    0.47
Mover addresses, write data, tile fields    556    0.82
Configuration                               110    0.11
Total                                       3,533  4.04
==========================================  =====  ==========

The candidates give about 4.0 mW of clock power, short of the 4.3 mW that
release 1.2 needs, so the breakdown was searched for more before any run of
the gated RTL. Two sources remain:

- The clock tree. Every one of its 1,006 BUFx12f cells, leaves included,
  costs 3.2 uW of internal power, 3.25 mW in all. Leaves sized to their
  clusters (BUFx4f to BUFx8) are planned (datasheet section 16), and half
  of that internal power would close the gap.
- Held data. The estimate counts no logic power, but a held stage no longer
  passes the changing values of bubbles (the 0.83 against 0.75 above), and
  the destination converter's 1.78 mW of logic runs only for quads that
  read (0.43 of the cycles against 0.72 before).

The mover's drain and load buffers were gated already (1.16 mW for 4,023
flops), so they are not candidates. The hazard tracker stays ungated.

6. Not Run or Not Met
=====================

The baseline does not sign off (section 1). The tree's sizing saving is an
estimate that no run has measured yet, and so is the logic power of held
data. The duty of a bank counts value changes, which is at most the duty
of its load enable.
