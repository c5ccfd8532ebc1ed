# Egress bridge and MAC, out-of-context timing

One egress bridge with its MAC (`fic_egress_bridge`, without the RGMII output
cells) is synthesized and placed alone on the LFE5U-85F, speed grade 8,
CABGA554. The Ethernet clock runs at 125 MHz on the board, and the aim for this
block alone is 167 MHz, so the full design keeps a margin when eight bridges
share the top edge. You can repeat the run with:

```
make ooc-mac
```

The target runs `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package
CABGA554 --speed 8 --out-of-context --freq 167` on seeds 1 to 4 in parallel,
and prints the figures from each report. Seed 1 is the committed seed and must
reach 167 MHz on the Ethernet clock. Every seed must meet 125 MHz on the
Ethernet clock and 50 MHz on the core clock.

## Ethernet clock

The first run missed the aim at 152.65 MHz. The critical path left the frame
FIFO's block RAM, whose output has no register, and went through the frame's
last-beat flag into the clock enable of the fetch logic:

```
Info:   clk-to-q  4.26  4.26 Source frame_fifo.storage.0.3.DOB6
Info:    routing  1.33  5.59 Net read_beat[132]
Info:      logic  0.18  5.77 Source read_enable_LUT4_Z_D_TRELLIS_FF_Q_1_CE_LUT4_Z.F
Info:    routing  0.29  6.07 Net read_enable_LUT4_Z_D_TRELLIS_FF_Q_1_CE
```

The fetch now stops on the last-beat flag of the staged copy of the beat, one
clock later. That cannot read past the frame, because a new read is issued
only while the staged register is empty. The Gray-to-binary conversions of the
committed frame count and the sent frame count were also moved into registers.
On three of the four final seeds the worst Ethernet path is the block RAM
output straight into the staged beat (seed 3 shown):

```
Info:   clk-to-q  4.26  4.26 Source frame_fifo.storage.0.1.DOB15
Info:    routing  1.69  5.95 Net read_beat[69] (55,22) -> (55,5)
Info: 4.26 ns logic, 1.69 ns routing
```

The 4.26 ns clock-to-output of the block RAM takes most of the 5.99 ns
period, so the result moves with placement. With the same critical path, one
intermediate run gave 165.29 MHz and 166.39 MHz on seeds 3 and 4. The final
run passes on all four seeds, but the margin is small. An output register in
the common dual-clock RAM (`fic_dual_clock_ram`) would remove the block RAM
clock-to-output from this path.

## Core clock

`--freq 167` applies to every clock, so the first runs also timed the 50 MHz
core clock at 167 MHz and failed there (131.08 MHz, then 141.22 MHz). The worst
core path went from the beat address through a pointer subtraction and carry
chain into the write enable and the commit. The full check now compares the
pointers for equality. A pre-pack script now constrains `core_clk` to
its real 50 MHz and `ethernet_clk` to 167 MHz.

## Results

| Run | Seed | Ethernet clock (MHz) | Core clock (MHz) |
|---|---|---|---|
| First, both clocks at 167 MHz | 1 | 152.65 | 131.08 |
| Fetch stops on the staged beat | 1 | 173.52 | 141.22 |
| Equality full check, core at 50 MHz | 1 | 169.35 | 143.66 |
| Same | 2 | 170.10 | 149.14 |
| Same | 3 | 165.29 | 143.82 |
| Same | 4 | 166.39 | 146.67 |
| Final | 1 | 173.91 | 123.46 |
| Final | 2 | 173.91 | 121.98 |
| Final | 3 | 168.10 | 118.88 |
| Final | 4 | 171.73 | 117.32 |

Two changes came between the intermediate and the final runs, and neither
touched the Ethernet paths. The ready output now goes low in the clock after a
last beat that could not be committed, and the free-beat count is taken from
the next pointer values, so it already counts the beat written in that clock.
The second change costs 37 LUT4 cells and lowers the core clock to about
120 MHz, still more than twice its 50 MHz. The spread on the Ethernet clock
between the intermediate and final runs is therefore placement noise.

The final design uses 745 TRELLIS_COMB, 559 TRELLIS_FF and 4 DP16KD per port,
which makes about 6,000 LUT4 cells and 32 block RAMs for the eight ports. The
crossing registers have a worst routed delay of 1.02 ns, well inside the 8 ns
Ethernet period and the 20 ns core period.

## Committed frame count decode

A later run of the same target reached 161.66 MHz on seed 1. Its critical
path was the Gray-to-binary conversion of the committed frame count on the
Ethernet side, which synthesis had built as a chain of nine LUTs, one per
bit, from the top bit down:

```
Info:   clk-to-q  0.40  0.40 Source committed_frames_sync_TRELLIS_FF_Q.Q
Info:    routing  0.67  1.06 Net committed_frames_sync[9] (45,8) -> (45,9)
Info:      logic  0.18  1.24 Source committed_frames_sync_LUT4_D.F
...
Info:      logic  0.18  4.97 Source committed_frames_sync_TRELLIS_FF_DI_Q_LUT4_Z_1_D_...
```

The decode now takes two registered steps (`committed_frames_partial`,
then `committed_frames_seen`). The first turns the upper five bits into
binary and passes the lower five on as Gray, and the second finishes the
lower five from the top binary bit of the first. Each bit is written as the
parity of the bits above it, so neither step has more than six inputs. The
MAC learns of a committed frame one Ethernet clock later. The same runs also
carry the write side's new core-clock reset (`write_rst_n`, synchronous),
which touches no Ethernet path. The first run after the change was made
before ready was tied to that reset in the same clock, and the final run
after it, with two more LUTs.

| Seed | Before (MHz) | First run after (MHz) | Final (MHz) | Core clock, final (MHz) |
|---|---|---|---|---|
| 1 | 161.66 | 166.61 | 169.52 | 124.15 |
| 2 | 172.56 | 177.37 | 170.21 | 130.84 |
| 3 | 172.77 | 164.45 | 176.46 | 125.61 |
| 4 | 168.24 | 170.13 | 166.67 | 124.46 |

The decode has left the worst paths. On every seed of both runs after the
change, the worst Ethernet path is the block RAM output into the staged beat
again, with 4.26 ns of clock-to-output and 1.4 to 1.8 ns of route from the RAM
row to the staged register (final seed 4: `read_beat[107]`, (31,22) to (31,5),
6.00 ns). The final run passes `make ooc-mac`, with seed 1 at 169.52 MHz
against the 167 MHz aim, but the first run missed it by 0.39 MHz with the same
path, so the margin is placement noise. Every seed meets 125 MHz on the
Ethernet clock and 50 MHz on the core clock. The final design uses 755
TRELLIS_COMB, 569 TRELLIS_FF and 4 DP16KD. An output register after the block
RAM would remove the 4.26 ns from this path.

## Block RAM output register

The release run (`runs/release-2.0.md`) missed the aim on seeds 1 and 4. On
both, the worst Ethernet path left the frame FIFO's block RAM without its
output register and took one route into the landing register:

```
Info:   clk-to-q  4.26  4.26 Source frame_fifo.storage.0.3.DOB6
Info:    routing  1.33  5.59 Net read_beat[132]
```

Yosys cannot fold a register into the block RAM output, so the frame FIFO is
now its own module, `fic_registered_dual_clock_ram`, which places four
PDPW16KD tiles (512 x 36) by hand with `REGMODE` set to `OUTREG`. The RAM's
output register takes the place of the landing register, so the read pipeline
keeps its latency. The beat read at an edge where `read_enable` is high
reaches the RAM's output register at the next edge, where the landing
register took it before, and `fetch_landing` moves it to the staged beat at
the edge after that. The fetch and stop logic is therefore unchanged. The
speed-grade 8 timing database gives the registered output at most 0.72 ns of
clock to output on port B and 0.74 ns on port A, against 4.26 ns and 4.10 ns
without it. The link FIFOs keep the inferred `fic_dual_clock_ram`.

The synthesized netlist has `REGMODE` `OUTREG` on the four PDPW16KD of every
frame FIFO, and `make synth-checks` now checks that from the block RAM table.
The new self-test row drops the register from the table and must fail. The
bridge unit test was also run once with `REGMODE` set to `NOREG` in a copy of
the module, and all 10 of its tests failed, because the staged beat then takes
the word read a clock later. The crossing check on the routed bridge alone
(the bridge scope of the crossing list, at 125 MHz) finds the same three Gray
crossings and passes them, so the RAM's read side, output register included,
sits wholly on the Ethernet clock.

| Seed | Release (MHz) | Output register (MHz) | Core clock (MHz) | Worst Ethernet path (ns) |
|---|---|---|---|---|
| 1 | 164.8 | 188.54 | 130.46 | 5.30 |
| 2 | 167.1 | 212.63 | 124.98 | 4.70 |
| 3 | 172.2 | 199.60 | 131.39 | 5.01 |
| 4 | 166.3 | 200.24 | 126.68 | 4.99 |

Every seed now meets the 167 MHz aim, the worst (seed 1) by 0.69 ns. The
block RAM has left the worst paths. On seeds 1, 2 and 4 the worst Ethernet
path is the MAC's frame length. It runs from `frame_bytes` through the carry
chain of `bytes_next` and the carry chain of the compare with the 60-byte
minimum into the state register (`fic_egress_bridge.sv`, `bytes_next` and
`MAC_DATA`), with 1.8 to 2.3 ns of logic and 2.7 to 3.0 ns of routing. A
separate run of seed 1 on a netlist that kept the synthesis names confirmed
the two chains (`replace_alu` cells, ending at the state machine's `map_fsm`
bit). On seed 3 the worst path is six LUTs of MAC control into a clock
enable, 1.48 ns of logic and 3.54 ns of routing. Its register names were lost
to the renaming in synthesis, so its signals were not identified. Each
bridge uses 753 TRELLIS_COMB, 571 TRELLIS_FF and 4 block RAMs in this run.
The 134 flip-flops of the landing register are gone. In the whole design the
frame FIFOs now count as PDPW16KD, which gives 106 DP16KD and 48 PDPW16KD
(154 block RAMs as before), 35,418 LUT4 and 24,135 flip-flops after synthesis.

## Not checked

nextpnr-ecp5 does not report hold time here, so hold was not checked. The
whole design was synthesized and packed with the output register, but it was
not placed and routed, so its Ethernet figures on the four seeds are still
those of the release. The RGMII output cells (ODDRX1F) and the pins are not
in this run, so the RGMII output timing and the TXC phase at the pins are
still unchecked. The run places one bridge alone, and eight bridges in the
full design will see other placement.
