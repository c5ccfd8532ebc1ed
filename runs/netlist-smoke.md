# Smoke set on the synthesized netlist

`make netlist-smoke` takes the synthesis result of `make synth` (`build/flow/fic_top.json`), writes it out as Verilog with the ECP5 cells kept as instances, and builds the top-level testbench around it in place of the RTL of `fic_top`. It then runs both smoke runs of `make test-top` on it, with the same arguments and seed, and a planted run that must fail. It is not part of CI, because it takes about 20 minutes after synthesis. `make full` runs it through `netlist-full`.

The commands are these, all from the make fragment `mk/netlist.mk`:

```
make synth
make netlist-smoke
```

## How the netlist is simulated

Yosys writes the netlist with `read_json`, `delete t:$scopeinfo` and `write_verilog -noattr`. The result is 40.7 MB of Verilog in 704,435 lines with the hierarchical names escaped (`\host.data_drive `). Verilator takes the escaped names as they are. The same step refuses any cell type that has no model, with `select -assert-none`, because the library would otherwise give it an empty box. Leaving ODDRX1F out of the list stopped the step and named all 53 ODDRX1F cells.

| Cell | Count | Model |
|---|---|---|
| LUT4 | 28,011 | Yosys ECP5 simulation library (`cells_sim.v` in the Yosys data directory, read in place) |
| TRELLIS_FF | 22,778 | Yosys ECP5 simulation library |
| CCU2C | 1,914 | Yosys ECP5 simulation library |
| TRELLIS_DPR16X4 | 79 | Yosys ECP5 simulation library |
| `$_TBUF_` (host data pins) | 8 | Yosys `simcells.v` |
| DP16KD | 138 | `tb/primitives/DP16KD.sv` |
| PDPW16KD | 15 | `tb/primitives/PDPW16KD.sv` |
| ODDRX1F, IDDRX2F | 53, 20 | `tb/primitives` |
| ECLKSYNCB, CLKDIVF, EHXPLLL | 2 each | `tb/primitives` |
| TRELLIS_IO (SRAM data pins) | 36 | `tb/netlist/TRELLIS_IO.sv`, which instantiates the BB model of `tb/primitives` |

The library has no behavior for the block RAMs. Its DP16KD is a black box with parameters only, and it has no PDPW16KD, so both take the project's models, which are also the models that the RTL simulation uses. The I/O, clock, DDR and PLL cells are black boxes in the library. Synthesis turns every BB into a bidirectional TRELLIS_IO, whose library model compares T with Z, and Verilator refuses that on a pin that reaches the top level. `tb/netlist/TRELLIS_IO.sv` therefore maps it back onto the BB model. The input and output registers of the pads (IFS1P3DX, OFS1P3BX, OFS1P3DX) do not appear in the netlist, because synthesis turns them into TRELLIS_FF through the library's own definitions. Their library behavior matches the project's models, including the power-up value.

The project's models are read before the library files, so where both define a module (DP16KD, BB) the project's model is used. Verilator reports each such pair as MODDUP.

A TRELLIS_FF starts at its set or reset value, as the global set and reset leaves it. A flip-flop of the RTL without reset starts at zero in Verilator. No difference came from this in the runs below.

The netlist build defines `FIC_NETLIST`. It leaves out the invariant and boundary check modules and the directed test groups of `tb/top/tests`, because they reach into the design hierarchy, which synthesis has flattened (the buffer group reads `dut.core.u_egress` and `dut.core.u_cellbuf`). Every test of the smoke set is in `fic_top_tb.sv` itself, so the whole smoke set runs.

## Finding: the 36-bit block RAM mode

The first run failed all 10 tests in bring-up. The first cell was accepted 1311.3 us after reset, as in the RTL run, but the probe frame never left a port.

```
[4009535000] bring-up: first cell accepted 1311.3 us after reset, links in service at 65.9 and 65.9 us
[4009535000] bring-up failed: probe frame never arrived
```

The cause was the DP16KD model, not the design or the tools. Synthesis maps the inferred RAM of `fic_dual_clock_ram` onto DP16KD with both data widths set to 36, which is how Yosys uses the block as a 512 x 36 pseudo dual-port RAM. Port A writes the word from DIA and DIB with ADA3 to ADA0 as byte enables, and port B reads it onto DOA and DOB. The 40 blocks of the two link FIFOs and the eight egress bridge FIFOs are all mapped so. The model knew widths 1 to 18 only and treated 36 as a 1-bit port. The RTL simulation never reached this mode, because those RAMs stay inferred there.

The model now has the 36-bit mode and fails at elaboration on a 36-bit port paired with a narrower one. `make netlist-rams` checks it. It synthesizes three shapes of `fic_dual_clock_ram` with `synth_ecp5 -nowidelut`, runs the RTL and the netlist side by side on unrelated write and read clocks for 40,000 writes each, and compares every read. With `+plant=1` it flips one bit of every word written to the netlist copy, and each shape must then fail.

| Shape | Blocks chosen by synthesis | Previous model | Model with the 36-bit mode | Planted bit flip |
|---|---|---|---|---|
| 512 x 144 | 4 DP16KD, widths 36 and 36 | 6,283 of 6,626 reads differ | 6,626 reads equal | 6,252 of 6,626 differ |
| 1024 x 36 | 2 DP16KD, widths 18 and 18 | 6,575 reads equal | 6,575 reads equal | 6,248 of 6,575 differ |
| 2048 x 9 | 1 DP16KD, widths 9 and 9 | 6,570 reads equal | 6,570 reads equal | 6,220 of 6,570 differ |

The 13 shapes of `make test-macro`, which use DP16KD and PDPW16KD directly, still pass with the changed model.

## Result

With the model fixed, both smoke runs pass on the netlist. Their logs are identical, line for line, to those of the RTL runs of `make test-top` on the same seed (47 and 26 lines, Verilator's closing statistics aside). That includes every time stamp, the 1.311 ms from reset to the first accepted cell and the counts of cells delivered, frames received and tier-2 accesses, fills and spills of each phase. The runs were made on commit c73c198 with the files named in this record changed.

| Run | Tests | Simulated | RTL wall time | Netlist wall time | Netlist speed |
|---|---|---|---|---|---|
| `netlist_smoke` | init_time, short_frames, crc_errors, sequence_gaps, r6_back_to_back, r8_set_collision, host_reset, top_rules.txt | 2.091 ms | 150 s | 219 s | 9.6 us/s |
| `netlist_smoke_resets` | r1_link_reset, core_reset | 3.743 ms | 275 s | 399 s | 9.4 us/s |

```
top: netlist_smoke: 8 passed, 0 failed, log build/netlist/smoke/netlist_smoke.log
top: netlist_smoke_resets: 2 passed, 0 failed, log build/netlist/smoke/netlist_smoke_resets.log
0 expected failures
10 passed, 0 failed
netlist: smoke set and planted run took 401 s
netlist: planted run
FAIL init_time: bring-up failed: ID read returned 00000000
11 passed, 0 failed
```

The closing count is the ten tests of the smoke set and the planted run.

| Step | Wall time |
|---|---|
| `make synth` | 3 min 8 s |
| Netlist written as Verilog | 5 s |
| RAM mapping check, synthesis, build and two runs | 11 s |
| Verilator build of the testbench on the netlist, `-j 4` | 11 min 12 s to 12 min 21 s in three builds, up to 3.7 GB |
| Both smoke runs and the planted run side by side | 6 min 41 s to 7 min 22 s |
| `make netlist-smoke` after `make synth`, all of the above | 19 min 31 s |

The machine was shared and loaded (load average 8 to 30 on 15 cores) during every figure here, so the times are upper figures. The netlist simulates at about two thirds of the RTL speed.

The planted run (`+netlist_plant=1`) first forced `\host.data_drive` of the netlist low, and since the release RTL it forces `\host.data_release` to released (below), so the host bridge never drives its data pins, and `make netlist-smoke` requires `init_time` to fail in bring-up. It does so 2.5 us after reset.

A first planted fault forced the top-level `crc_drops` net of the netlist to zero and was not caught. The netlist names that net in several aliases, `write_verilog` connects the readers to another one, and a force on an alias reaches no reader. The planted fault is therefore placed on the name under which the netlist reads the net.

## Rerun on the release RTL

`make full` of 4eea6dc stopped this target in the netlist step, which
refused ten DELAYG cells, the input delays of the host data, RXF# and TXE#
that came with the host I/O registers:

```
ERROR: Assertion failed: selection is not empty: t:* t:LUT4 %d t:TRELLIS_FF %d ...
Selection contains:
fic_top/host.data_bit[0].capture_delay
...
fic_top/host.rxf_delay
fic_top/host.txe_delay
```

DELAYG now takes the project's model, which passes its input straight
through. The build then stopped on the planted fault, because the net
`\host.data_drive` no longer exists in the netlist. The plant now forces
`\host.data_release`, the eight release registers that the data pads read,
to released, so the host bridge never drives its data pins. With both
changes `make netlist-smoke` passed (10 passed, 0 failed, and the planted
run failed in bring-up as required, 11 passed in all) in 11 min 37 s after
synthesis, and `make full` of 4a0301d repeated it from a clean clone
(`runs/release-1.0.md`).

## Not checked

- Only the smoke set ran on the netlist, at scale 1 and seed 1. The full set, the directed test groups, the invariant and boundary checks and the cycle match were not run on it.
- The netlist is the synthesis result before placement. The routed netlist of nextpnr was not simulated, and no delay was annotated, so the run shows logic equality only.
- Verilator simulates two states, so unknown values in the netlist are not seen here. The four-state run (`runs/fourstate.md`) covers that separately.
- The 36-bit mode follows the pin use of the Yosys block RAM mapping. Whether the device's DP16KD behaves so is left to nextpnr and was not checked against the device.
