Interface
=========

This document gives what is seen at every port of the prototype and of its
core, and at every register. The constants named here are defined once in
``rtl/core/fic_pkg.sv``. Bit 0 is the least significant bit of every field,
and a field written ``[a:b]`` holds bits a down to b.

Cell format
-----------

A cell is 512 bits (64 bytes). The header is ``cell[511:448]``, and the
payload is ``cell[447:0]``, with payload byte 0 in ``cell[447:440]``.

=================  ========  =====================================================
Field              Bits      Meaning
=================  ========  =====================================================
source             [63:51]   Source number, 0 to 8,191
priority           [50:48]   Priority, 0 (lowest) to 7 (highest)
sequence           [47:40]   Cell sequence number per context, wraps at 256
first              [39]      First cell of a frame
last               [38]      Last cell of a frame
byte count         [37:32]   Payload bytes in this cell: 56 in every cell but
                             the last, 1 to 56 in the last
reserved           [31:0]    Sent as zero and ignored
=================  ========  =====================================================

The context number is ``{source, priority}`` (16 bits). A frame holds 1 to 28
cells and 1 to 1,518 bytes. The MAC pads a frame shorter than 60 bytes with
zero bytes to 60 bytes and appends the FCS.

Link format
-----------

Each link carries one 40-bit word per 150 MHz link clock cycle on ten lanes.
Lane *l* carries word bits ``[4l+3:4l]``, bit ``4l+3`` first in time. The
forwarded clock runs at 300 MHz, and a bit is sent on each of its edges.

A word's control field is ``word[39:24]``.

===================  ==================  ==============================================
Word                 Control field       Payload ``word[23:0]``
===================  ==================  ==============================================
Cell start           ``C33C``            ``cell[511:488]``
Idle                 ``5A5A``            ``{sent_count[15:0], crc8(sent_count)}``
Restart acknowledge  ``6996``            ``A5A5A5``
Training 0           whole word          ``FF_FFFF_FFFF``
Training 1           whole word          ``11_1111_1111``
===================  ==================  ==============================================

A cell occupies a slot of 14 words: the cell start word, then
``cell[487:8]`` in twelve words, most significant first, then
``{cell[7:0], crc[31:0]}``. The CRC is CRC-32 (polynomial ``04C11DB7``, sent
most significant bit first, no reflection) over ``cell[511:0]``, starting
from all ones and complemented. Training words are always sent as the pair
training 0, training 1, so every lane sees the 8-bit pattern ``11110001``,
whose eight rotations differ. ``crc8`` uses the polynomial ``07``, starts from
zero and runs over the 16 count bits, most significant first.

The emulator's ``sent_count`` is the number of cells it has sent since the
last restart, modulo 65,536. It sends an idle word at least once after every
eight cells. It may send up to two training pairs in a gap while the link
is in service.

Credit back-channel
-------------------

Each link has two LVDS output pairs: the credit clock and the credit data.
Both are driven from the link's 150 MHz clock by ODDRX1F cells. The data
changes on the rising edge of the link clock, and the credit clock rises in
the middle of each bit. Credit words are 40 bits, sent back to back, most
significant bit first.

=========  ==================================================================
Bits       Meaning
=========  ==================================================================
[39:32]    Sync, ``D5``
[31:28]    Type: 1 count, 2 restart
[27:24]    Zero
[23:8]     Count (type 1) or zero (type 2)
[7:0]      ``crc8`` over bits [31:8], run as 24 bits
=========  ==================================================================

The count is the ``sent_count`` of the last good idle word plus the cells
with a good CRC received since, less the cells still in the link FIFO. It
starts from zero at the restart. A cell with a bad CRC and a lost cell are
therefore credited by the next good idle word, and a slot that the emulator
did not send is never credited. The emulator may send a cell only while
``sent_count - count`` (modulo 65,536) is below 128. A corrupted credit word
costs nothing, because the next one carries the whole count.

Restart
~~~~~~~

While a link is held in reset the receiver sends no credit word, and the
credit data stays low. From the release until it is back in service it sends
restart words, and it writes no cell to the link FIFO while out of service.
The emulator, on each restart word, stops sending cells, sets its own counts
to zero, and sends at least 10 training pairs followed by restart acknowledge
words while it keeps seeing restart words. A slot that it is sending when it
sees the first restart word is cut off there, and training pairs take the
place of its remaining words. The emulator counts that cell as unsent. The
receiver enters service after it has aligned every lane and word and then
received a restart acknowledge word. It then sends count words, and both
sides count from the first cell after the acknowledge. An acknowledge is
never sent in an ordinary gap, so a restart can't finish before the
emulator has restarted.

A link reset holds only the receiver's service, its fault watch and its
credit sender. Until the receiver is back in service, a slot that started
after it was last in service is still followed with the word boundary that
it had. Such a slot that ends with a good CRC is counted in ``LOST_CELLS``,
and one that ends with a bad CRC in ``CRC_DROPS``, unless a training word is
among its 14 words, which marks a slot cut off by the emulator and counts
nothing. The emulator goes on sending the cells that its credit allows while
the link is held, and each of them is counted in this way.

Link faults
~~~~~~~~~~~

The receiver reports a link fault, which the core turns into a link reset,
when in service it sees 8 bad slots in a row, where an unknown word outside a
slot counts as a bad slot together with up to 13 unknown words after it, or 16
training words in a row. A corrupted start word therefore costs one cell and
no fault. After a known word, 99 unknown words in a row (7 x 14 + 1) are a
fault and 98 are not. The core also resets a link whose clock toggle has not
been seen for 1.3 us (65 core clocks), and a link whose host reset bit is
written.

Reassembly rules
----------------

Every operation on a context applies these rules in order. An operation is a
cell or a timeout retire.

Cell of context X with state S:

1. If S is synced and the cell's sequence differs from S's expected
   sequence, the sequence gap counter is incremented, and an open frame is
   dropped (reason sequence). A gap does not end a discard in force.
2. The expected sequence becomes the cell's sequence plus one, and S is synced.
3. A first cell with a frame still open drops the open frame (reason
   orphan), because that frame has lost its last cell.
4. A cell that has no slot (the free list was empty at intake) drops its own
   frame (reason buffer full): the frame it starts if it is first, otherwise
   the open frame. Unless the cell is last, S then discards the rest of the
   frame. A cell that is not first and finds no frame open drops nothing
   here and sets no discard, and rule 5 applies.
5. A cell that is not first, with no frame open and no discard in force, is
   an orphan cell: it is counted in the orphan and dropped cell counters, and
   its slot, if it has one, is freed. While discard is in force, cells are
   freed silently up to and including a last cell, which clears it. A first
   cell also clears it and starts a new frame.
6. A cell that would take the frame past 28 cells or 1,518 bytes, or a cell
   with a byte count that is zero, above 56, or below 56 without last, drops
   the frame (reason oversize) and sets discard unless the cell is last. The
   byte limit is always reached first, because 28 full cells hold 1,568 bytes.
7. Otherwise the cell is appended. A last cell completes the frame, which is
   passed to egress.

A retire names a context, a head slot and a stamp. It drops the context's
open frame (reason timeout) only if that frame has that head and that stamp,
and otherwise changes nothing.

A dropped frame's slots, and a dropped cell's slot, go back to the free list.
Each dropped frame increments exactly one drop counter.

At egress, a completed frame takes its port from the source table. When the
source has no frames counted, the host's map entry becomes the stored port.
The frame is counted to its source from completion until its MAC has sent
it or an Ethernet reset has discarded it. A frame whose cells would take its
port past its quota is dropped (reason port quota). A frame whose bridge
stops being ready while the lane moves it is dropped (reason bridge not
ready), and a frame with an uncorrectable ECC error in any row is written
with ``bad`` on its last beat and dropped (reason ECC).

Cells of one context on both links
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing in the prototype stops the emulator from sending cells of one context
on both links. The core then applies the rules above to the cells in the
order in which it starts their operations. The cells of one link keep their
order. Between the links the order is free: the core takes one cell per
operation, alternates between the links when both lookahead queues hold a
cell, and each link FIFO can delay its cells by up to 128 cells. A cell on
link B can therefore be processed before an earlier cell on link A.

Nothing else changes. A frame is completed only from cells processed in
sequence order, so it leaves whole and in order or is dropped and counted,
and every slot is freed. Each cell processed out of sequence counts once in
``SEQUENCE_GAPS`` and ends the open frame (reason sequence). Until the next
first cell, every cell that is not first is then an orphan cell (rule 5), or
is freed silently while a discard is in force.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Order in which the core processes the cells
     - Counters
   * - In sequence order, for example frame F1 on link A and frame F2 on link
       B sent after F1 has left, or the cells of one frame on alternate
       links, each sent after the one before was processed
     - As on one link. Every frame is queued and sent, and no drop or gap is
       counted.
   * - F1 (sequence 0 to 2) on link A and F2 (3 to 5) on link B at once,
       processed in the order 0, 3, 1, 4, 2, 5
     - ``SEQUENCE_GAPS`` 5, ``DROP_SEQUENCE`` 2, ``DROP_ORPHAN`` 4,
       ``DROPPED_CELLS`` 4, ``CELLS_ACCEPTED`` 2, no frame queued

Host FIFO pins
--------------

The host bridge talks to a USB FIFO bridge in its 60 MHz synchronous FIFO
mode, on the clock that the bridge drives. A byte moves at each rising edge at
which ``RD#`` and ``RXF#`` are both low (to the FPGA) or ``WR#`` and ``TXE#``
are both low (to the host). Every host pin is registered in its I/O cell, so
the host bridge sees ``RXF#``, ``TXE#`` and the data one clock after the edge
that sampled them and sets each output a clock ahead.

==========  ======================================================================
Pin         Behavior
==========  ======================================================================
``OE#``     Goes low one clock after the bridge is idle and sees ``RXF#`` low,
            at least one clock before the first ``RD#``. It stays low until every
            byte of the command has been taken, and then goes high.
``RD#``     Low at an edge only while the command needs more bytes than the one
            that the edge before may have taken. The first byte of a command is
            read alone, because it gives the length, so ``RD#`` goes high for at
            least one clock after it. No byte of the next command is read before
            the reply has been sent.
``D[7:0]``  Driven by the FPGA from one clock after ``OE#`` goes high until the
            clock after the last reply byte is taken, and released otherwise.
``WR#``     Low at most every other clock. A reply byte stays on the bus until
            ``TXE#`` shows that it was taken, and the next byte follows.
``SIWU#``   Held high.
==========  ======================================================================

Core ports
----------

All core ports are synchronous to the 50 MHz core clock. ``rst_n`` is
asserted asynchronously and released synchronously.

=======================  =====  ======  ===============================================
Port                     Dir    Width   Meaning
=======================  =====  ======  ===============================================
link_beat_valid          in     2       Beat of a whole cell is offered
link_beat_data           in     2x128   Beat 0 is ``cell[511:384]``, beat 3 ``cell[127:0]``
link_beat_ready          out    2       Beat taken
link_clock_toggle        in     2       Synchronized toggle of each link clock
link_fault               in     2       Synchronized receiver fault level
link_in_service          in     2       Synchronized: restart complete
link_fifo_empty          in     2       Link FIFO read side empty
link_hold_reset          out    2       Hold the link domain in reset
egress_valid             out    2       Beat for ``egress_port``; lane 0 even ports, lane 1 odd
egress_port              out    2x3     Port of the beat
egress_data              out    2x128   Payload, first byte in bits [127:120]
egress_first             out    2       First beat of a frame
egress_last              out    2       Last beat of a frame
egress_last_bytes        out    2x4     Bytes in the last beat less one
egress_bad               out    2       With last: the bridge discards the frame
egress_ready             in     8       Bridge and MAC out of reset, and no discarded frame left to report
egress_free_beats        in     8x10    Free beats in each bridge, 0 to 512
egress_frame_sent        in     8       One pulse per frame sent by the MAC
egress_frame_flushed     in     8       One pulse per committed frame discarded by an Ethernet reset
egress_flush_hold        out    8       From core registers only. While high, the bridge makes an ``egress_frame_flushed`` pulse only after another one
reg_request_valid        in     1       High for one clock per request, with its write, address and data. The next request comes only after the reply
reg_request_write        in     1       Write
reg_request_address      in     12      Byte address
reg_request_data         in     32      Write data
reg_response_valid       out    1       Reply, within 8 clocks of the request
reg_response_data        out    32      Read data, zero for a write
t2_request_valid         out    1       Tier-2 access, at most one per clock, never a read in the clock after a write
t2_request_write         out    1       Write
t2_request_context       out    16      Context number
t2_request_data          out    108     Write data
t2_response_valid        in     1       Read data, exactly 4 clocks after the read request
t2_response_data         in     108     Read data
=======================  =====  ======  ===============================================

Memory macros
-------------

Every core memory is an instance of ``fic_ram_1r1w`` or the tier-2 port.
``fic_ram_1r1w`` has one write and one read port on the core clock. Read data
appears one clock after ``read_enable`` and holds until the next read. A read
of the word being written in the same clock is undefined, and the core never
issues one. ``write_mask`` enables equal slices of the word.

A tier-2 read returns the data of the latest earlier write to that context.
The core never issues a read in the clock after a write, and the tier-2 macro
model stops the simulation with an error if it sees one. Every other mix is
allowed, including writes in consecutive clocks and a write in the clock after
a read. The rule holds for the ASIC macro as well, because the core is the
same, and it gives the prototype's SRAM the clock it needs to turn DQ around.

Register map
------------

Registers are 32 bits at byte addresses. Core registers are below ``800``,
shell registers from ``800``.

=========  ==================  ==========================================================
Address    Name                Meaning
=========  ==================  ==========================================================
000        ID                  ``46494301``
004        CONTROL             [1:0] write 1 to reset link A or B, reads 0
008        STATUS              [1:0] links in service, [3:2] links lost (sticky, write 1 to clear), [4] core ready
00C        TIMEOUT             Partial-frame timeout in 64 us ticks, default 125, 0 reads back as 1, values above 146 as 146
010        MAP_INDEX           Source number for MAP_DATA, default 0
014        MAP_DATA            [2:0] map entry, [10:8] stored port (read only), [23:16] frames counted (read only)
020-03C    QUOTA0-7            Cell quota per port, default 1,024
040-05C    PORT_USED0-7        Cells charged to each port (read only)
100-160    COUNTERS            Core counters at 100 + 4 x index (section Core counters)
164-2FC    reserved            Read zero, writes ignored
300        TRACE_CONTROL       [0] capture enable, [1] write 1 to clear the ring, [2] trigger 0 enable, [3] trigger 1 enable, [4] sequence mode, default 0
304        TRACE_STATUS        [0] stopped, [11:1] write index, [13] wrapped, [14] trigger 0 matched, [15] trigger 1 matched, [16] firing record lost, [27:17] row of the firing record
308        TRACE_INDEX         Record to read, default 0
30C-314    TRACE_DATA0-2       Record bits [31:0], [63:32], [71:64]
320-328    TRIGGER0            MATCH and MASK over record bits [47:16], POST records after the match, default 0
330-338    TRIGGER1            MATCH, MASK and POST as for TRIGGER0, default 0
400-5FC    PRIORITY_DROPS      Drops per reason and priority, at 400 + 20 x reason code + 4 x priority
800        SHELL_STATUS        [0] core PLL lock, [1] egress PLL lock, [3:2] links aligned
804        SHELL_CONTROL       [0] write 1 to reset the core and SRAM domain, [1] Ethernet domain
808, 80C   CRC_DROPS_A, B      Cells dropped for a bad CRC
810, 814   LOST_CELLS_A, B     Cells lost on the wire or cut off by a link reset
818        SRAM_PHASE_ERRORS   Core phase samples that did not match the slot count
840-85C    FRAMES_SENT0-7      Frames sent per port
=========  ==================  ==========================================================

The shell counters count on across a core reset or clear with it, according
to where their events come from:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Write and core reset
   * - ``CRC_DROPS_A``, ``CRC_DROPS_B``, ``LOST_CELLS_A``, ``LOST_CELLS_B``,
       ``SRAM_PHASE_ERRORS``
     - A write sets the value, and later events are added to it. A core reset
       clears the register to zero whatever was written before, and it reads
       zero until the reset ends. A write during the core reset is ignored.
       After the reset the register counts the events since its end.
   * - ``FRAMES_SENT0-7``
     - A write sets the value, and later events are added to it. A core reset
       leaves the register unchanged, and frames that the MACs send during it
       are counted.

Only the shell reset (the ``reset_n`` pin) clears ``FRAMES_SENT0-7``.

Register details:

* MAP_DATA[23:16] saturates at 255, QUOTA values at 4,095 and TRIGGER0
  and TRIGGER1 POST at 2,047.
* For 8,192 clocks after a core reset the source table is cleared. MAP_DATA
  writes in that time are ignored and reads return zero, and no cell is
  accepted.
* The reply to a TRACE_INDEX write comes after the ring has been read, so a
  read of TRACE_DATA0-2 that follows it returns the new record.
* The trace ring is cleared by a 2,048-clock sweep after a core reset and
  after a write of TRACE_CONTROL[1]. Nothing is captured during the sweep.
  A clear also sets the write index to zero and clears the stopped and
  wrapped bits and the trigger. The sweep takes 41 us, and TRACE_STATUS has
  no bit for it.
* The TRACE_STATUS write index is the row that the next record goes to. The
  wrapped bit is set when a record is written to row 2,047, and from then on
  the oldest record is at the write index.
* LOST_CELLS adds the cells that the idle words' ``sent_count`` shows
  missing, every good cell whose slot ends while the link is out of service
  after having been in service (section Restart). A link clock that stops
  with cells open in the receiver counts them in the same way when it
  returns, and not at all if it never does. The specification, section Cell
  accounting, gives the identity that these counts keep.

Core counters
~~~~~~~~~~~~~

Each core counter is 32 bits wide and wraps.

=====  =======  ========================  ==================================================
Index  Address  Name                      Counts
=====  =======  ========================  ==================================================
0      100      ``CELLS_ACCEPTED``        Cells appended to a frame (rule 7)
1      104      ``FRAMES_QUEUED``         Frames completed and passed to egress
2      108      ``FRAMES_SENT``           Frames that the MACs report sent, on every port
3      10C                                Unused, never incremented
4      110      ``DROP_SEQUENCE``         Frames dropped, reason sequence
5      114      ``DROP_ORPHAN``           Frames dropped by rule 3 and orphan cells (rule 5)
6      118      ``DROP_OVERSIZE``         Frames dropped, reason oversize
7      11C      ``DROP_BUFFER_FULL``      Frames dropped, reason buffer full
8      120      ``DROP_PORT_QUOTA``       Frames dropped, reason port quota
9      124      ``DROP_TIMEOUT``          Frames dropped, reason timeout
10     128      ``DROP_ECC``              Frames dropped, reason ECC
11     12C      ``DROP_NOT_READY``        Frames dropped, reason bridge not ready
12     130      ``DROP_EGRESS_RESET``     Frames dropped, reason Ethernet reset
13     134      ``SEQUENCE_GAPS``         Cells out of sequence (rule 1)
14     138      ``ECC_CORRECTED``         Rows read by egress with at least one corrected lane
15     13C      ``FILLS``                 Tier-2 reads, demand and prefetch
16     140      ``SPILLS``                Tier-2 writes of dirty victims
17     144      ``PREFETCHES``            Ways allocated by the prefetcher
18     148      ``PREFETCH_HITS``         Demand hits on a way that a prefetch filled and no operation has written
19     14C      ``STALL_CYCLES``          Clocks in which an operation stalls on a full set
20     150      ``T2_ACCESSES``           Tier-2 accesses after initialization, fills and spills
21     154      ``RETIRES``               Retires, whether they matched or not
22     158      ``LINK_LOSSES_A``         Clock losses and link faults of link A
23     15C      ``LINK_LOSSES_B``         Clock losses and link faults of link B
24     160      ``DROPPED_CELLS``         Orphan cells (rule 5)
=====  =======  ========================  ==================================================

``CELLS_ACCEPTED`` includes the cells of frames dropped later. A good cell
dropped by rules 3 to 6 is not counted there.

A host write to a counter sets it to the written value, and an increment in
the same clock is added to the written value, so no event is lost.

Drop reasons
~~~~~~~~~~~~

DROP and RETIRE records, ``PRIORITY_DROPS`` and the drop counters use these
codes (``drop_reason_t``). The core counter of reason *c* (2 to 10) has index
*c* + 2, and codes 11 to 15 are not used.

====  ================  ============================================================
Code  Reason            Decided by
====  ================  ============================================================
0     none              A retire that matched nothing (RETIRE record only)
1     CRC               The link receiver, counted only in ``CRC_DROPS_A`` and ``CRC_DROPS_B``
2     sequence          Rule 1
3     orphan            Rules 3 and 5
4     oversize          Rule 6
5     buffer full       Rule 4
6     port quota        The quota check at egress
7     timeout           A retire that matched
8     ECC               Egress, a row with an uncorrectable error
9     bridge not ready  Egress, a bridge that stops being ready while the lane moves the frame
10    Ethernet reset    Egress, a frame discarded by an Ethernet reset
====  ================  ============================================================

Trace records
-------------

A record is 72 bits, and you read it as TRACE_DATA0-2 after writing its row
to TRACE_INDEX.

=========  ============================================================
Bits       Field
=========  ============================================================
[71:48]    Stamp, core clocks since the core reset ended divided by 16
[47:44]    Event (``trace_event_t``)
[43:40]    Detail
[39:24]    Context
[23:13]    Slot
[12:0]     Extra
=========  ============================================================

=====================  ====  ============================  ===================  ================  ===================================
Event                  Code  Detail                        Context              Slot              Extra
=====================  ====  ============================  ===================  ================  ===================================
CELL                   1     0                             Cell's context       Cell's slot       Sequence number
FRAME_QUEUED           2     0                             Frame's context      Head slot         Frame bytes
DROP (cell buffer)     3     Drop reason                   Frame's context      Head slot         Cells in the dropped frame
DROP (egress)          3     Drop reason                   Frame's context      See below         Port
FILL                   4     1 prefetch, 0 demand          Context filled       0                 ``{way, set}`` in tier 1
SPILL                  5     0                             Context spilled      0                 ``{way, set}`` in tier 1
RETIRE                 6     7 if it matched, otherwise 0  Context named        Head slot named   ``{matched, stamp}``
LINK_LOST              7     1 clock loss, 2 fault         0                    0                 Link
LINK_UP                9     0                             0                    0                 Link
ECC                    8     1 corrected, 2 uncorrectable  Frame's context      Row's slot        Port
FRAME_SENT             10    0                             Frame's context      0                 Port
NONE                   0     ``F``                         0                    0                 Records lost
=====================  ====  ============================  ===================  ================  ===================================

A drop reason is given by its code (section Drop reasons). In ``{matched,
stamp}`` the matched bit is extra[8] and the retire's start stamp
extra[7:0]. In ``{way, set}`` the way is extra[10:9] and the set extra[8:0].

These records differ from the table:

* A cell dropped on its own (an orphan cell, or a first cell that found no
  slot) gives a DROP record with its own slot and its sequence number as
  extra.
* An oversize drop counts the cell that broke the limit among the frame's
  cells. When that cell is the first of its frame, the slot is its own.
* An egress DROP names the head slot for a port quota drop, and the slot of
  the frame's last cell for an ECC or bridge not ready drop.
* A frame discarded by an Ethernet reset gives a DROP (reason Ethernet
  reset) with the frame's context, slot 0 and its port, like FRAME_SENT.
  Each bridge's sent and discarded frames are reported in the order in which
  the bridge sent or discarded them.
* A link loss and a return to service in the same clock give only the loss
  record. A link reset by host command gives LINK_UP alone.

Each unit that makes records has a capture queue of two records, nine in
all (cell buffer, tier 2, two egress lanes, egress ECC, port quota, MAC sent
reports and one per link). A record is stamped as it enters its queue. The
ring takes one record per clock from the queues in turn, so the records of
one queue reach the ring in the order they were made, and records of
different queues can be out of stamp order by up to two.

A record is written only while TRACE_CONTROL[0] is set, no sweep is running
and capture has not stopped. Records at other times are discarded and are
not counted as lost.

When a record finds its unit's queue full, it is dropped, and the next
record written is a loss marker (NONE) whose extra field counts the records
dropped since the previous marker, saturating at 8,191. Every dropped record
is counted, also when several queues overflow in one clock. A loss marker is
stamped when it is written, while the records are stamped as they enter their
queues, so records written after a marker can carry lower stamps than the
marker's.

Triggers
~~~~~~~~

Two triggers, TRIGGER0 and TRIGGER1, compare record bits [47:16] (event,
detail, context and the upper slot bits) with their MATCH in every bit where
their MASK is one. Bit 31 of MATCH and MASK is record bit 47. TRACE_CONTROL[2]
enables trigger 0 and [3] trigger 1.

A record is compared as its unit offers it to its capture queue, and only
while the ring would write it (TRACE_CONTROL[0] set, no sweep running, capture
not stopped). A record that the ring would discard fires nothing, and a match
is not lost when the queue is full. A record that fires carries a firing flag
through its queue. When it is written, its row goes to TRACE_STATUS[27:17],
and POST further records follow it before capture stops with TRACE_STATUS[0]
set. With a POST of zero, capture stops after the firing record. If the
firing record is dropped from a full queue, the flag passes to the loss marker
that counts it: TRACE_STATUS[16] is set, the row is the marker's, and the
POST count starts after the marker. If TRACE_CONTROL[0] is cleared while the
firing record waits in its queue, the record is discarded and the flag passes
to the next record written in the same way: TRACE_STATUS[16] is set and the
row is that record's. Loss markers are made at the ring write and are
compared there, so a loss marker can fire a trigger as well.

With TRACE_CONTROL[4] (sequence mode) clear, the first match of either
enabled trigger fires, and TRACE_STATUS[14] or [15] shows which one. Later
matches of either trigger change nothing until the ring is cleared. When both
triggers match one record, trigger 0 is taken. When records offered in the
same clock match, the one of the lowest queue number fires, in the order
cell buffer (0), tier 2 (1), egress lane 0 (2), lane 1 (3), egress ECC (4),
port quota (5), MAC sent reports (6), link A (7) and link B (8).

With sequence mode set, a match of trigger 0 fires nothing. It arms trigger 1
and sets TRACE_STATUS[14]. Trigger 1 then fires on its first match in a later
clock than the arming record's, and sets [15]. Matches of trigger 1 before
the arming are ignored, and a record that matches both triggers only arms.
Trigger 0 arms only while TRACE_CONTROL[2] is set, and trigger 1 fires only
while [3] is set.

TRACE_STATUS[14] and [15] are set in the clock after the compare. [16] and
[27:17] are set when the firing record or its marker is written, and read
zero before. A clear, by a TRACE_CONTROL[1] write or by the sweep after a
core reset, clears [14] to [27:17], the arming and the POST count. A write
of TRACE_CONTROL[4] takes effect at the next clear, so the mode never
changes while a trigger is armed or counting. The register reads back the
value written.

Per-priority drop counters
--------------------------

The core counts every drop that it decides by reason and by priority, in 72
counters of 32 bits at ``400 + 20 x reason + 4 x priority`` (reason codes 2
to 10 of section Drop reasons, priorities 0 to 7). The priority is the low
three bits of the frame's or cell's context. Each counter counts in the unit
of the per-reason counter of its reason, so ``PRIORITY_DROPS`` for orphan
cells counts cells and the others count frames. CRC drops and lost cells
carry no trusted header and stay in the shell counters. The addresses of
codes 0, 1 and 11 to 15 read zero and ignore writes.

Drop events reach the counters through a merge that takes one event or host
access per clock, so a per-priority counter lags its per-reason counter. An
event is merged at most 25 core clocks after it is raised. With no event
waiting, for every reason, the eight counters sum to the per-reason counter,
unless the host has written one of the nine since the last core reset.

A host read is answered within the register port's 8 clocks under any
traffic, and returns the counter with every event merged before it. A host
write sets the counter, and every event merged after it is added. The write
takes its merge slot two clocks after it reaches the core's register port. An
event raised in the 25 clocks up to and including the clock in which the
write reaches the port may be merged on either side of it, so its count may
or may not be overwritten (see Where requests meet).

A core reset clears the counters by a sweep of 128 core clocks from the end
of the reset. During the sweep a read returns zero and a write is ignored.
The sweep ends long before the core accepts its first cell.

Where requests meet
-------------------

Wherever two requests can reach one register, table entry or port in the
same clock or in overlapping windows, the outcome below holds. Where the
order is free, the table says so and gives what the host can rely on. The
last column names the module that decides.

Registers and counters
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Requests
     - Outcome
     - Decided in
   * - Host write to a core counter and an increment of it in the same clock
     - The counter takes the written value plus the increment. No event is
       lost.
     - ``fic_regs``
   * - Host access to a core counter or ``MAP_DATA``, and a cell whose last
       beat the core port took before it
     - The order is free. The cell's operation, its counts and the completion
       of its frame come after the retires and cells queued ahead of it and
       any fill waits. A counter write can therefore overwrite the cell's
       count or have it added, and a ``MAP_DATA`` write can come before or
       after the completion. Once the core port has taken no beat for 10 ms,
       every cell taken before has had its operation and no frame is open,
       because the partial frames have been retired (the specification,
       section Partial frames and timeout). After that only egress and link
       losses change the core counters.
     - ``context_lookahead``, ``fic_context``
   * - Increments of one core counter from several units in one clock
     - All are added in that clock (up to five).
     - ``fic_regs``
   * - Host write to ``CRC_DROPS``, ``LOST_CELLS``, ``SRAM_PHASE_ERRORS`` or
       ``FRAMES_SENT`` and an event in the same clock
     - The register takes the written value plus the events of that clock.
     - ``fic_shell_registers``
   * - Write of 1 to a lost bit of ``STATUS`` and a new loss of that link in
       the same clock
     - The bit stays set. The new loss wins over the clear.
     - ``fic_regs``
   * - Host write to a per-priority drop counter and drop events of that
       counter
     - Writes and events are ordered by their merge slot. The counter takes
       the written value plus every event merged after the write. An event
       raised in the 25 clocks up to and including the clock in which the
       write reaches the core's register port may be merged before it
       (overwritten) or after it (added). One raised in a later clock is
       always added.
     - ``fic_drop_counters``
   * - Host read of a per-priority drop counter during a drop burst
     - The host access takes the first merge slot, so the reply comes
       within 8 clocks. It includes every event merged before the read.
     - ``fic_drop_counters``
   * - Two events of one per-priority counter in consecutive merge slots
     - Both are counted, because the second takes the first's result.
     - ``fic_drop_counters``
   * - Per-priority drop counter access during the 128-clock sweep after a
       core reset
     - A read returns zero and a write is ignored.
     - ``fic_drop_counters``
   * - ``TIMEOUT`` write of 0
     - The register takes 1. A frame is therefore never retired in the
       64 us tick in which it was stamped, and a retire never takes a frame
       opened after the retire was queued.
     - ``fic_regs``
   * - ``TIMEOUT`` write while partial frames are being scanned
     - The scanner compares each entry with the register as it stands when
       it reads the entry. Frames already retired stay retired. A lower
       value can retire older frames within one sweep (40.96 us).
     - ``cellbuf_partial_table``
   * - ``SHELL_CONTROL[1]`` written again while an Ethernet stop is running
     - The second write is ignored. One reset follows.
     - ``fic_reset_control``
   * - ``SHELL_CONTROL`` with both bits set
     - Both resets are started. The core reset is asserted two core clocks
       after the write, and the Ethernet reset after its stop.
     - ``fic_reset_control``

Port map and quotas
~~~~~~~~~~~~~~~~~~~

The source table takes one operation per core clock, in this order: a
completed frame, then a host ``MAP_DATA`` access, then the releases of lane
0, lane 1 and of the sent and flushed frames. An operation on a source that
is still in the table's two-clock pipeline waits until it has been written,
so no operation reads an entry that an earlier one is about to change.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Requests
     - Outcome
     - Decided in
   * - ``MAP_DATA`` write and a completed frame of the same source
     - The completion goes first. The frame takes the old map entry if the
       source had no frames counted, and otherwise its stored port. The new
       entry is used by the first completion after the count next returns
       to zero.
     - ``fic_egress``
   * - ``MAP_DATA`` write and a release of the same source (a lane ends a
       frame, or its MAC sends it)
     - The write goes first and changes only the map entry. The release
       follows and lowers the count. The stored port changes only at a later
       completion with the count at zero.
     - ``fic_egress``
   * - ``MAP_DATA`` read while frames of the source complete and leave
     - The reply gives the entry as written by every operation granted
       before the read. The count may change in the next clock.
     - ``fic_egress``
   * - ``MAP_DATA`` access in the 8,192 clocks after a core reset
     - A write is ignored and a read returns zero.
     - ``fic_regs``, ``fic_egress``
   * - ``QUOTA`` write and a quota check of that port
     - The check uses ``QUOTA`` less ``PORT_USED`` as both stood one clock
       before it. A check in the clock after the write still sees the old
       quota. Frames already charged stay queued and are sent.
     - ``fic_regs``, ``fic_egress``
   * - Charge of a completed frame and the release of a slot of the same
       port in one clock
     - Both apply in that clock.
     - ``fic_egress``
   * - Two completions in a row
     - The second is checked at least two clocks after the first, so it sees
       the first one's charge.
     - ``fic_egress``

Trace
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Requests
     - Outcome
     - Decided in
   * - Write of ``TRACE_CONTROL[1]`` (clear) and a record that matches a
       trigger in the same clock or while the sweep runs
     - The clear wins. The record is discarded and fires nothing, the
       matched bits, the arming and the ``POST`` count are cleared, and the
       stopped bit clears. Nothing is captured or compared during the
       2,048-clock sweep that follows.
     - ``fic_trace``
   * - A matching record offered while ``TRACE_CONTROL[0]`` is clear or
       after capture has stopped
     - It fires nothing and sets no status bit.
     - ``fic_trace``
   * - Clear or core reset while a trigger is armed, the ring is counting
       its ``POST`` records or has stopped
     - The arming and the count are abandoned and capture restarts after
       the sweep. After a core reset every trace register is at its default.
     - ``fic_trace``, ``fic_regs``
   * - Both triggers match one record
     - Trigger 0 is taken. With sequence mode clear it fires and only
       TRACE_STATUS[14] is set. With sequence mode set it arms trigger 1,
       which can fire only on a record offered in a later clock.
     - ``fic_trace``
   * - Matching records offered by several queues in one clock
     - The record of the lowest queue number is taken, and the others are
       later matches.
     - ``fic_trace``
   * - Either trigger matches after the other has fired (sequence mode
       clear)
     - Nothing changes until the ring is cleared.
     - ``fic_trace``
   * - ``TRACE_CONTROL[4]`` written while a trigger is armed or counting
     - The running mode is kept until the next clear. A read returns the
       written value.
     - ``fic_trace``, ``fic_regs``
   * - The firing record dropped from its full capture queue
     - The loss marker that counts it takes the firing flag.
       TRACE_STATUS[16] is set, [27:17] gives the marker's row, and ``POST``
       records follow the marker.
     - ``fic_trace``
   * - ``TRACE_CONTROL[2]`` or ``[3]`` written to 0 after its trigger has
       fired
     - The ring still stops after its ``POST`` records. Only a clear
       cancels a firing.
     - ``fic_trace``
   * - Host read of the record being written in the same clock
     - The read waits one clock and returns the new record.
     - ``fic_trace``
   * - Records from several units in one clock
     - Each input holds two records, and the ring takes one per clock in
       round robin. A record that finds its input full is counted in the
       next loss marker.
     - ``fic_trace``

Links
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Requests
     - Outcome
     - Decided in
   * - ``CONTROL`` link reset and a clock loss or link fault of that link in
       the same clock
     - One reset. The loss is counted once, sets the sticky lost bit and
       writes one trace record, as it would alone.
     - ``fic_link_supervisor``
   * - ``CONTROL`` link reset while the link is already held
     - The 64 us minimum hold restarts from the write. Nothing is counted.
     - ``fic_link_supervisor``
   * - A loss or fault while the link is held after a ``CONTROL`` reset
     - The loss is counted and the minimum hold restarts.
     - ``fic_link_supervisor``
   * - A link reset by ``CONTROL`` or by a link fault, with the clock
       running, and a cell whose start word is still in the input cells,
       the aligner or the decoder, or whose slot is part sent
     - The slot ends out of service. Its cell is counted in ``LOST_CELLS``
       with a good CRC and in ``CRC_DROPS`` with a bad one. If the emulator
       cuts the slot off at the restart word after the release, a training
       word is among its words and nothing is counted.
     - ``fic_link_decode``
   * - The same reset and a cell whose last word the decoder has taken in
       service, or that is committed and not yet shown in the FIFO
     - The reset does not reach the FIFO write side, so the cell is shown
       and the core takes it. The receiver leaves service only at the link
       clock edge of the reset, so a slot ends either in service (written)
       or out of it (counted).
     - ``fic_link_decode``, ``fic_link_fifo``
   * - A link held with its clock stopped, and a cell in any phase
     - The receiver takes the reset at the second link clock edge after the
       clock returns, and the cell then ends as at a reset with the clock
       running. If the clock never returns, the cell is not counted; its
       frame is retired by timeout if the core holds earlier cells of it,
       and is lost with no count if the cell starts it.
     - ``fic_link_fabric``
   * - A link reset while the link is already held, and a cell in any phase
     - No new reset edge reaches the link side. The cell ends as at the
       first reset.
     - ``fic_link_fabric``
   * - Whole cells from both links waiting at intake
     - Intake takes one cell per clock, alternating between the links when
       both have one. Each cell takes its own slot.
     - ``cellbuf_intake``
   * - Cells from both links waiting for an operation
     - An operation holds exactly one cell. The links alternate when both
       lookahead queues hold a cell, so two links' cells never share an
       operation. Between links the order is free (section Cells of one
       context on both links).
     - ``context_lookahead``

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Requests
     - Outcome
     - Decided in
   * - A timeout retire and a cell waiting for the same operation slot
     - The retire goes first.
     - ``fic_context``
   * - A retire and the last cell of the frame it names
     - The order is free, because the last cell may arrive while the retire
       is queued. If the cell goes first, the frame completes and leaves,
       and the retire matches nothing, so it counts only in ``RETIRES``. If
       the retire goes first, the frame is dropped (reason timeout), and the
       last cell is then an orphan cell (rule 5). Either way every slot is
       freed and the frame is counted once, and in the second order the last
       cell is also counted as an orphan cell.
     - ``fic_context``, ``cellbuf_frame_engine``
   * - A retire of a context whose frame ended and whose next frame reused
       the same head slot
     - The retire compares the stamp as well as the head, so it leaves the
       new frame alone. Only a new frame stamped in the same 64 us tick as
       the old one has the same stamp, and that frame has then reached its
       timeout as well.
     - ``cellbuf_frame_engine``
   * - Two cells of one context back to back
     - The second reads the state that the first has written back (the
       specification, section Same-context hazards).
     - ``fic_context``
   * - A first beat on a lane while the bridge holds an open frame
     - The open frame is rolled back and the new frame starts at the
       committed pointer.
     - ``fic_egress_bridge``

Accesses during a domain reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Requests
     - Outcome
     - Decided in
   * - Core register access during a core reset
     - The request waits in the host bridge and is sent two core clocks
       after the reset ends. It is then handled normally.
     - ``fic_host_bridge``
   * - Core register access cut off by a core reset
     - It is answered with zero. A write may or may not have taken effect
       before the reset, and the reset returns the register to its default
       in either case.
     - ``fic_host_bridge``
   * - Shell register access during a core reset
     - It is answered at once. ``CRC_DROPS``, ``LOST_CELLS`` and
       ``SRAM_PHASE_ERRORS`` read zero and ignore writes, and the other
       shell registers behave as usual.
     - ``fic_shell_registers``
   * - Register access during an Ethernet or link reset
     - It is handled normally. ``STATUS`` and ``SHELL_STATUS`` show the reset
       links and the lock state.
     - ``fic_regs``, ``fic_shell_registers``
   * - A command whose bytes are cut by a host reset
     - It is discarded with no reply, and no register changes. The core side
       of the handshake is reset with the host side, so no half command
       reaches the core.
     - ``fic_host_bridge``
   * - Egress beats during an Ethernet reset
     - ``egress_ready`` is low, the bridge takes no beat, and the lane drops
       the frame it is moving (reason bridge not ready).
     - ``fic_egress_bridge``, ``fic_egress``
   * - An Ethernet reset's discarded frames on a port whose report store
       holds three or four runs, or two with a flushed run newest (for
       example after two Ethernet resets whose discarded frames wait for
       their drop events)
     - ``egress_flush_hold`` of the port is high, and the bridge holds its
       first discarded-frame report. The bridge keeps the frames to report,
       so ``egress_ready`` stays low and the port's queues wait. Once pops
       leave at most two runs with a sent run newest, or one run, the hold
       falls and the discarded frames are reported one per clock. No report
       is lost or reordered, and each gives its DROP record (reason Ethernet
       reset) and drop event in the bridge's order (the specification,
       section Per-bridge report order).
     - ``fic_egress``, ``fic_egress_bridge``
   * - A discarded-frame report decided by the bridge in the clock in which
       ``egress_flush_hold`` rises
     - The hold comes from core registers, and the bridge decides with the
       value of the clock. A report decided while it was low is made and stored. The
       store is sized for that report and a sent report after it.
     - ``fic_egress``, ``fic_egress_bridge``
   * - Link beats after a core reset
     - The link FIFO offers no beat until its write side has taken the core
       reset on the link clock, so a link whose clock is stopped offers none
       until the clock returns. ``CRC_DROPS`` and ``LOST_CELLS`` read zero
       until then.
     - ``fic_link_fabric``
