# Timing closure of fic_top

This record covers the place-and-route runs that closed timing on the whole prototype, on the
LFE5U-85F (speed 8, CABGA554). Every run used nextpnr-ecp5 0.11 with `--placer static` and the
committed constraints (constraints/fic_top.lpf), on a netlist from Yosys 0.69 with the options of
`make synth`. Exploration runs added `--timing-allow-fail`. The sign-off runs left it out, and
nextpnr then exits with an error when any clock misses its target.

To repeat a sign-off run, you synthesize with `make synth` and place and route each seed with the
same command as `make pnr`:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json fic_top.json --lpf constraints/fic_top.lpf \
  --placer static --seed 1 --report report.json --detailed-timing-report --log pnr.log
```

nextpnr 0.11 prints a `Hold/min time violation` line for each hold failure it finds. No run below
printed one.

## Results

All figures are the routed Fmax in MHz from the end of each log. The targets are 150 for both
links and the SRAM clock, 125 for Ethernet, 50 for the core and 60 for the host.

| Run | Change set | Seed | Link A | Link B | Ethernet | Core | SRAM | Host |
|---|---|---|---|---|---|---|---|---|
| first | first full run, as reported before this work | 1 | 147.91 | 148.35 | 108.42 | 59.89 | 196.39 | 257.60 |
| 0 | RTL before this work, bridge read enable tied high | 1 | 141.50 | 148.04 | 106.75 | 63.77 | 168.12 | 272.41 |
| 1 | MAC load flop, one-hot word captures, registered FIFO write port, SRAM reset copy, host output flops in the I/O cells | 1 | 153.16 | 146.91 | 146.84 | 61.82 | 209.03 | 232.34 |
| 1 | same | 2 | 143.62 | 148.21 | 153.12 | 63.45 | 213.31 | 229.78 |
| 1 | same | 3 | 152.28 | 154.99 | 144.05 | 62.48 | 218.53 | 222.72 |
| 2 | run 1 with the CRC compare split over two clocks and the link reset held high | 1 | 187.13 | 185.22 | 153.66 | 59.65 | 210.57 | 204.00 |
| 2 | same | 2 | 174.61 | 171.23 | 136.80 | 59.40 | 218.63 | 204.04 |
| 2 | same, no allow-fail | 3 | 175.44 | 173.25 | 149.14 | 60.49 | 212.72 | 228.05 |
| 3 | run 2 with the CRC word share taken a clock early | 1 | 194.67 | 175.50 | 147.78 | 61.75 | 182.88 | 242.48 |
| 4 | run 3 with the SRAM reset copy as a synchronizer instance, no allow-fail | 1 | 187.27 | 179.57 | 151.81 | 63.68 | 227.69 | 205.47 |
| 4 | same, no allow-fail | 2 | 179.44 | 183.28 | 157.58 | 63.89 | 221.09 | 183.49 |
| 4 | same, no allow-fail | 3 | 166.67 | 153.12 | 138.45 | 64.64 | 208.94 | 202.63 |

Run 4 matches the RTL as it now stands. It meets every clock without `--timing-allow-fail` on
seeds 1, 2 and 3, and `scripts/pnr_report.py --require-one-other` passes on them. Seed 4 was not
run on this netlist.

## Causes and fixes

**Ethernet.** The worst path ran from the MAC state in egress[2] at (38,11) out to a LUT at
(59,38) and back, with 7.75 ns of its 9.22 ns in routing. That LUT was the load select of the
128-bit byte shifter (`current_data`). The four block RAMs of one bridge are placed wherever the
die has room, (10,40) to (80,40) for egress[2], so the staged beat and the shifter bits spread
with them, and the select LUT sat at their center while it also fed the MAC's own control. The
select now comes from a flop (`load_data`) set one clock ahead of the load. The shifter also runs
outside the data state, where its bytes are never sent, so it needs no other enable.

**Links.** Two causes showed in turn. In the committed RTL the 40-bit word captures into
`cell_data` were enabled by `aligned` and a decode of `slot_word`. Those LUTs fed both the cell
bits, which the placer spread towards the FIFO block RAMs (one of link A's four sat at (70,40)),
and the slot control, so the path went from (20,12) to (49,39) and back to (16,21). The captures
now come from a one-hot copy of the slot count, and the FIFO write port is registered so the cell
bits no longer have to sit near the block RAM. With those fixed, the CRC compare came up: the
32-bit compare of computed and received CRC ran through six LUT levels into `cell_commit` and the
FIFO write count, which the placer puts towards the core clock side. The compare is now reduced to
eight nibble flags in the clock of the last word and finished a clock later with two levels. In
the same run the release of the link reset went from its synchronizer at (64,59) through an
inverter LUT at (16,31) to 1,107 reset pins. The synchronizer now holds the reset active high, so
its last flop drives the reset pins directly and is placed among them.

Run 1 seed 3 also showed a path from the registered word through seven LUT levels of the 40-bit
CRC step. The CRC is linear, so the word's own share of each step (and of the start and last-word
steps) is now taken from the aligner's word a clock early, and only the share of the running CRC
stays in the loop. This change was made for margin and is in runs 3 and 4.

The last beat of a cell now reaches the FIFO RAM one link clock after the cell is committed. The
core sees a commit only after two core clocks of Gray synchronizer, so the beat is always written
before it can be read.

**SRAM reset release.** The core reset release reached the SRAM sequencer through the inverted
core reset net (9,359 loads) with 5.79 ns of the 6.67 ns window. The SRAM wrapper now has its own
copy of the core reset synchronizer on the same request and clock, so it releases on the same core
edge. The copy holds the reset high, so synthesis cannot merge it with the core chain. In runs 1
to 3 the copy was a separate register, which the crossing check of run 2 reported as an unlisted
crossing from the PLL lock. From run 4 it is a second instance of the core reset synchronizer
(`resets.sram_core_reset`), which the crossing list already covers. The routed release delay fell
from 5.79 ns to between 1.43 ns and 3.54 ns in runs 1 and 2.

**Host pins.** RD#, WR#, OE# and the eight data outputs now come from flops in their I/O cells
(`syn_useioff`). The strobes keep active-high copies for the state machine, and their pin copies
are preset. The clock-to-pin path fell from 4.22 ns to 1.99 ns, and what remains is the data
output enable, below.

## Worst paths

Before (run 0, seed 1):

```
Info:    routing  2.82  5.66 Net egress[0].bridge.bridge.tx_enable_..._D[2] (22,13) -> (74,21)
Info:    routing  2.82  8.66 Net egress[0].bridge.bridge.tx_enable_..._Z[1] (74,21) -> (22,13)
Info:      setup  0.00  9.37 Source egress[0].bridge.pins.control_register_D1_..._TRELLIS_FF_CE_2.CE
Info: 1.48 ns logic, 7.89 ns routing
Info:    routing  0.70  7.07 Net link_a.fabric.cell_commit (29,28) -> (28,30)
Info:      setup  0.00  7.07 Source link_a.fabric.fifo.write_cells_TRELLIS_FF_Q_1.CE
Info: 1.84 ns logic, 5.23 ns routing
```

After (run 4, seed 1):

```
Info:      setup  0.00  5.34 Source link_a.fabric.decode.lost_cells_..._TRELLIS_FF_Q.CE
Info: 1.29 ns logic, 4.05 ns routing
Info:      setup  0.00  5.57 Source link_b.fabric.decode.in_service_TRELLIS_FF_Q_CE_LUT4_Z_C_TRELLIS_FF_Q.DI
Info: 1.65 ns logic, 3.91 ns routing
Info:      setup  0.00  6.59 Source egress[7].bridge.bridge.tx_enable_..._TRELLIS_FF_CE_1.CE
Info: 1.84 ns logic, 4.75 ns routing
Info:      setup  0.00  15.70 Source core.u_trace.held_record[0]_TRELLIS_FF_Q_163.CE
Info: 2.19 ns logic, 13.51 ns routing
```

The core path is unchanged in kind. It runs from an egress trace record through the register
counters to the trace capture enable, 15.7 ns of 20 ns with 13.5 ns in routing. It was left alone,
because it meets its target and any change there would have to keep every core port trace.

## What remains

The clock-crossing check (`make check-crossings` on the routed netlists of run 4, seeds 1 to 3)
passes all 52 crossings on each. The SRAM reset release now takes 2.12 ns to 2.87 ns of its
6.67 ns window.

Link B on seed 3 has 0.13 ns of slack. Its worst path runs from the aligner's word register
through eight LUT levels of the word classification (the 40-bit compares against the restart
acknowledge and training words) into the decoder. Splitting those compares over two clocks would
need the decoder's word pipeline moved by one clock, and it was not tried in this work.

The host inputs (RXF#, TXE# and the data bus) are still sampled by fabric flops, up to 5.6 ns of
routing and logic from the pads, where the specification's Host FIFO budget assumes 2.0 ns of FPGA
setup. nextpnr does not report the host clock's insertion delay in these logs, so the input budget
is unchecked. An input flop in the I/O cell would delay each input by one clock, so the read strobe
would take one byte past the end of a command, and the host bridge would need a changed handshake
and new tests. The data output enable also stays in the fabric (1.99 ns from its flop to the pad),
because nextpnr inserts its own inverter LUT before the tristate input and then cannot pack the
flop, so it is not yet in the I/O cell that the section asks for.

The top-level smoke test (`make test-top`) passed 7 of its 8 sets on run 4's RTL. The one
failure, host_reset, was a listed known failure that the RTL before this work gave as well; it
was fixed afterwards by the host clock-loss reset of commit d954ead. Every unit test and
`make lint` pass.
