.. ===========================================================================
.. r14_write_word.rst    Runs r14 to r16: setup at its causes
.. ===========================================================================

=====================================
Runs r14 to r16: Setup at Its Causes
=====================================

Run r13 routed at -47.6 ps at SS. Its worst paths ran from
``mover.load_written[s][2]`` through three BUFx2 of 24 to 31 loads into an
SRAM's write data, ending at 286 ps of slew. That count bit selects between
the two 256-bit beat buffers of a port, and the low bits pick the 64-bit
word, so one bit drove a 512-to-64 select for each SRAM port. The tree
stage's repair also worked on placement estimates, which read 27 ps better
than the global route and 43 ps better than the routed database. Runs r14
to r16 took these in turn and were judged at global route.

Run r14: Registered Write Word and Repair at Global Route
==========================================================

The mover now registers the selected word, its address, enable and buffer
on the way to the SRAM (RTL change, commit d5a72ab). The write lands one
cycle later, never after the cycle in which the load completes, so the
buffer still belongs to the mover then. Global routing became its own stage
(``grt.tcl``), which repairs design and timing on the global route's
parasitics with 15 ps of setup and 10 ps of hold margin and routes the
changes incrementally. The SRAM grid's halo is zero below and above each
macro, so the core M5 straps now reach the macro's edge (they ended at
y = 16.76 um under ``buffer.buffer[1].luma_even``; they now end at 19.02 um
for VSS and 19.37 um for VDD, past the top row at 17.28 um).

The load path was gone from the report. The worst paths were now
``fab_rvalid`` into the load buffers' clock gates::

    5_1_grt_before_repair: setup at ss: worst slack -47.3 ps, total negative slack -5448.0 ps
    5_1_grt: setup at ss: worst slack -19.4 ps, total negative slack -64.7 ps
      199.2 ^ mover.load_store[2].half[1].gate.gate/GCLK (ICGx1_ASAP7_75t_L)
      515.0  852.8 ^ input external delay
       -19.4   slack (VIOLATED)

A gate for 256 flops had a gated tree four buffers deep, so the tree
builder clocked it 118 ps after the edge, 220 ps ahead of the mean register
arrival from which the fabric budget counts. A first attempt to swap the
gates to LVT inside the global route stage stopped with ``EST-0104``
(inconsistent parasitics) on the global route's estimate, so the swap
moved to the tree stage, for every gate within 40 ps of setup on its
estimates.

r14 routed at -8.5 ps (TNS -24.3 ps, hold +6.8 ps, no violation), against
r13's -47.6 ps. Its ECO stopped with ``DRT-1231`` on
``pipeline.destination.chroma_sum[56]``'s D pin, a cell the ECO did not
touch, and the Makefile's second attempt routed every net again: its first
round read -7.3 ps, so routing every net again took back most of what the
repair gained. The run was stopped in the second round, since r16 had
replaced its RTL.

Runs r15 and r16: Clock Gates in Quarters, fab_rvalid Last
===========================================================

r15 clocked each beat buffer in four quarters of 64 flops. The gate then
sat 63 ps later in the tree, but the enable now drove 24 gates and
synthesis had put ``fab_rvalid`` first in a three-gate cone (NAND2, OR3,
NOR2, with two buffers). r16 took the slot select from registers alone and
met ``fab_rvalid`` in one instantiated AND2 ahead of the gates. Both ran to
global route at 4 threads.

=====  ==============  ==========  =========  ===================  =============
Run    Change          Placement   Tree       Global route before  After repair
                       WNS (ps)    WNS (ps)   repair (ps)          (ps)
=====  ==============  ==========  =========  ===================  =============
r13    (reference)     -50.8       -4.6       -32.0                no repair
r14    write word      -57.8       -2.0       -47.3                -19.4
r15    quarter gates   -112.4      -2.0       -40.1                -7.8
r16    AND2 last       -104.7      +0.3       -35.7                +10.8
=====  ==============  ==========  =========  ===================  =============

Hold at FF after the repair was +10.1 ps in r14 and r15 and +10.3 ps in
r16, with no overflow in any of them. Placement's setup is read before any
setup repair, on ideal clocks; the tree stage repairs it. Run r17 repeated
r16 from a clean checkout at 8 threads and gave the same placement, tree and
global route figures to the last digit.

Not checked here: r14's drop analysis, since its run was stopped before the
final stage, and the drain models of r14 to r16.
