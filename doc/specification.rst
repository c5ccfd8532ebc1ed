Egress reassembly prototype specification
=========================================

The prototype runs the egress reassembly core of the fabric interface chip,
unchanged, on an LFE5U-85F (speed grade 8, CABGA554). Cells arrive on two
fabric links, are gathered by context (source and priority) into frames, and
leave as Ethernet frames on eight RGMII transmit ports. A host reads and
writes registers and reads the trace ring through a USB FIFO bridge.

The design is split into the core and the shell. The core is the ASIC RTL. It
runs on one 50 MHz clock, reaches memory only through macros with a fixed read
latency, and contains no FPGA primitive. Clock gates and dividers in the core
are written as enables, and a timer tick is a one-clock enable pulse. The shell
contains what exists only on the board: the I/O cells, the PLLs, the link
receivers, the SRAM wrapper, the egress bridges and MACs, and the host bridge.

The cell, link and credit formats, the core ports, the reassembly rules and
the register map are given in the Interface document, and this specification
refers to its sections rather than repeating them.

Cell path
---------

You can follow one cell through the design in nine steps.

1. Each link has ten LVDS data pairs at 600 Mb/s and a forwarded 300 MHz clock
   centered on the data. The clock enters a PCLK pin and drives the edge clock
   of its bank, and CLKDIVF divides the edge clock by two to the 150 MHz link
   clock. IDDRX2F cells deliver 4 bits per pair per link clock, which makes one
   40-bit word per link clock.
2. The receiver aligns each lane to the training pattern by bit slip, finds
   the word boundary and follows the 14-word cell slots. It checks the CRC of
   each slot. A good cell is written into the link FIFO (128 cells of four
   128-bit beats), and a cell with a bad CRC is dropped and counted in
   ``CRC_DROPS_A`` or ``CRC_DROPS_B``.
3. The credit sender returns the count of cells taken off the wire less the
   cells still in the FIFO. The emulator keeps fewer than 128 cells beyond
   that count and therefore cannot overrun the FIFO.
4. The core takes cells from both link FIFOs into a lookahead queue of four
   cells per link. It writes each cell with ECC as one 576-bit row into a free
   slot of the 2,048-slot cell array.
5. The core starts one operation per four core clocks (12.5 M/s). An
   operation is a cell or a timeout retire. Pending retires go first, and cells
   alternate between the links when both have one.
6. The prefetcher reads the contexts in the retire queue and the headers in
   the lookahead queues, and fills contexts that are not in tier 1. The
   operation at the head of a queue then seldom waits for the SRAM.
7. The lookup pipeline maps the 16-bit context number to one of 512 sets,
   compares the four tags and updates the ages. On a miss it picks a victim,
   spills it if it is dirty and fills the context from tier 2.
8. The frame engine applies the reassembly rules and links the slot behind the
   previous cell of the frame. A last cell completes the frame, which is queued
   on its port and priority.
9. Egress reads the frame row by row, corrects single-bit errors, frees each
   slot and writes the payload into the egress bridge of the port. The MAC
   sends the frame at wire speed from the 125 MHz Ethernet clock with
   preamble, padding, FCS and a 12-byte gap.

Sequence numbers count cells per context, and the core does not reorder cells.
The emulator must therefore send all cells of a context on one link. What the
core does with a context whose cells arrive on both links is given in the
Interface document, section Cells of one context on both links.

Links and credits
-----------------

The emulator sends each cell in a slot of 14 words, and fills the gaps between
slots with idle words and training pairs. Each idle word carries the
emulator's count of cells sent (``sent_count``). The receiver returns credit
words on its two output pairs. A corrupted credit word costs nothing, because
the next one carries the whole count. The formats are in the Interface
document, sections Link format and Credit back-channel.

A cell dropped for a bad CRC returns its credit, so a run of CRC errors
cannot shrink the window of the emulator. The credit comes back with the next
good idle word, not with the slot itself, because a slot with a bad CRC may be
an idle word corrupted into a cell start. A credit for such a slot would be a
credit for a cell that was never sent, and with the FIFO full the emulator
would then send one cell more than the FIFO holds. A good slot returns its
credit at once.

A cell whose start word is corrupted is not seen at all, and an idle word
corrupted into a cell start looks like a slot that the emulator did not send.
To correct both, the receiver takes its counts from ``sent_count`` at each
good idle word. When ``sent_count`` is ahead of the slots seen, the difference
is added to ``LOST_CELLS_A`` or ``LOST_CELLS_B``. When it is behind, the
spurious slot shows only as one CRC drop. When the spurious slot covers the
start word of a cell that the emulator did send, that cell is lost with it,
and the pair shows as one CRC drop and no lost cell. The emulator sends an
idle word at least once after every eight cells, so a lost or bad cell holds
back its credit for at most eight cells.

Restart
~~~~~~~

After any reset of a link domain, both sides count credits from zero again.
After the release the receiver sends restart words, writes no cell to the
link FIFO and trains on the training pairs. It enters service, and starts to send count words, only when it has
aligned all lanes and the word boundary and then received a restart
acknowledge word. The emulator does not send an acknowledge in an ordinary
gap. A receiver that is still aligned from before therefore cannot finish the
restart before the emulator has restarted its counts. The sequence is given in
the Interface document, section Restart.

A link reset leaves the aligner's bit slips as they are, so after a slip of
the word boundary or of a lane the receiver must align again before it can see
an acknowledge. The aligner loads new slips in the 17th steady clock in a row
(16 counted to ``LOCK_CLOCKS`` in ``fic_link_align``, then the load), and a
clock is steady when every lane matched the training pattern at one slip in
the two clocks before it, so every lane must match in 18 clocks in a row. A
lane matches in two clocks per training pair, and lanes skewed across a word
boundary of the receiver overlap one clock less. P pairs therefore give 2P - 1
clocks, and the emulator must send at least 10 pairs. Acknowledges do not
train the aligner.

Link faults and clock loss
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core samples a toggle from each link clock. When the toggle stops for
1.3 us, the core flags the link lost and holds its domain in reset. A clock
stop shorter than that is not seen as a loss, but it can slip the word
boundary or the bit slip of a lane. The receiver then sees a run of bad slots
or unknown words. A run of training words while in service means that the
emulator has restarted by itself. Either run is a link fault, which the core
treats as a clock loss. The lengths of both runs are given in the Interface
document, section Link faults.

A loss or a fault sets the sticky lost bit of the link in ``STATUS``,
increments ``LINK_LOSSES_A`` or ``LINK_LOSSES_B`` and writes a trace record. A
link reset commanded through ``CONTROL`` does neither. The core releases the
link only when all of these hold:

* the link has been held for at least 64 us (3,200 core clocks) since the
  last cause
* the clock toggle has run without a gap for 64 us
* the link FIFO has been empty for 8 core clocks
* the receiver reports no fault

The link then restarts as above and returns to service without a core reset.

A link reset ends service at once but leaves the receiver watching the
wire. The decoder keeps its word boundary and goes on following slots until
the receiver enters service again, and only the credit sender and the fault
watch are held. The emulator sees no credit word while the link is held, so
it goes on sending the cells that its credit allows, and it restarts at the
first restart word after the release. While the link is out of service after
having been in service, no cell is written to the link FIFO. A slot that
ends in that time adds one to ``LOST_CELLS_A`` or ``LOST_CELLS_B`` when its
CRC is good and one to ``CRC_DROPS_A`` or ``CRC_DROPS_B`` when it is bad.
The emulator cuts off the slot it is sending when it sees a restart word and
sends training pairs in its place. A slot that ends out of service with a
training word among its 14 words is therefore a slot that the emulator
counts as unsent, and the receiver counts nothing for it.

A stopped clock freezes the receiver. The hold and a core reset reach it
only through its reset chains, which take them on link clock edges, so a
receiver whose clock is stopped takes them at the second edge after the
clock returns, however long the stop. It then resolves the cells that it
holds as it does in a hold with its clock running. A slot that ends out of
service is counted as above, and a cell whose last word the decoder took in
service is shown in the link FIFO. The emulator finishes the slot that its
clock stop cut, because the credit sender stays in reset until the link is
released, at least 64 us later. A clock that never returns leaves up to two
cells open in the receiver: a counted slot whose start word the decoder has
taken, and a counted slot that has ended but whose outcome does not yet show
at the core. No counter counts them. A frame of which the core holds earlier
cells is retired by timeout and counted in ``DROP_TIMEOUT``, and a frame that
one of them starts is lost with no count.

Cell accounting
~~~~~~~~~~~~~~~

Every cell whose slot the emulator finishes ends in exactly one of three
ways: the core takes it from the link FIFO, it is counted in ``CRC_DROPS``,
or it is counted in ``LOST_CELLS``. This holds for every link reset (a
``CONTROL`` write, a link fault and a clock loss) and at every phase of the
cell, except for the open cells of a clock that never returns. You can check it per link between
two quiet points with no core reset between them:

::

   F + S - W = T + C + L

=====  ======================================================================
Term   Count between the two quiet points
=====  ======================================================================
F      Slots that the emulator finished, that is sent all 14 words of with
       its clock running
S      Spurious slots, idle words that reached the receiver as cell starts
W      Cells whose start word fell inside a spurious slot
T      Cells that the core took from the link FIFO, one for every fourth
       beat accepted at the core port (``link_beat_valid`` and
       ``link_beat_ready`` of the link both high)
C      Increase of ``CRC_DROPS_A`` or ``CRC_DROPS_B``
L      Increase of ``LOST_CELLS_A`` or ``LOST_CELLS_B``
=====  ======================================================================

A slot that the emulator cuts off at a restart is not finished and is in
none of the terms.

A link is at a quiet point when all of these have held for 2 us:

* the core is out of reset
* the emulator has no slot in flight, or its clock is stopped
* the link FIFO is empty (``link_fifo_empty`` at the core port)
* the receiver shows no open cell (the three flags of ``cell_open`` in
  ``fic_link_fabric`` are clear)

The link may be in service, held in reset or restarting. In these cases the
identity does not hold, and the difference is never more than the cells
named:

* The lanes or the word boundary slipped between the two quiet points. The
  slots after the slip are garbled until the emulator restarts, so cells
  are missed and garbled words can count as CRC drops.
* A start word was corrupted and no good idle word followed it before the
  emulator restarted, so its cell is missed.
* A spurious slot and a corrupted start word fell between the same two good
  idle words, so the idle word's count covers the one with the other.
* The emulator restarted on its own while the link was in service. The slot
  it cut off counts as one CRC drop.
* The link clock stopped for good while ``LOST_CELLS`` was still stepping
  through a count from a good idle word that showed cells missing, at most
  one step per link clock. The rest of that count shows only when the clock
  returns.
* The emulator saw a restart word in the last eight link clocks before its
  clock stopped, so the training words that mark its cut-off slot were still
  in the input cells and the aligner, and that slot is counted as lost.
* A slot that ended out of service with a good CRC held a payload word equal
  to a training word, so it was taken for a cut-off slot and not counted.
* The emulator sent a cell beyond its credit, and the full FIFO refused it.

Reassembly
----------

The reassembly rules (Interface document, section Reassembly rules) make sure
that a frame leaves whole and in order for its source and priority, or is
dropped and counted by one drop counter, and that no slot is lost. A sequence
gap ends the open frame and resynchronizes the context to the cell that
arrived. When a frame is dropped part way (buffer full or oversize), the
context discards the rest of it up to its last cell, to avoid counting its
tail again as orphan cells.

A cell that finds the free list empty still takes its operation slot. It has
no row, so it can only drop its frame, and the frame engine then frees the
slots that the frame holds.

The slot is decided at intake, when the core takes the cell off its link
FIFO. A cell goes without a slot only when the free count is zero and none of
the free list's own queues holds a slot. While a freed slot waits in one of
those queues, the cell waits at intake instead. A frame that egress has just
dropped for its quota reaches the queues a few clocks after the check, and a
cell in that window goes without a slot. ``DROP_BUFFER_FULL`` follows exactly
from the slot outcome of each cell at intake and rule 4 of the reassembly
rules. No register shows the free count. When traffic stops, every slot
returns to the free list and ``PORT_USED0-7`` return to zero.

Egress
------

Completed frames are queued per port and priority. Each port serves its
queues in strict priority, highest first. The two egress lanes serve the even
and the odd ports, and each lane takes its four ports in round robin, skipping
a port whose bridge has no room for the whole next frame
(``egress_free_beats``). Each lane reads one row per four core clocks, and
the lanes use the read port of the cell array on alternate clocks. Egress can
therefore read twice the intake rate and drains a backlog left by an Ethernet
outage.

Each egress bridge holds 512 beats, which is five frames of 1,518 bytes. Its
write pointer becomes visible to the MAC only at a frame's last beat. The
pointer falls back to the last committed value when a first beat arrives
inside an open frame or when either side of the bridge is reset. The MAC
starts a frame only when the whole frame is committed. It cannot underrun and
does not send a fragment.

Apart from the quota check below, egress drops a frame in three cases, each
counted by its reason:

* A frame with an uncorrectable ECC error in any row is written with ``bad``
  on its last beat, and the bridge discards it (reason ECC).
* When a bridge stops being ready while its lane moves a frame, the lane reads
  and frees the rest of the frame, writes none of it and counts it (reason
  bridge not ready).
* An Ethernet reset discards the frames in the bridge (reason egress reset).

Slot frees
~~~~~~~~~~

Slots return to the free list from three sources, each with its own queue.
Each egress lane frees the slot of every row it reads, one clock after the
read. The frame engine frees the slots of dropped frames and cells, and egress
frees a frame dropped for its quota as one chain. The free list splices one
queue entry per clock behind the tail of its list of free slots. The splice
writes a next pointer, so it cannot use a clock in which the frame engine links
a cell into a frame. In each operation of four clocks the next-pointer write
port is asked for the following:

==============================================  ====================
Use                                             Clocks per operation
==============================================  ====================
Link of an appended cell                        1
Frame engine frees (the open frame, the cell)   up to 2
Lane frees at the full egress read rate         2
Total at worst                                  5 of 4
==============================================  ====================

The frame engine cannot be held off, so its queue goes first. It needs at most
two of the three clocks left after the link, and its queue of four entries
never holds more than two. The quota chain goes next, ahead of the lanes,
because the quota check cannot be held off either (section Quota drop queue).

Egress is held off instead. Each lane reads a row only while ``free_ready``
of its lane is high, which the free list raises while the lane queue (8
entries) holds at most 6. The room for two covers the slot of the read and
one more freed in the same clock, because the free follows its read by one
clock. A lane queue therefore cannot overflow, whatever the traffic. In
ordinary traffic the frame engine frees nothing, the lanes need two of the
three clocks, and ``free_ready`` stays high. While the frame engine drops at
its highest rate and egress drains a backlog, the lanes are held to one row
per operation between them, still the intake rate. A lane free whose read
``free_ready`` did not allow is reported as an error in every simulation.

Source table and port map
~~~~~~~~~~~~~~~~~~~~~~~~~

The source table holds, for each of the 8,192 sources, the host's map entry,
the port that its frames are stored on, and the number of its frames
counted. A frame is counted from its completion until the MAC has sent it
(``egress_frame_sent``) or an Ethernet reset has discarded it
(``egress_frame_flushed``). A new map entry becomes the stored port only when
the count is zero.

All frames of one source and priority therefore use one port, one queue and
one bridge until the last of them has left the wire, and a later frame cannot
overtake an earlier one even when the host changes the map. Note that ending
the count when the lane writes the last beat into the bridge is not enough. An
earlier frame could then still wait in the bridge of the old port while a
later frame leaves first on an idle new port. You can read the stored port and
the count in ``MAP_DATA``.

Quotas
~~~~~~

Each port has a cell quota (``QUOTA0-7``). A completed frame is charged to its
stored port, and the charge is released as egress frees each slot or when the
frame is dropped. A frame that would take its port past the quota is dropped
(reason port quota). With the default quota one stalled port holds at most
half of the 2,048 slots, and the other ports keep running. ``PORT_USED0-7``
must return to zero when traffic stops.

The check compares the cells of the frame with the room under the quota,
which is ``QUOTA`` less ``PORT_USED`` as both stood one core clock before the
check. A frame whose cells exceed the room is dropped and never charged.
Completions are checked at least two clocks apart, so each check sees the
charge of the one before it. Frames already charged stay queued and are sent
even when ``QUOTA`` is written below ``PORT_USED``. The port then drops each
completed frame until egress has read enough of its queue to make room, and
the other ports are not affected.

Quota drop queue
~~~~~~~~~~~~~~~~

A frame dropped for its quota waits in a queue of four chains until the free
list takes it, because the quota check cannot wait. The free list takes one
entry per clock. In an operation of four clocks the frame engine uses either
one clock for the link of an appended cell or up to two clocks for its frees,
never both, because an operation that links a cell drops nothing. At least two
of the four clocks are therefore left, and the chain takes the first of them,
ahead of the lane frees. The chain handshake needs two clocks per chain, so
the free list takes at least one chain per operation. The quota check drops
at most one frame per operation, so the queue is emptied as fast as it fills
and holds one chain, or two when two completions are checked two clocks
apart. The lanes are held back by ``free_ready`` as before. A quota drop that
finds the queue full is reported as an error in every simulation.

Per-bridge report order
~~~~~~~~~~~~~~~~~~~~~~~

Egress keeps, for each port, a list of the contexts of the frames written to
its bridge, in the order written. Each ``egress_frame_sent`` or
``egress_frame_flushed`` pulse of the port is a report for the oldest frame
in the list. A bridge reports its older frames sent, then the frames that an
Ethernet reset discarded, then newer frames sent, so its reports must be
popped in the order it made them. Egress stores each port's pending reports
as runs of one kind, oldest first, and pops the head of the oldest run. The
store holds four runs of up to 1,023 reports each. A report of the kind of
the newest run joins it, and any other report starts a run.

A sent report cannot wait, because its frame has already left the wire. A
flushed report can, so the store is kept from overflowing by holding flushed
reports back. The core decodes ``egress_flush_hold`` for each bridge from
its stored runs alone, with no path from its inputs. It is low in a clock
only while the port's store holds at most two runs at the start of that
clock, or at most one when the newest of them is a flushed run. While it is
high, the bridge makes no flushed report whose previous report was a sent
one. A flushed report that follows a flushed report is never held, because
it joins that report's run or finds the store empty. A held report keeps its
frame owed, so the bridge keeps ``egress_ready`` low and the core writes
nothing to that bridge until every discarded frame has been reported. Sent
reports are never held.

The bound on the runs follows from one count per port, the claim. It is the
number of runs filled by the reports that the bridge has decided and egress
has not yet popped, stored or not, plus one while the bridge's latest report
is a flushed one. The claim is zero after a core reset, and each step keeps
it at four or less:

* A report that joins the newest run leaves the claim unchanged.
* A sent report that follows a flushed report starts a run and ends the
  flushed latest report, so the claim is unchanged.
* A report that finds no run, because the store has emptied, leaves a claim
  of at most two.
* A flushed report that follows a sent report starts a run and makes the
  latest report a flushed one, so it adds two. The bridge decides it only
  while the hold is low. The hold of a clock is decoded from the runs
  stored at the start of that clock, which hold every report that reached
  egress before it, so the only decided report not yet counted in the store
  is the one in the bridge's output register. That report is a sent one and
  starts a run only when the newest stored run is flushed. The claim before
  the flushed report is therefore at most two, and after it at most four.
* A pop never raises the claim.

The store never holds more runs than the claim, so four runs always suffice,
and every report joins or starts a run in the clock in which it arrives. The
four runs are reached, for example, by a flushed run that waits for its pops,
then a sent run, then the flushed run of a second Ethernet reset and a sent
run after it. A third Ethernet reset before the first flushed run has been
popped then holds that port's flushed reports, and with them its traffic,
until pops leave at most two runs. Pops never wait for the bridge, and a
flushed pop waits at most 25 clocks for its drop event (section Per-priority
drop counters), so the hold always ends, and it is never high while the
store is empty.

Every simulation reports as an error a report that finds four runs and
cannot join the newest, a run that would pass 1,023 reports, a pop with no
report, and a hold while the store is empty. The egress unit testbench makes
reports of alternating kind, three of each, one per clock, so that they
arrive faster than they are popped. The store reaches four runs, the hold
holds flushed reports, and every record follows the bridge's order. With the
hold set for a store of five runs, the same test overflows the store.

Each pop reads the frame's full context. A sent report gives a FRAME_SENT
record, and a flushed report a DROP record (reason Ethernet reset) and a drop
event of the frame's priority. A flushed report is popped only while the drop
counters have a place for its event (section Per-priority drop counters).

Per-priority drop counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 72 counters are words of one ``fic_ram_1r1w`` instance of 128 words of
32 bits at word address ``{reason, priority}``. A read-modify-write pipeline
takes one access per clock: a host read, a host write or an event. The access
reads its word in its merge slot, and in the next clock the pipeline adds one
(or takes the host's value) and writes the word back. The following access
reads the word in the clock of that write. When both name the same word, the
read is not issued, because the macro leaves it undefined, and the written
result is forwarded to the following access instead. A host read is answered
two clocks after its merge slot.

Every per-reason drop increment raises exactly one event, with the priority
of the frame or cell that it counts. The events reach the pipeline through
three queues:

===================  ==========================================  =========  =====
Queue                Written by                                  Writes     Depth
===================  ==========================================  =========  =====
Frame engine         the frame engine (reasons 2, 3, 4, 5, 7)    2 a clock  2
Quota                the quota check (reason 6)                  1 a clock  4
Egress               lane 0, lane 1 (reasons 8, 9), the flush    3 a clock  5
                     (reason 10)
===================  ==========================================  =========  =====

In each clock the merge grants the host first, then the egress queue if it has
had no grant for three clocks, then the frame engine queue, the quota queue
and the egress queue. The register block sends at most one access per four
clocks, and the rule for the egress queue grants it at most once in any four
clocks ahead of the others. The frame engine and quota queues therefore get
at least two of every four clocks. Each queue has a depth that follows from
its bound:

* The frame engine raises at most two drops per operation, in one clock, and
  operations are at least four clocks apart. The two events are merged within
  the four clocks before the next operation, so the queue holds two.
* The frame engine and the quota check together raise at most two drops per
  operation, because a frame that is dropped for its quota completes in an
  operation with at most one other drop. Their queues get two slots in every
  four clocks, which is their highest rate. The quota event of an operation
  trails its engine events by at most seven clocks, so the events of at most
  two earlier operations overlap those of a window, and the two queues hold at
  most four events between them. The quota queue holds four.
* Each lane holds a place from the read of a frame's last row until the frame
  ends sent or its drop is merged, and reads a last row only while it holds
  fewer than two places. Two places let a lane that sends one-cell frames keep
  its full rate of one frame per four clocks. The flush pops a discarded frame
  only while it holds no place. The egress queue therefore holds at most five
  events.

The egress queue is served at least once in every five clocks while it holds
an event: three clocks after its last grant it goes ahead of the frame engine
and quota queues, and a host access can delay it by one clock more. An event
has at most four events ahead of it, so it is merged at most 25 clocks after
it is raised. The frame engine and quota events are merged sooner. This is the
figure of 25 clocks in the Interface document, section Per-priority drop
counters. Every simulation reports a queue overflow and an event that waits
longer than 25 clocks as errors, and the testbench of the unit runs every
source at its highest rate with host accesses as fast as the register block
makes them.

After a core reset the counters are cleared by a sweep that writes one word
per clock for 128 clocks. The merge grants no event during the sweep, and a
host access in the sweep is answered with zero and changes nothing. The core
accepts its first cell only after the tier-2 initialization, long after the
sweep, so no event waits for it.

The register block sends an access to ``400``-``5FC`` of a reason with a
counter (codes 2 to 10) to the pipeline and waits for the answer, which comes
five clocks after the request. Addresses of the other codes and of
``200``-``2FC`` read zero and ignore writes without a wait.

Context tiers
-------------

Tier 1 holds 2,048 contexts, four ways by 512 sets, in block RAM. Each way has
a 16-bit tag, a state (invalid, filling, valid), a dirty bit and an age. Tier 2
holds all 65,536 contexts as three 36-bit words each, at SRAM address
``{context, word}``. The protocol between the lookup, the prefetcher, the fill
and spill engine and the tier-2 queue was model-checked before its RTL was
written. The run and its counterexamples are described in the Context tier
model findings document, and the rules below include the choices that the
models made where the design was open.

Ownership
~~~~~~~~~

A context is live in exactly one tier. A tier-1 way is live from the clock in
which its fill is started (state filling) until the clock in which its spill
is queued. The tier-2 copy is live only while no way holds the context. All
tier-2 requests go through one in-order queue, and a spill write is queued in
the same clock as its way is released. A later fill of that context,
including a prefetch that races the spill, therefore reads the spilled data.

The queue sends the fill of its head entry first and the spill after it,
because a victim is never the context that its own fill brings in, so the two
commute. No read is sent in the clock after a write, and a spill may use that
clock instead. The message model sends the spill first, and the order of the
two within one entry is the only difference.

A demand compare sets the dirty bit. A prefetch fill leaves the way clean, and
a clean victim is released without a spill.

Allocation
~~~~~~~~~~

One allocation stage serves both demand misses and prefetches, and it is the
only unit that chooses a way. The lookup and the prefetcher use the one read
port of the tag macro, and the lookup has priority. A tag read waits in any
clock that writes the tags of its set (an allocation, the age and dirty update
of a hit, or a fill completion), because a read of a word that is being
written is undefined. A tag read can therefore wait for more than one clock.

A lookup or prefetch that finds its context filling treats it as a hit and
waits for the data. A context therefore cannot be filled twice.

An operation enters the tag read only in the first clock of its slot. A cell
that enters an empty lookahead queue in that clock goes to the tag read in the
same clock.

Pins
~~~~

A way is pinned while an operation or a fill refers to it. A cell in a
lookahead queue, and a retire in the retire queue, holds a soft pin on the way
of its context. The pin moves with the operation into the tag read and becomes
a hard pin at its compare. The hard pin is released at the end of the
write-back. A way in the filling state is also hard-pinned.

Prefetch limits
~~~~~~~~~~~~~~~

The prefetcher takes the oldest retire that it has not yet picked, and
otherwise the oldest lookahead cell that it has not yet picked, and marks it
at once. Each retire and each lookahead cell is prefetched at most once. A
picked context that waits for the tag port is kept even if its retire or cell
moves on to the lookup in the meantime. A prefetch takes only an invalid or
unpinned way, and only while two ways of its set stay free of pins and fills.

Victim choice and stall
~~~~~~~~~~~~~~~~~~~~~~~

A demand miss takes an invalid way first, then the oldest unpinned way, then
the oldest soft-pinned way. It does not take a hard-pinned way. With four ways,
prefetches hold at most two ways of a set and the other operation in the
pipeline holds one, so a demand miss normally finds a victim. Evicting a
soft-pinned way costs a later refetch and loses no data.

When all ways of the set are hard-pinned, the operation stalls. It stays in
the compare stage, reads the tags again with the first claim on the port and
compares again. It is not returned to the lookahead queue and is not dropped.
``STALL_CYCLES`` counts the clocks spent this way.

No traffic is known that makes a full set stall, so you should expect
``STALL_CYCLES`` to read zero. At a demand compare at most two earlier
operations hold ways, one in the state read and one between its state read and
its write-back, and a demand fill still in flight belongs to the one in the
state read. A stall therefore needs two more ways held by prefetch fills still
in flight, and the second of these prefetches is allocated only while every
other way of the set is free of pins. The operation past its state read must
then hit a valid way whose context was queued nowhere when that prefetch
compared, and both operations must pass the lookup before either fill lands.

Two searches have looked for such traffic on the context unit, fed as the cell
intake, the timeout scanner and the tier-2 port can feed it. A bounded formal
search finds no stall within 34 clocks of the end of initialization with every
context in one set, and within 28 clocks on one set with any other traffic. An
unbounded proof was tried and did not finish. A directed-random simulation of
the unit at full size, 1.5 million trials and 480 M clocks of traffic aimed at
these conditions, finds no stall, although it reaches misses with three ways
held, some of them with both prefetch fills in flight. The stall is therefore
neither reached nor proved unreachable. The stall path is exercised only by
the context unit test, which forces the pins. You repeat the formal search
with ``make formal-full-set`` and the simulation with ``make search-full-set``,
both outside CI. The run records Formal search of the full-set stall and
Directed-random search for the full-set stall give their figures and limits.

Same-context hazards
~~~~~~~~~~~~~~~~~~~~

The pipeline is in order. An operation that waits for fill data holds all
later operations, including those of other contexts. An operation on a context
that an earlier operation has not yet written back waits in the state read
until that write-back, and then reads the written state. The second of two
back-to-back cells therefore sees the update of the first.

There is no forwarding path for the written state. Instead, state reads start
at least four clocks apart. A state read in clock *t* gives its data in clock
*t* + 1, the frame update follows in *t* + 2 and the write-back in *t* + 3. The
next state read, in *t* + 4 or later, therefore finds the written state in the
data macro.
The spacing applies to every state read, whatever its context, so no context
compare is needed for it. While operations enter one per four clocks it costs
nothing. After a fill wait, the operations held behind it leave four clocks
apart instead of catching up.

Because the data macro cannot read a word that is being written, a state read
also waits in any clock that writes its set (a write-back or fill data), with
one exception. Fill data for the way of the waiting operation is taken as it
lands. A state read uses the read port of the data macro, so a tag read waits
in that clock. The pipeline model checks this mechanism, and its broken
variant without the spacing reads the state before the write-back.

Retires from the timeout scanner wait in a retire queue of four in front of
the operation entry. The oldest retire enters ahead of any cell that waits for
the same slot. A retire that arrives at an empty queue in the first clock of a
slot enters in that clock, so a single retire is not held back by the queue.
The prefetcher fetches the contexts of queued retires ahead, as it does for
lookahead cells, so a retire of a context in tier 2 normally finds its way
filled or filling when it enters. The retire then writes the context back
dirty.

A retire is not prefetched when fewer than three ways of its set are free of
pins and fills (section Prefetch limits). It then misses and waits for its
own fill, and the operations behind it leave a few clocks later than one per
slot. A retire changes nothing in tier 1 or tier 2 except through its
write-back, so a retire that waits in the queue reads the same state as one
that enters at once.

Initialization
~~~~~~~~~~~~~~

After a core reset the core writes the idle context (all zero) to the 65,536
tier-2 entries, one per core clock, which takes 1.31 ms. It also rebuilds the
free list and clears the partial-frame and source tables. It accepts no cell
until all of this is done, and then sets ``STATUS[4]`` (core ready).

Model check
~~~~~~~~~~~

You run both models with ``make model``, which runs outside CI and needs
rumur. Each run has one set of two ways, one link, a lookahead of two and
one timeout retire, with three contexts of two cells and with two contexts of
three cells. The models check ownership, data, order and deadlock. Each of
four rules (the spacing of state reads, the tag read interlock, the single
allocation stage and filling as a hit) was removed in turn, and each removal
gave a counterexample, which is kept as a directed case in ``tests/cases``.
The message model sends each tier-2 entry's fill before its spill and sends
no read in the step after a write, as the core does. Two more variants, a
read right after a write and a fill that passes an earlier entry's spill,
each give a counterexample as well. With only two ways, the models reserve one free way for prefetches instead of
two, and they also reach the stall.

The models leave out the second link and the alternation between links, sets
of four ways, lookahead depths above two, the frame rules, resets and tier-2
initialization. The pipeline model still sends the spill first and has no
read-after-write rule. The results and state counts are in the run record Context
tier model check.

Partial frames and timeout
--------------------------

Each partial frame holds at least one slot, and partial frames are found from
the slots. The partial-frame table has one entry per slot (2,048). For a slot
that heads a partial frame it holds a valid bit, the context and a start stamp
from a 64 us tick. The table does not depend on the cell rows. An ECC error
in a head cell therefore cannot hide a frame from the timeout.

A scanner reads one entry per core clock and visits the whole table in
40.96 us. It sends a retire for each frame whose age in ticks (the current
stamp less the start stamp) has reached the threshold in ``TIMEOUT``
(default 125 ticks, which is 8 ms, capped at 146 ticks). A retire names the
context, the head slot and the stamp, and changes nothing if the context no
longer holds that frame. Retires go ahead of cells.

The scanner holds a found retire until the core takes it and reads on three
clocks later, so it offers at most one retire per three clocks. The core
queues up to four and fetches their contexts from tier 2 before they enter,
so retires enter one per operation slot whether their contexts are in tier 1
or tier 2. A retire found while a cell of the same frame is in the pipeline
enters after that cell and reads the state it wrote back. If the cell was the
last of the frame, the frame has completed and the retire matches nothing
(Interface document, section Where requests meet). The scanner comes back to
an entry only after a whole sweep (at least 2,048 clocks), while a queued
retire enters within four slots plus any fill waits ahead of it, so one frame
is not retired twice. A second retire of a frame that is already gone would
match nothing anyway, because a later frame of the context has another stamp
unless it opened in the same tick. ``TIMEOUT`` is at least 1 (a write of 0
sets 1), so a retire is sent only in a tick after its frame's stamp, and a
frame that opens after the retire is queued always has another stamp. A frame
that opened in the old frame's tick has reached its timeout as well.

Because the stamp counts whole ticks, a frame is retired between one tick
before its threshold and the bound below. With the default threshold no
frame is retired before 7.936 ms. Because the 8-bit stamp wraps only after
256 ticks (16.4 ms), longer than any frame can live, an age cannot be
mistaken.

The longest a partial frame can live is the capped threshold plus one tick by
which it can be seen late, plus one sweep of the scanner, plus the time to
retire all 2,048 possible partial frames. Retires enter one per operation,
and an operation takes five clocks when a prefetched way is evicted before
use (the read-after-write rule of tier 2), so the bound uses five::

    146 x 64 us + 64 us + 2,048 x 20 ns + 2,048 x 100 ns
    = 9.344 ms + 0.064 ms + 0.041 ms + 0.205 ms = 9.654 ms

This is within the 10 ms limit of the requirements, with 0.346 ms to spare.
Retires of contexts already fetched enter one per four clocks, 0.164 ms for
all 2,048.

A write to ``TIMEOUT`` applies from the clock in which it lands to every
partial frame, to the frames already open as well as to new ones, because the
scanner compares each frame's age with the threshold in force at its visit.
The start stamps are not changed. After a lower value is written, a frame
that is already older than it is retired within one sweep, behind the retires
ahead of it. A higher value extends the life of the frames already open.
Until the host has the reply to the write, you must allow either value.

Rows are checked only when egress reads a completed frame. A partial frame
with a bad row is therefore retired and counted as a timeout, and its row
errors are neither corrected nor counted.

Host interface
--------------

The host bridge turns byte commands from the USB FIFO bridge into 32-bit
register reads and writes. It takes one command at a time and reads the next
command only after it has sent the reply.

=======  ===================================================  ==============================
Command  Bytes to the FPGA                                    Reply
=======  ===================================================  ==============================
Write    ``57``, address high, address low, data bytes 3 to   ``4B`` after the write is done
         0 (most significant first)
Read     ``52``, address high, address low                    Data bytes 3 to 0
Other    Any other first byte                                 ``45``, and the byte is dropped
=======  ===================================================  ==============================

Only address bits [11:0] are used. Addresses from ``800`` go to the shell
registers, which answer in the next core clock. Lower addresses go to the core
register port, which answers within 8 core clocks.

A request crosses to the core clock as a toggle with a two-flop synchronizer,
and the reply returns the same way. The command fields and the reply data are
held still from the clock in which their toggle changes until the other side
has taken them. The crossing adds about 290 ns to each request.

The pins follow the rules of the Interface document, section Host FIFO pins.
Because every host pin is registered in its I/O cell, the state machine works
on inputs a clock old. It keeps at most one read in flight beyond the bytes it
knows, and a reply byte on the bus until it knows the byte was taken, so it
never reads a byte of the next command and never sends a reply byte twice.

Trace capture
-------------

Nine units offer trace records: the cell buffer, tier 2, egress lanes 0 and
1, egress ECC, the port quota check, the MAC sent reports and one per link.
Each has a capture queue of two records, and a record is stamped as it enters
it. In every clock the ring takes one record, a loss marker first if records
were dropped, otherwise the next queue in round robin. The ring is one
``fic_ram_1r1w`` of 2,048 x 72 bits. The registers and the record format are
in the Interface document, sections Registers and Trace records.

Trigger compare
~~~~~~~~~~~~~~~

The unit outputs arrive late in the core clock. The egress records, for
example, come from the ECC decode and the source list read, and the path from
a record to its queue enable is already the longest core path. The trace unit
therefore compares no record in the clock of its offer. It copies record
bits [47:16] of every offer into an offer register, with three bits beside
them: whether the ring would write the record (``TRACE_CONTROL[0]`` set, no
clear written, no sweep running, capture not stopped), whether the record
went to the first or the second entry of its queue, and whether it was
dropped because the queue was full. The unit outputs drive only the data
inputs of these flip-flops.

In the next clock, the decision clock, both triggers compare the nine copies
and decide in this order:

#. the records offered in the clock before, lowest queue number first
#. the loss marker written in this clock, if any

A loss marker is therefore compared in the clock in which it is written, and
ahead of a record offered in the same clock. Its compared fields are constant
(event ``NONE``, detail ``F``, context and slot zero), so its match needs
only the trigger registers.

With sequence mode clear, the first match of an enabled trigger fires, and
trigger 0 is taken when a record matches both. With sequence mode set, the
first trigger 0 match arms trigger 1 and nothing fires. An armed trigger 1
fires on the first match that was compared in a later clock than the arming
record. Because the offers of one clock are decided together, a trigger 1
match offered in the arming clock never sees the arming. A marker that arms
sets a bit for one clock that holds off the offers of its own clock. Once
trigger 1 is armed, a record that matches both triggers fires trigger 1,
because trigger 0 has nothing more to do.

``TRACE_STATUS[14]`` and ``[15]`` are set at the end of the decision clock,
which is two clocks after the offer. The sequence mode in force is copied
from ``TRACE_CONTROL[4]`` in the clock of each clear (zero after a core
reset), so a write of the bit alone changes nothing until the next clear.

Firing flag and row
~~~~~~~~~~~~~~~~~~~

After a firing, later matches are ignored until the next clear, so at most one
firing flag exists at a time. Every queue entry has a flag bit that moves
with its record. In the decision clock the flag goes to the firing record
where it now is:

==================================================  ==========================================
Firing record in the decision clock                 Flag
==================================================  ==========================================
In its queue                                        Set on its entry
Leaving its queue in this clock                     Taken by the record as it is written
Dropped in the clock of its offer                   Taken by the loss marker written in this
                                                    clock, which counts the dropped record
The loss marker itself                              Taken by the marker as it is written
==================================================  ==========================================

A drop always makes the next ring write a loss marker, so the marker written
in the decision clock is the one that counts the firing record.

When a record or marker with the flag is written, its row is kept, and in
the next clock it goes to ``TRACE_STATUS[27:17]``, ``TRACE_STATUS[16]`` is
set if the flag came from a dropped record, and the ``POST`` value of the
trigger that fired loads the post count. A write in that clock already counts.
Each later write counts down, and the write that reaches zero sets the
stopped bit. With a ``POST`` of zero, capture is held in the clock after the
firing write and the stopped bit is set then, so the firing record is the
last one written. Starting the count a clock late keeps the compare and the
flag routing off the enables of the count, the row and the stopped bit. Once
the stopped bit is set, you find the firing record at the row in
``TRACE_STATUS[27:17]`` and the ``POST`` records after it up to the write
index.

If ``TRACE_CONTROL[0]`` is cleared after the decision and before the flagged
record is written, the record leaves its queue without being written. The
flag is then held and taken by the next record that the ring writes, with
``TRACE_STATUS[16]`` set, so a firing always ends in a stop.

A clear, by a ``TRACE_CONTROL[1]`` write or by the sweep after a core reset,
clears the flags, the held flag, the arming, the matched bits, the post count
and the row. A decision in the clock of the clear is overridden by it.

Timing
~~~~~~

The compare paths start at the offer register and the trigger registers,
both inside the trace unit. The longest runs through the 32-bit masked
compare, the lowest-queue pick over nine queues and the flag routing into the
firing write register, the held flag and the queue flags. The offer register
takes 9 x 35 flip-flops and the queue flags 18.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 14 32

   * - Clock
     - Source
     - Frequency
     - Phase
     - Used by
   * - Core
     - core PLL CLKOS
     - 50 MHz
     - 0
     - core, link FIFO read side, egress bridge write side, shell registers
   * - SRAM
     - core PLL CLKOP
     - 150 MHz
     - 0
     - SRAM wrapper, SRAM clock pin, PLL feedback
   * - SRAM capture
     - core PLL CLKOS2
     - 150 MHz
     - +11.25 degrees (0.21 ns)
     - SRAM data I/O registers
   * - Link edge A, B
     - forwarded clock through a PCLK pin and ECLKSYNCB
     - 300 MHz
     - as received
     - IDDRX2F cells
   * - Link A, B
     - CLKDIVF of the edge clock, divided by 2
     - 150 MHz
     - from the edge clock
     - receiver, link FIFO write side, credit output
   * - Ethernet
     - egress PLL CLKOP
     - 125 MHz
     - 0
     - MACs, egress bridge read side, RGMII data
   * - Ethernet 90
     - egress PLL CLKOS
     - 125 MHz
     - +90 degrees (2 ns)
     - RGMII TXC only
   * - Host
     - clock output of the USB FIFO bridge, through a PCLK pin
     - 60 MHz
     - as received
     - host bridge

The core PLL is in the lower right corner. It runs its VCO at 600 MHz from a
25 MHz board reference (assumed). The egress PLL is in the upper left corner
and runs its VCO at 500 MHz from a second 25 MHz reference (assumed). The
Ethernet clock is therefore asynchronous to the core. No clock is made by
fabric logic. The PLL settings are given in the SRAM wrapper timing document,
section Clocks.

Core and SRAM phase
~~~~~~~~~~~~~~~~~~~

The SRAM clock runs at three times the core clock from the same VCO, and their
rising edges coincide at each core edge. Each core clock owns a fixed slot of
three SRAM clocks, one for each 36-bit word of a context. The SRAM side must
know which of its edges is a core edge. It counts slots from the release of
the common reset and checks the count in each core clock against a toggle
from the core domain. A mismatch adds one to ``SRAM_PHASE_ERRORS``, which
must stay at zero. The edge table and the crossing windows are given in the
SRAM wrapper timing document, sections Slot timeline and Crossings.

Crossings
~~~~~~~~~

A multi-bit value crosses between clocks in one of two ways only. It is a Gray
count that steps by at most one per clock of its source, or it is data held
still until a count or toggle that has crossed says that it may be read. A
pointer that jumps by a cell or a frame is not crossed, because it can be
sampled in the middle of the jump and read as a false value. This is why the
link FIFO crosses a count of whole cells and not its beat pointer, and why the
egress bridge crosses a count of committed frames. The MAC reads beats up to
the end-of-frame mark of a committed frame, not up to a crossed beat pointer.

nextpnr does not time these paths and ignores false paths. Each crossing below
is therefore bounded from the routed delays, and a path that exceeds its
bound is a failure.

.. list-table::
   :header-rows: 1
   :widths: 16 30 38 16

   * - From, to
     - Signals
     - Method
     - Bound
   * - Link to core
     - cells in the link FIFO
     - dual-clock RAM, read after the cell count has crossed; a cell's last
       beat is written one link clock after its count steps, and is read at
       least two core clocks later
     - none
   * - Link to core
     - committed cell count
     - Gray, one step per whole cell, two flops
     - 6.67 ns
   * - Core to link
     - count of cells read from the FIFO
     - Gray, one step per cell, two flops
     - 6.67 ns
   * - Link to core
     - CRC drop and lost cell counts
     - Gray, at most one step per link clock, two flops
     - 6.67 ns
   * - Link to core
     - clock toggle, fault, in service, aligned
     - two flops
     - none
   * - Core to link, back
     - link reset requests, count reset seen
     - two flops on the receiving clock (Clock and reset plan, section Reset
       crossings)
     - one receiving clock
   * - Ethernet to core
     - Ethernet reset seen
     - two flops
     - 20 ns
   * - Core to SRAM and back
     - tier-2 requests and responses, core phase toggle
     - synchronous 1:3
     - SRAM wrapper timing, section Crossings
   * - SRAM capture to SRAM
     - read words, write data
     - synchronous, fixed phase
     - as above
   * - Core to Ethernet
     - frame beats
     - dual-clock RAM, read after the frame count has crossed
     - none
   * - Core to Ethernet
     - committed frame count
     - Gray, one step per frame, two flops
     - 8 ns
   * - Ethernet to core
     - beats read, frames sent
     - Gray, one step per beat or per frame, two flops
     - 8 ns
   * - Host to core
     - request toggle
     - two flops
     - none
   * - Host to core
     - command fields
     - held still behind the request toggle
     - 20 ns
   * - Core to host
     - reply toggle
     - two flops
     - none
   * - Core to host
     - reply data
     - held still behind the reply toggle
     - 16.7 ns
   * - Shell to core
     - PLL locks, links aligned
     - two flops
     - none

The bound of a Gray count is the shorter of the two clock periods. The
receiving flops then cannot see two steps at once. The bound of held data is one
period of the receiving clock, which is shorter than the time its toggle takes
through the synchronizer.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
synchronously to its clock. The core and SRAM domains have one reset, because
the slot count of the wrapper depends on the core phase. The SRAM wrapper
takes it from its own copy of the core reset synchronizer, released on the
same core edge, so that the release does not ride on the core's reset net. A reset of one domain
alone affects only that domain and the crossings it owns.

The synchronizers of the shell, core, SRAM, Ethernet and host resets, and the
registered reset commands that feed the core and Ethernet requests, start at
their reset values when the FPGA is configured. The core, SRAM and Ethernet
clocks come from PLLs and give no edge before lock, so these resets must not
depend on an edge of the request.

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - Domain
     - Causes
     - Effect
   * - Core and SRAM
     - ``reset_n`` pin, core PLL lock loss, ``SHELL_CONTROL[0]``
     - Core registers return to their defaults and core counters clear. The
       core initializes tier 2 and the cell buffer (see Initialization) and
       holds both link domains in reset. Their FIFOs empty and the links
       retrain. ``CRC_DROPS``, ``LOST_CELLS`` and ``SRAM_PHASE_ERRORS``
       restart from zero. The egress bridges roll back an open frame and still
       send the frames already committed. SRAM requests in flight are lost.
   * - Link A or B
     - clock loss, link fault, ``CONTROL[0]`` or ``CONTROL[1]``, core reset
     - The receiver and the credit sender are reset, and the link restarts.
       Cells already committed to the FIFO stay and are drained by the core,
       and a cell that was being written is lost. Partial frames stay open
       and end by the timeout or by their next cell.
   * - Ethernet
     - ``reset_n`` pin, egress PLL lock loss, ``SHELL_CONTROL[1]``
     - The bridges empty, and the frames in them are discarded and counted
       (reason egress reset). A frame that a lane is moving at the time is
       dropped as bridge not ready. Frames still in the core stay queued.
       For ``SHELL_CONTROL[1]`` the MACs first stop at their next frame
       boundary, and the reset is asserted once all eight have been idle for
       8 core clocks, and at most 1,024 core clocks (20.5 us) after the write.
       No frame is then cut on the wire, and the count of the last frame sent
       has reached the core before the reset. The pin resets at once. A lock
       loss resets the domain within 12 core clocks (240 ns), and at once if
       the core PLL is unlocked as well. The MACs have no clock in that time,
       and the delay lets the count of a frame that has just left reach the
       core. A frame on the wire then ends without a valid FCS.
   * - Host
     - ``reset_n`` pin, host clock loss
     - The command in flight is discarded without a reply. Core and shell
       registers are unchanged. The core side of the handshake is reset with
       the host side to avoid a stale toggle. The host clock counts as lost
       when the core clock has seen no toggle of it for 32 core clocks
       (640 ns). The reset ends once 64 toggles have been seen with no gap of
       four core clocks between them, about 107 core clocks (2.1 us).
   * - Shell
     - ``reset_n`` pin only
     - Shell registers return to their defaults.

No port accepts a transfer while the logic behind it is in reset. The first
transfer after a reset ends is handled normally.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - While the logic behind it is in reset
   * - Link lanes
     - Until the restart completes, the receiver takes and counts no cell.
   * - Credit pairs
     - The credit data pair stays low and carries no sync byte. After the link
       reset ends, restart words follow until the link is in service.
   * - Link FIFO to core
     - ``link_beat_valid`` is low during a core reset. During a link reset the
       FIFO still offers the whole cells committed before it.
   * - Tier-2 port and SRAM
     - The core makes no request. The wrapper deselects the SRAM and releases
       DQ.
   * - Egress lanes
     - ``egress_ready`` is low while either side of a bridge is in reset, and
       the bridge takes no beat.
   * - RGMII
     - The MAC holds ``TX_CTL`` low.
   * - Core register port
     - A request waits in the host bridge until the core is out of reset. A
       request that a core reset cuts off is answered with zero.
   * - Host pins
     - ``RD#``, ``WR#`` and ``OE#`` stay high and the data bus is released.

Pins and banks
--------------

The pin table is generated and given in the Pin plan document. The prototype
uses 183 of the 259 user pins, under the requirements' limit of 190:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Group
     - Pins
   * - Links, 2 x (11 LVDS input pairs and 2 LVDS output pairs)
     - 52
   * - RGMII, 8 x (TXC, TX_CTL and 4 TXD)
     - 48
   * - SRAM (18 address, 36 data, 4 byte writes, WE, CE, ADV/LD, OE, CEN,
       clock and clock feedback)
     - 65
   * - Host (8 data, RXF#, TXE#, RD#, WR#, OE#, SIWU# and clock)
     - 15
   * - PLL references and reset
     - 3
   * - Total
     - 183

Link A is on the left side (bank 7) and link B on the right (bank 2), both at
2.5 V. Each forwarded clock is placed on a PCLK pin of its bank, and the
credit outputs are placed on A/B pairs, which have true LVDS drivers. The
RGMII ports, the host bridge, the egress PLL reference and the reset are on
the top banks 0 and 1 at 3.3 V.

The board places the SRAM on the bottom side, but on this package the bottom
edge holds only bank 4 with 14 user pins, and bank 8, which is used for
configuration. The 65 SRAM pins are therefore placed with 14 in bank 4, 47 in
the lower right bank 3 (its 48 pins less the core PLL reference), taken from
the bottom edge upward, and the remaining 4 in bank 2. Bank 2 has 6 pins left
beside link B, and the SRAM can take up to 6 there.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 20 52 28

   * - Figure
     - Arithmetic
     - Against
   * - Link raw rate
     - 10 pairs x 600 Mb/s = 6 Gb/s per link, 12 Gb/s for both links
     - the requirements' 12 Gb/s
   * - Link cell rate
     - 40 bits x 150 MHz = 150 M words/s, and a cell takes a 14-word slot, so
       10.7 M cells/s per link. An idle word after every eight cells makes
       it 150 M / (8 x 14 + 1) x 8 = 10.62 M cells/s
     - core intake
   * - Core intake
     - 50 MHz / 4 = 12.5 M cells/s, and 12.5 M x 512 bits = 6.4 Gb/s
     - one operation per four core clocks
   * - Link pacing
     - 12.5 M cells/s / 2 = 6.25 M cells/s per link when both links are busy,
       enforced by the credits
     - 10.7 M cells/s per link
   * - Link FIFO
     - 128 cells / 10.7 M cells/s = 11.9 us
     - credit round trip under 2 us (assumed)
   * - Tier-2, all misses
     - a fill and a spill, 2 accesses x 3 words = 6 SRAM cycles per cell, and
       6 x 12.5 M = 75 M/s
     - 105 M/s (70 percent of 150 MHz)
   * - Tier-2, prefetched ways evicted before use
     - a prefetch fill, a demand fill and both spills, 4 x 3 x 12.5 M =
       150 M/s, sent in 5 clocks with the wait before each read that follows
       a write
     - the port's full rate, or 4 clocks per operation, so the pipeline
       stalls and drops nothing
   * - Tier-2 latency
     - request captured 2 SRAM clocks after the core edge, response sampled at
       SRAM edge 12
     - 4 core clocks, fixed
   * - Egress, one-cell frames
     - 60 bytes padded + 4 FCS + 8 preamble + 12 gap = 84 byte times, and
       8 x 125 M / 84 = 11.9 M frames/s
     - 12.5 M cells/s intake
   * - Egress, two or more cells
     - at most 2 x 56 + 4 + 8 + 12 = 136 byte times per two cells, and
       8 x 125 M x 2 / 136 = 14.7 M cells/s
     - 12.5 M cells/s intake
   * - Egress read
     - 2 lanes x 50 MHz / 4 = 25 M rows/s
     - 12.5 M cells/s intake
   * - Partial frame life
     - 9.344 + 0.064 + 0.041 + 0.205 = 9.654 ms (five clocks per retire)
     - 10 ms
   * - Link return to service
     - 1.3 us + 64 us + restart, under 170 us (below)
     - 1 ms
   * - Pins
     - 52 + 48 + 65 + 15 + 3 = 183
     - 190 of 259

When one link is busy and the other idle, the busy link runs at its full
10.62 M cells/s, because the core takes more than that. The link FIFO needs to
cover only the credit round trip to keep a link at full rate, which is
2 us x 10.7 M cells/s = 22 cells. The 128 cells leave a wide margin. Of the
assumed 2 us, the receiver uses about 0.6 us: three link clocks to bring the
read count over, two to sample it, and up to two 40-bit credit words.

With all lookups missing, the tier-2 port is busy in 2 of the 4 slots of an
operation, a fill and then a spill. The clock that a read must wait after a
write falls in the third slot, which is idle, so the rate is unchanged. A
backlog of misses with dirty victims drains at 2.5 slots per miss. The slot
timeline in the SRAM wrapper timing document shows why the latency stays at
four core clocks for back-to-back accesses.

Egress and the requirements' 8 Gb/s
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements give the eight ports as 8 Gb/s, above the core's output of
6.4 Gb/s. That figure is kept, and the arithmetic is recorded here. Counted in
wire time with traffic spread over the eight ports, it holds for frames of two
or more cells (14.7 M cells/s against 12.5 M cells/s). A one-cell frame takes
84 byte times whatever its length. The ports then carry only 11.9 M one-cell
frames/s against 12.5 M cells/s of intake. With one-cell frames at full
intake, about 5 percent of the frames are dropped and counted once the buffer
fills. The full-rate runs therefore use frames of two or more cells, and a
one-cell run shows the counted drops.

Link return to service
~~~~~~~~~~~~~~~~~~~~~~

The requirements ask for a link to return to service within 1 ms of its clock
coming back. The time is made of these parts:

==========================================  ==============
Step                                        Time
==========================================  ==============
Loss detected                               1.3 us
Clock toggle steady                         64 us
FIFO drained (overlaps the above)           up to 20.5 us
Reset release and first restart word        under 1 us
Emulator training and first acknowledge     100 us (assumed)
Lane and word alignment                     under 1 us
Total                                       under 170 us
==========================================  ==============

The FIFO drain is 128 cells at one cell of this link per eight core clocks
when both links are busy. The minimum hold of 64 us runs from the loss and
ends before the steady interval. The alignment time holds only when the
emulator sends at least 10 training pairs (section Restart).

External interface timing
-------------------------

A figure marked assumed comes from a data sheet or the board and must be
checked when the parts are known. The FPGA figures come from
``make io-budget`` (``scripts/io_budget.py``), which reads the Trellis
speed-8 cell timing database and the routed SDF of every seed of
``make pnr-seeds``. It adds the input and output buffer delay of the pin's
I/O type, the setup, hold or clock to output of the register or DDR cell in
the pin's I/O cell, and the clock's arrival at that cell. The figures below
are those of the four seeds of commit 0440382 (``runs/io-budget.md``), which
were equal on every seed.

The clock tree is in neither source. The SDF gives the clock
fixed delays from its pin or PLL output to the clock buffer (0.25 ns from a
pin, 0.15 ns from a PLL or divider, 0.35 ns from a pin to an edge clock) and
none over the global or edge clock tree, and the database has no figure for
the tree. The tree's skew between two I/O cells stays assumed in each budget.
Its insertion delay cancels wherever the clock pin and the data leave or
enter through the same tree, and each budget below says where it does not.

Link receive
~~~~~~~~~~~~

At 600 Mb/s one unit interval (UI) is 1.667 ns. The clock is centered on the
data, and each IDDRX2F samples on both edges of the edge clock. The receiver
has no per-lane delay, so each data pair must match the clock pair within the
budget below, apart from whole UI. Lane-to-lane skew of up to 3 UI (5 ns) is
taken out by the bit slip.

The FPGA setup and hold at the pins are those of the IDDRX2F (0.284 ns and
0.098 ns against the edge clock) moved by the paths to it. Data and clock
both pass an LVDS input buffer (0.437 ns). The data then takes 0.05 ns to the
I/O cell and the clock 0.35 ns through the edge clock buffers, so the window
sits 0.30 ns later than at the cell. The database gives the IDDRX2F figures
for the rising edge only, and they are taken for the falling edge too. Setup
and hold are checked on separate sides of the clock edge, each with half a
UI.

==============================================  ============  ============
Item (ns)                                       Setup side    Hold side
==============================================  ============  ============
Half a unit interval                            0.833         0.833
FPGA setup, hold at the pins                    -0.016        0.398
Emulator clock-to-data skew (assumed)           0.15          0.15
Board and cable, clock to data pair (assumed)   0.10          0.10
Clock and data jitter, half (assumed)           0.075         0.075
Margin                                          0.524         0.110
==============================================  ============  ============

Any delay of the edge clock buffers and tree, which neither source gives,
moves margin from the hold side to the setup side, so the hold side
tolerates at most 0.110 ns of it. The lane-to-lane skew of the edge clock is
also not given.

Credit output
~~~~~~~~~~~~~

The credit data changes on the rising edge of the 150 MHz link clock, and the
credit clock rises in the middle of each 6.67 ns bit. Both leave through
ODDRX1F cells of one bank, with LVDS outputs, 1.946 to 1.952 ns after the
link clock leaves its divider. At one operating point the two outputs differ
by 0.000 ns, because they share the cell, the buffer and the clock. This
leaves 3.33 ns for setup and for hold at the FPGA pins, less 0.2 ns of clock
tree skew between the two cells (assumed) and 0.2 ns between the pairs on the
board and cable (assumed). With 1.0 ns of setup and 1.0 ns of hold at the
emulator (assumed), 1.93 ns remain on each side.

SRAM
~~~~

The SRAM runs at 150 MHz. Addresses and write data are launched on an SRAM
edge and taken by the SRAM half a clock later, because its clock pin is driven
inverted. Read data is captured on CLKOS2, whose phase sets the read window.
The budget is derived in the SRAM wrapper timing document, sections I/O
timing budget and DQ turnaround. DQ turns from a write to a read only across
an idle slot, because the core sends no tier-2 read in the clock after a
write.

RGMII transmit
~~~~~~~~~~~~~~

TXD and TX_CTL change on both edges of the 125 MHz Ethernet clock, once per
4 ns. TXC comes from the 90-degree clock through a separate ODDRX1F, and each
TXC edge falls 2 ns after a data change, in the middle of the data. The PHY
must therefore not add a transmit clock delay of its own.

Every pin leaves through an ODDRX1F and an LVCMOS33 output, 2.808 to
3.186 ns after its PLL output. TXC and the data pins of one port differ by
0.000 ns at one operating point, so only the clock tree skew between their
cells is left, which stays assumed at 0.3 ns.

==============================================  ===========
Item                                            ns
==============================================  ===========
Half period, data change to data change         4.0
TXC edge after data change                      2.0
Output cells and buffers, TXC to data           0.0
Clock tree skew between the cells (assumed)     0.3
CLKOP to CLKOS phase error (assumed)            0.1
Duty cycle distortion (assumed)                 0.2
Board trace mismatch (assumed)                  0.1
Setup and hold left at the PHY                  1.3 each
PHY setup and hold (assumed)                    1.0 each
Margin                                          0.3 each
==============================================  ===========

The database gives the output buffer the same delay for both edges, so the
duty cycle distortion stays assumed. The pins are LVCMOS33, and the PHY must
accept 3.3 V inputs (assumed).

Host FIFO
~~~~~~~~~

The USB FIFO bridge drives its 60 MHz clock (16.67 ns), and the host bridge
uses that clock for its inputs and outputs. The clock enters the PCLK pin of
bank 1 and reaches every host I/O cell on the primary clock network. Every
input is captured, and every output and the data output enable are launched,
by a register in the pin's own I/O cell. Each input also passes the cell's
input delay in its zero-hold mode (59 taps), because the bridge holds its
outputs for only 1.0 ns. Flight times on the board are taken as 0.3 ns each
way (assumed). Clock and data come from the bridge together, so the flight
times cancel for the inputs.

The FPGA figures are referred to the ``host_clk`` pin. The clock passes an
LVCMOS33 input buffer (0.921 to 0.970 ns) and reaches the I/O cells 0.25 ns
later in the SDF.

===========================================  ===============  ==========================================
Figure (ns)                                  Value            Made of
===========================================  ===============  ==========================================
Output clock to pin (data, RD#, WR#, OE#)    4.108 to 4.531   clock path, OREG 1.018, 0.1 to the pad,
                                                              LVCMOS33 output 1.819 to 2.193
Release and drive clock to pin (data)        4.097 to 4.575   clock path, TSREG 0.763, 0.05 to the pad,
                                                              LVCMOS33 enable 2.113 to 2.542
Input setup, hold without the input delay    0.266, 0.407     IREG 0.317, 0.258, LVCMOS33 input, 0.15 to
                                                              the register
Input setup, hold with the input delay       0.673, 0.0       zero-hold mode (assumed), see below
===========================================  ===============  ==========================================

Neither source gives the input delay, so its zero-hold mode is taken to do
what it is named for (assumed). It then adds 0.407 ns, the whole undelayed
hold, to the setup. That sum, the window of the register, does not depend on
the clock tree, whose insertion delay moves the undelayed figures against
each other.

=========================================  ================================================  ==========
Check                                      Arithmetic (ns)                                   Margin (ns)
=========================================  ================================================  ==========
Input setup (data, RXF#, TXE#)             16.67 - 7.15 bridge output (assumed) - 0.67 I/O   8.84
                                           register setup with input delay
Input hold                                 1.0 bridge minimum output (assumed) - 0.0 I/O     1.0
                                           register hold with input delay (assumed)
Output setup (data, data enable, RD#,      16.67 - 0.3 - 4.53 clock to pin - 0.3 - 8.0       3.53
WR#, OE#)                                  bridge setup (assumed)
Output hold                                0.3 + 4.10 minimum clock to pin + 0.3 - 0.0       4.70
                                           bridge hold (assumed)
=========================================  ================================================  ==========

The global clock tree's insertion delay adds to both clock to pin figures
and is not given. The output setup margin is therefore 3.53 ns less that
delay, and the hold margin only grows with it. With the 5.4 ns clock to
output assumed before these figures were derived, which leaves 0.86 ns for
the tree, the setup margin is 2.66 ns.

The bus turns around with one idle clock in each direction, which leaves
16.67 ns less the 4.58 ns clock to pin of the release register (12.09 ns, less
the tree delay) for the driver that lets go.

nextpnr times the paths between the I/O cell registers and the fabric as
ordinary host clock paths at 60 MHz, with its own figures for the registers
(0.5 ns clock to output, 0.1 ns setup). The routed design is checked for what
the budget relies on: every host pin except SIWU#, which is tied high, has
its registers in its own I/O cell, clocked by ``host_clk``, with the
zero-hold input delay on every input and no fabric logic reading the pad.
``scripts/check_host_io.py`` runs this check on the packed design as part of
``make pack``, and ``make check-host-io-routed`` runs it on the routed design
of the committed seed. ``make io-budget`` fails as well if a host pin lacks
one of these registers or the input delay.
