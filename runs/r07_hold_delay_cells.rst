.. ===========================================================================
.. r07_hold_delay_cells.rst    Clock tree on the flat netlist
.. ===========================================================================

======================================
Run r07: Clock Tree with Delay Cells
======================================

Run r06 showed that hold repair after the tree runs out of buffers on the
flat netlist (``RSZ-0060`` after 9,117 buffers for 7,827 endpoints). Nearly
all of those endpoints are scan inputs, each fed straight from the previous
flop of its chain. The platform's list of cells not to use bars the HB
delay cells through its ``*xp*`` pattern, so the repair had only buffers.
The stage setup now allows the HB delay cells.

Run r07 took run r05's placement through ``flow/scripts/cts.tcl`` with that
change (commit 220bb7f). The figures are given in the
following table.

======================================  ==================  ==================
Item                                    Before repair       After repair
======================================  ==================  ==================
Setup WNS / TNS at SS                   -108.7 / -6,854 ps  -20.6 / -82.1 ps
Hold WNS / TNS at FF                    -40.2 / -52,970 ps  +7.7 / 0 ps
Hold buffers and delay cells            -                   6,129
core_clk mean arrival, SS / FF          255.3 / 151.3 ps
cfg_clk mean arrival, SS / FF           259.3 / 153.4 ps
Cells                                   -                   49,104
SLVT share                              -                   0.3%
Highest datapath fan-out                -                   23
======================================  ==================  ==================

Hold is met at FF (+7.7 ps, short of the 15 ps repair margin), and setup is
20.6 ps short at SS on estimated wires after the tree.

Routing, ECO and Stream
=======================

The same database was then taken through ``route.tcl``, ``eco.tcl`` and
``finish.tcl`` (unchanged from commit 220bb7f to c97b816) with 8 threads,
and streamed with the platform's KLayout technology. Global routing left no
overflow (381,387 um of wire). Detailed routing took 66 minutes and
18.5 GB, from 14,192 violations after the first pass to none after the
eighth. The ECO resized 63 cells (59 of them Vt swaps), added 3 buffers for
slew and 27 for hold, and routed its 278 touched nets again in 45 minutes.
The figures are given in the following table.

==========================  ===============  ===============  ===============
Item                        Global route     Routed           After ECO
==========================  ===============  ===============  ===============
Setup WNS / TNS at SS (ps)  -34.9 / -6,191   -24.2 / -345     -21.1 / -336
Hold WNS at FF (ps)         +6.0             +3.2             +10.2
Router violations           -                0                0
Cells                       49,104           49,104           49,135
==========================  ===============  ===============  ===============

The ECO's repair reported +5.0 ps when it finished, but the extraction after
it read -21.1 ps. The repair had no parasitics for the nets that it changed
(``EST-0027``, wire load models), and every net of a resized cell was
routed again, the Vt swaps' too.

Sign-off
========

The whole ``signoff run`` (no ``--only``) ran on the routed database and
its GDS in both modes at SS, TT and FF, in 25 minutes. Its verdict was
SIGNOFF FAIL, because sixteen checks that passed still had rows in
``signoff/pending``. The checks that failed on the design are given in the
following table.

===========  ===============================================================
Check        Result
===========  ===============================================================
slack        setup -21.1 ps at SS in func mode, 23 of 16,513 endpoints,
             TNS -336 ps, worst ``destination.chroma_carry[60]`` to
             ``destination.colour[21]``
clocks       clock pin slew 105.5 ps at TT (limit 60), 33 of 7,987 pins,
             worst ``cfg_reset_sync.first_stage`` at the end of a long leaf
             wire
ir           VSS drop 4.24% (29.7 mV, limit 3%) at a clock buffer in the
             short leg; VDD 2.87% (estimate: SRAM power is assumed)
electrical   20 inputs reach logic with no buffer between pin and logic
record       no ``runs/signoff.csv`` yet
===========  ===============================================================

The worst setup path starts with ``clone11028``, an HB4xp67 hold delay cell
that the clock tree stage's setup repair used as a clone driver (162 ps of
its 891 ps). The delay cells are allowed for the whole repair since run
r07, not only for hold. Shift mode passes with 6.36 ns of setup slack.
That mode held ``scan_en`` at 1 by case analysis, so it did not time
``scan_en`` and did not bound the flow's ``scan_en`` multicycle
(``stage_setup.tcl``). Shift mode leaves ``scan_en`` free from commit
e9d3186 on (run r37).

The project's own checks on the routed database passed for scan shift,
reset, latency, fan-out and Vt mix. The drain link models failed:
``drain_ready`` needs 78.1 ps of hold at SS (76.1 at FF) after the clock
at the port, against at most -10 ps, because the models now carry the
block's clock insertion (243 ps mean arrival at SS).
