# Four-state run after reset

The testbench `tb/fourstate/fourstate_tb.sv` runs `fic_top` from power-up to 1.33 ms, past the tier-2 initialization, and checks that no control output is unknown once every domain has had a clock. It runs in two simulators. Icarus Verilog 13 simulates a Yosys netlist of the top in four states, with every block RAM starting unknown. Verilator simulates the sources twice with random start values (`+verilator+rand+reset+2`, seeds 1 and 2), and the outputs of the two runs must be equal. You run both with `make fourstate`, which is also part of `make full` and not of `make test`.

`reset_n` is low for the first 500 ns, before either PLL has locked. Both links then train, enter service and send credit words, and each link sends four cells (two one-cell frames and one frame of two cells) that wait in its link FIFO until the core is ready. A tier-2 SRAM responder stores the initialization writes and answers the fills. The host bridge reads `ID` at 7 us, and `STATUS`, `CELLS_ACCEPTED` and `FRAMES_SENT` at 1.32 ms.

## Checks

From 2 us to the end, every output group is sampled on every edge of its own clock. An X on any pin fails the group, and so does a Z except on `sram_dq` and `host_data`. A group that never sees a clock edge also fails.

| Group | Sampled on | Signals |
|---|---|---|
| RGMII port 0 to 7 | both edges of its TXC | TXC, TX_CTL, TXD |
| Link A and link B credit | both edges of the credit clock | credit clock, credit data |
| SRAM | both edges of `sram_clk` | clock, address, byte writes, WE#, CE#, ADV, OE#, CKE#, `sram_dq` (X only) |
| Host | rising edge of `host_clk` | RD#, WR#, OE#, SIWU#, `host_data` (X only) |
| Core ports | rising edge of the core clock | `t2_request_valid`, `link_beat_ready`, `link_hold_reset`, `egress_valid`, `reg_response_valid`, and `t2_request_write` and `t2_request_context` while `t2_request_valid`, port, first and last of each egress lane while its valid |

The run must also reach what it claims to cover, or it fails: both links in service, at least one tier-2 read, at least one frame started on an RGMII port, and all 16 reply bytes of the host reads with the right `ID`.

Each Verilator run folds every sample of a group into a 64-bit signature and prints all signatures every 50 us. `make fourstate` requires the signatures of seeds 1 and 2 to be equal at every checkpoint. It also fails if a simulation check of the RTL (`$error`) fires after 2 us.

Before 2 us the outputs of a domain whose clock has not yet run are unknown in Icarus, while on the device configuration sets every flip-flop. In a run checked from 1 ns, the last unknown samples were the host data at 8 ns and the credit data at 10 ns, before the first edges of their clocks had reset them, the core ports at 1,340 ns (the first core edge, which applies the reset) and the RGMII pins at 1,346 ns (the second Ethernet edge).

## How the design reaches Icarus

Icarus refuses the sources as written, and no flag, define or file order changes that. The refused constructs are listed below.

| File and line | Construct | Icarus message |
|---|---|---|
| `rtl/core/cellbuf_frame_engine.sv` 139, 140, 141, 153, 185, 188, 208, 217, 237, 255, 260, 278, 285, 289 | struct assignment pattern with member names (`'{valid: 1'b0, ...}`) | syntax error, Malformed statement |
| `rtl/core/cellbuf_free_list.sv` 109, 134 | same | syntax error |
| `rtl/core/cellbuf_partial_table.sv` 89 | same | syntax error |
| `rtl/core/context_lookahead.sv` 145 | same | syntax error |
| `rtl/core/context_tier2.sv` 117, 154 | same | syntax error |
| `rtl/core/fic_context.sv` 476, 485 | same | syntax error |
| `rtl/core/fic_egress.sv` 400 | same | syntax error |
| `rtl/shell/link/fic_link_align.sv` 38, 54 | loop variable as the outer index of a two-dimensional packed array, then a part-select (`history[lane][11:0]`, `history[lane][slip +: 8]`) | reference to a net or variable is not allowed in a constant expression |
| `tb/primitives/DP16KD.sv` 184, `tb/primitives/PDPW16KD.sv` 157 | unpacked array localparam (`INIT_ROWS [64]`) | sorry: unpacked array parameters are not supported yet |
| `tb/primitives/DP16KD.sv` 103 to 120 | `localparam string` from a string parameter, string compare | Unable to bind variable, then assertion in eval_tree.cc:570 |
| `tb/primitives/EHXPLLL.sv` 113 | string parameter compared with a shorter literal in a function | assertion in eval_tree.cc:570, ivl aborts |

`make fourstate` therefore elaborates `fic_top` with `read_slang`, runs `proc`, deletes the memory initial values, runs `opt_clean` and `bwmuxmap`, and writes the result with `write_verilog`. The cells that carry timing (EHXPLLL, BB, ECLKSYNCB, CLKDIVF, IDDRX2F, ODDRX1F and the I/O registers) stay black boxes and are simulated with their models in `tb/primitives`, except EHXPLLL, which is replaced by `tb/fourstate/EHXPLLL.sv` with untyped parameters. `tb/fourstate/fourstate.f` sets `+timescale+1ns/1ps`, because no source has a timescale and the PLL model and BB need picosecond precision.

The block RAM models carried 231,424 memory initial values of zero, which made a 32 MB netlist and a 27-minute Icarus compile. Deleting them leaves a 7.7 MB netlist that compiles in about a minute. Every RAM then starts unknown, as an ASIC macro would, which is a stricter start than the device gives.

Note that the netlist is more pessimistic than the sources. An `if` on an X select takes the else branch in a source process but gives X through the `$mux` of the netlist. No unknown was left after the fixes below, so no output had to be explained by this pessimism, and the Verilator comparison on the sources covers the same outputs without it.

## Cause and fix

The record of the first run gave SRAM pins and both credit outputs unknown on every sample, with the resets released and `t2_request_valid` unknown. A probe of the netlist at time 0 and later found the core reset synchronizer unknown while its request was low:

| Time | `resets.shell_reset.chain` | `resets.core_reset.chain` | `resets.core_request_n` | `core.t2_request_valid` |
|---|---|---|---|---|
| 0 ns | 00 | xx | 0 | not read |
| 2 us | 11 | 11 | 1 | not read |
| 5 us | 11 | 11 | 1 | x |

The core request (`reset_n && core_locked && !core_command`) is low from time 0 because the PLL model starts unlocked. The synchronizer takes its reset on a falling edge of the request or on a core clock edge while the request is low. It saw neither, because the request went low in the same time step as the process started, and the core clock runs only after lock, when the request is already high. The chain then shifted in ones from unknown and released a core that was never reset. Every core flip-flop stayed unknown, so the tier-2 requests, the SRAM pins and the link domains, which the core holds in reset, were unknown too. The shell and Ethernet chains were reset only because their request edges happened to be seen.

On the device, configuration sets every flip-flop to its reset value, so the chain starts asserted. The fix gives `fic_reset_sync` that start value (`initial chain = ASSERTED`). The first core edge after lock then resets the core, and the release follows two edges later, whatever the simulator does at time 0.

The Verilator runs then found a second dependence on start values. At the core edge of 1,380 ns the core reset was already released with seed 1 and still asserted with seed 2:

| Seed | `core_rst_n` | `sram_rst_n` | `shell_rst_n` |
|---|---|---|---|
| 1 | 1 | 1 | 1 |
| 2 | 0 | 0 | 1 |

`core_command`, the registered host reset command in the core request, is reset by the shell reset, which also waits for a core edge. Until that edge its start value decided whether the request was high at lock. `ethernet_command` feeds the Ethernet request in the same way. Both now start clear (`initial` in `fic_reset_control`). After these two changes the output signatures of seeds 1 and 2 are equal, and the Icarus run shows no unknown.

| File | Change |
|---|---|
| `rtl/shell/clocks/fic_reset_sync.sv` | `initial chain = ASSERTED;` |
| `rtl/shell/clocks/fic_reset_control.sv` | `initial` of `core_command` and `ethernet_command` to zero |

Both are shell files, where an initial value is what configuration does. The core has no initial value and needs none, because every core flip-flop that it reads without a valid has a reset.

## Storage without reset

`select` on the `$dff` cells of the elaborated top, and the memories of the netlist, list the storage that has no reset. None of it is read by a control without a valid that has a reset, and the Icarus run, which starts all of it unknown, confirms this for the paths that the traffic exercises.

| Unit | Storage | Read only under |
|---|---|---|
| Cell intake | `gathered`, `pending`, `row_write_slot`, `row_write_data` | `pending_valid`, `row_write_enable` |
| Egress | quota chain `chain_head`, `chain_tail`, `chain_cells` | `chain_count` |
| Egress | queue memories `queue_head`, `queue_tail`, `queue_bytes` | `queue_valid`, `head_ready` (`candidate_valid`) |
| Trace | `held_record` | `held_valid` |
| Tier-2 queue | `landing` | `landing_count` |
| Free list | lane, engine and spare queue entries (`cellbuf_fifo`) | the queue's count |
| Core macros | every `fic_ram_1r1w` (tags, context data, cell rows, next pointers, partial frames, source table, frame links and info, trace ring) | tags, next pointers, partial frames, source table and trace ring swept after reset, the rest written before it is read |
| Link FIFO | `ram_write_address`, `ram_write_data`, `cell_ram` | the write enable and the committed cell count |
| Egress bridges | `frame_fifo` storage | the committed frame count |
| SRAM sequencer | `write_word`, `write_release` | reloaded from reset flops on every falling SRAM edge |
| SRAM sequencer | `read_word`, `read_word_0`, `read_word_1` | `read_pending_2` |
| FPGA macros | `read_row_held` | has an FPGA initial value |

## Result

Closing lines of `make fourstate` (logs in `build/fourstate`):

```
fourstate: Icarus refuses the sources, 48 lines in build/fourstate/direct.log
PASS Verilator seed 1: 18 checks passed
PASS Verilator seed 1: no simulation check fired after 2000 ns (5 before)
PASS Verilator seed 2: 18 checks passed
PASS Verilator seed 2: no simulation check fired after 2000 ns (0 before)
PASS Verilator seeds 1 and 2: 351 output signatures equal
PASS Verilator planted fault caught: signatures differ from 50000 ns (rgmii port 2)
PASS Icarus planted fault caught: 2000 ns core ports unknown: driven 0000000XxXxxxxxx released 0000000000000000
PASS Icarus link A credit: 398320 samples, 0 unknown
PASS Icarus SRAM: 398400 samples, 0 unknown
PASS Icarus core ports: 66400 samples, 0 unknown
PASS Icarus link A in service at 67259 ns, 4735 count words
PASS Icarus link B in service at 67260 ns, 4735 count words
PASS Icarus tier-2: 196608 SRAM writes, 18 reads
PASS Icarus RGMII: 6 frames started
PASS Icarus host: 16 reply bytes, ID 46494301, STATUS 00000013, CELLS_ACCEPTED 8, FRAMES_SENT 6
25 passed, 0 failed
```

| Group | Unknown before | Unknown after |
|---|---|---|
| RGMII port 0 to 7 | 0 of 10,000 each | 0 of 332,000 each |
| Link A credit, link B credit | 11,997 of 11,997 each | 0 of 398,320 each |
| SRAM | 12,000 of 12,000 | 0 of 398,400 |
| Host | 0 of 2,400 | 0 of 79,683 |
| Core ports | not sampled | 0 of 66,400 |

The first run checked 20 us to 60 us with the lanes held at zero, and this one checks 2 us to 1.33 ms with trained links and traffic. `STATUS` reads both links in service and the core ready, and the core accepted all eight cells and sent all six frames.

The planted fault (`+plant=1`) forces the core reset chain to released for the first nanosecond, which restores the failure that was fixed. In Icarus the core ports and the SRAM and credit pins are unknown from 2 us, and in Verilator the signatures of seeds 1 and 2 differ from the first checkpoint. `make fourstate` passes only if both are caught.

## Rerun on the release RTL

The figures above are from 2f810a9. `make full` of 4eea6dc ran the target
again on the release RTL and stopped in the Icarus compile after 56 minutes.
Its netlist was 169 MB, with 401,585 `always` blocks on the cell array
clock alone. The DP16KD model had gained a function that flips bits of a
lane for the ECC tests, and that write from a function made Yosys turn the
lanes of every block RAM into 4,096 flip-flops. The function is now left out
under `FIC_FOURSTATE`, which only the four-state elaboration defines, and a
DP16KD alone elaborates to four memory write ports and one read port again.

`make fourstate` of the fixed model passed with the same 25 checks and the
same figures as above, line for line, in 11 min 46 s. `make full` of
4a0301d repeated it from a clean clone (`runs/release-1.0.md`).

## Cost

| Step | Wall time |
|---|---|
| `read_slang`, `proc`, `opt_clean`, `write_verilog` | 1 min 38 s |
| Icarus compile of the netlist | 49 s |
| Verilator build of the sources | 51 s |
| Verilator runs, seeds 1 and 2 side by side, 1.33 ms | 53 s |
| Verilator planted runs, 100 us | 3 s |
| Icarus planted run, 100 us | 1 min 11 s |
| Icarus run, 1.33 ms, beside the steps above | 14 min 2 s |
| `make fourstate` in all | about 17 min 20 s (15 min 44 s with the netlist already elaborated) |

## Not checked

- The traffic is eight cells. No context is spilled, so the SRAM never sees a write followed by a read, and the DQ overlap found in the SRAM wrapper timing document is not exercised. Link faults, clock loss, domain resets after power-up, host writes, the trace ring and the partial-frame timeout are not run.
- The SRAM responder leaves DQ released between the hold time and the clock-to-data time instead of unknown, so a capture edge inside that window would read X in the capture registers but would not fail the DQ check.
- The netlist is the `read_slang` elaboration after `proc`, not the output of `synth_ecp5`. The synthesized netlist is not simulated here.
- In the Verilator runs only the flip-flops and the variables start at random values. The block RAM models start at their initial values of zero, so only the Icarus run starts the memories unknown.
- With random start values, simulation checks of the core fire at the first core edge, which is in reset, because they are not qualified by `rst_n` and read the values from before the reset. Twelve seeds gave them in `cellbuf_fifo.sv`, `cellbuf_frame_engine.sv`, `cellbuf_free_list.sv`, `fic_context.sv` and `fic_egress.sv`. They were left unchanged, and the run fails only on checks that fire after 2 us.
- Under `verilator --lint-only -Wall --timescale 1ns/1ps`, `tb/fourstate` is clean except SYNCASYNCNET on the core reset chain, which the planted force causes.
