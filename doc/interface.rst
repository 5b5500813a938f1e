.. ===========================================================================
.. interface.rst    Ports, registers and link rules
.. ===========================================================================

===================================
Termite-ROP Interface Specification
===================================

1. Design
=========

Termite-ROP is seen from outside as four links on two clocks. Quads arrive on
a valid/ready link and are blended into a two-tile buffer. Tiles are loaded
over an AXI4 read master and leave on a valid/ready drain link to the
frame-buffer compression block. Software opens each tile with a command
written over an AXI4-Lite slave. The function behind the ports is given in
the Termite-ROP Render-Target Writer Datasheet (the Datasheet below), and
this document gives what is seen at the ports and registers.

The links are listed in the following table.

==================  =========  ===========  ================================
Link                Clock      Protocol     Role
==================  =========  ===========  ================================
Quad input          core_clk   valid/ready  quads from the render backend
AXI4-Lite slave     cfg_clk    AXI4-Lite    tile commands, status, addresses
Fabric read master  core_clk   AXI4 read    destination tile loads
Drain link          core_clk   valid/ready  finished tiles to the compression
                                            block
==================  =========  ===========  ================================

Every port is sampled and driven on the rising edge of its link's clock. A
transfer on a valid/ready pair takes place at a rising edge at which both
are high. The data seen at the drain link depend only on the sequence of
accepted commands, the accepted quads and the contents of memory, never on
timing, back-pressure or fabric latency. The block never writes memory.

This document describes release 1.1. It differs from release 1.0 only in
the ERROR_TILE register, which exists from release 1.1 on, and in the value
of ID (section 5.1). The ports and every other register are the same in
both releases.

2. Ports
========

2.1 Clocks, Resets and Scan
---------------------------

The clock, reset and scan ports are listed in the following table.

===============  ====  =====  ===============================================
Port             Dir   Width  Description
===============  ====  =====  ===============================================
core_clk         in    1      core clock
cfg_clk          in    1      configuration clock
core_rst_n       in    1      core domain reset, active low
cfg_rst_n        in    1      cfg domain reset, active low
scan_en          in    1      scan shift enable, also the clock-gate test enable
scan_in          in    8      scan chain inputs
scan_out         out   8      scan chain outputs, tied low in the RTL
===============  ====  =====  ===============================================

The scan chains are numbered from 0, and chain n runs from ``scan_in[n]``
to ``scan_out[n]``. The chains are described in the Termite-ROP
Integration Notes, section 7.

2.2 Quad Input
--------------

The quad input runs on core_clk. Its ports are listed in the following
table.

==============  ====  =====  ================================================
Port            Dir   Width  Description
==============  ====  =====  ================================================
quad_valid      in    1      quad offered
quad_ready      out   1      quad can be taken, from a flop
quad_red        in    40     red of pixels 0 to 3, 10-bit unorm each
quad_green      in    40     green of pixels 0 to 3
quad_blue       in    40     blue of pixels 0 to 3
quad_alpha      in    40     alpha of pixels 0 to 3
quad_mask       in    4      coverage mask, bit p for pixel p
quad_x          in    4      quad column in the tile, 0 to 15
quad_y          in    4      quad row in the tile, 0 to 15
quad_last       in    1      last quad of the current tile
==============  ====  =====  ================================================

Pixel p of a quad occupies bits 10p+9 to 10p of each colour bus. The pixel
positions in the tile are given in the following table.

=====  ===================  ===================
Pixel  Column               Row
=====  ===================  ===================
0      2 quad_x             2 quad_y
1      2 quad_x + 1         2 quad_y
2      2 quad_x             2 quad_y + 1
3      2 quad_x + 1         2 quad_y + 1
=====  ===================  ===================

2.3 AXI4-Lite Slave
-------------------

The slave runs on cfg_clk with 8-bit byte addresses and 32-bit data. The
AXI4-Lite protection signals are not used. The ports are listed in the
following table.

==============  ====  =====  ================================================
Port            Dir   Width  Description
==============  ====  =====  ================================================
axil_awvalid    in    1      write address valid
axil_awready    out   1      write address ready, from a flop
axil_awaddr     in    8      write byte address
axil_wvalid     in    1      write data valid
axil_wready     out   1      write data ready, from a flop
axil_wdata      in    32     write data
axil_wstrb      in    4      write byte strobes
axil_bvalid     out   1      write response valid
axil_bready     in    1      write response ready
axil_bresp      out   2      OKAY (00) or SLVERR (10)
axil_arvalid    in    1      read address valid
axil_arready    out   1      read address ready, from a flop
axil_araddr     in    8      read byte address
axil_rvalid     out   1      read data valid
axil_rready     in    1      read data ready
axil_rdata      out   32     read data
axil_rresp      out   2      OKAY (00) or SLVERR (10)
==============  ====  =====  ================================================

2.4 Fabric Read Master
----------------------

The tile mover reads destination tiles over an AXI4 read master on
core_clk. Every request is an INCR burst of two 256-bit beats (ARLEN 1,
ARSIZE 5), which is one 64-byte tile row. The ports are listed in the
following table.

==============  ====  =====  ================================================
Port            Dir   Width  Description
==============  ====  =====  ================================================
fab_arvalid     out   1      read address valid, from a flop
fab_arready     in    1      read address ready
fab_araddr      out   40     byte address, 64-byte aligned
fab_arlen       out   8      constant 1 (two beats)
fab_arsize      out   3      constant 5 (32 bytes)
fab_arburst     out   2      constant INCR (01)
fab_rvalid      in    1      read data valid
fab_rready      out   1      read data ready, from a flop
fab_rdata       in    256    read data
fab_rresp       in    2      read response, anything but OKAY is an error
fab_rlast       in    1      last beat of a burst
==============  ====  =====  ================================================

2.5 Drain Link
--------------

The drain link sends each finished tile to the frame-buffer compression
block as 96 beats of 256 bits, on core_clk. The tile fields are held for
the whole tile and identify it completely, so tiles of two frames at one
position are never confused. The ports are listed in the following table.

==================  ====  =====  ============================================
Port                Dir   Width  Description
==================  ====  =====  ============================================
drain_valid         out   1      beat valid, from a flop
drain_ready         in    1      beat taken by the neighbour
drain_data          out   256    beat data, from flops
drain_last          out   1      last beat of the tile
drain_tile_x        out   8      tile column in the frame
drain_tile_y        out   8      tile row in the frame
drain_luma_addr     out   34     byte address bits 39:6 of the tile's first
                                 luma row
drain_chroma_addr   out   34     byte address bits 39:6 of the tile's first
                                 chroma row
drain_pitch         out   10     frame pitch in bytes, bits 15:6
==================  ====  =====  ============================================

3. Link Rules
=============

3.1 Registered Ports
--------------------

Every output is driven from a flop with no logic between the flop and the
pin, except the constant fabric fields ``fab_arlen``, ``fab_arsize`` and
``fab_arburst``. No input reaches an output without passing a flop, so the
block has no combinational path from port to port. The timing budgets of
the ports are given in the Termite-ROP Integration Notes.

3.2 Quad Input
--------------

A quad is accepted at a rising edge at which ``quad_valid`` and
``quad_ready`` are both high. The source must hold ``quad_valid`` high and
every quad field stable from the cycle in which it offers a quad until that
quad is accepted. ``quad_ready`` comes from a flop, so it never depends on
``quad_valid`` in the same cycle, and it can be high while no quad is
offered.

``quad_ready`` falls when the two-entry skid buffer is full. This happens
while a merged quad waits for an earlier quad to its site, while quads wait
for their session's buffer, and during a core reset. The source must accept
any number of cycles with ``quad_ready`` low.

Any combination of field values is legal, including a mask of 0. Quads
belong to tile sessions in acceptance order, and the quad with
``quad_last`` set closes the current session (the Datasheet, section 5.2).
Every session therefore holds at least one quad.

3.3 AXI4-Lite Slave
-------------------

The slave follows the AXI4-Lite protocol with the following behaviour.

* The write address and write data may arrive in either order or in the
  same cycle. A write is accepted at the edge at which the later of its two
  handshakes completes.
* The slave takes one write at a time. After a write is accepted,
  ``axil_awready`` and ``axil_wready`` stay low until its response has been
  taken, so the next write is accepted only after that.
* ``axil_bvalid`` rises at the first cfg_clk edge after a write is
  accepted, unless a cfg reset cuts the write (section 7.1). A TILE write
  with all four strobes set waits for the core domain's decision instead
  (section 6.2).
* The slave takes one read at a time. ``axil_arready`` is low while a read
  response is waiting. The read data and response are taken from the
  register at the edge at which the read address is accepted.
* ``axil_bvalid`` and ``axil_rvalid`` stay high, with their response and
  data stable, until taken. The master can hold ``axil_bready`` and
  ``axil_rready`` low for any number of cycles.
* The responses are OKAY and SLVERR only.

The write and read channels are independent of each other (section 6.2).

3.4 Fabric Read Master
----------------------

The master uses the AXI4 read address and read data channels only. It has
no ID, lock, cache, protection, QoS or region ports, and the interconnect
supplies fixed values for them. The master never writes.

* Once ``fab_arvalid`` is high, it stays high with ``fab_araddr`` stable
  until ``fab_arready`` is high at an edge.
* Each request reads one 64-byte row. Its address is 64-byte aligned, so a
  burst never crosses a 4 KB boundary.
* The master issues a tile's requests in the order of section 4.1 without
  waiting for data. The fabric limits the number of outstanding requests
  with ``fab_arready``. Successive loads follow in command order.
* Data must return in request order, as every request has the same ID, with
  ``fab_rlast`` on the second beat of each burst.
* ``fab_rready`` comes from a flop and can be low in any cycle. The fabric
  must hold ``fab_rvalid`` and the beat stable until it is taken.
* The byte at address A + b of a beat that starts at address A is bits
  8b+7 to 8b of ``fab_rdata``. Beat 0 of a burst holds bytes 0 to 31 of the
  row and beat 1 bytes 32 to 63.

A load tolerates up to 100 cycles from a request to its first beat at the
opaque quad rate (the Datasheet, section 9.4). Longer latencies lower the
rate and change no data.

3.5 Drain Link
--------------

A beat is taken at a rising edge at which ``drain_valid`` and
``drain_ready`` are both high.

* Once ``drain_valid`` is high, it stays high with ``drain_data``,
  ``drain_last`` and the tile fields stable until the beat is taken.
* ``drain_valid`` rises without waiting for ``drain_ready``. The neighbour
  can hold ``drain_ready`` low for any number of cycles, and can raise it
  while no beat is offered.
* A tile is 96 beats in the order of section 4.1. ``drain_last`` is high on
  beat 95 only.
* The tile fields are constant from the first beat of a tile until its last
  beat is taken. They are the fields of the command that opened the
  session.
* Tiles leave in the order of their commands, one drain per command. Any
  number of idle cycles can separate two tiles.

Byte b of a beat belongs at memory address A + b, where A is the beat's
address in section 4.1, and occupies bits 8b+7 to 8b of ``drain_data``.

4. Beat Formats
===============

4.1 Beat Order
--------------

A tile is loaded and drained as 96 beats, six for each k from 0 to 15. Beat
number 6k + j is given in the following table, where ``luma_row_addr`` and
``chroma_row_addr`` are the row addresses of the Datasheet, section 4.

=====  ===================  ===================  ============================
j      Content              Columns or sites     Memory address
=====  ===================  ===================  ============================
0      luma row 2k, half 0  columns 0 to 15      luma_row_addr(2k)
1      luma row 2k, half 1  columns 16 to 31     luma_row_addr(2k) + 32
2      luma row 2k+1,       columns 0 to 15      luma_row_addr(2k+1)
       half 0
3      luma row 2k+1,       columns 16 to 31     luma_row_addr(2k+1) + 32
       half 1
4      chroma row k,        sites 0 to 7         chroma_row_addr(k)
       half 0
5      chroma row k,        sites 8 to 15        chroma_row_addr(k) + 32
       half 1
=====  ===================  ===================  ============================

The requests of a load go out in the same order, one per pair of beats:
luma row 2k, luma row 2k+1 and chroma row k for each k.

4.2 Word-to-Pixel Mapping
-------------------------

A beat holds four SRAM words, word w in bits 64w+63 to 64w, and each word
holds four 16-bit lanes. Each sample has its value in the upper 10 bits of
its 16-bit lane, as in P010 memory. The bits 5:0 of a lane are kept as
loaded, and a lane written by a quad gets zeros there. The mapping for half
h of a row is given in the following table, with i counting the samples or
sites of the beat.

============  ==================  ===================  =====================
Beat          Sample              Bits of the beat     SRAM word and lane
============  ==================  ===================  =====================
luma row r    luma of column      16i+15 to 16i        word 8 (r/2) + 4h +
              16h + i, i = 0                           i/4 of luma_even (r
              to 15                                    even) or luma_odd (r
                                                       odd), lane i mod 4
chroma row k  Cb of site          32i+15 to 32i        word 8k + 4h + i/2 of
              (8h + i, k), i = 0                       chroma, lane
              to 7                                     2 (i mod 2)
chroma row k  Cr of site          32i+31 to 32i+16     the same word, lane
              (8h + i, k)                              2 (i mod 2) + 1
============  ==================  ===================  =====================

Chroma site (sx, sy) is shared by the pixels of columns 2 sx and 2 sx + 1 in
rows 2 sy and 2 sy + 1, which is the quad at ``quad_x`` = sx and ``quad_y``
= sy.

5. Register Map
===============

5.1 Registers
-------------

The registers are in the cfg domain at the byte offsets in the following
table. The reset column gives the value after a cfg reset.

======  ==============  ==============  =======  ============================
Offset  Name            Access          Reset    Fields
======  ==============  ==============  =======  ============================
0x00    ID              RO              fixed    32'h5452_0101 in release 1.1,
                                                 32'h5452_0100 in release 1.0
0x04    STATUS          RO/W1C          see 5.2  [0] IDLE, [1] CORE_RESET,
                                                 [2] FABRIC_ERROR (W1C),
                                                 [5:4] QUEUE_COUNT
0x08    ERROR_TILE      RO              0        [7:0] tile column, [15:8]
                                                 tile row, [16] MULTIPLE
                                                 (release 1.1 on, see 5.3)
0x10    LUMA_BASE_LO    RW              0        [31:6] luma base address
                                                 bits 31:6
0x14    LUMA_BASE_HI    RW              0        [7:0] luma base address
                                                 bits 39:32
0x18    CHROMA_BASE_LO  RW              0        [31:6] chroma base address
                                                 bits 31:6
0x1C    CHROMA_BASE_HI  RW              0        [7:0] chroma base address
                                                 bits 39:32
0x20    PITCH           RW              0        [15:6] pitch in bytes, bits
                                                 15:6
0x24    TILE            W, read         0        [7:0] tile column, [15:8]
                        returns the              tile row
                        last queued
                        command (5.2)
======  ==============  ==============  =======  ============================

Accesses must be 32-bit aligned. A misaligned or unmapped access, a write to
a read-only register, and a TILE write with strobes other than 1111 complete
with SLVERR, have no effect and read as 0. Other writes honour the byte
strobes. Bits not listed read as 0 and ignore writes.

Offset 0x08 is unmapped in release 1.0, so a read of it completes with
SLVERR there and with OKAY in release 1.1. Software tells the releases
apart by ID.

5.2 Status and Commands
-----------------------

The STATUS fields are given in the following table.

=============  ==============================================================
Field          Meaning
=============  ==============================================================
IDLE           The tile queue is empty, no session is open, the pipeline and
               the skid buffer are empty, and the mover neither loads nor
               drains. IDLE can read 0 or 1 while CORE_RESET is set.
CORE_RESET     The core domain is in reset.
FABRIC_ERROR   Sticky. Set by each tile that received a beat with a response
               other than OKAY, and cleared by writing 1 to bit 2.
QUEUE_COUNT    Number of commands in the tile queue, 0 to 2.
=============  ==============================================================

STATUS is written only to clear FABRIC_ERROR, which also clears MULTIPLE in
ERROR_TILE (section 5.3), and a write to STATUS is OKAY. FABRIC_ERROR is
set when the erroneous tile's load completes, which is before the tile's
first drain beat. An error that arrives in the cycle of a clear sets the
bit. A cfg reset clears FABRIC_ERROR, and a core reset leaves it. IDLE,
CORE_RESET and QUEUE_COUNT follow the core domain through either reset.

A write to TILE is a tile command. It captures LUMA_BASE, CHROMA_BASE and
PITCH as they stand at the edge at which the TILE write is accepted, which
includes every write accepted before it and no write accepted after it. The
response is OKAY when the command was queued and SLVERR when it was
refused. A read of TILE returns the last command that was queued, or 0
after a cfg reset.

5.3 Error Tile
--------------

ERROR_TILE exists from release 1.1 on. It names the tile whose load set
FABRIC_ERROR, so that software can render that tile again rather than the
whole pass. In this section an error event is the completion of a load
that received at least one beat with a response other than OKAY, which is
the event that sets FABRIC_ERROR. The fields of ERROR_TILE are given in
the following table.

=====  ===========  =========================================================
Bits   Field        Meaning
=====  ===========  =========================================================
7:0    tile column  Column field of the TILE command of the first tile that
                    erred since FABRIC_ERROR was last clear.
15:8   tile row     Row field of that command.
16     MULTIPLE     A later load erred, of this tile or another, while
                    FABRIC_ERROR stayed set.
31:17  unused       Read as 0.
=====  ===========  =========================================================

The register is written at the cfg_clk edge at which an error event sets
FABRIC_ERROR from clear. It then holds the column and row of the command
whose load erred, with MULTIPLE at 0. An error event while FABRIC_ERROR is
set and not being cleared leaves the column and row as they are and sets
MULTIPLE. While FABRIC_ERROR is set, ERROR_TILE therefore names the first
erroneous tile since the last clear, and MULTIPLE shows whether a later
load erred as well. ERROR_TILE and FABRIC_ERROR change at the same edge, so
a read of ERROR_TILE that follows a read of STATUS with FABRIC_ERROR set
names the tile that set the bit, until software clears it.

Writing 1 to bit 2 of STATUS clears MULTIPLE together with FABRIC_ERROR.
The column and row keep their value after a clear until the next error
event, so they are meaningful only while FABRIC_ERROR is set. An error
event in the cycle of a clear wins, as it does for FABRIC_ERROR.
FABRIC_ERROR stays set, and ERROR_TILE is written with the new tile's
column and row and MULTIPLE at 0.

A read of ERROR_TILE completes with OKAY. A write completes with SLVERR and
has no effect, as for every read-only register. A cfg reset clears
ERROR_TILE to 0, and a core reset leaves it, as for FABRIC_ERROR
(sections 7.2 and 7.3).

The column and row are the fields that software wrote in the TILE command
whose load erred, and they are reported before that tile's first drain
beat. Software uses the register as follows.

* With MULTIPLE at 0, the named tile is the only one that erred since the
  last clear, and software renders that tile again.
* With MULTIPLE at 1, more than one load erred and only the first is
  named, so software renders the whole pass again. A wrong base address is
  the usual cause, because it gives DECERR on every tile of the pass.

ERROR_TILE holds the column and row only, so where a pass holds tiles of
two frames at one position, software renders both again.

Software reads ERROR_TILE and clears FABRIC_ERROR only while STATUS shows
IDLE and before it writes the next TILE command, for example at the end of
a pass. No load can complete in that interval. An error event that falls
between the read of ERROR_TILE and the clear would set MULTIPLE and then
be cleared with it, and would leave no trace.

A command for a tile that is still held in a buffer reuses the buffer with
no load (the Datasheet, section 5.3). A command that renders an erroneous
tile again could therefore start from the bad data and report nothing.
Before software commands the named tile or the pass again, it must force a
reload with a core reset (section 7.2), which empties both buffers. The
core reset keeps FABRIC_ERROR and ERROR_TILE, so software can read them
and clear FABRIC_ERROR as above before or after it.

The erroneous tile still drains and is written back. Software therefore
restores the tile's destination in memory to its content from before the
pass, after the compression block has written the tile back, and only then
renders it again. A tile rendered again on its written-back result gets
its quads applied twice. The same holds for every tile of a pass rendered
again with MULTIPLE at 1.

6. Ordering and Collisions
==========================

6.1 Summary
-----------

Every place where two requests meet on one address or resource is listed in
the following table with its outcome, or with the statement that the order
is free.

====================================  =======================================
Case                                  Outcome
====================================  =======================================
Two quads on one site                 Written in acceptance order. A merged
                                      quad reads the result of every earlier
                                      quad to its site (section 6.3).
Neighbour sites in one SRAM word      The sites share a word but no lane.
                                      Each quad writes only its own lanes,
                                      and neither waits for the other.
Quads with no open tile               They wait. A few can be accepted into
                                      the input register and the skid
                                      buffer, and none is written before its
                                      session opens.
Quads for a busy buffer               They wait while their buffer loads or
                                      drains, until it is RESIDENT (the
                                      Datasheet, section 5.4).
Two commands for one tile             Reuse or load by the rule of the
                                      Datasheet, section 5.3 (section 6.4).
Two frames at one tile position       The identities differ, so the second
                                      tile is loaded from memory and drains
                                      with its own fields.
Command while the queue is full       SLVERR. The command has no effect.
Command during a core reset           SLVERR. The command has no effect.
Register write during a TILE write    The command keeps the values at its
                                      acceptance (section 6.2).
AXI4-Lite read and write at once      The channels are independent and the
                                      order is free (section 6.2).
cfg reset with tiles in progress      Queued, loading and rendering tiles
                                      are unchanged and drain with their
                                      captured fields.
cfg reset during a TILE write         The command is either queued whole or
                                      has no effect (section 7.3).
Core reset during a burst or drain    The fabric and the compression block
                                      are reset with the core domain
                                      (section 7.2).
Fabric error                          Beat written as received, tile
                                      completes, FABRIC_ERROR set (section
                                      5.2), ERROR_TILE updated (section 5.3).
Fabric error during a clear           The error wins. FABRIC_ERROR stays set,
                                      and ERROR_TILE names the new tile with
                                      MULTIPLE at 0 (section 5.3).
Two erroneous loads before a clear    ERROR_TILE keeps the first load's
                                      column and row, and the second sets
                                      MULTIPLE (section 5.3).
Fabric error during a core reset      A cut load reports nothing. A load
                                      that completes as the reset takes
                                      effect is reported with its own tile
                                      or not at all (section 7.2).
Fabric error during a cfg reset       Not reported. FABRIC_ERROR and
                                      ERROR_TILE read 0 after the reset
                                      (section 7.3).
====================================  =======================================

6.2 Register Access
-------------------

The slave takes one write at a time, so writes take effect in the order in
which they are accepted. A base register write offered while a TILE write
waits for its response is accepted only after that response has been taken,
and it affects later commands only. Software writes the two halves of a base
address and the pitch before the TILE write, because a command captures the
registers as they stand.

A read and a write that are in progress together are not ordered. A read of
the register being written returns either the old or the new value. A read
accepted after the write's response has been sent returns the new value.

The core-domain fields of STATUS, FABRIC_ERROR and ERROR_TILE are taken at
the cfg_clk edge at which the read address is accepted, and they lag the
core domain. The lag of each field, in core_clk cycles, is given in the
following table. A core event at a core_clk edge that changes a field shows
in every read accepted at a cfg_clk edge at least that many cycles after
it, and in no read accepted earlier.

========================  ======================================  ===
Field                     Core event                              Lag
========================  ======================================  ===
CORE_RESET                Edge A3 or R3 of section 7.1            1
QUEUE_COUNT               A command enters or leaves the queue    1
IDLE, falling             A command enters the queue              1
IDLE, falling             A quad is accepted                      2
IDLE, rising              The last drain beat is taken, with no   3
                          command, quad or load pending
FABRIC_ERROR, ERROR_TILE  An erroneous load completes             3
========================  ======================================  ===

A command enters the queue one core_clk cycle before its OKAY response
becomes valid, so a read accepted at or after the edge at which
``axil_bvalid`` rises counts it until it leaves the queue. An erroneous
load completes more than 3 core_clk cycles before its tile's first drain
beat is offered, so a read accepted from then on shows the error until
software clears it.

A TILE write with all four strobes set is answered at the second cfg_clk
edge after its acceptance, once the core domain has decided whether the
queue can take the command. It is answered at the first edge instead, with
SLVERR, when the core domain is in reset in the core_clk cycle before that
edge. A refused command, for a full queue
or a core domain in reset, changes no register, no queue entry and no TILE
read value, so software can repeat it until it is queued. Quads pair with
commands by order, so the quad source can go on sending while software
repeats a command.

6.3 Two Quads on One Site
-------------------------

The pipeline is in order, so writes to the tile buffer follow acceptance
order, and the drained data equal the result of applying the quads one by
one in that order. At LANES = 4 a merged quad waits before its read while
an earlier quad to its site is less than 8 cycles ahead of it, and is
forwarded the data of a quad 8 or 9 cycles ahead (the Datasheet, section
7.3). With LANES below 4 the write is at the end of cycle 11, so a merged
quad waits while an earlier quad to its site is less than 9 cycles ahead,
is forwarded from quads 9 and 10 cycles ahead, and is written 12 cycles
after acceptance. Merged quads to one site therefore issue at least 8
cycles apart at LANES = 4 and at least 9 cycles apart with fewer lanes. An
opaque quad never waits. These waits show at the ports only as
``quad_ready`` low.

6.4 Two Commands for One Tile
-----------------------------

Two commands name the same tile when their first luma row address, first
chroma row address and pitch are all equal, whatever their tile fields.
When the second command follows the first with at most one command for
another tile between them, it reuses the buffer, and its session starts
from the result of the first session. Its quads wait until the first
session's drain has ended. Each command still gets its own drain, in
command order, with its own tile fields. A tile reopened later is loaded
from memory, and software must not reopen it before the compression block
has written it back (the Termite-ROP Integration Notes, section 4).

7. Resets at the Ports
======================

7.1 Reset Timing
----------------

Each reset port is asynchronous and is synchronised by three flops in its
own domain (the Datasheet, section 11). Edges are counted in the domain's
own clock. Edge A1 is the first rising edge at which the reset port is
sampled low, and edge R1 is the first rising edge at which it is sampled
high again. The port must be held low for at least 4 cycles, so R1 is A1 + 4
or later. The handshake outputs are ``quad_ready``, ``fab_arvalid``,
``fab_rready`` and ``drain_valid`` in the core domain, and
``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_arready`` and
``axil_rvalid`` in the cfg domain. What is seen at the domain's ports is
given in the following table.

===============  ============================================================
Edge or cycles   Seen at the ports
===============  ============================================================
A1, A2           Normal operation.
A3               Last edge at which a transfer can be accepted. The
                 domain's logic is cleared from A4, so whatever is
                 accepted up to A3 and not yet finished is lost.
A3 to R3         Every handshake output of the domain is low, and no
                 transfer is accepted.
R3               The handshake outputs leave reset. ``quad_ready``,
                 ``axil_awready``, ``axil_wready`` and ``axil_arready``
                 rise, and the others stay low until there is work.
R3 to R4         First cycle after reset. A transfer offered in it is
                 accepted at R4.
===============  ============================================================

With the shortest pulse, the handshake outputs are low for 4 cycles. A
reset edge close to a clock edge can be sampled one cycle later, so A1 and
R1 are certain only for a testbench that changes the reset port away from
the clock edge.

7.2 Core Reset
--------------

A core reset clears the pipeline, the skid buffer, the tile queue, both
buffers and the mover. Quads, commands, loads and drains in progress are
lost, and nothing of them appears at the ports after R3. The partner on the
fabric and the compression block must be reset together with the core
domain, as AXI4 requires of both ends of a link. After the reset no beat of
an earlier request may arrive, and the compression block discards a partly
drained tile.

While the core domain is in reset, STATUS reads with CORE_RESET set and
every TILE write completes with SLVERR. A TILE write that is waiting for the
core's answer when the core reset begins also completes with SLVERR. A
command queued with OKAY before the reset is cleared with the queue. The
configuration registers, FABRIC_ERROR and ERROR_TILE are kept. Quads
accepted after the reset wait for a new command. Quads pair with commands by
order from the reset on, so the quad source must resume with the first quad
of the session of the first command written after the reset.

A load cut short by the reset reports no error, even when it has received an
erroneous beat. A load that completes with an error at edge A3 is not
reported, and one that completes at A2 is reported only when A3 is also a
cfg_clk edge. A reported error names its own tile, because the cfg domain
takes the tile before the core domain clears its error register. Error
events are ignored while the core domain is in reset, so a core reset by
itself never sets FABRIC_ERROR or MULTIPLE and never names a cleared or
wrong tile.

7.3 Cfg Reset
-------------

A cfg reset clears the AXI4-Lite slave, the configuration registers,
FABRIC_ERROR and ERROR_TILE, and creates no command or other event in the
core domain. The AXI4-Lite master must be reset together with the cfg
domain. The tile queue, the sessions, the loads and the drains go on with
their captured addresses. A load that completes with an error while the
cfg domain is in reset is not reported, and FABRIC_ERROR and ERROR_TILE
read 0 after the reset until the next error event.

A TILE write whose response has not been sent when a cfg reset begins is
either queued whole, with the values it captured, or has no effect. Its
response is lost with the reset. Software cannot tell the two outcomes
apart, so after a cfg reset that may have cut a TILE write it also resets
the core domain before it writes the next command.
