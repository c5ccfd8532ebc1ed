# Link receiver out-of-context timing

The link receiver fabric (`fic_link_fabric`, everything below the I/O cells) is timed alone at a 200 MHz goal for both clocks. The link clock runs at 150 MHz and the core clock at 50 MHz, so a pass needs at least those figures, and 200 MHz is the aim. You reproduce the run with `make ooc-link`, which runs these two commands and fails if either clock misses its real target:

```
yosys -p "read_slang <link RTL> --top fic_link_fabric; synth_ecp5 -nowidelut -top fic_link_fabric -json build/link/ooc.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 200 --json build/link/ooc.json
```

## Result

| Figure | First run | Final run |
|---|---|---|
| link_clk Fmax | 136.39 MHz | 203.17 MHz |
| core_clk Fmax | 130.41 MHz | 212.09 MHz |
| Logic cells (TRELLIS_COMB) | 2,144 | 2,210 |
| Flip-flops | not recorded | 1,565 |
| Block RAM | 4 DP16KD | 4 DP16KD |

Yosys reports 1,960 LUT4 and 98 CCU2C for the final netlist. The final worst link-clock path runs from the registered word in the decoder through five LUTs to the beat index register:

```
Info:   clk-to-q  0.40  0.40 Source decode.word_TRELLIS_FF_Q_19.Q
Info:      setup  0.00  4.92 Source decode.beat_index_TRELLIS_FF_Q_DI_LUT4_C_D_LUT4_Z_...
Info: 1.29 ns logic, 3.63 ns routing
Info: Max frequency for clock 'core_clk': 212.09 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock 'link_clk': 203.17 MHz (PASS at 200.00 MHz)
```

## Cause and fix

The first run failed the link clock at 136 MHz. The FIFO room check added the commit of the same clock to the held-cell count, so the path ran from the CRC compare through an 8-bit subtract into the slot start logic. The room decision now waits until the third word of a slot, when a registered room flag already includes the commit of the slot before. The Gray-to-binary decoders were also written as a ripple, which limited the core clock. Each bit is now its own XOR tree.

Later runs moved the worst path through the word classification, the aligner lock, the credit subtract, the CRC compare and the fault counters, in that order. Each was cut by one register. The word is classified a clock before use, the aligner loads its slips from registered offsets, the credit word samples the wire count and the held count in the same clock, and the CRC compare and the bad-slot run take the slot result a clock late. The lost-cell counter now steps toward a target instead of counting a backlog down.

| Run | Change | link_clk | core_clk |
|---|---|---|---|
| 1 | first version | 136.39 | 130.41 |
| 2 | registered room flag, XOR-tree Gray decode | 179.63 | 180.60 |
| 3 | word classified a clock early | 179.21 | 198.97 |
| 4 | aligner lock from registered offsets | 174.86 | 175.93 |
| 5 | credit counts sampled together | 175.75 | 174.43 |
| 6 | CRC compare a clock after the last word | 188.50 | 192.94 |
| 7 | lost cells stepped toward a target | 178.32 | 190.91 |
| 8 | CRC drop event registered | 177.49 | 169.29 |
| 9 | bad-slot run takes the slot result late | 203.17 | 212.09 |

The figures between runs 3 and 8 moved by up to 15 MHz with placement alone, so only the first and last rows should be read as a trend. Run 9 was first made with a fault-detection error that the unit test caught (the eighth bad slot was hidden by the idle word after it). The fix added one compare to the fault flag, and the final figures above come from the corrected RTL.

## Not covered

The IDDRX2F, ECLKSYNCB, CLKDIVF and ODDRX1F cells are left out. With them in, nextpnr stops in packing, because an out-of-context design has no package pins:

```
ERROR: IDDRX2F 'phy.g_lane[9].deserializer' D input must be connected only to a top level input
ERROR: Packing design failed.
```

The path from the IDDRX2F outputs into the aligner history registers is therefore untimed until the full design is placed with its pin plan. The run uses one seed. The clock crossings (write count, read count, status and counters) show only as their raw routed delays (1.13 ns link to core, 0.92 ns core to link), and the routed-delay crossing check has not been run on them.

## Word classification in two stages

In the placed and routed whole design, link B met 150 MHz with 0.135 ns of slack on seed 3 (`pnr-seeds-5aa04fb.md`), and on seed 1 both links had their worst path from the aligner's word register through the class compares of the decoder. The same path is the worst one of the unit alone on seed 2:

```
Info:   clk-to-q  0.40  0.40 Source align.word_TRELLIS_FF_Q_26.Q
Info:      setup  0.00  4.91 Source decode.in_service_TRELLIS_FF_Q_CE_LUT4_Z_C_TRELLIS_FF_Q_1.DI
Info: 1.29 ns logic, 3.61 ns routing
```

The aligner's word fans out to the 40-bit training compares, the 16-bit control field compares, the idle word's `crc8` check and the CRC shares, and each class flag sat behind a compare tree of four or five LUTs. The decoder now takes the word through one more register stage. The first stage registers the word and one flag per control field, one for the acknowledge payload, one per half word of each training word and the eight bits of the idle check. The second stage combines those flags into the class in one LUT and computes the CRC shares from the registered copy of the word, which drives nothing else. The aligned flag is delayed with the word, so everything after the class runs exactly one link clock later. Cells reach the FIFO, and slot results reach the credit count and `LOST_CELLS`, one link clock later than before, and nothing else at the ports changes. The room check at word 2 of a slot still sees the commit of the slot before, because both moved together.

Both netlists were placed and routed out of context four times, once through `make ooc-link`, which passes no seed to nextpnr and so uses its default seed, and with seeds 2 to 4 by the same nextpnr command and `--seed N`.

| Seed | link_clk before (MHz) | link_clk after (MHz) | core_clk before (MHz) | core_clk after (MHz) |
|---|---|---|---|---|
| default | 192.86 | 206.83 | 188.61 | 188.64 |
| 2 | 203.79 | 212.59 | 195.24 | 170.47 |
| 3 | 207.56 | 207.94 | 197.16 | 196.62 |
| 4 | 207.21 | 225.78 | 201.13 | 175.87 |

The unit grows from 1,789 to 1,846 flip-flops and from 2,260 to 2,262 logic cells (default seed). After the change the link clock passes 200 MHz in all four runs, and its worst paths are the CRC drop and slot state (default seed), the lost-cell counter step (seeds 2 and 3) and the aligner's pattern search (seed 4), none of them in the classification:

```
Info:   clk-to-q  0.40  0.40 Source decode.lost_cells_LUT4_D_Z_LUT4_Z_1_C_LUT4_C_D_LUT4_Z_B_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  4.70 Source decode.lost_cells_LUT4_D_Z_LUT4_Z_6_D_TRELLIS_FF_Q.CE
Info: 1.29 ns logic, 3.41 ns routing
```

The core clock of the unit (FIFO read side and counter decode) is untouched by the change and moves between 170 and 201 MHz with placement alone, far above its 50 MHz. It misses the 200 MHz aim on seven of the eight runs, and `make ooc-link` passes because its targets are 150 and 50 MHz. `make test-link` passes 47 checks, and `make mutants-link` catches all four planted bugs. The whole design was not placed and routed with this change, so the slack of link B on seeds 1 to 4 is not known yet.

## Cell accounting at link resets

A link reset now ends service but leaves the aligner and the slots running, so the receiver counts every slot that the emulator finishes before its restart, and a clock stop writes off the receiver's open cells (specification, section Cell accounting). The first netlist with the change lost the aim on both clocks with the default seed (188.08 MHz link, 170.65 MHz core). The link path ran from the slot counter through the acknowledge compare into the enable of the wire and credit counts, and the core path from the open-cell flags through the stopped-cell sum into the `LOST_CELLS` adder. The counts now restart from a registered acknowledge and the credit count is held at zero out of service, the open-cell sum is registered a clock ahead, and the Gray decode of the lost count is registered before the stopped cells are added.

| Default seed | link_clk (MHz) | core_clk (MHz) | Flip-flops | Logic cells |
|---|---|---|---|---|
| Before the change | 206.83 | 188.64 | 1,846 | 2,262 |
| First netlist | 188.08 | 170.65 | not recorded | not recorded |
| Final netlist | 199.56 | 235.29 | 1,936 | 2,382 |

The link clock misses the 200 MHz aim by 0.4 MHz with the default seed, and `make ooc-link` passes on its 150 and 50 MHz targets. The worst link path runs from the beat index through the slot counter and the start compare into the open-slot flag, four LUTs and mostly routing:

```
Info:   clk-to-q  0.40  0.40 Source decode.beat_index_TRELLIS_FF_Q_1_DI_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI_1.Q
Info:      setup  0.00  5.01 Source decode.open_slot_TRELLIS_FF_Q.DI
Info: 1.12 ns logic, 3.89 ns routing
```

Only the default seed was run. Seeds 1 to 4, the routed-delay crossing check of the new `write_off` reset crossing and the whole design's place and route were not run with this change.
