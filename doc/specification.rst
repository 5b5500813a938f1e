.. ===========================================================================
.. specification.rst    Termite-ROP block specification
.. ===========================================================================

==========================================
Termite-ROP Render-Target Writer Datasheet
==========================================

1. Design
=========

Termite-ROP is the render-target writer of one render backend of a mobile
GPU. It takes 2x2 quads of RGBA pixels, blends them source-over onto a
destination held in a two-tile buffer, converts the result to BT.709
limited-range Y'CbCr, and keeps it as P010 semi-planar 32x32 tiles. A tile
mover loads each destination tile over a 256-bit AXI4 read port before it is
rendered, and drains it to the frame-buffer compression block over a 256-bit
valid/ready link afterwards. Software opens tiles by writing tile commands
over AXI4-Lite.

The block is hardened flat on ASAP7 as one level, ``termite_rop``. This
datasheet describes the function of release 1.1, which adds the ERROR_TILE
register to release 1.0 and was built as an ECO on the routed database of
release 1.0 (section 15), and release 1.2, a new implementation of that
function with lower power (section 16).

The main figures are given in the following table.

========================  =================================================
Item                      Value
========================  =================================================
core_clk                  1,066 MHz, period 0.938 ns
cfg_clk                   533 MHz, core_clk divided by 2, edges aligned
Opaque quad rate          1 quad per cycle (opaque, fully covered) at
                          LANES = 4, LANES/4 of that with fewer lanes
Merged quad rate          1 quad per 2 cycles at LANES = 4 and 4 quads
                          per 9 cycles at LANES = 2 and 3, site reuse no
                          sooner than 4 quads
Latency                   11 cycles from acceptance to the tile-buffer write
                          at LANES = 4, 12 with fewer lanes
Pixel lanes               ``LANES`` parameter, 2 to 4, default 4
Tile buffer               six ``sram_1r1w_128x64`` macros, 6 KiB
Tolerated fabric latency  100 cycles from read address to first data beat
========================  =================================================

2. Clocks and Resets
====================

The two clocks are given in the following table.

==========  =========  ===================================================
Clock       Period     Use
==========  =========  ===================================================
core_clk    0.938 ns   pixel pipeline, tile buffer, tile queue, tile mover
cfg_clk     1.876 ns   AXI4-Lite slave and configuration registers
==========  =========  ===================================================

cfg_clk is derived 2:1 from core_clk outside the block, with its rising
edges aligned to every second core_clk rising edge. Both clocks enter on
their own ports. Paths between the domains are timed as synchronous paths.
Events from the core domain to the cfg domain cross as toggles or as levels
held for at least one cfg_clk cycle. Events from the cfg domain to the core
domain are edge-detected in the core domain. No crossing relies on a
multicycle path.

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the
ports. Each must be held low for at least 4 cycles of its own clock, with
that clock running. Section 11 gives the reset behaviour of each domain,
and the Termite-ROP Interface Specification, section 7, the cycles seen at
the ports.

3. Ports
========

The ports are specified in the Termite-ROP Interface Specification, section 2.

4. Frame and Tile Addressing
============================

A frame is P010 semi-planar: a luma plane and an interleaved CbCr plane,
each sample in a 16-bit little-endian container with the value in bits 15:6.
Both planes share one pitch in bytes, which is a multiple of 64. Base
addresses are multiples of 64. A tile is 32x32 pixels, so a tile row is 64
bytes in either plane: 32 luma samples, or 16 chroma sites of Cb then Cr.

For the tile at column tx and row ty, the byte addresses of luma row r
(0 to 31) and of chroma row c (0 to 15) are given by::

    luma_row_addr   = luma_base   + (32 ty + r) pitch + 64 tx
    chroma_row_addr = chroma_base + (16 ty + c) pitch + 64 tx

All address arithmetic is modulo 2^40.

5. Tile Commands and the Tile Queue
===================================

5.1 Commands
------------

Software opens a tile by writing its column and row to the TILE register.
The command captures the LUMA_BASE, CHROMA_BASE and PITCH registers at the
moment it is written, so a later register write or a cfg reset affects only
later commands. The tile's identity is the pair of its first luma and chroma
row addresses together with the pitch. Two commands name the same tile only
when all three are equal.

The cfg domain passes each command to the core domain, which decides whether
the tile queue can take it. The write response is OKAY when the command was
queued, and SLVERR when the queue was full or the core domain was in reset.
A refused command has no effect. The queue holds two commands and its
occupancy is readable in STATUS. Commands leave the queue in order, one at a
time, when tile control has a free session slot. Tile control holds the
commands of the current and the next session, so up to four commands can be
outstanding, and QUEUE_COUNT counts only those still in the queue.

5.2 Tile Sessions
-----------------

Every accepted command opens exactly one tile session, and every session is
closed by exactly one quad with ``quad_last`` set. Quads belong to sessions
in order: after the quad that closes a session, the next quad belongs to the
next command. A quad that arrives while its session's buffer is not yet
ready waits at the input. Each session ends with one drain of its tile.

5.3 Buffer Assignment and Reuse
-------------------------------

Each of the two tile buffers holds the last tile assigned to it, with its
identity, from its assignment until the buffer is assigned another tile.
This holds after the tile has drained.

When a command reaches the head of the queue it is resolved as follows.

* If its tile is the tile held by either buffer, it reuses that buffer with
  no load, because the buffer holds the newest data of the tile. The command
  waits until the previous session of that buffer has drained, so its
  session starts from the drained data.
* Otherwise it is assigned the buffer other than the one that the previous
  command used, and the tile is loaded from memory. The buffer takes the new
  identity at that moment, so the tile it held is no longer reused. The load
  starts when the buffer's previous session is closed (its ``quad_last`` has
  issued). Its read requests go out at once, and each word is written only
  after the drain of the previous session has read that word, or once that
  drain is over. The mover judges this from the drain's progress at each
  word, because the drain can end before the load starts.

The mover runs one load and one drain at a time. Drains run in the order in
which their sessions closed.

A tile is therefore reused, with no dependence on drain timing, when its
command follows the tile's previous command with at most one command for
another tile between them. A tile that has left the buffers is loaded from
memory again, and software must not reopen it before the compression block
has written it back to memory. The block cannot see that write-back, so its
own idle status is not enough. The Termite-ROP Integration Notes state the
rule.

5.4 Buffer States
-----------------

The states of a tile buffer are given in the following table. The pipeline
owns the read and write ports of a buffer in RENDERING and FLUSHING, and
the mover owns them in LOADING and DRAINING. Ownership changes only at these
state changes.

==========  ==============================================================
State       Meaning
==========  ==============================================================
EMPTY       no tile since reset
LOADING     assigned, words arriving from the fabric
RESIDENT    loaded or reused, waiting for its session to start
RENDERING   session open, quads issuing to this buffer
FLUSHING    ``quad_last`` issued, writes still in the pipeline
DRAINING    beats leaving on the drain link
HELD        drained, tile and identity kept for reuse
==========  ==============================================================

A buffer in DRAINING with a load queued behind it passes from DRAINING to
LOADING word by word. The tile switch is seamless: the first quad of the
next session issues in the cycle after the closing quad when the next
buffer is RESIDENT.

6. Memory Organisation
======================

A tile holds 1,024 luma samples and 256 chroma sites. Luma SRAM words hold
four pixels of one row, and chroma words hold two sites as Cb, Cr pairs.
Lane k of a word is bits 16k+15 to 16k. The mapping for tile buffer t is
given in the following table.

==============  =================  ========================  ================
SRAM            Contents           Word address              Lane
==============  =================  ========================  ================
luma_even[t]    rows 0, 2, ... 30  (row/2) 8 + column/4      column mod 4
luma_odd[t]     rows 1, 3, ... 31  (row/2) 8 + column/4      column mod 4
chroma[t]       sites (sx, sy)     sy 8 + sx/2               Cb: 2 (sx mod 2),
                                                             Cr: 2 (sx mod 2)+1
==============  =================  ========================  ================

A quad at (qx, qy) touches word 8 qy + qx/2 in all three SRAMs of its tile:
lanes 2 (qx mod 2) and 2 (qx mod 2) + 1 of each luma SRAM, and the same two
lanes (Cb and Cr of site (qx, qy)) of the chroma SRAM.

A 256-bit fabric or drain beat holds four consecutive SRAM words, word w of
the beat in bits 64w+63 to 64w. Beat 0 of a row holds words 0 to 3 of that
row and beat 1 words 4 to 7. The bits 5:0 of each lane are stored as loaded.
A lane that a quad writes gets its value in bits 15:6 and zeros in 5:0.

The macro ``sram_1r1w_128x64`` has 128 words of 64 bits, a write port
(``clk0``, ``csb0``, ``addr0``, ``din0``, ``wmask0``) and a read port
(``clk1``, ``csb1``, ``addr1``, ``dout1``), both on core_clk, with one mask
bit per 16-bit lane. Chip selects are active low. Address and data are
captured on the rising edge, and read data are valid in the following cycle.
A read of the word written on the same edge returns the old data.

The read port of an SRAM is enabled (``csb1`` low) only for the two reads
given in the following table. It is disabled in every other cycle, which
includes reset, loads, a buffer that is EMPTY, RESIDENT, FLUSHING or HELD,
opaque quads, and a merged quad that waits in cycle 1 for its session to
open.

===========  =====================  ====================  =====================
Read         Buffer and owner       SRAMs and word        Cycles
===========  =====================  ====================  =====================
Destination  the open session's     all three, word       every cycle in which
             buffer in RENDERING,   8 qy + qx/2 of the    a merged quad of the
             pipeline               quad in cycle 1       open session is in
                                                          cycle 1
Drain        the buffer in          each SRAM on its own  one read of each
             DRAINING, mover                              word, 0 to 127 in
                                                          order
===========  =====================  ====================  =====================

A merged quad repeats its destination read in every cycle that it waits in
cycle 1, for the hazard of section 7.3 or, with fewer lanes, for its beats
(section 7.4). The three drain reads advance independently. A read of word
4j starts a beat slot of the SRAM's drain buffer and waits until the slot's
previous beat has moved to the drain output register, and the reads of words
4j+1 to 4j+3 follow in the next cycles.

7. Pixel Pipeline
=================

7.1 Cycle Table
---------------

The pipeline is in order, and every quad takes the same stages whether or
not it reads the destination, so writes to the tile buffer stay in
acceptance order. The stages at LANES = 4 are given in the following table.
Cycle 0 is the cycle in which the quad sits in the input register after
acceptance.

=====  =====================  ================================================
Cycle  Unit                   Work
=====  =====================  ================================================
0      input                  registered quad, coverage, opaque test, session
1      hazard tracker         site compare, stall or issue, read address to
                              the SRAMs (captured at the end of the cycle)
2      tile buffer            SRAM access, tile select, forwarding, read data
                              registered
3-4    destination converter  Y'CbCr to RGB, round and clamp to 10 bits
5-6    blend lanes            source-over, rounded half up
7-9    forward converter      Y per pixel, Cb and Cr summed over the quad,
                              round, clamp to video range
10     tile buffer            write with mask (captured at the end)
=====  =====================  ================================================

At LANES = 4 a quad is written 11 cycles after its acceptance, against a
limit of 14. The read data register (end of cycle 2) and the write (end of
cycle 10) are 8 cycles apart. With fewer lanes the write is one cycle later
(section 7.3). Stages that timing calls for are added only before cycle 1,
so that the hazard window does not grow.

7.2 Coverage and Opaque Quads
-----------------------------

A pixel is covered when its mask bit is set and its alpha is not 0. A quad
is opaque when all four alphas are 1023 and all four mask bits are set. It
then needs no destination, and its result is its source colour. Every other
quad is merged and reads the destination. Only covered pixels are written
to luma. A quad with no covered pixel issues and writes nothing.

7.3 Hazard Tracker
------------------

At LANES = 4 the tracker keeps the buffer, site and write lanes of each
quad in cycles 2 to 10. In cycle 1 a merged quad is compared with the quads
in cycles 2 to 8, and waits in cycle 1 while any of them writes its site.
An opaque quad never waits, because its write cannot overtake an earlier
one.

A merged quad that issues while an earlier quad to its site is in cycle 9
or 10 reads the old word, so the data are forwarded lane by lane into its
read data register: from the write stage (spacing 8) and from a copy of the
write stage held one more cycle (spacing 9), the write stage taking
priority. The spacing of two merged quads to one site is therefore 8 cycles
at the least. Merged quads to other sites issue one per cycle, so a stream
in which a site recurs no sooner than four quads later runs at one merged
quad per two cycles.

With LANES below 4 the write is at the end of cycle 11, so a merged quad
waits while an earlier quad to its site is less than 9 cycles ahead, is
forwarded from quads 9 and 10 cycles ahead, and is written 12 cycles after
acceptance. Merged quads to one site then issue at least 9 cycles apart,
and a stream in which a site recurs every four quads runs at 4 quads in 9
cycles at LANES = 2 and 3, within the issue rate of section 7.4.

``quad_ready`` comes from a flop, so the input has a two-entry skid buffer
that takes the quad in flight when a stall begins.

7.4 Fewer Lanes
---------------

With LANES below 4, the per-pixel units of cycles 3 to 9 sit between a
quad-to-lane and a lane-to-quad gearbox. The lanes take the pixels of
successive quads in order with no gap, so every quad spans two beats and
the quads issue at LANES/4 of one a cycle: every second cycle at LANES = 2,
and 3 quads in every 4 cycles at LANES = 3. At LANES = 3 a beat can carry
the last pixels of one quad and the first pixels of the next. Each lane
then takes the destination chroma and merge select of its own quad, and
the chroma sums are split at the lanes that end a quad. A quad issues only
when its first beat has a free lane.

8. Arithmetic
=============

8.1 Constants
-------------

The matrices are the BT.709 limited-range matrices for 10-bit samples, held
to 12 fractional bits. Each constant is the nearest integer to 4096 times
the exact value. In each chroma row of the forward matrix, the constant with
the largest rounding error is then moved by one so that the row sums to 0.

The forward matrix (RGB to Y'CbCr) is given in the following table, with
12 fractional bits.

=====  =====  =====  =====
Row    R      G      B
=====  =====  =====  =====
Y      746    2509   253
Cb     -411   -1383  1794
Cr     1794   -1629  -165
=====  =====  =====  =====

The inverse matrix (Y'CbCr to RGB) is given in the following table, with
12 fractional bits.

=====  ======  ======  ======
Row    Y-64    Cb-512  Cr-512
=====  ======  ======  ======
R      4783    0       7365
G      4783    -876    -2189
B      4783    8678    0
=====  ======  ======  ======

8.2 Destination Conversion
--------------------------

For each pixel with stored luma Y (bits 15:6) and the site's Cb and Cr::

    R = clamp(0, 1023, (4783 (Y-64) + 7365 (Cr-512) + 2048) >> 12)
    G = clamp(0, 1023, (4783 (Y-64) - 876 (Cb-512) - 2189 (Cr-512) + 2048) >> 12)
    B = clamp(0, 1023, (4783 (Y-64) + 8678 (Cb-512) + 2048) >> 12)

where >> is an arithmetic shift (floor division).

8.3 Blend
---------

Each covered pixel of a merged quad blends source s over destination d in
each of R, G and B, with a' = a + (a >> 9)::

    out = (1024 d + a' (s - d) + 512) >> 10

The numerator is never negative and out lies in 0 to 1023. An opaque quad
writes its source unchanged, which the same formula gives for a = 1023.

8.4 Forward Conversion
----------------------

For each covered pixel::

    Y = clamp(64, 940, 64 + ((746 R + 2509 G + 253 B + 2048) >> 12))

Cb and Cr are computed once per quad that has a covered pixel. Covered
pixels contribute their blended colour and uncovered pixels contribute the
stored Cb and Cr of the site, scaled into the same fixed-point sum::

    Scb = sum over covered p of (-411 R_p - 1383 G_p + 1794 B_p)
          + (number uncovered) 4096 (Cb_stored - 512)
    Cb  = clamp(64, 960, 512 + ((Scb + 8192) >> 14))

and likewise for Cr with (1794, -1629, -165) and Cr_stored. For an opaque
quad no pixel is uncovered. The stored chroma of a site therefore never
passes through RGB for a pixel that the quad does not touch, so a site
outside the RGB gamut is kept where the quad leaves it uncovered.

9. Tile Mover
=============

9.1 Loads
---------

A tile is fetched as 48 requests of two beats (96 beats, 64 luma and 32
chroma), in the order luma row 2k, luma row 2k+1, chroma row k, for k = 0
to 15. Requests go out as soon as the tile's buffer is assigned, as fast as
``fab_arready`` allows. Each SRAM has a two-beat load buffer, refilled word
by word. ``fab_rready`` is low while no load is active, and during a load it
is high when the buffer of the next returning beat has room. Each word is
registered on its way to the SRAM, so it is written one cycle after it
leaves the load buffer, and never later than the cycle in which the load
completes. The three SRAMs are written together, so a tile loads in about
134 cycles plus the fabric latency.

9.2 Fabric Errors
-----------------

A beat with a response other than OKAY is written as received, and the tile
completes as usual. Each such tile sets the sticky FABRIC_ERROR bit in
STATUS when its load completes. From release 1.1 on, the ERROR_TILE
register names the first such tile since FABRIC_ERROR was last clear and
shows whether a later load erred (the Termite-ROP Interface
Specification, section 5.3).

The mover's own tile fields belong to the tile being drained, and the next
load can start in the cycle after a load completes. The column and row of
each tile are therefore captured at the start of its load, from tile
control's session slot for the buffer being loaded. At the edge at which a
load with an erroneous beat completes, they are copied into a 16-bit error
register, and ``fabric_error_toggle`` changes. The error register then holds
until the next erroneous load completes, which is at least one whole load
(128 core_clk cycles, section 13.4) later. The capture and the error
register are cleared by a core reset, so they never hold an unknown value.
Section 11.1 gives how the fields reach the cfg domain.

9.3 Drains
----------

A closed tile is drained once its writes have left the pipeline. The drain
reads each SRAM word by word into a two-beat drain buffer per SRAM and sends
the beats in the order luma row 2k (beats 0, 1), luma row 2k+1 (beats 0, 1),
chroma row k (beats 0, 1), for k = 0 to 15. ``drain_last`` marks beat 95.
This order is the neighbour's pin and protocol order.

9.4 Tolerated Fabric Latency
----------------------------

A tile takes 256 cycles to render at the opaque rate. In that time the mover
flushes the closed tile (11 cycles), drains it and loads the next one word
by word (about 134 cycles), and waits for the fabric. The opaque rate
therefore holds across tile switches for a fabric latency of up to 100
cycles from a read request to its first beat, with the fabric returning
one beat per cycle.

10. Register Map
================

The register map is specified in the Termite-ROP Interface Specification, section 5.
ID identifies the release, and its value in each release is given in
section 15.

11. Resets
==========

Each reset is synchronised in its own domain by three flops, and acts
synchronously, because the ASAP7 scan flops have no asynchronous reset. The
first flop drives only the second. The second clears the flops behind the
domain's handshake outputs (``quad_ready``, ``fab_arvalid``, ``fab_rready``,
``drain_valid`` in the core domain, ``axil_awready``, ``axil_wready``,
``axil_bvalid``, ``axil_arready``, ``axil_rvalid`` in the cfg domain). The
third resets the rest of the domain. The handshake outputs are therefore low
in the first cycle of internal reset, and no port accepts a transfer while
the logic behind it is in reset. On release, the outputs and the logic leave
reset on the same edge.

A core reset clears the pipeline, the hazard tracker, the skid buffer, the
tile queue, both buffers' states and the mover, and leaves the configuration
registers, FABRIC_ERROR and ERROR_TILE. Both buffers are EMPTY after it, so
no later command reuses data from before the reset, and the pass restarts. A
tile command written while the core domain is in reset is refused with
SLVERR. A cfg reset clears the AXI4-Lite slave, the configuration registers,
FABRIC_ERROR and ERROR_TILE, and creates no tile command or other event in
the core domain. Queued, loading and rendering tiles keep their captured
addresses. Both ends of every toggle pair between the domains are cleared by
either reset, and each domain's reset reaches the other as a level.

The fabric and drain partners are reset with the core domain, as AXI4
requires of both ends of a link.

11.1 Signals Between the Domains
--------------------------------

The signals that pass between the domains are given in the following
table. Every one leaves a flop, and each path is timed as a synchronous
path of at most one core_clk period.

====================  ======  ======  ======  ==========================================
Signal                From    To      Kind    Use
====================  ======  ======  ======  ==========================================
command_request       cfg     core    toggle  a TILE write waits for the core's decision
command fields        cfg     core    data    held stable while the request is open
cfg_logic_reset       cfg     core    level   the core ignores requests and clears its
                                              end of each toggle pair
command_acknowledge   core    cfg     toggle  the decision is made
command_accepted      core    cfg     level   OKAY or SLVERR, valid with the acknowledge
core_logic_reset      core    cfg     level   TILE writes get SLVERR, CORE_RESET in STATUS,
                                              error events are ignored
queue_count           core    cfg     level   QUEUE_COUNT in STATUS
core_idle             core    cfg     level   IDLE in STATUS
fabric_error_toggle   core    cfg     toggle  sets FABRIC_ERROR, and from release 1.1
                                              on writes ERROR_TILE
error tile fields     core    cfg     data    column and row for ERROR_TILE, from
                                              release 1.1 on
====================  ======  ======  ======  ==========================================

A status level can change between two cfg_clk edges, so a read of STATUS
shows the value at its sampling edge. A core reset is held for at least 4
core_clk cycles, so the cfg domain always sees it. The core changes
``fabric_error_toggle`` at most once per tile, far less often than once per
cfg_clk cycle.

The error tile fields leave the mover's error register (section 9.2), which
changes on the same edge as ``fabric_error_toggle`` and then holds for at
least 128 core_clk cycles. The cfg domain takes the 16 bits in the cycle in
which it sees the toggle change, at the same edge as FABRIC_ERROR, when the
rules of the Termite-ROP Interface Specification, section 5.3, call for a
new column and row. The fields were launched with the
toggle and do not change again for a whole load, so the cfg domain always
takes a stable value. Like the other paths of the table, this one is timed
as one core_clk period between the related, edge-aligned clocks and needs
no exception.

12. Scan and Clock Gating
=========================

Every flop is on a scan chain. Shift runs both clocks at 100 MHz with
``scan_en`` high. Chains are stitched by placement after the flop swap, with
one clock domain per chain, and none ends on a synchroniser's first stage.
Clock gates are ICG cells behind a wrapper, with their test enable on
``scan_en``. SRAMs, clock gates and synchronisers are each behind a wrapper
module.

13. Derived Sizes and Margins
=============================

13.1 Tile Buffer
----------------

The sizes of the tile buffer follow from section 6 and are given in the
following table. Every word of every SRAM holds tile data.

==========================  ================================================
Item                        Value
==========================  ================================================
One SRAM                    128 words of 64 bits, 8,192 bits (1 KiB)
Luma of one tile            1,024 samples of 16 bits, 2 KiB in two SRAMs
                            (16 rows of 8 words each)
Chroma of one tile          256 sites of 32 bits, 1 KiB in one SRAM (16
                            rows of 8 words)
One tile                    3 KiB in three SRAMs
Tile buffer                 two tiles, 6 KiB in six SRAMs
==========================  ================================================

13.2 Tile Traffic
-----------------

A tile of 3,072 bytes is 96 beats of 32 bytes, 64 of luma and 32 of chroma,
fetched as 48 requests of 64 bytes. At the opaque rate a tile takes 256
cycles (240.1 ns), so the fabric read port and the drain link each carry 96
beats in 256 cycles. The resulting figures are given in the following
table.

==========================  ================================================
Item                        Value
==========================  ================================================
Beats per tile              96 (64 luma, 32 chroma)
Requests per tile           48 (two beats each)
Link occupancy              96 / 256 = 37.5% of cycles
Bandwidth per link          3,072 bytes / 240.1 ns, about 12.8 GB/s
==========================  ================================================

13.3 Pixel Rate
---------------

The pixel rates at LANES = 4 and 1,066 MHz are given in the following
table. With fewer lanes the opaque rate scales by LANES/4, to 750 quads
per kcycle at LANES = 3 and 500 at LANES = 2. The merged rate with a site
every 4 quads is then bound by the same-site spacing of 9 cycles (section
13.5), 4 quads in 9 cycles, which is above LANES/4 of the rate at
LANES = 4.

==========================  ==========  ==================================
Quads                       Per cycle   Pixels per second
==========================  ==========  ==================================
Opaque, fully covered       1 quad      4 x 1,066 MHz = 4.264 G
Merged, site every 4 quads  1/2 quad    2 x 1,066 MHz = 2.132 G
==========================  ==========  ==================================

13.4 Tile Mover Budget
----------------------

The mover work of section 9.4, counted in sequence against the 256 cycles
of one opaque tile, is given in the following table.

==============================  ========
Step                            Cycles
==============================  ========
Flush of the closed tile        11
Drain and load, word by word    134
Fabric latency tolerated        100
Total                           245
Spare against 256               11
==============================  ========

The drain and load take at least 128 cycles, because each SRAM holds 128
words and has one write port and one read port. The remaining 6 cycles or
so fill and empty the beat buffers and the word register. The fabric
delivers the 96 beats of a tile in 96 cycles at one beat per cycle, which
is within the 128-cycle floor.

13.5 Hazard Spacing
-------------------

At LANES = 4 the read data register is loaded at the end of cycle 2 and the
write is captured at the end of cycle 10, 8 cycles later. A merged quad that
waits while an earlier quad to its site is in cycles 2 to 8 therefore issues
at least 8 cycles after it. When a site recurs every d quads, d quads issue
in every 8 cycles, up to one quad per cycle at d = 8. The merged rate at
LANES = 4 for a site that recurs every 4 quads is given in the following
table for three pipeline choices.

========================================  =======  ====================
Pipeline choice                           Spacing  Merged quads per
                                                   kcycle
========================================  =======  ====================
No forwarding                             10       1,000 x 4/10 = 400
Forwarding from the write stage only      9        1,000 x 4/9 = 444
Forwarding at spacings 8 and 9 (used)     8        1,000 x 4/8 = 500
========================================  =======  ====================

With LANES below 4 the write is captured at the end of cycle 11, so the
spacing is 9 cycles, with forwarding at spacings 9 and 10 (section 7.3).
Merged quads to one site issue at least 9 cycles apart at LANES = 2 and 3,
which gives 111 merged quads per kcycle with one site. A site that recurs
every 4 quads gives 4 quads in 9 cycles (444 per kcycle) at both, which is
within the issue rate of section 7.4.

13.6 Latency
------------

At LANES = 4 a quad is written at the end of cycle 10, 11 cycles after its
acceptance. Against the limit of 14 cycles this leaves 3 cycles. At
0.938 ns the latency is 10.3 ns against 13.1 ns. With LANES below 4 the
write is at the end of cycle 11, 12 cycles after acceptance, which leaves
2 cycles. The spare cycles can only be spent before cycle 1, because a
stage between the read and the write would widen the hazard window of
section 13.5.

13.7 Stage Timing at SS
-----------------------

The logic left in one core_clk stage at the slow corner (SS, 0.63 V,
100 C) is given in the following table. The flop and skew figures are
planning values.

===============================================  ==========
Item                                             Time
===============================================  ==========
Clock period                                     938 ps
Setup uncertainty                                -28 ps
Clock skew, about                                -30 ps
Flop setup, about                                -25 ps
Left for clock-to-output and logic               855 ps
The same after 5% late derate (855 / 1.05)       814 ps
Flop clock-to-output, about                      -100 ps
Left for logic                                   714 ps
Scan multiplexer and margin                      -64 ps
Logic per stage, planned                         650 ps
===============================================  ==========

The planned 650 ps is about 15 to 20 gate levels. The SRAM read stage holds
the macro's access time and the tile select only.

13.8 Floorplan
--------------

The outline is an L in a bounding box of width W and height H, with
W = 1.6 H. The notch at the northeast corner is 0.4 W wide and 0.5 H tall,
so the core area is W H - 0.2 W H = 0.8 W H. At 54% utilisation the box
follows from the area of cells and SRAMs as::

    W H = (cell area + SRAM area) / (0.54 x 0.8) = (cell area + SRAM area) / 0.432

The SRAM area rests on an abstract, so every area below is an estimate.

The RTL is frozen at commit 0a2c022. After the freeze an RTL change needs a
reason from a report, a review finding or a failing test, and the outline
below stays fixed.

On the frozen synthesis (flat, run r05) the scan-swapped cells take
6,399.7 um2 and the six SRAMs 3,498.3 um2, so at 54% the L core must hold
9,898.0 / 0.54 = 18,329.6 um2. The core is the L inset by a 2.16 um margin
on every edge, the notch's inner edges included, so its area is
(W - 4.32)(H - 4.32) - 0.4 W x 0.5 H. With W = 1.6 H this gives
H = 124.07 um. The height is rounded to the 1.08 um grid of four rows, the
width and the notch's west edge to the 0.432 um track grid. The frozen
outline is given in the following table.

============================  =========================================
Figure                        Value
============================  =========================================
Bounding box                  198.720 x 124.200 um (1.600:1)
Bounding box area             24,681.0 um2
Notch                         x from 119.232 um, y from 62.100 um
Die (the L)                   19,744.8 um2
L core                        18,368.5 um2, 53.9% utilised at floorplan
============================  =========================================

The flow holds the height at 124.2 um (``DIE_HEIGHT_UM`` in
``flow/pnr.mk``), so a later netlist changes the utilisation, not the
outline.

13.9 Port Budgets
-----------------

Each port budget counts from the mean arrival of the port's clock at the
block's registers, which is the reference that the constraints use. The
partner's share counts from the arrival at its own registers, so the top
level balances the block's clock pin to the insertion that the block's
timing model states. The inside time of the drain link is derived in the
following table.

=================================  ========
Item                               Time
=================================  ========
Clock period                       938 ps
Compression block's share          -330 ps
Setup uncertainty                  -28 ps
Clock-to-output or setup, at most  580 ps
=================================  ========

For hold the outside delay is 0 and the hold uncertainty 10 ps, so the
fastest drain output must take at least 10 ps and the hold of
``drain_ready`` must be at most -10 ps. The Liberty models count from the
clock pin instead, so their clock-to-output and hold arcs are judged less
the insertion and their setup arcs plus it. The insertion of core_clk,
as the mean arrival at the registers, was 220.0 ps at SS and 136.5 ps at
FF on the routed database of run r13 (commit a2f47f2).

14. Floorplan and Clocking
==========================

14.1 Outline and Regions
------------------------

The die is a true L polygon, so rows, taps, supply straps and signal wires
end at the notch, where the compression block sits. The regions follow the
data flow and are given in the following table.

=======================================  =====================================
Region                                   Contents
=======================================  =====================================
Long leg, middle                         the six SRAMs in one row, in facing
                                         pairs with their pins in shared
                                         channels
Long leg and upper-west leg, north       pipeline: destination converter,
                                         blend lanes, forward converter,
                                         hazard tracker and skid buffer
                                         toward the west edge
Long leg, south                          tile mover load buffers and fabric
                                         master along the fabric pins
Long leg, north-east, under the notch    drain buffers and drain output flops
=======================================  =====================================

The SRAM pins are on M4 on the macro's west edge. Because M4 runs across
that edge, the macros are not turned. They stand in mirrored pairs around
8.64 um channels that open north to the pipeline and south to the load
buffers, so both paths reach the pins through the channel.

14.2 Pins
---------

The pin edges are given in the following table. Horizontal edges carry pins
on vertical layers and vertical edges on horizontal layers.

==========================  =================================  ======
Signals                     Edge                               Layer
==========================  =================================  ======
quad_*, axil_*              west                               M4
fab_*, clocks, resets,      south                              M5
scan_*
drain_* data                notch, south edge                  M5
drain_* sideband            notch, west edge                   M4
==========================  =================================  ======

The drain pins follow the neighbour's order, which the flow's drain pin
order file lists.

14.3 Power Grid
---------------

The grid has M1 and M2 rails, M5 and M6 stripes, M7 straps, and M8 and M9
straps that carry power from the top, where the chip grid lands. Each SRAM
has M5 stripes of its own over its M4 supply stripes. Signal and clock
routing stays on M1 to M7.

14.4 Clocks and Scan
--------------------

core_clk and cfg_clk each get a tree from their south-edge pins. The SRAM
clock pins are hung on the core_clk register tree, so that the macros and
the flops around them see one insertion delay. The two trees are balanced
where their synchronous crossings meet.

Every flop is swapped for a scan flop after floorplan, and the chains are
stitched by placement after global placement: seven core_clk chains of equal
length and one cfg_clk chain. The chains are numbered from 0, and chain n
runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 are the core_clk
chains and chain 7 the cfg_clk chain. In release 1.1 the new flops are added
to existing chains of their own domain (section 15.3), so the chain lengths
differ from those of release 1.0. The synchronisers' first stages sit
directly before their second stages in the chains, so no chain ends on a
first stage.

15. Changes in Release 1.1
==========================

15.1 Function
-------------

Release 1.0 reports a fabric read error only as the sticky FABRIC_ERROR bit,
so software cannot tell which tile received the bad data. Release 1.1 adds
one read-only register in the cfg domain, ERROR_TILE at offset 0x08, which
holds the column and row of the first tile whose load erred since
FABRIC_ERROR was last clear, and a MULTIPLE bit that is set when a later
load erred, of that tile or another. With MULTIPLE clear, software renders
the named tile again. With MULTIPLE set, it renders the whole pass again,
because more than one load erred (a wrong base address gives DECERR on
every tile). Either way a core reset comes first, so that no command reuses
a buffer that holds the bad data. The erroneous tile still drains and is
written back, so software restores its destination in memory from before
the pass before it renders it again. Rendering it on the written-back tile
would apply its quads twice, and the same holds for every tile of a pass
rendered again with MULTIPLE set. The register's rules are given in the
Termite-ROP Interface Specification, section 5.3, and its logic in sections
9.2 and 11.1.

ID takes a new value, given in the following table with the release it
identifies.

=======  ===============  ===================================================
Release  ID               Reason
=======  ===============  ===================================================
1.0      32'h5452_0100    first release
1.1      32'h5452_0101    ERROR_TILE added, so the programming model changed
1.2      32'h5452_0101    same as release 1.1: the register map and every
                          visible behaviour are unchanged (section 16), and
                          ID names the programming model, not the
                          implementation
=======  ===============  ===================================================

Nothing else changes. The ports, pins, pin order, outline and abstract LEF
are those of release 1.0, and so are every other register, the rates and
the latencies of section 1.

15.2 Logic Added
----------------

The change adds the load-start capture of the tile column and row and the
16-bit error register in the mover, both in the core domain, and the 17
bits of ERROR_TILE in the AXI4-Lite slave. The crossing is a synchronous
path like the others of section 11.1, so no synchroniser is added. Every
new flop is a scan flop. The new registers hold their value by a data
enable rather than a clock gate, so that they run on ungated clocks
(section 15.3).

15.3 ECO on the Release 1.0 Database
------------------------------------

Chip integration already holds the abstract of release 1.0, so release 1.1
is built as an ECO on its routed database rather than as a new
implementation. The RTL and flow scripts of release 1.0 stay as released,
so the 1.0 database still rebuilds from them, and the RTL change is a patch
that the build applies to a copy.

The patched RTL is synthesised with the synthesis settings of release 1.0. A
register counts as changed when its next-state function differs between the
synthesised netlists of release 1.0 and of the patched RTL. The two netlists
are compared to find these registers, and sign-off's equivalence check on
the final netlist proves the result. The fan-in cones of the new and changed
registers are copied into the routed database, matched by register name, and
gates left without loads are removed. The new cells are placed in free sites
beside their drivers and loads, the cfg flops near the AXI4-Lite slave at
the west edge and the error register beside the mover's tile fields. Every
remaining cell of release 1.0 is held in place. Fill gives way only under
the new cells, and the rest of it is put back by name in its place. The gaps
are filled again after routing.

The new scan flops are stitched into chains of their own domain, the cfg
flops into chain 7 (``scan_in[7]``). Each new flop's clock pin is
connected to the nearest ungated leaf of its domain's register tree, which
is a leaf whose clock net traces back to the clock port through buffers and
inverters only. A gated leaf pulses only when its own register bank loads,
so the error register would miss events there. No leaf takes more than
four new flops, so that the leaf's slew, capacitance and arrival change
little.

Timing is repaired on extracted parasitics. New cells are sized and
buffered freely, while a cell of release 1.0 may only be swapped in place
for another Vt of the same footprint. The buffers and gates of the clock
trees are not changed, and hold is mended by delay cells on the failing
pins' nets. Routing is incremental, so only the changed nets and the nets
of the cells beside them are routed again.

The ECO has its own sign-off configuration. It keeps the limits of release
1.0 unchanged and also holds the ports, pins, outline, placement and clock
trees to the 1.0 database. The hand-off views of release 1.1 are written
from the ECO's routed database, and the abstract LEF equals that of release
1.0.

16. Release 1.2
===============

Release 1.2 is a new implementation of release 1.1's function, built in the
project's flow from synthesis to GDS rather than as an ECO, to lower the
power of the workload. Its function is release 1.1's cycle for cycle: the
same registers, ID value (section 15.1), rates, latencies, ports, pins, pin
order, outline and abstract LEF. The RTL of release 1.1, which was a patch
in that release, is part of the sources. What changes is inside the block:
clock gating of register banks and the clock tree, given in the
Termite-ROP Integration Notes with the timing models and power that chip
integration uses.

16.1 Clock Gating
-----------------

Register banks that do not take new data in every cycle are clocked
through integrated clock gates (ICGx1) instantiated in the RTL. Each gate's
enable comes from a flop or a short cone after one, and its test enable is
``scan_en``, so every gate is open in shift mode and every flop stays on a
scan chain. A gated bank that holds reset flops takes its enable ORed with
its domain's synchronised reset, since every reset is synchronous. The
hazard tracker stays ungated: it is a shift table whose entries move in
every cycle, and its stage valids open the gates of the pipeline's stage
registers. The destination converter's term registers of cycle 3 stay on
the free clock, and only its colour registers are gated.

16.2 Clock Tree
---------------

The tree is built in the flow's tree stage (``flow/scripts/cts.tcl``) with
BUFx12f cells, in clusters of at most 12 sinks within 20 um, and then
planned as follows.

Leaves. A leaf drives one cluster. At most 12 clock pins of 0.46 fF each
(DFFHQNx1 and SDFHx1 in LVT; 0.45 fF in RVT) and a cluster net of up to
about 60 um at 0.17 fF/um (the clock wire estimate on M5) load a leaf with
at most about 16 fF. In the kit's Liberty at 20 ps of input slew, BUFx4f reaches 60 ps of
output slew at about 30 fF at TT and about 19 fF at SS, and 45 ps at about
14 fF at SS; BUFx6f reaches 45 ps at SS at about 21 fF. So a BUFx4f leaf
keeps a full cluster within the 60 ps limit at TT with half its reach to
spare (about 34 ps for 16 fF), and at SS within it (about 51 ps). Each leaf takes the
smallest of BUFx4f, BUFx6f, BUFx8 and BUFx12f that keeps its sinks within
45 ps at SS on the placement estimate. Release 1.1's leaves were all
BUFx12f, whose internal power (3.2 uW each) does not fall with its load.

Trunk and leaves. The trunk's nets, from each clock port and each gate down
to the nets that feed the leaves, take the tree builder's non-default rule
(double spacing); the leaf nets take the default rule.

Gates. Each gate stands at the root of the subtree of its bank, placed
beside its registers, and the subtree below it is a tree of its own.

SRAM clock pins. Each SRAM's two clock pins are taken off the tree before
it is built and then get a leaf of their own beside the SRAM, fed from the
net that feeds their nearest register leaf, so that the SRAM is clocked at
the depth of the register leaves and no register leaf carries its load.

Balance. A gate's subtree has fewer levels than the ungated tree, so its
registers are clocked early. Each gate whose registers' mean arrival at
SS is more than 12 ps before its clock's mean register arrival gets delay
buffers (BUFx4f, about 16 ps each at SS) in front of its clock pin, one
for each 16 ps of the gap and at most three. The tree builder may also
feed a gate through delay buffers of its own, which can make its subtree
late: a gate with a register on a port path (scan_in and scan_out
included) more than 30 ps after its clock's mean at SS has its clock pin
moved up its feed, to the buffer-fed net whose arrival brings its
registers' mean nearest the clock's, before the early gates are delayed.
This holds port register skew, the spread of the registers on port paths
about the mean, under release 1.1's 41.7 ps. The gated read registers that take the SRAM read
data are then held at or after the SRAM read clocks at SS, by delay buffers
in front of their gate should they lead.

Roots. core_clk and cfg_clk are timed as synchronous, so their mean
register arrivals are matched at SS after the leaves and the gates are
balanced, by a chain of buffers at the root of the earlier clock.

The Termite-ROP Integration Notes, section 13, give the resulting mean
insertion delay, skew, slew and power.
