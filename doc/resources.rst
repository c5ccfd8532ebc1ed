Resources
=========

The table below gives the LUTs, flip-flops and block RAMs of each unit of the
requirements' unit-estimate table, measured by synthesis, next to the
estimate. The design was neither padded nor cut to meet the estimates.

You regenerate the table with ``make resources``. It runs
``scripts/resource_table.py``, which synthesizes the whole top with
``synth_ecp5 -nowidelut`` like ``make synth``, but keeps a boundary around
every unit (``keep_hierarchy``) and flattens only inside each one. It then
counts the cells of each unit and writes ``doc/resources_table.rst``. The
script fails when a unit's module is missing from the netlist, when a module
belongs to no unit, or when a unit counts no LUTs.

LUT4 counts a carry cell as two LUTs and a 16 x 4 distributed RAM cell as
four, as nextpnr does. EBR counts DP16KD and PDPW16KD cells. The DPR16X4
column gives the distributed RAM cells, which are already in the LUT4 count.
For the units with a count above one, the figures are the sum over all
instances, like the estimates.

.. include:: resources_table.rst

The kept boundaries cost 6.1 percent. ``make synth`` of the same commit,
which flattens the whole design, gives 35,322 LUT4, 24,071 flip-flops and
154 block RAMs (106 DP16KD and 48 PDPW16KD), against 37,466, 25,357 and 154
here. Across a boundary synthesis can neither merge equal registers nor drop
logic whose output the other side ignores. The figures per unit are
therefore a little high and are close enough to compare with the estimates.

Differences from the estimates
------------------------------

The estimates were made before the RTL. The units below differ from their
estimates by more than a third, in LUTs or in block RAMs. Each difference
comes from what the unit holds.

Context lookup and tier-1 cache (3,145 against 6,000 LUTs)
  The tier-1 tags and data sit in 15 PDPW16KD, and the 12 data RAMs have a
  write mask per way, so a write-back or fill writes one way's 108 bits with
  no read-modify-write logic. The set index is a 9-bit XOR fold of the context number. What
  remains is the compare of four 16-bit tags, the age update, the victim
  choice, the pin and fill-table compares, and the pipeline registers with
  the 108-bit state (1,786 flip-flops). The frame rules are not here but in
  the cell buffer's frame engine.

Spill, fill and lookahead prefetch (2,627 against 5,500 LUTs, no block RAM against 4)
  The lookahead queues hold four cell headers and slots per link, and the
  retire queue four timeout retires, in flip-flops, not the cells, because intake writes every cell into the cell
  array at once. The tier-2 queue and the landing buffer hold four 108-bit
  entries each, and the fill table eight entries. One of the two buffers is
  in 27 distributed RAM cells and the other in flip-flops. Memories this
  shallow do not fill a block RAM, so the unit has none. The spill data
  travels in the tier-2 queue with its request, and there is no separate
  spill buffer.

SRAM wrapper (120 against 1,800 LUTs)
  Every core clock owns a fixed slot of three SRAM clocks, so the wrapper
  needs no queue, no arbitration and no forwarding path, because the
  no-turnaround SRAM returns written data to a read in the next slot. Its
  800 flip-flops hold the request, the write words on their way to the I/O
  registers, the read words and the assembled 108-bit response. Its
  LUTs are the 3:1 word select, the phase check and the 32-bit
  ``SRAM_PHASE_ERRORS`` counter.

Cell buffer manager with ECC (2,575 against 7,000 LUTs)
  The unit encodes the ECC of each row as it writes it (eight 64-bit lanes
  with 8 check bits each), but the decoding and the single-bit correction
  are done where the rows are read, in the egress lanes, and are counted
  there. The 64 cell array block RAMs take their slices of the row with no
  multiplexing. Of the 3,154 flip-flops, 768 gather the first three beats of
  each link's cell at intake and 576 hold the encoded row. The free list, the frame
  engine and the partial-frame scanner make up the rest.

Egress dequeue and port scheduler (10,493 against 4,000 LUTs, 21 block RAMs against 8)
  The unit holds the ECC decoder and corrector for the 576-bit row, which
  the estimate placed in the cell buffer. It also holds 64 frame queues
  (8 ports by 8 priorities) with their heads, tails and byte counts in
  distributed RAM, a strict-priority choice over eight queues for each port,
  two lanes choosing among their four ports by round robin with a room check
  per port, the 128-bit beat selection of each lane, the quota check and
  charge counters of eight ports, and the source table pipeline. The block
  RAMs are the source table (8,192 sources of 18 bits, 9 block RAMs at the
  8,192 x 2 shape), the frame information (2,048 x 35 bits, 4), the frame
  links (2), a copy of the next pointers (2), and the contexts of the frames
  in each bridge (2 x 2). The second release added the runs of sent and
  discarded reports per port, the drop places of the lanes and their
  release queues. The unit decodes ``egress_flush_hold`` for each port from
  the runs it has stored, which keeps a bridge's flushed report back so that
  four runs always suffice. The decode is combinational on the stored runs,
  so it adds no flip-flops.

Egress bridge and gigabit MAC (5,674 against 18,400 LUTs for eight)
  Each port takes 706 to 713 LUTs and 572 flip-flops. The bridge is a
  512-beat frame FIFO in four PDPW16KD at the 512 x 36 shape, with commit
  and rollback pointers and three Gray-coded crossings. The 134-bit beat
  read from the FIFO lands in the output registers of the block RAMs
  (``REGMODE`` ``OUTREG``), so it takes no flip-flops of the fabric. The
  MAC only transmits. It selects bytes from the 128-bit beat, adds preamble,
  padding, FCS and gap, and drives the RGMII pins through ODDRX1F cells. It
  has no receive path, no pause frames, no management interface and no
  statistics.

Trace capture and triggers (2,796 against 3,500 LUTs, 8 block RAMs against 16)
  The ring holds 2,048 records of 72 bits, which is exactly 8 DP16KD at the
  2,048 x 9 shape. Sixteen block RAMs would hold twice as many records or
  records twice as wide. The LUTs are within a third of the estimate now
  that both triggers compare every offered record. The 1,779 flip-flops
  are mostly the two-record buffers of the nine event inputs, with their
  firing flags and the registered offers that the triggers compare.

Host bridge and registers (5,226 against 2,500 LUTs, 1 block RAM against 2)
  The host bridge itself is small, and the rest are counters. The core
  registers (3,032 LUTs) hold 25 counters of 32 bits, each with its own adder
  for up to five increments in one clock and for a host write in that clock.
  The shell registers (1,479 LUTs) hold the five counters that follow the
  link and SRAM counts, and eight ``FRAMES_SENT`` counters. Every one of
  these must take an increment and a host write in the same clock, which one
  block RAM port cannot do, so they are flip-flops. The 72 per-priority drop
  counters take the opposite approach: they sit in one block RAM behind a
  single read-modify-write adder, and their events wait in short queues for
  a merge slot, so they add one block RAM and few LUTs.

The fabric link receivers (4,521 against 5,000 LUTs, 8 block RAMs) are
within a third of their estimate.

Logic outside the estimate table
--------------------------------

The link supervisor (188 LUTs) watches the link clocks and holds the link
resets, and the reset control (97 LUTs) builds the domain resets. Neither
has a row in the estimate table. They are listed apart in the table above,
and their figures are in the total.
