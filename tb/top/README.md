# Top-level testbench

The testbench drives `fic_top` only through its pins. Two fabric emulators send cells bit by bit on the link lanes, a tier-2 SRAM model answers the SRAM pins, eight RGMII receivers collect frames, and a USB FIFO model stands in for the host bridge chip and the host. A transaction-level reference model in `tb/ref/` predicts every frame and every counter from the cells the emulators send, and the testbench compares its prediction with what leaves the ports and with the counters read over the host bridge.

## Running

| Target | What it runs |
|---|---|
| `make test-top` | the smoke set, one simulation after one reset |
| `make test-top-full` | every test and every case file, one simulation per run in `TOP_FULL_RUNS`, side by side |
| `make test-top-linkfault-plants` | each planted link fault, which must fail its test |
| `make test-top-accounting-plants` | a testbench built on a copy of the RTL with one cell count removed, which must fail the cell accounting |
| `make test-ref` | the reference model self-test, then a planted fault that must fail |
| `make test-top-models` | the testbench models against small stand-ins, then planted faults that must fail |
| `make test-top-buffer-plants` | the buffer tests with each of their planted faults (`+buffer_plant=name`), each of which must fail its own check |
| `make test-boundary-plants` | each planted boundary fault in its own simulation, each of which must fail with its own check |
| `make test-top-standin` | the first smoke run against a behavioral stand-in for `fic_top`, then a damaged and a lost frame that must fail |
| `make lint-top` | Verilator `-Wall` on the testbench files and a slang parse |
| `make test-top-retire-plants` | the timeout and ECC tests with each planted fault of `mk/top_retire.mk`, each of which must raise its error |
| `make test-invariant-plants` | each planted invariant fault, which must fail on its own invariant |
| `make test-top-counter-plants` | the per-priority counter tests with each planted fault of `mk/top_counters.mk`, each of which must raise its own error, then the planted counter event loss, which must fail the identity check |
| `make test-top-prefetch-plants` | `d6_prefetch_evicted` with each planted fault of `mk/top_prefetch.mk`, each of which must raise its own error |
| `make test-top-runs-plants` | `counter_ethernet_runs` in its short form on a second build whose report store has one run less than the hold logic allows for, which must stop on the store's own check |
| `make test-top-trace-plants` | each trace test with its planted wrong expectation (`+trace_plant=<test>`), each of which must fail with an error of its own |
| `make netlist-smoke` | the smoke set on the synthesized netlist, then a planted netlist fault that must fail (outside CI) |
| `make rates` | the full-length rate runs side by side with a table of their figures, then the cycle match over `rate_resets` (outside CI, about two hours) |

Each target prints its progress and ends with `N passed, N failed`. Logs go to `build/top/`. You can run the binary yourself with `+tests=a,b`, `+cases=file,file`, `+scale=N` (traffic size), `+verbose=1` (every frame), `+errors_printed=N` (default 40 per test), `+limit_ns=N` (default 20 ms) and `+verilator+seed+N`.

The stand-in (`fic_top_standin.sv`, built with `FIC_TOP_STANDIN` defined) decodes the links, reassembles with a second copy of the reference model, sends frames on the RGMII pins and answers the host bridge. It exists only to check the testbench, so a failure there is a testbench fault.

The netlist build (`FIC_NETLIST` defined) puts the Verilog written from the synthesis result in place of the RTL of `fic_top`. It leaves out the invariant and boundary check modules and the directed test groups in `tests/`, because they reach into the design and the netlist is flattened, so only the tests in `fic_top_tb.sv` run on it. The smoke runs are named `netlist_smoke` and `netlist_smoke_resets` there, and a netlist miss is listed as `top:netlist_smoke/<test>`. The smoke run `smoke_trace` (`trace_smoke`) is a directed test, so it is in `TOP_SMOKE_RTL_RUNS` and the netlist leaves it out.

## Models

| Model | Behavior |
|---|---|
| Fabric emulator | Ten lanes at 600 Mb/s on a 300 MHz forwarded clock centred on the data, lane skew up to 2 UI in quarter steps, clock drift of 30 to 40 ppm as a slow triangle. Sends 14-word cell slots with CRC-32, an idle word with `sent_count` after at most eight cells, and up to two training pairs in a gap. Decodes the credit words, never lets `sent_count - count` reach 128, answers restart words with training pairs and acknowledge words, and can stop its clock, corrupt a CRC or corrupt the control field of an idle word. It can also slip lanes by whole bits as its clock returns, and send an idle word as a cell start, in which case a cell that starts in the next 13 words is lost with the spurious slot. It can also space its cell starts (`cell_spacing`) and counts the words in which credits held back a ready cell. With `locked_period` set it locks its clock to a reference (the core clock), so that the divided link clock rises exactly three times per reference period with every third rise on a reference edge. The locked phase can swing as a triangle (`locked_swing` at `locked_ppm`), and each clock edge can be moved by its own random jitter of up to `jitter_ps`. |
| SRAM | 256K x 36, pipelined and no-turnaround. Read data is driven after the edge that follows the address and sampled at the next one. Write data is taken two edges after its address. Byte writes, CEN, ADV/LD with a linear burst, and deselect are modelled. Board and data-sheet delays are assumed figures (clock and data flight 0.5 ns, clock to low-Z 1.0 ns, clock to data 3.0 ns, hold 1.3 ns). The model reports an error when an FPGA DQ driver is still on at the SRAM pins at the clock to low-Z time of a read that follows a clock without one. |
| RGMII receiver | Samples TXD and TX_CTL on both TXC edges and checks the preamble, SFD, FCS, TX_ER, a length of 64 to 1,522 bytes and a gap of at least 12 bytes. Any frame that fails is reported as a fragment. Counts byte times, byte times with TX_EN and TX_ER in frames, for the wire figures. |
| USB FIFO | 60 MHz synchronous FIFO mode. Register writes send `57`, address high, address low and data bytes 3 to 0, and expect `4B`. Reads send `52` and the address and expect four data bytes. RXF# and TXE# stall at random. |

Note that lanes are never skewed by half a unit interval, because the receiver aligns lanes by bit slip and has no sampling delay.

## Checks

Every frame on a port must equal a predicted frame of its source and priority, in order, on a port that the source map allowed. The scoreboard finds the stream of a frame by its content, so the order across sources and ports is free. A frame under 60 bytes must arrive padded to 60 bytes with zero bytes, and the padding is compared too, so a longer frame that begins with the bytes of a short one is not taken for it.

At the end of each test the testbench reads every core counter, the shell counters and `PORT_USED0-7` and compares the change over the test.

| Mode | Used by | Compared |
|---|---|---|
| Exact | traffic without resets | every frame, and the counters below |
| Conservation | clock stop, link, Ethernet and core resets | frames received plus counted frame drops lie between the frames opened for certain and that number plus the frames opened by cells whose fate is unknown |

The 72 per-priority drop counters (`PRIORITY_DROPS`, codes 2 to 10 by priority) are read with every read of the counters and compared the same way. Where the per-reason counters are exact, each of the 72 changes must equal the reference model's count for its reason and priority. Where they are not, the per-priority counters of `DROP_ECC` are still exact, and each reason's eight changes must add up to the change of its per-reason counter. A reason whose counters the test writes is left to that test. A per-priority counter moves only with a drop, which moves its per-reason counter too, or with a host write or a reset, so a read of the counters takes the per-priority values of the read before when none of these came between. That saves the 72 reads where one test ends and the next begins.

Exact counters are `CELLS_ACCEPTED`, `FRAMES_QUEUED`, `FRAMES_SENT`, every drop counter, `SEQUENCE_GAPS`, `ECC_CORRECTED`, `LINK_LOSSES_A/B`, `DROPPED_CELLS` and `RETIRES`, with `CRC_DROPS_A/B`, `LOST_CELLS_A/B`, `SRAM_PHASE_ERRORS` and `FRAMES_SENT0-7` from the shell. Fills, spills, prefetches, stall cycles and tier-2 accesses are printed. `PORT_USED0-7` must be zero and `STATUS` must show both links in service after every test.

The reference model reads the reassembly rules as follows where the rules leave room:

- `CELLS_ACCEPTED` counts every cell with a good CRC that reaches the core, orphan and oversize cells included. The interface document does not define this counter.
- `DROPPED_CELLS` counts orphan cells only, and `DROP_ORPHAN` counts orphan frames and orphan cells.
- A first cell ends a discard and starts a new frame.
- In the buffer tests the model applies each cell when the core takes it off its link FIFO, with the slot outcome seen at intake, so a cell without a slot follows rule 4 exactly. Other tests never fill the buffer.
- In the buffer tests the testbench also hands every quota check at egress to the model. A frame that the check drops leaves its stream and is counted as port quota, and the decision must agree with `PORT_USED` and `QUOTA` of the clock before the check.
- A partial frame may be retired from its threshold less one tick after its first cell left the emulator, and must be retired by its threshold plus one tick, one sweep (40.96 us) and the retires of all 2,048 slots (163.84 us). Around a TIMEOUT write either value may apply until the reply.
- A row with a correctable error adds one to `ECC_CORRECTED` when its frame completes. A frame with an uncorrectable row is counted in `FRAMES_QUEUED` and `DROP_ECC` and is not sent. A partial frame's rows are never read.

Monitors on the design's internals run in every test against `fic_top` (not against the stand-in):

| Monitor | Fails when |
|---|---|
| Link FIFO level | a link FIFO holds more than 128 cells, or refuses a good cell for want of room (an overrun, which no counter shows) |
| Core reset | counted on every fall of the core reset, for tests that must not reset the core |
| Operation order | the core starts an operation on a cell of a context sent on both links that is not the next such cell sent on its link |

For contexts sent on both links on purpose, the reference model applies the rules in the order in which the core starts the operations, taken from the operation order monitor, because that order is free between the links (Interface document, section Cells of one context on both links). The counters stay exact.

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
| 1 | `drop_priority_sum` | Wherever no drop is raised, queued for the merge or in the counter pipeline, and the clear sweep is over, each reason's eight per-priority counters add up to its per-reason counter, unless the host has written one of the nine since the core reset. |

Slots are followed at the cell buffer's own ports: the allocation, the frees from the frame engine, the two lane frees and the quota chain frees. Frames are followed from the frame engine's links and completions to the end of each egress lane. The tiers are followed from the tag writes, the tier-2 queue pushes, the tier-2 port and the fill landings. A way is taken as hard-pinned from the compare of an operation to its write-back, and from the allocation of a fill to its landing.

The per-priority counters are followed at the write port of their block RAM, so the check sees every word as the design wrote it. The sums are checked once in each settled stretch after a drop or a host write, which is thousands of times in a run, and in the rate runs too, where the queues drain between drops. A host write in the clear sweep is ignored by the design and does not end a reason's sum. The closing line `invariants: per-priority drop sums checked at N settled points` gives the count. Each rate test waits after its drain until the sums have been checked since the last drop, and fails after 200 us.

The frame drops counted are the increments that reach `DROP_SEQUENCE`, `DROP_ORPHAN` less `DROPPED_CELLS`, `DROP_OVERSIZE`, `DROP_BUFFER_FULL`, `DROP_TIMEOUT`, `DROP_PORT_QUOTA`, `DROP_ECC` and `DROP_NOT_READY`. `DROP_EGRESS_RESET` counts frames that have already left the core, so it is not in the sum. A core reset clears every record of the checks.

The checks add about 8 to 10 percent to the CPU time of a run. Side by side with the same testbench and an empty invariant module, the `main` run of `make test-top-full` took 284.7 s against 263.7 s, and `link_faults` 192.4 s against 175.7 s. The test `spill_refill_race` queues fills behind a spill of their own context, 8, 11 and 8 of them in 4,000 cells with seeds 1, 2 and 3. No run has stalled an allocation on a full set, so `full_set_stall` is checked but not reached. A stall needs every way of the set hard-pinned at a demand miss. At that point at most two earlier operations hold ways of the set (the one waiting for its state read and the one ahead of it in the frame update or write-back), because a demand operation enters the compare stage only while no other is in the compare stage or the register behind it. The other two ways must be held by prefetch fills still in flight. A prefetch allocates only while three ways of its set are free of pins, so the second prefetch must be allocated before either operation's context reaches a lookahead queue, and the first operation must still pass its state read before either fill lands. `full_set_pins` is a listed miss until traffic is found that brings this about.

### Planted faults

`make test-invariant-plants` runs each fault below with `+invariant_fatal`. A plant passes only when the fault was applied, the run failed and its first violation names the invariant and the check of the fault. You choose a fault with `+invariant_plant=name`, and none is applied otherwise. Each fault overwrites a design register just after a rising edge (`no_retire` at every edge), and the register takes its own value again at the next edge, except the free-slot counter of `free_count`, which keeps its error. No `force` is compiled in, because a forced signal slows every run.

| Fault | Effect | Caught by | Run |
|---|---|---|---|
| `lost_frame` | The third frame that passes the quota check is not queued on its port | 1 `frame_order` | `short_frames` |
| `double_tier` | A demand hit in a set with an invalid way is taken as a miss | 2 `tier_single_copy` | `short_frames` |
| `lost_spill` | The first dirty victim is taken as clean and released without its spill | 2 `tier_spill_on_release` | `r8_set_collision` |
| `fill_before_spill` | The first fill sent from a queue entry that also spills reads the victim's context, ahead of the victim's spill | 2 `tier_fill_order` | `r8_set_collision` |
| `fill_data` | Bit 0 of the third tier-2 response is inverted at the SRAM wrapper's core port | 2 `tier_fill_data` | `short_frames` |
| `skipped_free` | The third slot free from the frame engine, of a dropped frame or cell, is skipped | 3 `slot_leak` | `top_rules.txt` |
| `free_count` | The free-slot count is raised by one at an idle clock after the first frame has left | 3 `slot_count` | `short_frames` |
| `no_retire` | Every retire request of the timeout scanner is lost | 4 `partial_frame_lifetime` | `partial_frame_timeout` |
| `full_set_drop` | The allocation stage sees every way of the third demand miss hard-pinned and loses the operation | 5 `operation_dropped` | `short_frames` |
| `pinned_victim` | At the first demand miss whose set holds a hard-pinned way, with every way below it allocated, that way is shown invalid in the tag snapshot, so the miss takes it | 5 `full_set_victim` | `r8_set_collision` |
| `priority_event_lost` | The third drop event in the per-priority counter pipeline is dropped before its write (run by `make test-top-counter-plants`) | 1 `drop_priority_sum` | `counter_smoke` |

The `no_retire` run must hold a partial frame open for 10 ms, so it simulates about 11.5 ms and takes far longer than the others. It starts first.

## Cell accounting

`fic_cell_accounting.sv` holds, for each link, the identity of the specification (section Cell accounting) between every two quiet points of the link with no core reset between them. It is on in every run against `fic_top`, the smoke set included.

| Term | Taken from |
|---|---|
| F, slots finished | the emulator, at the word boundary after a slot's last word, with the clock running |
| S, spurious slots | the emulator, for each idle word it sends as a cell start |
| W, cells swallowed | the emulator, for each cell it starts inside a spurious slot |
| T, cells taken | one for every fourth beat accepted at the core's link port of the link |
| C, L | the increase of `crc_drops` and `lost_cells` of the link at the shell register inputs |

A link is quiet when, for 2 us, the core has been out of reset, the emulator has had no slot or spurious slot on the wire or its clock has been stopped, the link FIFO has been empty and every flag of the receiver's `cell_open` has been clear. The identity is checked once in each such stretch. A slot or spurious slot that the emulator starts, and a stop or return of its clock, also ends the stretch, even between two samples of the monitor, because a slot cut by a stop in its first word can otherwise start and stop unseen. A slot that a stopped clock cut short keeps a flag of `cell_open` set until the clock returns and the receiver resolves the slot, so the link has no quiet point meanwhile. A clock that never returns therefore leaves its link without a quiet point while a cell is open (Specification, Cell accounting), and a point with the clock stopped is taken only when the stop came between slots. A stretch in which the emulator slipped a lane, sent a cell past its credit, or had its clock stopped within eight link clocks of a restart word is passed over, because the specification does not hold the identity there, and the next stretch starts from its end. A failed point reports the six terms and fails the running test as `cell accounting: link A: ...`. Each run ends with a line `cell accounting: link A, N quiet points checked (M with the clock stopped), ...` per link, and a link that carried cells with no point checked prints `FAIL cell_accounting`.

The phase tests reset one link while a one-cell frame is at a chosen distance from the reset, alternating the links. A `CONTROL` reset is timed from the host's last byte of the write, a link fault from the end of a run of 16 training words that the emulator sends in a gap, and a clock stop from a word of the slot or a word after it. Each test first measures the delay from its trigger to the reset at the receiver with the frame far away, then sweeps the frame one word at a time (two at `+scale=1`) from after the reset to well before it. The phase that the reset meets is taken from the decoder's slot word and the FIFO's pending commit at the first link clock after the core edge that takes the hold, one edge before the reset reaches the receiver, or during the stop, and each test prints how many resets met each phase. Every reset is followed by its restart and a checked quiet point of the link.

| Phase | Receiver state |
|---|---|
| start word before the decoder | the emulator has begun the slot and the decoder is between slots |
| start word in the decoder | slot words 1 and 2 |
| mid-cell | slot words 3 to 12 |
| last beat being committed | slot word 13, or the slot's end with its commit |
| committed and not yet shown | the FIFO's commit waiting for the edge that moves the write count |

`make test-top-accounting-plants` builds the testbench on a copy of `fic_link_decode.sv` in which the `LOST_CELLS` count of a good cell whose slot ends out of service is removed, and runs `link_phases_smoke`, which must fail with a `cell accounting` error. The build takes as long as the ordinary one. The plant names its line in full, spaces aside, and fails when that line is not found exactly once.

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
| `r8_set_collision` | Five contexts of one tier-1 set, four on link A and one on link B, with at most two tier-2 accesses per cell (R8). It also times operation entries where an operation waited at every slot start in between, prints their mean and worst spacing in core clocks and the number of prefetched ways evicted before use, and fails on a mean above five clocks. The timing is left out of the netlist and stand-in builds. |
| `r4_port_map` | Remaps a busy source with frames queued, then sends again after its queue empties (R4). |
| `r2_clock_stop` | Stops link A's clock in word 10 of a slot with its FIFO above 100 cells, for 10 us (R2). |
| `r1_link_reset` | Resets link A by host command in mid-traffic (R1). |
| `r3_ethernet_reset` | Resets the Ethernet domain while port 0 is sending a frame (R3). |
| `host_reset` | Stops the host clock for 5 us (`+host_stop_ns`) after three bytes of a write, then reads the register at once. |
| `core_reset` | Resets the core while port 1 is sending, reads `ID` at once, then runs clean traffic. |
| `port_quota` | Builds a backlog of 400 cells on port 3, lowers `QUOTA3` to a quarter of `PORT_USED3` for 200 us (`+scale`) in mid-traffic, then restores it. Every frame of port 3 arrives or is dropped for the quota, as the check at egress decided, and each decision is checked against `PORT_USED3` and `QUOTA3` (`+verbose=1` prints every decision with both). The other seven ports must receive frames while the quota is low, with a longest delay (last cell sent to frame received) under twice that before plus 20 us. |
| `buffer_full` | Sends frames of up to 28 cells from 16 sources to port 5, with `QUOTA5` at 4,095, until the 2,048 slots run out, and checks `DROP_BUFFER_FULL` exactly. After the drain all 2,048 slots must be free (no register shows the free count, so the testbench reads it in the core) and `PORT_USED5` zero, and 80 frames spread over the ports must arrive intact and in order. |
| `link_short_stop` | Stops link A's clock for 0.3 us and slips every lane by a bit, then link B's for 1.0 us and slips one lane. Each must show as a link fault in `STATUS` and `LINK_LOSSES_A/B`, and the link must be in service within 1 ms of its clock returning, without a core reset. Conservation. |
| `link_stop_unslipped` | Stops link A's clock for 0.3 and 1.0 us with no slip. The link must stay in service with no loss, and every counter is exact. |
| `link_idle_as_start` | Sends idle words of link A as cell starts, first in traffic, with and without a cell inside the spurious slot, then with the core's intake from link A held and the FIFO full. Each case in traffic queues its own burst and waits for it to start, and a case without a hold fails unless a cell was sent inside the spurious slot. After each case the credit count must equal the cells sent once the link is quiet, `LOST_CELLS_A` must not rise, each spurious slot is one `CRC_DROPS_A`, and the FIFO must never overrun. This is the reverse of case S3 of the design review. |
| `link_shared_context` | Sends cells of one context on both links: whole frames on alternate links, one frame's cells on alternate links, a frame held in link A's FIFO while the next frame of its context passes on link B, two frames at once on the two links, and shared contexts in full traffic on both links. The held frame must still be in link A's FIFO when link B's FIFO is empty, so the core takes the two frames in the reverse of the order sent. Every counter is exact against the order the core took. |
| `link_stop_mid_cell` | Sends one-cell frames on link A and stops its clock for 10 us in one slot word per stop: words 5, 1, 3, 8 and 13, or every word from 0 to 13 at `+scale=2` and above. After each stop every frame that the emulator finished sending must arrive or show in `LOST_CELLS_A`, which must rise by exactly the frames missing plus the cells that the emulator finished while the link was held. The shell counters are then exact. |
| `link_phases_command` | `CONTROL` resets of link A and link B in turn, with the frame swept over the phases of a cell. The start word before and in the decoder, mid-cell and the last beat being committed must each be met. |
| `link_phases_fault` | The same with link faults from a run of training words. The fault reaches the receiver about two slots after the run ends, and a frame can start only after the run, so the later phases can't be reached. The start word before and in the decoder and mid-cell must each be met. |
| `link_phases_stop` | Clock stops of 10 us in every word of the slot and in the eight words after it. The start word before and in the decoder, mid-cell and the last beat being committed must each be met. Every one-cell frame that the emulator finished and that never arrived must show in `LOST_CELLS_A/B`, which may rise by at most one more per stop for a slot the stop cut short, and the model takes those frames as lost. |
| `link_phases_gone` | As `link_phases_stop` with stops of 60 us, which stand for a clock that never returns. A stop that leaves no cell open in the receiver must have a quiet point checked while the clock is stopped. A stop that leaves a cell open has none, because the link is not quiet until the clock returns and the receiver resolves the cell. |
| `link_phases_smoke` | In the smoke set, a `CONTROL` reset on each link, the second with its frame about mid-cell, and a clock stop in word 10 of a slot. |
| `link_jitter_hold` | Locks link A's clock at exactly three times the core clock, its rising edges on the core edges with 10 ps of random jitter per edge, and resets the link by `CONTROL` while one-cell frames arrive every 3 us, so that the cells of the hold leave quiet points. Link B follows with 30 ps of jitter and a phase that swings between 45 ps late and 45 ps early at 50 ppm, which passes the alignment every 1.8 us instead of every 133 us. Each hold must last at least 64 us, a quiet point must be checked in it and after the restart, and the link must return to service. On link A the synchronized toggle must stay unchanged for four core clocks in a row at least once with the clock running, or the case was not reached. Checked traffic then runs on both links with their clocks still locked, and the counters are exact. Throughout, `CRC_DROPS` and `LOST_CELLS` at the shell register inputs must not move by more than three in one core clock (one per link clock), nor the committed cell count that the core sees by more than one. |
| `link_stop_return_band` | Stops a link's clock in mid-slot with one-cell frames flowing, and starts it again so that its first rising edge at the receiver comes 1.25, 1.29, 1.31, 1.33, 1.35, 1.38 or 1.39 us after its last one (measured, within 1 ns). Each gap is run three times, with the last edge in each third of the core clock period before a core edge, alternating the links. A gap of 1.25 us must not be a loss and a gap of 1.35 us or more must be, and either is accepted in between. A lost link must be back in service within 1 ms of its clock, and a link not lost must not restart. After each return a quiet point must be checked, `CRC_DROPS` must not move, and `LOST_CELLS` may rise by no more than the cells that the emulator finished from the stop to its restart. Checked traffic then runs on both links, and the counters are exact. Throughout, `CRC_DROPS` and `LOST_CELLS` at the shell register inputs must not move by more than three in one core clock (one per link clock), nor the committed cell count that the core sees by more than one. |
| `reset_link_a_command`, `reset_link_b_command` | Resets one link by `CONTROL` with 32 cells in its FIFO. The first cell after the restart acknowledge starts a fresh one-cell frame, which must leave the chip. The other link, the core and the Ethernet domain stay up: `CELLS_ACCEPTED` carries on, nothing is dropped at egress, and the other link's shell counters and `FRAMES_SENT0-7` are exact. |
| `reset_link_a_clock`, `reset_link_b_clock` | As above, but the link's forwarded clock stops for 10 us in word 10 of a slot. The link is flagged lost and counted once, and it is back in service within 1 ms of its clock returning. |
| `reset_core_command`, `reset_core_lock` | Resets the core and SRAM domain in mid-frame, by `SHELL_CONTROL[0]` or by holding the core PLL out of lock for 5 us while a read of `ID` waits in the host bridge. That read must reach the core within 5 clocks of the reset ending. `TIMEOUT`, `STATUS`, `MAP_DATA` and the core counters read their defaults, `CRC_DROPS`, `LOST_CELLS` and `SRAM_PHASE_ERRORS` read zero, `FRAMES_SENT0-7` survive and the frames on the wire finish. New traffic waits in the link FIFOs, no cell is taken before tier 2 is initialized, and the first is taken within 8 clocks of core ready. The new traffic is checked exactly. |
| `reset_ethernet_command`, `reset_ethernet_lock` | Resets the Ethernet domain while frames are on the wire, by `SHELL_CONTROL[1]` or by holding the egress PLL out of lock for 10 us. The intake counters stay exact, every queued frame is either sent or counted once as an egress reset or bridge-not-ready drop, and the links, the core and the shell counters carry on. A commanded reset comes 8 to 1,028 core clocks after the command and cuts no frame. A lock loss resets the domain within 12 core clocks and may cut the frames on the wire, each of which must end without a valid FCS. |
| `reset_ethernet_frame_end` | Drops the egress PLL lock 30 ns after port 0 has sent the last byte of a frame, before that frame's sent count has crossed to the core. The frame must be counted as sent, in `FRAMES_SENT` and `FRAMES_SENT0`, and not as discarded, and the reset must come within 12 core clocks of the loss. |
| `reset_ethernet_beat_edge` | Drops the egress PLL lock under one-cell frames of 4 to 56 bytes, up to 12 times, until a lane offers a frame's first beat to a bridge at one of the first two core edges of the Ethernet reset. The bridge must write no beat while its write side is in reset, and the counts are checked as in `reset_ethernet_lock`. The test fails if no attempt places a first beat at the reset edge. |
| `reset_core_lock_request` | Drops the core PLL lock 1 ns after the host bridge presents a read of `ID` to the core, so the core clock stops with the request raised. The core must not see the request in its reset, the read must be answered with zero, and the next read must return `ID`. Traffic after core ready is checked exactly. |
| `reset_host_clock` | Stops the host clock for 5 us after the first byte of a read reply. The rest of that reply must never arrive. The host domain resets 32 to 38 core clocks after the stop and leaves reset 64 to 128 core clocks after the clock returns, a command already waiting in the USB FIFO is read within 12 host clocks, and core registers and traffic are untouched (exact). |
| `reset_pin` | Pulls `reset_n` for 2 us in mid-traffic while a read reply goes out and frames are on the wire. Every domain resets, a command waiting in the USB FIFO is read at once, the core and shell registers read their defaults, and new traffic is checked exactly. |
| `r5_ecc_single` | Single-bit errors in a data, check or header lane of head, middle and last rows, some rows with errors in two lanes. Every frame arrives intact and `ECC_CORRECTED` counts the rows (R5). |
| `r5_ecc_double` | Double-bit errors in the head, a middle, the last and the header row of frames on both links. Each frame is dropped and counted in `DROP_ECC`, its context takes a clean frame next, a 128 us timeout then retires nothing, and every slot returns (R5). |
| `r5_head_ecc_timeout` | A partial frame with a double-bit error in the header row of its head, then link A's clock stopped for 10 us with link B busy. The frame is retired by a four-tick timeout and counted as a timeout, and every slot returns (R5). |
| `r10_timeout_cap` | TIMEOUT written as 300 (read back 146), 2,048 partial frames on link A so that the free list is empty, 8 heads with double-bit errors, and 2,400 frames on link B from 300 us before the first frame is due until after the sweep. Every partial frame is retired once, in its window, under 10 ms from the pins and within 9.613 ms from the core port, and the timeout counters are exact (R10). |
| `r10_retire_burst` | 2,048 partial frames on link A, then 4,096 one-cell frames of other contexts on link B, which find no slot and push the partial contexts to tier 2. TIMEOUT then goes from 146 to 2, so all 2,048 are due at once, and they must be retired within 2,048 x 80 ns of each other and within a sweep and that time of the write (R10). |
| `r10_timeout_default` | TIMEOUT written as 7, then a core reset, which must bring back 125. Then 64 partial frames and light traffic at the start and across the retire time (R10). |
| `r10_timeout_write` | Three groups of 32 partial frames in traffic on both links. TIMEOUT goes from 146 to 8 when the first group is 15 ticks old, which retires it within a sweep, and from 8 to 20 when the third group is 3 ticks old, which extends its life (R10). |
| `trace_records` | Every record type reaches the ring and is read back: cells, queued and sent frames, fills and spills, a drop for a sequence gap, an orphan frame, an orphan cell and an oversize frame, a port quota drop, a corrected and an uncorrectable row damaged in the block RAM, a retire, a link lost by a stopped clock and one by a fault, and both returns to service. |
| `trace_wrap` | More than 2,048 records, so `TRACE_STATUS` shows the ring wrapped with the write index at the oldest row, and the newest 2,048 records are read in order from there. |
| `trace_loss` | One-cell frames that miss tier 1 on both links, each row with a corrected bit, so records arrive faster than the ring takes them. The loss markers' counts and the records written add up to the records offered. |
| `trace_trigger` | `TRIGGER0` on one context's `FRAME_QUEUED`, on any record of a context with `POST` 0, and on any `FRAME_SENT` with `POST` 100. Capture stops exactly `POST` records after the first match, and nothing is written after. With the trigger disabled, capture does not stop. |
| `trace_clear` | A clear in mid-traffic, during whose sweep the write index holds at zero and after which rows above it read zero and every later record is captured. Then capture off for 20 us in mid-traffic, which leaves the index still and one gap in each stream. |
| `trace_trigger1` | `TRIGGER1` alone on one context's `FRAME_QUEUED` with `TRIGGER0` matching every cell but disabled, then both enabled with trigger 0 matching first, with trigger 1 matching first, and with both matching the same records, where trigger 0 is taken with its own `POST`. |
| `trace_sequence` | Sequence mode with `FRAME_SENT` records of other contexts matching trigger 1 before the `FRAME_QUEUED` of the arming context, which must be ignored, then trigger 1 fires on its first later match. Then an arming record that matches both triggers and only arms, and sequence mode with trigger 0 disabled, where nothing fires. |
| `trace_post` | Trigger 1 with `POST` 0, then a `POST` written as 5,000 (read back 2,047) on an early record followed by more than 2,048 records, so the ring wraps and stops with the write index at the firing row. |
| `trace_mode_write` | `TRACE_CONTROL[4]` written to 0 while trigger 1 is armed: a second match of trigger 0 must not fire, and trigger 1 fires as in sequence mode. After a clear the new mode applies. Then `[4]` written to 1 before any match, which leaves the running mode off until the next clear. |
| `trace_clear_armed` | Trigger 1 armed, then a clear: the matches of trigger 1 after the sweep fire nothing and `TRACE_STATUS[14]` is clear. Armed again, then a core reset: every trace register reads its default, and with the same triggers written again the matches of trigger 1 fire nothing. |
| `trace_sweep_match` | A matching record offered during the sweep of a clear fires nothing, and the next match after the sweep fires. A match with capture off fires nothing and leaves `TRACE_STATUS` at zero, and with capture on the next match fires. |
| `trace_lost_trigger` | Records faster than the ring takes them (one-cell frames of five contexts in each of eight tier-1 sets, each with a fill, a spill and a corrected bit in its row), with trigger 0 on the `FRAME_QUEUED` records of one context whose first frame comes once the queues are full. Capture is turned on after 100 cells, and in up to eight rounds the firing record must once find its queue full, and then `TRACE_STATUS[16]` is set and capture stops `POST` records after the loss marker's row. Then trigger 1 on the loss markers themselves, which fires on a marker with `[16]` clear. |
| `trace_egress_drops` | Long frames for ports 2 and 3, and the egress PLL lock dropped for 10 us as lane 0 starts a frame. The bridges' `FRAME_SENT` and Ethernet-reset `DROP` records of each context must follow its frames in order, with its full context, slot 0 and its port, and the lane's bridge-not-ready drops must name the last cell of the remaining frames. Both kinds must occur. |
| `trace_buffer_full` | Long frames for one port with its quota at 4,095 until the buffer runs out, with capture turned on at 500 free slots and trigger 0 on the first buffer-full `DROP`. The slot outcome of every cell is taken at intake, as in `buffer_full`. |
| `trace_retire_unmatched` | A frame's last cell is released so that it enters the lookup just before the timeout scanner reads the frame's entry, with `TIMEOUT` lowered to 1 just after the scanner has passed it. The retire then follows the cell and gives a `RETIRE` record with the matched bit clear, and the frame is sent. Each attempt opens one frame, and up to ten are made. |
| `trace_prefetch_fill` | Two frames of each of 48 fresh contexts, one context per tier-1 set, queued on both links. Each context gives one `FILL` naming its set, and the `FILL` records of detail 1 must equal the change of `PREFETCHES`, which must not be zero. |
| `timeout_zero` | `TIMEOUT` written as 0 reads back 1. Eight partial frames opened 8 us apart must each be retired within the bound for a threshold of 1, and the scanner must never find an entry expired in the tick of its own stamp. |
| `trace_smoke` | The first `trace_sequence` case, in the smoke set. |
| `partial_frame_timeout` | Leaves one frame open with `TIMEOUT` at 2 ticks and waits up to 10.2 ms for its retire, which must be counted as a timeout drop. |
| `full_set_pins` | Four contexts of one tier-1 set with two frames of 20 to 28 cells each, two contexts on each link and interleaved so that all four are open at once, and twelve one-cell frames of a fifth context of the set among them on link A, in two sets. Every frame must arrive, no operation may wait 400 us, and the monitor must count a full-set stall. No run has reached the stall, so the test is a listed miss (see Invariants). |
| `counter_smoke` | Sequence, orphan and oversize drops at two or more priorities each, exact per priority, and 42 of the unused addresses (codes 0, 1, 11 and 15, and a sample of `200`-`2FC`), each of which must read zero after a write. It runs on the netlist and the stand-in too. |
| `counter_reasons` | Every unused address of codes 0, 1 and 11 to 15 and every word of `200`-`2FC` reads zero after a write. Then drops of reasons 2 to 8 at two or more priorities each: sequence, orphan and oversize drops, uncorrectable rows at priorities 6 and 7, frames of priorities 1 and 6 to a port with `QUOTA` 0, partial frames of 27 cells at every priority that fill all 2,048 slots, one-cell frames at priorities 3 and 5 that find no slot, and `TIMEOUT` lowered to 2 to retire the partial frames. Every per-priority counter is exact. |
| `counter_ethernet_order` | Frames of priority 7 (even ports) and 6 (odd ports) wait behind an egress PLL outage, then the lock is dropped again while both lanes move frames and the bridges hold others, and frames of priority 0 and 1 follow on the same ports (D3). Each context's sent frames, its frames dropped as bridge not ready (seen at the lane ends) and the rest, flushed by the reset, must match the `FRAME_SENT` and egress `DROP` records in the ring and the per-priority counters, with reasons 9 and 10 at two priorities each. |
| `counter_ethernet_runs` | One-cell frames of four priorities, 96 per port, wait behind an egress PLL outage. Once it ends and every bridge holds 24 frames, six Ethernet resets follow one another, by lock loss and by `SHELL_CONTROL[1]` in turn, each started as soon as a port has reported a frame sent after the reset before. Orphan cells on both links and frames for two ports whose `QUOTA` is 0 raise a drop in every operation meanwhile, so flushed reports wait for the merge. The test prints the runs held in each port's report store and `most runs held: N on port P`, and fails unless a port reached the bound of four runs or if a report needed a fifth. Counters and records are checked as in `counter_ethernet_order`, and the port quota `DROP` records too. `+runs_backlog`, `+runs_fill` and `+runs_resets` set the frames per port, the frames each bridge must hold before the first reset and the number of resets. |
| `counter_burst` | 600 frames left open at every priority on both links, an egress PLL outage while link B queues 1,300 one-cell frames with uncorrectable rows, a host reset of link A, then a lone last cell after a gap for every open frame, sent once the lanes have begun to drop the backlog. Two drops per operation and one per lane frame end reach the merge while the host reads the counters back to back, and no counter may read less than before. Every counter is exact, and every reply at the core's register port comes within 8 clocks (D2). The run prints the share of clocks in which the merge took an access and the most events each queue held. `+counter_burst_bytes=N` gives every backlog frame N bytes, and the run `counters_burst_56` uses 56. |
| `counter_write` | 400 orphan cells of priority 3 on link A and 400 empty one-cell frames of priority 5 on link B, with a host write to each of the two counters in its burst. Each counter must read its written value plus the drops raised from the clock of the write on, plus any of those raised in the 25 clocks before it, as seen at the core's register port (D4). |
| `counter_core_reset` | Counters with values, then a core reset. A write and a read that wait in the host bridge reach the core in the 128-clock sweep, the write is ignored and the read returns zero. After the sweep every counter reads zero, and traffic after core ready is counted from zero, exactly. |
| `spill_refill_race` | One-cell frames of eight contexts of one tier-1 set in turn, four on each link, on every other cell, with contexts of eight other sets between them, 4,000 cells in all. The monitor must count at least one fill queued behind a spill of its own context. |
| `d6_prefetch_evicted` | Frames of one to five cells of 64 contexts of one tier-1 set, half on each link, mixed with frames of 64 contexts that each have a set of their own, 4,000 cells a link at `+scale=1`. The hot contexts live mostly in tier 2, and demand misses of the set evict prefetched ways whose cells are still queued (D6). The run must evict at least one prefetched way before use, refill an evicted cell with a spill at both its prefetch and its demand fill, take at most five core clocks per operation over the stretches where it happens, and drop nothing. Every frame and counter is exact. `+prefetch_hot_percent=N` (default 55) and `+prefetch_window=N` (the interleave window, default 32) change the mix. |

Each reset test makes an access as soon as the reset ends: a register read, or the first cell after the restart acknowledge. The `reset_` tests also read the reset nets of every domain and fail if a domain that the specification keeps up was reset, or if the boundary checks behind the reset domain never ran during the reset.

## Boundary checks

`fic_boundary_checks.sv` watches every domain boundary port from inside the design. A check fails the running test when its port takes a transfer while the logic behind it is in reset, or, for the link resets, when a receiver's reset changes away from its link clock edges. The first three failures of each check are printed as `ERROR boundary <check>: ...`, and the totals are printed when the simulation ends.

| Check | Sampled on | Fails when |
|---|---|---|
| `link_fifo_write_a`, `link_fifo_write_b` | link clock | a beat is written or a cell committed while the receiver or the FIFO write side is in reset |
| `link_fifo_read_a`, `link_fifo_read_b` | core clock | a beat is offered or taken while the core is in reset |
| `t2_request`, `t2_response` | core clock | a tier-2 request or response while the core or the SRAM wrapper is in reset |
| `egress_write_0` to `egress_write_7` | core clock | a beat is written into the bridge while its write side or the core is in reset |
| `mac_0` to `mac_7` | both TXC edges | `TX_CTL` is not low once the MAC has been in reset at an Ethernet clock edge |
| `host_fifo` | host clock | `RD#`, `WR#` or `OE#` is low, or the data bus is driven, while the host domain is in reset |
| `register_bus_core`, `register_bus_shell` | core clock | a register request while the core, or the shell registers, are in reset |
| `link_reset_edge_a`, `link_reset_edge_b` | each change of the receiver's `link_rst_n` and `link_core_rst_n` | the change does not fall in the time step of the receiver's latest rising link clock edge, in either order within the step (the value at time 0 is not a change). The number of changes is printed at the end. |

Each check is shown to fire by a planted fault, selected with `+plant_boundary=<check>` and off by default. `make test-boundary-plants` runs every plant in its own simulation, three at a time, and passes only if each run fails with the message of its own check. Port 0 stands for the eight ports.

| Plant | Fault |
|---|---|
| `link_fifo_write_a`, `link_fifo_write_b` | holds the link's FIFO write side in reset for 40 link clocks from the first beat of a cell, with the receiver running |
| `link_fifo_read_a`, `link_fifo_read_b` | offers a beat to the core for 4 clocks in the power-up reset |
| `t2_request` | holds the SRAM wrapper in reset while the core initializes tier 2 |
| `t2_response` | returns tier-2 data to the core for 2 clocks in the power-up reset |
| `egress_write_0` | holds port 0's bridge write side in reset while its ready stays up, until the probe frame is written |
| `mac_0` | raises port 0's transmit enable for 4 Ethernet clocks in the power-up reset |
| `host_fifo` | pulls `RD#` low for 2 host clocks in the power-up reset |
| `register_bus_core`, `register_bus_shell` | presents a register request for one clock in the power-up core or shell reset |
| `link_reset_edge_a` | forces link A's `link_rst_n` low half a link clock after an edge, with the clock running, from the first beat of a cell for four link clocks, and releases it half a clock after an edge |

The link fault tests can plant a fault with `+link_fault_plant=NAME`, and `make test-top-linkfault-plants` requires each to fail its test with the message of the check it was planted for:

| Plant | Test | Fault | Caught by |
|---|---|---|---|
| `fault_masked` | `link_short_stop` | the core does not see the receiver's fault | link not back in service within 1 ms |
| `loss_unrecorded` | `link_short_stop` | the link supervisor restarts the link but records no loss | the lost bit of `STATUS`, `LINK_LOSSES_A/B` |
| `core_reset` | `link_short_stop` | a core reset after the first stop | the core reset monitor |
| `unslipped_slip` | `link_stop_unslipped` | a lane slips on a stop that must not slip | the link restarts |
| `idle_count_ahead` | `link_idle_as_start` | an idle word whose count is one ahead of the cells sent | `LOST_CELLS_A` after the next good idle word |
| `idle_ignored` | `link_idle_as_start` | the receiver ignores idle words | the credit count of a quiet link, after a spurious slot that covered a cell |
| `credit_slack` | `link_idle_as_start` | the emulator sends one cell past its credit window | the link FIFO level monitor |
| `send_order` | `link_shared_context` | the reference model takes shared cells in the order sent | the exact counters (`FRAMES_SENT` and `SEQUENCE_GAPS`), once a frame has passed a held frame of its context |
| `taken_link_swapped` | `link_shared_context` | the operation order monitor names the wrong link | the operation order monitor |
| `lost_count_skipped` | `link_stop_mid_cell` | link A's decoder holds `lost_pending` at zero from the stop until the link is back in service, so a slot that ends out of service after the clock returns is never counted | a missing frame against `LOST_CELLS_A` |
| `phase_lost_count_skipped` | `link_phases_stop` | the same, at the stops of link A in the phase sweep | the cell accounting of link A at the quiet point after the restart |
| `clock_jitter_off` | `link_jitter_hold` | link A's locked clock has no jitter, so its edges and the core edges fall in the same time steps | the check that the toggle looked stopped at least once |
| `clock_lock_shifted` | `link_jitter_hold` | link A's divided clock is locked one forwarded clock off the core edges | the check of the link edges against the core edges |
| `clock_count_jump` | `link_stop_return_band` | link A's `lost_cells` is raised by 5 for one core clock after its first stop | the watch of the counts that the core reads |
| `clock_lost_extra` | `link_stop_return_band` | link A's decoder takes one lost cell more after its first stop | the bound on `LOST_CELLS` after the stop |
| `clock_bad_cell` | `link_stop_return_band` | the fifth cell of each stop's frames has a bad CRC | the check that `CRC_DROPS` stays put |
| `clock_loss_hidden` | `link_stop_return_band` | the link supervisor restarts the link but records no loss | the check that a gap of 1.35 us or more is a loss |
| `clock_gap_stretched` | `link_stop_return_band` | every stop lasts 5 ns longer than the gap needs | the measured gap against the gap set |

The trace tests read the ring through `TRACE_INDEX` and `TRACE_DATA0-2`. Each record is placed in a stream (the cell buffer records of a context, its egress drops, its ECC rows, its `FRAME_SENT` records, its fills where a test predicts them, or the events of a link) and compared with the reference model's prediction for that stream, slots included. A complete capture must hold every predicted record, and its count of each type must equal the change of its counter. A wrapped ring or a capture after a clear must hold the newest part of each stream, a stopped capture the oldest part, a capture with a window off each stream less one run of records, and a capture with losses a subsequence. A capture that starts without a clear and stops on a trigger must hold one unbroken run of each stream. `trace_records` and `trace_loss` damage cell buffer rows by flipping bits in the block RAM models right after the intake writes them, so these two tests need the FPGA macros. `+trace_plant=<test>` plants a wrong expectation in that trace test, which must then fail. `make test-top-trace-plants` runs every trace test with its plant, three at a time, and passes only if each fails with the error of the check it was planted for.

| Plant | Fault | Caught by |
|---|---|---|
| `trace_records` | a wrong sequence number in one predicted record | the stream check |
| `trace_wrap` | the oldest row taken one past the write index | the stream check |
| `trace_loss` | one record more offered than the counters show | the loss count |
| `trace_trigger` | a stop expected one record later | the `POST` count |
| `trace_clear` | a capture with no window off expected | the stream check |
| `trace_trigger1` | the firing attributed to the other trigger | the `TRACE_STATUS` check |
| `trace_sequence`, `trace_smoke` | a prediction without sequence mode | the `TRACE_STATUS` check |
| `trace_post`, `trace_buffer_full` | a stop expected one record later | the `POST` count |
| `trace_mode_write` | a model that takes the mode write at once | the `TRACE_STATUS` check |
| `trace_clear_armed` | the clear left out, so the ring stays armed | the check that nothing fires |
| `trace_sweep_match` | capture left on where it must be off | the status check after a match with capture off |
| `trace_lost_trigger` | the records lost in gaps not given to the model | the `TRACE_STATUS` check |
| `trace_egress_drops` | port 7 expected for one context's frames | the outcome check |
| `trace_retire_unmatched` | a timeout drop expected for every retire that matched nothing | the stream check |
| `trace_prefetch_fill` | one prefetch fill more than the ring holds | the prefetch count |
| `timeout_zero` | the scanner's threshold forced to 0 after the write | the scanner age check |

The reference model predicts the triggers from the rows read since the clear. A record is compared as its unit offers it, and its stamp is taken in the same clock, so of two rows the one with the lower stamp was compared first, the rows of one unit's queue were compared in ring order, and a loss marker is compared as it is written. Rows of different queues with the same stamp may have been compared in either order, and the model accepts each of them as the first match. That is the tolerance of the other trace tests, which allow records of different queues to be two stamps out of order. A loss marker is stamped as it is written, and a record that waited behind markers can be older than the marker before it by more than two stamps (four were seen under sustained loss), so markers are left out of that check. The row in `TRACE_STATUS[27:17]` must be one the model allows, `[14]` and `[15]` must name its trigger (in sequence mode `[14]` shows the arming and `[15]` the firing), and exactly that trigger's `POST` rows must follow it. A predicted record missing from a gap of a lossy capture was dropped from its queue, and if it matches a trigger, a loss marker that no earlier match precedes may carry the firing with `[16]` set. The model can't place a firing in sequence mode when records were lost, and such a case fails. A trigger whose mask covers slot bits can't be predicted for lost records, so the lossy cases mask them off. Records still in their queues when capture stopped are not in the ring, so a match among them that should have fired first is not seen.

## Rate tests

The rate tests keep the link queues topped up for a measurement window of 20 ms (`+rate_window_ms=N`) after a warm-up, and read every core counter over the host bridge at both ends of the window. Each figure is printed as a line `figure | name | value | target | verdict`, and a figure that misses its target fails the test. Frames are checked against the reference model as in the other tests. Progress is printed once a millisecond.

| Test | What it does |
|---|---|
| `rate_full` | Both links at full credit, frames of 2 to 6 cells from 64 sources spread over the eight ports. Intake against 12.5 M cells/s, each link against 6.25 M cells/s. |
| `rate_egress` | As `rate_full` with frames of 10 to 28 cells. |
| `rate_one_link` | Link A alone. Intake against the link's offer, with no cell held back by credits. |
| `rate_all_miss` | Maps all 8,192 sources, then sends two-cell frames so that every lookup misses, visiting all 65,536 contexts. SRAM accesses (three per tier-2 access) against the budget, and stall cycles. |
| `rate_one_cell` | One-cell frames at full intake. The window starts at the first buffer-full drop, and the drops are compared with the specification's figure of about 5 percent. |
| `rate_resets` | Traffic with tier-2 misses through a host reset of link A, a 10 us clock loss on link B and a core reset with tier-2 reads in flight, in phases of `+rate_phase_ms=N` (default 2). `make rates` records it for the cycle match. |

Every rate test reports each port's wire use and fails on a fragment or TX_ER. `+rate_plant=spacing` spaces each link's cells 200 ns apart, which the intake figure must catch, and `+rate_plant=gap` holds TX_CTL of port 3 low for two byte times in a frame, which the receiver must catch.

## Case files

A case file holds one cell per line under a comment line that names the columns, for example `# time_clocks link source priority sequence first last bytes crc`. The link is `A`, `B`, `0` or `1`, and `time_clocks` is the earliest core clock, counted from the earliest cell, at which the cell may leave the emulator. Lines `expect <counter> <value>` name a counter of `counter_index_t` without its prefix. They are checked when the counter does not depend on arrival timing, and are printed otherwise, because cells reach the core only as fast as the link carries them.

Each case file runs on fresh contexts. Its contexts are moved by an XOR of the upper seven context bits with the file's number, which keeps every tier-1 set relation of the case.

## Timeout and ECC probes

The timeout and ECC tests reach into the design at four places. They watch the cell array's write port for the header of a chosen cell and flip bits of its row one clock later through `flip_bits` of the `DP16KD` model, one process per nine-bit column. They note when each first cell crosses the core's link port, and pass every retire at the frame engine (`op_retire`, with its context and whether it named the open frame) to the reference model, which checks it against the cell's window. They read `free_slots` of the core, which must return to 2,048. These tests fail on the stand-in.

## Prefetch eviction probe

`d6_prefetch_evicted` watches the context unit on the falling edge of the core clock. A demand allocation whose victim is allocated and clean evicts a prefetched way before use, because a demand compare sets the dirty bit, and the victim must be soft-pinned in the compare snapshot. The test follows each such context to its next demand decision, which is either a demand fill (a refill) or a hit on a way that a later cell of the context prefetched again. An operation counts as needing the five-clock pattern when its context's prefetch allocation and its demand allocation both queued a spill.

A stretch runs from the operation that entered last before the evicted way was prefetched to the entry after that of the evicted cell, so it holds the prefetch fill, the eviction and the demand fill. Entries are timed as in `r8_set_collision`, counting an interval only where an operation waited at every slot start in it. The run prints the tier-2 accesses per operation in the stretches and the fills that the queue held for the clock after a write.

| Plant | Fault | Caught by |
|---|---|---|
| `slow` | every state read held two clocks longer by a write to the spacing counter | the clocks per operation |
| `spread` | the 64 hot contexts spread over sets of their own | the eviction count |

## Per-priority drop counter probes

The counter tests in `tests/counters.svh` watch the core at several places. They time every reply at the core's register port, from `reg_request_valid` to `reg_response_valid`, against the limit of 8 clocks. They note the clock of each drop that reaches a per-reason counter and of each host write at the port, which the write test needs for its window. They count, per context, the frames that the egress lanes end as not ready, which the Ethernet reset test needs to tell those drops from the frames the reset flushed. In the burst test and `counter_ethernet_runs` they also count the clocks in which the merge takes an access and the most events each of its queues holds. `counter_ethernet_runs` also reads each port's report store (`run_total` and `run_flushed` of `fic_egress`) and the frames each bridge still owes a report for (`frames_owed`) at every core clock, and counts the sent and flushed reports of each port. `counter_smoke` reaches only the pins, so it runs on the stand-in and the netlist too.

`make test-top-counter-plants` runs each planted fault below, three at a time, and passes only when each run fails with its own message. You choose one with `+counter_plant=name`.

| Plant | Test | Fault | Caught by |
|---|---|---|---|
| `model_priority` | `counter_smoke` | the prediction charges a sequence drop of priority 2 to priority 3 | the per-priority compare at the end of the test |
| `unused_reads` | `counter_smoke` | an unused address is taken as read nonzero | the unused-address check |
| `reply_limit` | `counter_write` | replies are held to 1 clock instead of 8 | the reply time check |
| `flush_priority` | `counter_ethernet_order` | the frames flushed by the Ethernet reset are expected one priority up | the per-priority compare of reasons 9 and 10 |
| `write_outcome` | `counter_write` | the written counter is expected one higher | the write window check |
| `sweep_write` | `counter_core_reset` | the write meant for the clear sweep is sent 10 us later, so it takes effect | the read of every counter after the sweep |
| `queue_overflow` | `counter_smoke` | the frame engine's drop queue is shown holding three events as a drop arrives | the design's own queue bound check in `fic_drop_counters` |
| `quota_records` | `counter_ethernet_runs` | one port quota `DROP` record more is expected for one context | the per-context compare of the quota drop records |
| `priority_event_lost` | `counter_smoke` | a drop event is lost in the counter pipeline (with `+invariant_plant`) | invariant 1 `drop_priority_sum` |

`make test-top-runs-plants` builds the testbench a second time, with a copy of `fic_egress.sv` in which the line named in `mk/top_counters.mk` gives the report store one run less than the hold logic allows for. The copy fails unless that line occurs exactly once. The short `counter_ethernet_runs` (64 frames per port, three resets) must then stop on the store's own check that a report found every run taken.

## Set hash

Tests that need contexts in one tier-1 set take them from `context_in_set` in `fic_top_tb.sv`, which inverts `fic_pkg::context_set` and stops the simulation if the two disagree.
