.. ===========================================================================
.. integration.rst    Chip integration notes for termite_rop
.. ===========================================================================

=============================
Termite-ROP Integration Notes
=============================

1. Design
=========

Termite-ROP is the render-target writer of one render backend. It is
delivered as one flat hard block, ``termite_rop``, on ASAP7, with six
``sram_1r1w_128x64`` macros inside. Its function is given in the
Termite-ROP Render-Target Writer Datasheet (the Datasheet below), and its
ports and registers in the Termite-ROP Interface Specification.

The outline is an L in a bounding box of 198.720 x 124.200 um. The
frame-buffer compression block sits in the notch at the northeast corner,
from (119.232, 62.100) um, which takes 40% of the width and half the
height. Nothing of Termite-ROP enters the notch, neither cell, wire nor
supply strap. The outline is frozen with the RTL.

The interfaces and the edges that carry their pins are given in the
following table.

====================  =========  ==========================================
Interface             Clock      Edge
====================  =========  ==========================================
Quad input            core_clk   west
AXI4-Lite slave       cfg_clk    west
Fabric read master    core_clk   south
Clocks, resets, scan  both       south
Drain link            core_clk   inner edges of the notch (south and west)
====================  =========  ==========================================

2. Clocks
=========

The block has two clock ports, given in the following table.

==========  =========  =========  ==========================================
Clock       Frequency  Period     Source
==========  =========  =========  ==========================================
core_clk    1,066 MHz  0.938 ns   memory fabric command clock
cfg_clk     533 MHz    1.876 ns   core_clk divided by 2 outside the block
==========  =========  =========  ==========================================

cfg_clk must be derived from core_clk by a divider outside the block, with
each rising edge aligned to a rising edge of core_clk. Either phase of the
divider is allowed. Each clock enters on its own port, and the block's
constraints create both clocks at those ports with their edges at time 0.
The paths between the two domains are timed as synchronous paths inside
the block, and the timing models contain none of them. The top level must
therefore deliver both clocks to the block's pins with their edges
aligned. Any offset between the two pins is not covered by the block's
sign-off.

The timing models count every arc from the clock pin, while the port
budgets of section 6 count from the mean arrival of the clock at the
block's registers. The top level must balance the block's core_clk pin to
the insertion that its timing model states, so that the block's registers
and those of its partners see each edge together. Each model states that
insertion in its library comment as the core_clk mean register arrival.
The clock tree path arcs of the models give the earliest and latest
register arrival instead, so a clock tree tool that reads them must be
given the stated mean. The models are written without the driving cell
that the constraints put on the clock ports, because the top level's own
clock driver takes its place. The insertion at SS and FF is given in
section 11.1.

Because the cfg_clk pin arrives with the core_clk pin, an AXI4-Lite master
balanced with the core_clk partners sees the difference between the two
clocks' mean register arrivals as an offset of its budget's reference.
Section 11.1 gives that difference and the slack that covers it.

In scan shift both clocks run at 100 MHz (section 7), and the 2:1 relation
does not apply.

3. Resets
=========

Both resets are active low and asynchronous at the ports. Each is
synchronised inside the block by three flops in its own domain, so the
reset wires need no timing at the top level beyond the setup arc that the
timing models give each reset port. That arc comes from the block's bound
of one clock period on the wire to the first synchroniser stage. The
resets are given in the following table.

===========  ========  =========================  ============================
Reset        Domain    Shortest pulse             Reset together with it
===========  ========  =========================  ============================
core_rst_n   core_clk  4 core_clk cycles, clock   fabric read partner,
                       running                    compression block's drain
                                                  receiver, quad source of
                                                  the render backend
cfg_rst_n    cfg_clk   4 cfg_clk cycles, clock    AXI4-Lite master
                       running
===========  ========  =========================  ============================

At power-up, core_rst_n is asserted before cfg_rst_n is released, and both
clocks run while either reset is asserted. After that the two resets need
no order, and either can be applied alone at any time. The partners in the
table must be reset with the domain they face, because AXI4 requires both
ends of a link to be reset together, and because quads pair with commands
by order from a core reset on. The cycles in which the ports are held off
during and after a reset are given in the Interface Specification, section
7.

After a core reset, software waits until CORE_RESET in STATUS reads 0
before it writes a tile command, because commands are refused while the
core domain is in reset. Tiles that were in the buffers are lost and must be
rendered again, and the quad source resumes with the first quad of the
first command written after the reset. After a cfg reset, software writes
the base addresses and the pitch again. Tiles already queued or in progress
are not affected. A TILE write cut by a cfg reset is either queued whole or
has no effect, and software cannot tell the two outcomes apart. After a cfg
reset that may have cut a TILE write, software therefore also resets the
core domain before it writes the next command.

4. Software Rules
=================

4.1 Opening Tiles
-----------------

Software writes LUMA_BASE, CHROMA_BASE and PITCH when they change, and then
TILE with all four byte strobes set. A command refused with SLVERR has no
effect and can be written again. The quads of each tile follow in command
order, and the last quad of each tile carries ``quad_last``, so the quad
source needs no handshake with software.

4.2 Reuse Window
----------------

A command for a tile that is still held in a tile buffer reuses that buffer
with no load. This holds when the command follows the tile's previous
command with at most one command for another tile between them (the
Datasheet, section 5.3). Software can reopen a tile inside this window at
any time, and the new session starts from the data of the previous one.

4.3 End of Pass
---------------

A tile that has left the buffers is loaded from memory again when it is
reopened. Software must not reopen it until the compression block has
written it back to memory. The block cannot see that write-back, so IDLE in
STATUS is not enough, because it shows only that the drain has ended. At the
end of a pass, software waits for the compression block's own report that
the pass is written back before it opens any tile of that pass again
outside the reuse window.

5. Drain Link Pin Order
=======================

The drain link sends each tile in the beat order of the Datasheet, section
9.3, and its beat formats are given in the Interface Specification, section
4. The drain pins follow the compression block's pin order, which the
flow reads from ``flow/drain_pin_order.txt``. The order is given in the
following table.

=============  ======  ==============  =========================================
Notch edge     Layer   Direction       Pins, in order
=============  ======  ==============  =========================================
south          M5      east to west    ``drain_data[0]`` to ``drain_data[255]``
west           M4      south to north  ``drain_valid``, ``drain_ready``,
                                       ``drain_last``, ``drain_tile_x``,
                                       ``drain_tile_y``, ``drain_luma_addr``,
                                       ``drain_chroma_addr``, ``drain_pitch``,
                                       each bus from bit 0
=============  ======  ==============  =========================================

The order runs as one line from the east end of the notch's south edge,
round the notch's inner corner and up its west edge. The compression block
must place its matching pins in the same order, so that the drain wires do
not cross.

6. Port Budgets
===============

Each interface has a share of its clock period outside the block. The
budgets count from the mean arrival of the interface's clock (core_clk or
cfg_clk) at the block's registers, and the partner's share counts from the
arrival at its own registers. Hold is checked with an outside delay of 0.
The budgets are given in the following table, where the inside share is
the period less the outside budget.

==================  ========  ========  ========  ========
Interface           Clock     Period    Outside   Inside
==================  ========  ========  ========  ========
Quad input          core_clk  938 ps    375 ps    563 ps
Drain link          core_clk  938 ps    330 ps    608 ps
Fabric read master  core_clk  938 ps    515 ps    423 ps
AXI4-Lite slave     cfg_clk   1,876 ps  940 ps    936 ps
==================  ========  ========  ========  ========

The scan ports have 30% of their clock's period outside the block in both
modes. Every output comes from a flop, and no input reaches an output
without passing a flop. The constraints model each input as driven by a
``BUFx4_ASAP7_75t_R`` cell and each output as loaded with 5 fF.

The timing models give the port timing at SS and FF for the functional
mode. Their arcs count from the clock pin, so a clock-to-output or hold
arc holds the insertion of section 2 and a setup arc has it taken off. The
drain link's models are judged against its budget from the mean register
arrival, as the Datasheet derives in section 13.9. Ports held at a
constant (``fab_arlen``, ``fab_arsize``, ``fab_arburst``, the low six bits
of ``fab_araddr``, bit 0 of ``axil_bresp`` and ``axil_rresp``) have no
arcs.

7. Scan
=======

The block has 8 scan chains, numbered from 0, and chain n runs from
``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 hold the core_clk flops and
chain 7 the cfg_clk flops. Every flop is on a chain, and no chain ends on
the first stage of a reset synchroniser. The chains are stitched by
placement, so their lengths are fixed at stitching. The chain description in
the hand-off (section 9) gives the flops of each chain in order. Section
11.5 gives the lengths of release 1.0, and section 12 those of release 1.1.
Every scan flop inverts from its scan input to its output, so a chain of odd
length returns ``scan_in`` inverted at ``scan_out``.

Shift runs both clocks at 100 MHz with ``scan_en`` high. ``scan_en`` is
also the test enable of every clock gate, so the gated clocks run during
shift. In functional mode ``scan_en`` must be held low. In shift, every
port has 30% of the 10 ns period outside the block. ``scan_en`` may change
between shift and capture cycles of the 100 MHz clocks: it is timed from
its port, with that budget, into every scan flop and clock gate, for setup
and hold.

8. Supplies and IR Drop
=======================

The block's grid has M1 and M2 rails, M5 and M6 stripes, M7 straps, and M8
and M9 straps that take power from the chip at feed points on M9. Signal
and clock routing stays on M1 to M7. Nothing of the top level may be routed
over the block below M9, and the chip grid meets the block's supplies on
its M9 straps, which the abstract LEF gives as the VDD and VSS pins.

The M9 straps run north to south in VSS and VDD pairs every 7.2 um, with
the first VSS strap centred at x = 6.16 um and the first VDD strap at
9.36 um. The M8 straps run east to west at the same pitch. The bump
lattice that the block is signed off with is given in the following table.

======================  ====================================================
Item                    Value
======================  ====================================================
Pitch                   43.2 um in x, 31.05 um in y
First bump              (7.76, 15.525) um, VSS
Nets                    VSS and VDD alternating from bump to bump in x and y
Pad                     16 um, joined to the M9 straps of its own net whose
                        centre lines it covers
Feed points             three on each such strap, 6 um apart along it
Bumps on the block      8 on each rail, the bumps over the notch landing on
                        the neighbour
======================  ====================================================

The chip must land its bumps on this lattice, aligned to the block's
origin, or repeat the drop analysis with its own. The feed points are
written from the floorplan into the sign-off configuration by
``scripts/power_sources.py``.

The block's static drop is judged from its feed points down to its cells,
at the workload's power with 3.5 mW assumed for each SRAM, against 3% of
the supply on each rail. That 3% is the block's share of the chip's limit
on each rail. The chip must add its own drop, from its supply through the
package, the bumps and the chip grid to the block's feed points, and keep
the sum within its limit. The chip's own share on each rail is therefore
its limit less 3%. The block's measured drop is given in section 11.6.

9. Hand-off Views
=================

``make handoff`` writes the views with the installed tools from one routed
database, the one in the flow's results folder that sign-off judges. The
views are given in the following table.

=============  ============================================================
View           Contents
=============  ============================================================
GDS            routed layout of ``termite_rop``
Abstract LEF   L outline, pins on their edges, obstructions, VDD and VSS
               pins on M9
Netlist        routed gate-level Verilog with the scan chains stitched and
               six ``sram_1r1w_128x64`` instances
SPEF           parasitics extracted from the routed block
SDC            stand-alone constraints, one file for each of func and shift
               at SS and FF
Scan chains    ``termite_rop_scan_chains.txt``, the ports, length and flops
               of each chain in shift order
Liberty        timing models of the functional mode at SS and FF
SRAM views     LEF, Liberty at SS, TT and FF and a behavioural model, all
               abstract
=============  ============================================================

The GDS, the netlist and the SPEF are the routed database's own outputs.
The netlist and the SPEF are linked and timed together by the SDC check
below. Sign-off's DRC and LVS judge the same GDS.

The abstract LEF is written by ``flow/scripts/abstract.tcl``. Its SIZE is
the bounding box, and the L is given by OVERLAP shapes and by obstructions
over the L on M1 to M8, with the notch clear on every layer. The top level
must therefore place the two blocks with overlapping bounding boxes. The
OVERLAP shapes come last, because a reader whose technology has no OVERLAP
layer (the ASAP7 technology LEF has none) drops them with ODB-0176, and
would drop any obstruction after them. ``scripts/check_lef.py`` then checks
the outline and its notch, the obstructions, that no shape enters the
notch, that every signal pin lies on its edge on M1 to M7, that the drain
pins follow the order of section 5, and that VDD and VSS are whole M9
straps across their leg of the L.

Each SDC is written by ``scripts/write_handoff_sdc.tcl``. It evaluates the
project's constraints for one mode and corner and writes every constraint
with its values, in the order and with the comments of the project's file.
A port delay that counts from the mean register arrival gets the arrival
of the register nearest that mean added in as a number, early for a
minimum delay and late for a maximum, as timed on the routed database at
that corner. Each corner therefore has its own file, and no file sources
another. The files keep the driving cell on the clock ports, so they
reproduce the block's sign-off timing of its netlist and SPEF, and are not
constraints for the top level. ``scripts/check_handoff_sdc.sh`` times
the netlist and SPEF with each hand-off SDC and with the project's
constraints side by side, and requires the worst setup and hold slack and
the setup and hold slack of every port to agree within 1 ps. It fails when
an input delay is changed in a hand-off SDC.

The timing models are written by ``scripts/drain_models.tcl``, one corner
to a session with only that corner's libraries loaded, from the routed
database and its SPEF, with the functional constraints less their
``set_driving_cell`` line. The same session measures the core_clk mean
register arrival and writes it into the model's comment.
``scripts/check_drain_models.sh`` judges the drain link's arcs against the
budget of section 6, moved by that insertion, and reads each model back
into OpenSTA, where any message fails. A failing check stops the hand-off.

The SRAM views are copied from the ones the block was placed, routed and
timed with. Each file states that it is an abstract and that its figures
are estimates (section 10).

10. Estimates
=============

The ASAP7 kit ships no two-port SRAM, so ``sram_1r1w_128x64`` exists only
as an abstract that the project generates (LEF, Liberty and a behavioural
model). Its size is scaled from the kit's single-port 128x64 abstract, and
its delays, capacitances, leakage and power are estimates. The GDS holds no
layout of the macro's interior, so the chip must merge the real macro's
layout, and DRC and LVS have not seen it.

The following figures rest on the abstract and are estimates:

* the outline and the utilisation, from the SRAM area
* the timing of every path into or out of an SRAM
* the core_clk insertion, because the SRAM clock pins hang on the core_clk
  register tree, and so every arc of the timing models
* power and the IR drop, with the assumed 3.5 mW for each SRAM

A real macro with the same pins must replace the abstract, and the block
must then be signed off again.

11. Figures of the Release 1.0 Run
==================================

The figures below come from run r18, ``make signoff`` and ``make handoff``
in a fresh clone of release 1.0 (tag ``v1.0``, commit d607615), on which
the whole sign-off run passed, and from the views that it wrote. They rest
on the SRAM abstract (section 10). Run r18 rebuilt the database of run r17
(commit 3bd738d) from the same sources. Placement and global routing
repeated r17's exactly, but detailed routing did not, so the timing
figures differ from r17's by a few ps (worst setup at SS +0.6 against
+1.6 ps, worst hold at SS +8.9 against +15.1 ps).

11.1 Clock Insertion
--------------------

The clock insertion of run r18 (release 1.0) is given in the following
table. The model's mean is measured without the driving cell on the clock
port, and sign-off's mean with it. The clock tree path arcs are the models'
rise arcs. Figures are in ps.

========  ======  ============  ===============  ==============
Clock     Corner  Mean, model   Clock tree path  Mean, sign-off
========  ======  ============  ===============  ==============
core_clk  SS      253.4         208.0 to 321.4   277.9
core_clk  FF      158.9         128.9 to 207.1   169.0
cfg_clk   SS      not measured  253.6 to 316.0   271.8
cfg_clk   FF      not measured  149.6 to 193.8   160.3
========  ======  ============  ===============  ==============

With sign-off's means, cfg_clk reaches its registers 6.1 ps before
core_clk at SS and 8.7 ps before it at FF. The AXI4-Lite ports keep
331.4 ps of setup slack at SS and 17.1 ps of hold slack at FF against
their budget.

11.2 Hand-off SDCs
------------------

The slack that the hand-off SDC check of run r18 (release 1.0) measured
is given in the following table. The project's constraints gave the same
worst slack, and all 963 ports agreed within 0.001 ps.

======  ======  ==============  ============
Mode    Corner  Setup (ps)      Hold (ps)
======  ======  ==============  ============
func    SS      0.612           8.900
func    FF      173.049         2.662
shift   SS      6,395.359       18.484
shift   FF      6,678.614       5.687
======  ======  ==============  ============

11.3 Abstract LEF
-----------------

The results of the LEF check of run r18 (release 1.0) are given in the
following table. The check passed.

=====================  =====================================================
Item                   Result
=====================  =====================================================
Outline                OVERLAP is the L, 198.720 x 124.200 um, notch from
                       (119.232, 62.100) um
Obstructions           M1 to M8 over the L only, the notch clear
Signal pins            963, each on its edge
Drain pins             353, in the order of section 5
Supply pins            VDD and VSS, each 27 M9 straps
=====================  =====================================================

11.4 Timing Models
------------------

The drain link's arcs in the timing models of run r18 (release 1.0),
counted from the mean register arrival, are given in ps in the following
table. Both models passed and read back into OpenSTA with no message.

==========================  ===============  ===============  ============
Arc                         SS               FF               Limit
==========================  ===============  ===============  ============
Clock-to-output, drain_*    110.9 to 230.5   53.2 to 119.3    10 to 580
``drain_ready`` setup       440.0            214.5            at most 580
``drain_ready`` hold        -150.0           -73.9            at most -10
==========================  ===============  ===============  ============

11.5 Scan Chains
----------------

The chains of run r18 (release 1.0) are given in the following table.
The shift simulation of the routed netlist at 100 MHz passed on every
chain. These lengths are those of release 1.0 only, and section 12 gives
the lengths of release 1.1.

=====  ========  =====  ====================
Chain  Clock     Flops  ``scan_out``
=====  ========  =====  ====================
0      core_clk  1,145  ``scan_in`` inverted
1      core_clk  1,145  ``scan_in`` inverted
2      core_clk  1,146  ``scan_in``
3      core_clk  1,145  ``scan_in`` inverted
4      core_clk  1,146  ``scan_in``
5      core_clk  1,145  ``scan_in`` inverted
6      core_clk  1,146  ``scan_in``
7      cfg_clk   186    ``scan_in``
=====  ========  =====  ====================

11.6 IR Drop
------------

The static drop of run r18 (release 1.0), from the 42 VDD and 48 VSS
feed points of section 8 at the workload's power at TT, is given in the
following table. Each rail uses less than half of the block's share.

=====  ==================  ========
Rail   Drop                Limit
=====  ==================  ========
VDD    1.34% (9.37 mV)     3%
VSS    1.30% (9.09 mV)     3%
=====  ==================  ========

12. Release 1.1
===============

Release 1.1 adds the read-only ERROR_TILE register at offset 0x08, which
names the first tile whose load received an error since FABRIC_ERROR was
last clear (the Interface Specification, section 5.3). ID reads
32'h5452_0101 in release 1.1 and 32'h5452_0100 in release 1.0, so software
can tell the releases apart.

The change is made as an ECO on the routed database of release 1.0, and
nothing changes at the pins. The ports, the pin shapes and their order, the
outline and the abstract LEF are those of release 1.0, and the hand-off
checks that the two abstracts are equal. A top level built for release 1.0
therefore takes release 1.1 with no change to its floorplan or routing, and
is timed again with the new models. The GDS, netlist, SPEF, SDCs and timing
models are written again from the ECO's database, and the top level takes
all of them from the release 1.1 hand-off.

The new flops join the scan chains of their own domain, so the chain
lengths differ from those of section 11.5. The chain description in the
hand-off of each release gives that release's chains.

The figures of release 1.1, from its release run r27, are given in the
following table. Run r27 rebuilt release 1.0 and applied the ECO in a
clean clone of the release commit 7ecafe2; its ECO gave the same netlist
and sign-off figures as run r25, the ECO of commit 42bafd6 on the routed
database of run r20. The figures of release 1.0 are given in section 11. Power, IR
drop and the SRAM paths rest on the abstract SRAM views and are estimates.

==============================  ==========================================
Item                            Release 1.1 (r27)
==============================  ==========================================
Worst setup slack at SS         +15.4 ps (func), +6.42 ns (shift)
Worst hold slack at FF          +6.0 ps
Cells added                     467 (409 gates, 49 flops, 9 delay cells)
Cells removed                   94
Release cells swapped to LVT    4, in place
Nets rerouted                   1,537
Chain lengths, chains 0 to 7    1,145, 1,145, 1,146, 1,145, 1,146, 1,145,
                                1,178, 203
Power, workload at TT           43.3 mW (estimate)
==============================  ==========================================

13. Release 1.2
===============

Release 1.2 is a new implementation of release 1.1's function with lower
power. Nothing changes at the pins or in the register map: the ports, pin
shapes, pin order, outline and abstract LEF are those of release 1.1, which
the hand-off compares with the released abstract, and every register,
reset value, rate and latency is as before. ID still reads
32'h5452_0101, because it names the programming model. A top level built
for release 1.1 therefore takes release 1.2 with no change to its
floorplan or routing, and is timed again with the new timing models.

Inside the block, most register banks are clocked through clock gates
that open only when the bank takes new data, and the clock tree's leaves
are sized to their loads. This moves the block's clock insertion delay,
which the port budgets count from, so the top level balances its clock to
the new mean insertion delay that the release's hand-off gives. There are
eight scan chains and shift mode is as before, with every clock gate open
while ``scan_en`` is high. The chains are stitched again by placement, so
the chain description of the hand-off gives their new order.
