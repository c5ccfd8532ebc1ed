# Top-level testbench

The testbench drives `fic_top` only through its pins. Two fabric emulators send cells bit by bit on the link lanes, a tier-2 SRAM model answers the SRAM pins, eight RGMII receivers collect frames, and a USB FIFO model stands in for the host bridge chip and the host. A transaction-level reference model in `tb/ref/` predicts every frame and every counter from the cells the emulators send, and the testbench compares its prediction with what leaves the ports and with the counters read over the host bridge.

## Running

| Target | What it runs |
|---|---|
| `make test-top` | the smoke set, one simulation after one reset |
| `make test-top-full` | every test and every case file, in four simulations |
| `make test-ref` | the reference model self-test, then a planted fault that must fail |
| `make test-top-models` | the testbench models against small stand-ins, then planted faults that must fail |
| `make test-top-buffer-plants` | the buffer tests with each of their planted faults (`+buffer_plant=name`), each of which must fail its own check |
| `make test-top-standin` | the smoke set against a behavioral stand-in for `fic_top`, then a damaged and a lost frame that must fail |
| `make lint-top` | Verilator `-Wall` on the testbench files and a slang parse |
| `make netlist-smoke` | the smoke set on the synthesized netlist, then a planted netlist fault that must fail (outside CI) |

Each target prints its progress and ends with `N passed, N failed`. Logs go to `build/top/`. You can run the binary yourself with `+tests=a,b`, `+cases=file,file`, `+scale=N` (traffic size), `+verbose=1` (every frame), `+errors_printed=N` (default 40 per test), `+limit_ns=N` (default 20 ms) and `+verilator+seed+N`.

The stand-in (`fic_top_standin.sv`, built with `FIC_TOP_STANDIN` defined) decodes the links, reassembles with a second copy of the reference model, sends frames on the RGMII pins and answers the host bridge. It exists only to check the testbench, so a failure there is a testbench fault.

The netlist build (`FIC_NETLIST` defined) puts the Verilog written from the synthesis result in place of the RTL of `fic_top`. It leaves out the invariant and boundary check modules and the directed test groups in `tests/`, because they reach into the design and the netlist is flattened, so only the tests in `fic_top_tb.sv` run on it. The smoke runs are named `netlist_smoke` and `netlist_smoke_resets` there, and a netlist miss is listed as `top:netlist_smoke/<test>`.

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
- In the buffer tests the model applies each cell when the core takes it off its link FIFO, with the slot outcome seen at intake, so a cell without a slot follows rule 4 exactly. Other tests never fill the buffer.
- In the buffer tests the testbench also hands every quota check at egress to the model. A frame that the check drops leaves its stream and is counted as port quota, and the decision must agree with `PORT_USED` and `QUOTA` of the clock before the check.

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
| `port_quota` | Builds a backlog of 400 cells on port 3, lowers `QUOTA3` to a quarter of `PORT_USED3` for 200 us (`+scale`) in mid-traffic, then restores it. Every frame of port 3 arrives or is dropped for the quota, as the check at egress decided, and each decision is checked against `PORT_USED3` and `QUOTA3` (`+verbose=1` prints every decision with both). The other seven ports must receive frames while the quota is low, with a longest delay (last cell sent to frame received) under twice that before plus 20 us. |
| `buffer_full` | Sends frames of up to 28 cells from 16 sources to port 5, with `QUOTA5` at 4,095, until the 2,048 slots run out, and checks `DROP_BUFFER_FULL` exactly. After the drain all 2,048 slots must be free (no register shows the free count, so the testbench reads it in the core) and `PORT_USED5` zero, and 80 frames spread over the ports must arrive intact and in order. |

Each reset test makes an access as soon as the reset ends: a register read, or the first cell after the restart acknowledge.

## Case files

A case file holds one cell per line under a comment line that names the columns, for example `# time_clocks link source priority sequence first last bytes crc`. The link is `A`, `B`, `0` or `1`, and `time_clocks` is the earliest core clock, counted from the earliest cell, at which the cell may leave the emulator. Lines `expect <counter> <value>` name a counter of `counter_index_t` without its prefix. They are checked when the counter does not depend on arrival timing, and are printed otherwise, because cells reach the core only as fast as the link carries them.

Each case file runs on fresh contexts. Its contexts are moved by an XOR of the upper seven context bits with the file's number, which keeps every tier-1 set relation of the case.

## Set hash

Tests that need contexts in one tier-1 set take them from `context_in_set` in `fic_top_tb.sv`, which inverts `fic_pkg::context_set` and stops the simulation if the two disagree.
