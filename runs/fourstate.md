# Four-state run after reset

The testbench `tb/fourstate/fourstate_tb.sv` runs `fic_top` in Icarus Verilog 13 with both 25 MHz references, the 60 MHz host clock with RXF# and TXE# high, and both links at 300 MHz with the lanes held at zero. `reset_n` is low for the first 500 ns. From 20 us to 60 us every output group is sampled on every edge of its own clock, and an X on any pin fails the group. A Z fails too, except on `sram_dq` and `host_data`. A group that never sees a clock edge also fails.

| Group | Sampled on | Pins |
|---|---|---|
| RGMII port 0 to 7 | both edges of its TXC | TXC, TX_CTL, TXD |
| Link A and link B credit | both edges of the credit clock | credit clock, credit data |
| SRAM | both edges of `sram_clk` | clock, address, byte writes, WE#, CE#, ADV, OE#, CKE#, `sram_dq` (X only) |
| Host | rising edge of `host_clk` | RD#, WR#, OE#, SIWU#, `host_data` (X only) |

You run it with `make fourstate`. It is not part of `make test`.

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

Positional patterns (`'{1'b1, 4'd2}`) are accepted, so only the member names are at fault. With the names stripped in a scratch copy under `build/fourstate/probe`, the whole RTL parses and the next stop is the block RAM models above.

To get a four-state run without editing the RTL, `make fourstate` elaborates `fic_top` with `read_slang`, runs `proc` and `bwmuxmap`, and writes it out with `write_verilog`. The cells that carry timing (EHXPLLL, BB, ECLKSYNCB, CLKDIVF, IDDRX2F, ODDRX1F and the I/O registers) are kept as black boxes and simulated with their models in `tb/primitives`. The block RAM models are elaborated into the netlist. EHXPLLL is replaced by `tb/fourstate/EHXPLLL.sv`, which places edges the same way but uses untyped parameters. The command file `tb/fourstate/fourstate.f` sets `+timescale+1ns/1ps`, because no source has a timescale and both the PLL model and BB need picosecond precision.

Note that this checks the elaborated netlist, not the source processes. An `if` on an X select takes the else branch in the source but gives X through the `$mux` of the netlist, so the netlist is more pessimistic.

## Result

Command and closing lines from `make fourstate` (log in `build/fourstate/make1.log`):

```
make fourstate
fourstate: Icarus refuses the sources, 48 lines in build/fourstate/direct.log
fourstate: clean run
FAIL 20000 ns SRAM unknown: driven 000000000XxxxXxX released 0000000xxxxxxxxx
FAIL 20002 ns link A credit unknown: driven 000000000000000X released 0000000000000000
FAIL link A credit: 11997 samples, 11997 unknown
FAIL link B credit: 11997 samples, 11997 unknown
FAIL SRAM: 12000 samples, 12000 unknown
fourstate: simulated 60000 ns
9 passed, 3 failed
fourstate: planted X on host_rd_n
10 passed, 3 failed
```

The closing count is the twelve output groups of the clean run plus the planted run. The same netlist with `$bwmux` taken from the Yosys simulation library instead of `bwmuxmap` gave the same 9 passed, 3 failed.

| Group | Samples | Unknown |
|---|---|---|
| RGMII port 0 to 7 | 10000 each | 0 |
| Link A credit | 11997 | 11997 |
| Link B credit | 11997 | 11997 |
| SRAM | 12000 | 12000 |
| Host | 2400 | 0 |

Simulated time is 60 us. Each vvp run takes about two minutes, the `read_slang` step about 3.5 minutes and the iverilog compile of the 32 MB netlist about 27 minutes.

The credit data and all SRAM controls, address and data are X on every sample from 20 us to 60 us, while `sram_clk` and the credit clocks toggle. A probe at about 32 us with the vvp interactive prompt showed the following.

| Signal in `fic_top` | Value |
|---|---|
| `core_locked`, `core_rst_n`, `shell_rst_n`, `sram_rst_n` | 1 |
| `core_reset_command` | 0 |
| `sram.request_valid` (`t2_request_valid` from the core) | x |
| `sram.io.address_next`, `sram.io.chip_enable_n_next`, `sram.io.write_release` | X |

The resets are released and known, so the SRAM pins are X because the core drives an unknown tier-2 request after reset. The block RAM contents start at zero in the netlist, so an uninitialized RAM is not the cause. The source of the X in the core was not traced, and it may be netlist pessimism rather than the RTL. The credit data was not traced.

The planted fault (`+plant=1` forces `host_rd_n` to X for 100 ns at 21 us) was caught in the netlist run, where the host group is otherwise clean:

```
FAIL 21007 ns host unknown: driven 000000000000000X released 00000000000000zz
FAIL host: 2400 samples, 6 unknown
8 passed, 4 failed
```

## Not checked

- The RTL sources themselves were never simulated in Icarus, only the netlist written by `read_slang`.
- The lanes were held at zero, so the links never trained and no credit word was sent.
- The 1.31 ms tier-2 initialization was not reached, and no SRAM model was attached to `sram_dq`.
- The cause of the X on the SRAM and credit pins is open.
- `tb/fourstate` is written for Icarus and is not clean under `verilator --lint-only -Wall` (width and zero-delay warnings in the testbench, timescale in the PLL model).
- The `fic_link_align.sv` refusal was seen when that file was compiled alone, and the full direct compile never got past the core and block RAM errors, so the list may be incomplete.
