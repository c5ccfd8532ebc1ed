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
| `make rates` | the full-length rate runs side by side with a table of their figures, then the cycle match over `rate_resets` (outside CI, about two hours) |

Each target prints its progress and ends with `N passed, N failed`. Logs go to `build/top/`. You can run the binary yourself with `+tests=a,b`, `+cases=file,file`, `+scale=N` (traffic size), `+verbose=1` (every frame), `+errors_printed=N` (default 40 per test), `+limit_ns=N` (default 20 ms) and `+verilator+seed+N`.

The stand-in (`fic_top_standin.sv`, built with `FIC_TOP_STANDIN` defined) decodes the links, reassembles with a second copy of the reference model, sends frames on the RGMII pins and answers the host bridge. It exists only to check the testbench, so a failure there is a testbench fault.

## Models

| Model | Behavior |
|---|---|
| Fabric emulator | Ten lanes at 600 Mb/s on a 300 MHz forwarded clock centred on the data, lane skew up to 2 UI in quarter steps, clock drift of 30 to 40 ppm as a slow triangle. Sends 14-word cell slots with CRC-32, an idle word with `sent_count` after at most eight cells, and up to two training pairs in a gap. Decodes the credit words, never lets `sent_count - count` reach 128, answers restart words with training pairs and acknowledge words, and can stop its clock, corrupt a CRC or corrupt the control field of an idle word. It can space its cell starts (`cell_spacing`) and counts the words in which credits held back a ready cell. |
| SRAM | 256K x 36, pipelined and no-turnaround. Read data is driven after the edge that follows the address and sampled at the next one. Write data is taken two edges after its address. Byte writes, CEN, ADV/LD with a linear burst, and deselect are modelled. Board and data-sheet delays are assumed figures (clock and data flight 0.5 ns, clock to data 3.0 ns, hold 1.3 ns). |
| RGMII receiver | Samples TXD and TX_CTL on both TXC edges and checks the preamble, SFD, FCS, TX_ER, a length of 64 to 1,522 bytes and a gap of at least 12 bytes. Any frame that fails is reported as a fragment. Counts byte times, byte times with TX_EN and TX_ER in frames, for the wire figures. |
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

Each reset test makes an access as soon as the reset ends: a register read, or the first cell after the restart acknowledge.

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

## Set hash

Tests that need contexts in one tier-1 set take them from `context_in_set` in `fic_top_tb.sv`, which inverts `fic_pkg::context_set` and stops the simulation if the two disagree.
