# Top-level testbench

The testbench drives `fic_top` only through its pins. Two fabric emulators send cells bit by bit on the link lanes, a tier-2 SRAM model answers the SRAM pins, eight RGMII receivers collect frames, and a USB FIFO model stands in for the host bridge chip and the host. A transaction-level reference model in `tb/ref/` predicts every frame and every counter from the cells the emulators send, and the testbench compares its prediction with what leaves the ports and with the counters read over the host bridge.

## Running

| Target | What it runs |
|---|---|
| `make test-top` | the smoke set, one simulation after one reset |
| `make test-top-full` | every test and every case file, in four simulations |
| `make test-ref` | the reference model self-test, then a planted fault that must fail |
| `make test-top-models` | the testbench models against small stand-ins, then planted faults that must fail |
| `make test-top-standin` | the smoke set against a behavioral stand-in for `fic_top`, then a damaged and a lost frame that must fail |
| `make lint-top` | Verilator `-Wall` on the testbench files and a slang parse |
| `make test-invariant-plants` | each planted invariant fault, which must fail on its own invariant |

Each target prints its progress and ends with `N passed, N failed`. Logs go to `build/top/`. You can run the binary yourself with `+tests=a,b`, `+cases=file,file`, `+scale=N` (traffic size), `+verbose=1` (every frame), `+errors_printed=N` (default 40 per test), `+limit_ns=N` (default 20 ms) and `+verilator+seed+N`.

The stand-in (`fic_top_standin.sv`, built with `FIC_TOP_STANDIN` defined) decodes the links, reassembles with a second copy of the reference model, sends frames on the RGMII pins and answers the host bridge. It exists only to check the testbench, so a failure there is a testbench fault.

## Models

| Model | Behavior |
|---|---|
| Fabric emulator | Ten lanes at 600 Mb/s on a 300 MHz forwarded clock centred on the data, lane skew up to 2 UI in quarter steps, clock drift of 30 to 40 ppm as a slow triangle. Sends 14-word cell slots with CRC-32, an idle word with `sent_count` after at most eight cells, and up to two training pairs in a gap. Decodes the credit words, never lets `sent_count - count` reach 128, answers restart words with training pairs and acknowledge words, and can stop its clock, corrupt a CRC or corrupt the control field of an idle word. |
| SRAM | 256K x 36, pipelined and no-turnaround. Read data is driven after the edge that follows the address and sampled at the next one. Write data is taken two edges after its address. Byte writes, CEN, ADV/LD with a linear burst, and deselect are modelled. Board and data-sheet delays are assumed figures (clock and data flight 0.5 ns, clock to data 3.0 ns, hold 1.3 ns). |
| RGMII receiver | Samples TXD and TX_CTL on both TXC edges and checks the preamble, SFD, FCS, TX_ER, a length of 64 to 1,522 bytes and a gap of at least 12 bytes. Any frame that fails is reported as a fragment. |
| USB FIFO | 60 MHz synchronous FIFO mode. Register writes send `57`, address high, address low and data bytes 3 to 0, and expect `4B`. Reads send `52` and the address and expect four data bytes. RXF# and TXE# stall at random. |

Note that lanes are never skewed by half a unit interval, because the receiver aligns lanes by bit slip and has no sampling delay.

## Checks

Every frame on a port must equal a predicted frame of its source and priority, in order, on a port that the source map allowed. The scoreboard finds the stream of a frame by its content, so the order across sources and ports is free. Padding of frames under 60 bytes is not checked.

At the end of each test the testbench reads every core counter, the shell counters and `PORT_USED0-7` and compares the change over the test.

| Mode | Used by | Compared |
|---|---|---|
| Exact | traffic without resets | every frame, and the counters below |
| Conservation | clock stop, link, Ethernet and core resets | frames received plus counted frame drops lie between the frames opened for certain and that number plus the frames opened by cells whose fate is unknown |

Exact counters are `CELLS_ACCEPTED`, `FRAMES_QUEUED`, `FRAMES_SENT`, every drop counter, `SEQUENCE_GAPS`, `ECC_CORRECTED`, `LINK_LOSSES_A/B`, `DROPPED_CELLS` and `RETIRES`, with `CRC_DROPS_A/B`, `LOST_CELLS_A/B`, `SRAM_PHASE_ERRORS` and `FRAMES_SENT0-7` from the shell. Fills, spills, prefetches, stall cycles and tier-2 accesses are printed. `PORT_USED0-7` must be zero and `STATUS` must show both links in service after every test.

The reference model reads the reassembly rules as follows where the rules leave room:

- `CELLS_ACCEPTED` counts every cell with a good CRC that reaches the core, orphan and oversize cells included. The interface document does not define this counter.
- `DROPPED_CELLS` counts orphan cells only, and `DROP_ORPHAN` counts orphan frames and orphan cells.
- A first cell ends a discard and starts a new frame.
- A cell that finds the free list empty drops its frame once, as buffer full. The exact tests never fill the buffer.

## Invariants

`fic_invariants.sv` watches the core through hierarchical references and holds the five invariants of the requirements in every run, whatever the test. It samples on the falling edge of the core clock, so it reports a violation before any RTL check that fires on the next rising edge. A violation fails the running test with a message that names the invariant and the check, for example `invariant 3 frame_slots_returned: ...`, and `+invariant_fatal` stops the simulation at the first one. Each run ends with a line `invariants: ...` that counts the clocks, frames, operations, tag writes, fills and quiet points checked. It also counts the fills queued behind a spill of their own context, which is the race of a prefetch or a miss with a spill, and the allocations stalled on a full set. A run that takes operations but never reaches a quiet point prints `FAIL invariants`, because its conservation was not checked.

A quiet point is the eighth clock in a row at which the core is idle: no cell in intake, the lookahead queues or the lookup pipeline, no retire waiting, no tier-2 request outstanding, no free queued, and no frame queued or moving in egress. Conservation is checked there.

| Invariant | Check | Rule |
|---|---|---|
| 1 | `frame_content` | A frame that leaves an egress lane has exactly the bytes that intake took for the slots of the frame that the frame engine completed. |
| 1 | `frame_order` | It is the oldest completed frame of its source and priority that has neither left nor been dropped. |
| 1 | `frame_known`, `frame_chain` | Every frame that leaves or is dropped for quota was completed, and its chain from head to tail holds its own cells. |
| 1 | `frame_delivered_or_counted`, `frame_conservation` | At a quiet point no completed frame is left in egress, and the frames started equal the frames delivered plus the frame drops counted plus the open partial frames. |
| 2 | `tier_single_copy` | A context enters a tier-1 way, in the filling state and in its own set, only while no way holds it. |
| 2 | `tier_spill_on_release` | A dirty context leaves tier 1 only with its spill queued in the same clock. |
| 2 | `tier_tag_change` | No way changes its context except by an allocation. |
| 2 | `tier_fill_order`, `tier_fill_owner` | A fill reads tier 2 only after every queued spill of its context has been written, and only for a context that a way is filling. |
| 2 | `tier_fill_data`, `tier_fill_landing` | A fill returns the last data written to tier 2 for its context, and lands in the way that is filling it. |
| 2 | `tier_spill_written` | Every queued spill is written, and every tier-2 write is a queued spill. |
| 3 | `slot_taken_twice`, `slot_freed_twice`, `slot_chain` | A slot is allocated only when free and freed only when used, and a chain free follows the links of its frame. |
| 3 | `frame_slots_returned` | Every slot of a frame has been freed when the frame leaves its lane. |
| 3 | `slot_count`, `slot_leak` | At a quiet point the free slots and the used slots add up to 2,048, and every used slot belongs to an open partial frame. |
| 4 | `partial_frame_lifetime` | No partial-frame entry stays set for more than 500,000 core clocks (10 ms). |
| 4 | `partial_frame_listed` | Every frame of more than one cell has a partial-frame entry from its first cell on. |
| 5 | `full_set_pin_view`, `full_set_victim`, `full_set_stall` | The allocation stage sees every way that an operation or a fill holds, never takes such a way, and stalls a miss when all four ways of its set are held. |
| 5 | `operation_dropped`, `operation_stuck` | Every cell and retire handed to the lookup reaches the frame engine once, in order for its link, and within 400 us. |

Slots are followed at the cell buffer's own ports: the allocation, the frees from the frame engine, the two lane frees and the quota chain frees. Frames are followed from the frame engine's links and completions to the end of each egress lane. The tiers are followed from the tag writes, the tier-2 queue pushes, the tier-2 port and the fill landings. A way is taken as hard-pinned from the compare of an operation to its write-back, and from the allocation of a fill to its landing.

The frame drops counted are the increments that reach `DROP_SEQUENCE`, `DROP_ORPHAN` less `DROPPED_CELLS`, `DROP_OVERSIZE`, `DROP_BUFFER_FULL`, `DROP_TIMEOUT`, `DROP_PORT_QUOTA`, `DROP_ECC` and `DROP_NOT_READY`. `DROP_EGRESS_RESET` counts frames that have already left the core, so it is not in the sum. A core reset clears every record of the checks.

The checks add about 8 to 10 percent to the CPU time of a run. Side by side with the same testbench and an empty invariant module, the `main` run of `make test-top-full` took 284.7 s against 263.7 s, and `link_faults` 192.4 s against 175.7 s. In the runs of `make test-top-full` no fill was queued behind a spill of its own context and no set was ever full, so the prefetch and spill race and the full-set stall are checked but not reached.

### Planted faults

`make test-invariant-plants` runs each fault below with `+invariant_fatal`. A plant passes only when the fault was applied, the run failed and its first violation names the invariant of the fault. You choose a fault with `+invariant_plant=name`, and none is applied otherwise. Each fault overwrites a design register just after a rising edge (`no_retire` at every edge), and the register takes its own value again at the next edge. No `force` is compiled in, because a forced signal slows every run.

| Fault | Effect | Invariant | Run |
|---|---|---|---|
| `lost_frame` | The third frame that passes the quota check is not queued on its port | 1 | `short_frames` |
| `double_tier` | A demand hit in a set with an invalid way is taken as a miss | 2 | `short_frames` |
| `lost_spill` | The first dirty victim is taken as clean and released without its spill | 2 | `r8_set_collision` |
| `skipped_free` | The third slot free from the frame engine, of a dropped frame or cell, is skipped | 3 | `top_rules.txt` |
| `no_retire` | Every retire request of the timeout scanner is lost | 4 | `partial_frame_timeout` |
| `full_set_drop` | The allocation stage sees every way of the third demand miss hard-pinned and loses the operation | 5 | `short_frames` |

The `no_retire` run must hold a partial frame open for 10 ms, so it simulates about 11.5 ms and takes far longer than the others. It starts first.

## Tests

| Test | What it does |
|---|---|
| `init_time` | Reports the time from reset to the first cell the core takes off the link FIFO (R11). |
| `short_frames` | One-cell frames of 1 to 56 bytes on both links. |
| `one_and_max` | One-cell and 28-cell frames, two of them exactly 1,518 bytes. |
| `both_links` | Frames of 2 to 6 cells on both links at full offer, with corrupted idle words. |
| `crc_errors` | More than 128 cells with a bad CRC on link A at full rate, never more than four in a row because eight bad slots in a row are a link fault, with an exact `CRC_DROPS_A` (R1, R12). |
| `sequence_gaps` | Cells left out of frames and sequence jumps between frames. |
| `r6_back_to_back` | Bursts of one new context after 20 us of idle links (R6). |
| `r7_first_clock` | Single cells of new contexts, each arriving an eighth of a core clock later than the one before (R7). |
| `r8_set_collision` | Five contexts of one tier-1 set, four on link A and one on link B, with at most two tier-2 accesses per cell (R8). |
| `r4_port_map` | Remaps a busy source with frames queued, then sends again after its queue empties (R4). |
| `r2_clock_stop` | Stops link A's clock in word 10 of a slot with its FIFO above 100 cells, for 10 us (R2). |
| `r1_link_reset` | Resets link A by host command in mid-traffic (R1). |
| `r3_ethernet_reset` | Resets the Ethernet domain while port 0 is sending a frame (R3). |
| `host_reset` | Stops the host clock for 5 us (`+host_stop_ns`) after three bytes of a write, then reads the register at once. |
| `core_reset` | Resets the core while port 1 is sending, reads `ID` at once, then runs clean traffic. |
| `partial_frame_timeout` | Leaves one frame open with `TIMEOUT` at 2 ticks and waits up to 10.2 ms for its retire, which must be counted as a timeout drop. |

Each reset test makes an access as soon as the reset ends: a register read, or the first cell after the restart acknowledge.

## Case files

A case file holds one cell per line under a comment line that names the columns, for example `# time_clocks link source priority sequence first last bytes crc`. The link is `A`, `B`, `0` or `1`, and `time_clocks` is the earliest core clock, counted from the earliest cell, at which the cell may leave the emulator. Lines `expect <counter> <value>` name a counter of `counter_index_t` without its prefix. They are checked when the counter does not depend on arrival timing, and are printed otherwise, because cells reach the core only as fast as the link carries them.

Each case file runs on fresh contexts. Its contexts are moved by an XOR of the upper seven context bits with the file's number, which keeps every tier-1 set relation of the case.

## Set hash

Tests that need contexts in one tier-1 set take them from `context_in_set` in `fic_top_tb.sv`, which inverts `fic_pkg::context_set` and stops the simulation if the two disagree.
