.. ===========================================================================
.. protocol_models.rst    Murphi models of buffer ownership and pipeline
.. ===========================================================================

========================
Protocol Models (Murphi)
========================

1. Models
=========

Two Murphi models check the ordering rules of the tile buffers before their
RTL exists. ``model/murphi/ownership.m`` is a message model of the tile
queue, tile control, the two tile buffers, the tile mover, the pixel
pipeline and the compression block. ``model/murphi/pipeline.m`` is a cycle
model of the read-modify-write pipeline and its site hazard table. Both are
checked with rumur, and ``make model`` builds and runs them into
``build/model/``. A run fails on any error and on a run time over 300 s.

The runs are given in the following table, as measured with two threads.

==================  ==================================  ==========  ========
Run                 Configuration                       States      Time
==================  ==================================  ==========  ========
ownership           3 tiles, 2 words, core reset        744,461     12 s
ownership_progress  as above, no reset, progress        744,460     23 s
pipeline_sites      2 sites, masks 11, 4 quads          4,484,198   38 s
pipeline_lanes      1 site, masks 11, 01, 10, 5 quads   7,046,230   51 s
pipeline_no_hold    lanes run, no spacing-9 copy        error       fails
pipeline_stall_7    lanes run, compare cycles 2 to 7    error       fails
==================  ==================================  ==========  ========

The last two runs are expected to fail. ``make model`` checks that each of
them ends on the data invariant of Section 3.3.

2. Ownership Model
==================

2.1 Contents
------------

Tiles 0, 1 and 2 exist, where tiles 0 and 2 have one position in two
frames. A tile is two words, enough for the load to overlap the drain word
by word. Every actor step is one rule, and the actors talk over FIFO
channels: LOAD and DRAIN to the mover, OPEN to the pipeline, and CLOSE,
FLUSH_DONE, LOAD_DONE and DRAIN_DONE to tile control. A message that the
receiving state does not expect stops the run with an error. Tile control
keeps the seven buffer states of the specification. The pipeline opens a
session on OPEN, closes it with one quad_last, and reports the flushes in
close order. The compression block takes each drained tile and writes it
back to memory at any later time, in drain order.

The cfg side writes TILE commands at any time. A command is refused when
the queue is full or the core domain is in reset. A core reset can occur in
any state and clears the queue, both buffers, the mover, the pipeline, the
channels and the compression block.

2.2 Checks
----------

The following properties are checked.

* Ownership: the pipeline writes only a buffer in RENDERING or FLUSHING,
  and the mover reads a buffer only in DRAINING and loads it only in
  LOADING or DRAINING. No tile is held by two buffers.
* Data: every word carries its tile and a flag that is cleared when a newer
  session of that tile opens. A session must open on words of its own tile
  with the flag set, and a drain must send its session's words.
* Order: sessions open in command order, and drains complete in session
  order, checked with a session number modulo 4. A second DRAIN_DONE for
  one session is an unexpected message.
* Reuse: a command for a tile whose previous command is at most two
  accepted commands back must reuse its buffer.
* Progress: from every state, a state with the queue empty and both
  buffers EMPTY or HELD can be reached (run without reset, because a reset
  reaches that state from anywhere).

Software is modelled by the integration rule: it reopens a tile only when
the tile's previous command is among the last two accepted, or when nothing
of the tile is queued, in a buffer or waiting for its write-back.

2.3 Decisions
-------------

The specification does not state the following, and the model takes the
rule given.

* The mover runs one drain at a time, in the order of the flushes.
* A LOAD that is queued behind a drain carries whether the buffer was
  still flushing. If it was not, the drain had been asked for already, and
  the mover waits only when that drain is still running, because it may
  have finished before the mover takes the LOAD (Section 4.3).
* A reuse keeps the buffer's identity. A load assigns the new identity when
  the command is resolved, so a tile in a buffer that is draining with a
  load behind it is no longer held.
* After a core reset both buffers are EMPTY, pending write-backs of the
  compression block are lost, and no command counts as recent.

2.4 Left Out
------------

Fabric latency, beat counts and the 96-beat order are not modelled, nor
the data values of a tile (only their age). The cfg reset is not modelled,
because a command captures its addresses when it is written. Each channel
holds 4 messages, and no run overflowed one. The compression block holds 2
tiles waiting for their write-back and holds off the drain when full.
The model keeps a command in the queue until its session opens, while the
block moves it to a free session slot of tile control (the Datasheet,
section 5.1), so states with four commands outstanding are not modelled.

3. Pipeline Model
=================

3.1 Contents
------------

One rule firing is one core_clk edge. Cycle 1 holds the quad being checked.
Cycles 2 to 10 and a copy of cycle 10 held one more edge form the hazard
table. The SRAM is read at the edge that ends cycle 1 and returns the word
as it was before a write on that same edge. Cycle 2 forwards lane by lane
from the held copy and then from the write stage, which has priority.
Opaque quads write both lanes and never wait. Merged quads write lanes 11,
01 or 10 and wait in cycle 1 while a quad to their buffer and site is in
cycles 2 to 8.

Sessions close with quad_last. The next session goes to the other buffer
(with a load, or as a reuse) or to the same buffer as a reuse. Its first
quad waits until no quad of that buffer remains in cycles 2 to 10.

Data are one bit per lane. Exactly one quad of a run is watched and writes
1 where all others write 0. The watched data are cleared once no stage
and no read in cycle 2 holds them, so that those states join the unwatched
ones. Every choice of watched quad is tried.

3.2 Left Out
------------

The input register and skid buffer are not modelled. Cycle 1 is refilled
or left empty at the input's choice after every edge, which covers every
timing that the input can give. Each run limits the quads in cycles 2 to
10 (4 or 5 of 9), so a stream at the full opaque rate is not covered. A
hazard involves at most three quads in flight (two older writes at spacing
8 and 9, and the reader), so the limit leaves the checked cases complete.
Quads to other sites only delay a quad, because the hazard compare and the
forwarding look at its own buffer and site, so the one-site run holds the
partial masks and the two-site run holds the full masks. Quads with no
covered pixel and LANES below 4 are not modelled.

3.3 Checks
----------

A merged quad in cycle 2 must read, in every lane, the value written by the
newest older quad to its buffer and site, or the SRAM value when none is in
flight. Writes leave in acceptance order by construction. A quad held in
cycle 1 for ever is reported as a deadlock.

4. Counterexamples
==================

4.1 Spacing-9 Copy Removed
--------------------------

Quad A (opaque, site s) is accepted, the input is idle for 8 cycles, and
merged quad B to site s follows, so that B is in cycle 1 while A is in
cycle 10. B is not stalled, A's write and B's read share one edge, and the
SRAM returns the old word. Without the held copy B blends over the data
from before A. The testbench replays this pair with A both opaque and
merged, and again with A writing one lane.

4.2 Stall on Cycles 2 to 7
--------------------------

Quad A (opaque, site s) is accepted, the input is idle for 6 cycles, and
merged quad B to site s follows, so that B is in cycle 1 while A is in
cycle 8. With the compare ending at cycle 7, B issues and reads in cycle 2
while A is in cycle 9, where nothing forwards it. The specified stall holds
B for one cycle, and B then takes A from the write stage.

4.3 Load Behind a Finished Drain
--------------------------------

This case stopped the first version of the ownership model with a deadlock.

#. TILE 0 is loaded into buffer 0 and its session opens.
#. TILE 2 and TILE 1 are queued. TILE 2 is resolved to buffer 1 and loads.
#. Session 0 closes and flushes, and buffer 0 starts to drain.
#. Buffer 1 is resident, so session 2 opens. TILE 1 reaches the head and
   is assigned buffer 0, which is still DRAINING.
#. The drain of buffer 0 ends before the mover takes the load request.

A mover that waits for the end of "its" drain then waits for ever. The load
must be gated by the drain state at the time of each word write (word
already read, or the drain over), not by a flag taken when the command was
resolved. The testbench replays commands 0, 2, 1 with the drain link always
ready and a short session 2, and checks that tile 1 is rendered and drained.

4.4 Reuse by Position
---------------------

With a buffer matched by tile position instead of identity, TILE 0
followed by TILE 2 (same position, other frame) reuses buffer 0 and
renders tile 2 over tile 0's data. The testbench replays this pair with
different base addresses and checks that tile 2 is loaded.

4.5 Reopen Before Write-Back
----------------------------

If software ignores the integration rule, commands 2, 0, 1, 2 reload tile
2 from memory before the compression block has written back its first
session, and the second session renders on old data. This is the case
that the integration notes forbid. The block's own behaviour (a load from
memory) is what the testbench checks.
