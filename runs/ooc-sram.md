# SRAM wrapper timed alone

`make ooc-sram` runs two placements. The slot sequencer (all fabric logic of
the wrapper) is placed out of context at 200 MHz. The whole wrapper, with the
core PLL and a small request generator (`tb/unit/sram/timing/`), is placed on
pins in banks 3, 4 and 2 with the derived PLL clocks (150, 50 and 150 MHz),
because nextpnr-ecp5 accepts I/O registers only on constrained pins.

```
yosys: read_slang ...; synth_ecp5 -nowidelut -top fic_sram_sequencer
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 200
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf tb/unit/sram/timing/sram_timing_top.lpf
```

## I/O cell trial

A small design was packed first. nextpnr 0.11 packs both ODDRX1F and
OFS1P3DX/IFS1P3DX into I/O logic. It rejects an I/O cell whose registers use
two clocks (`IOLOGIC ... has conflicting clocks 'clkop' and 'clkos2'`) or two
set/reset nets, and it rejects I/O logic in an out-of-context design. The
data pins therefore keep their output, release and capture registers all on
CLKOS2, with one reset for all three. An SV tristate put an inverter between the
release register and the pad, which could not be packed, so the pads are BB
cells.

## Failing runs and fixes

The first sequencer run failed at 200 MHz. The SRAM-side reset came from a
falling-edge flop and had half a clock to reach 670 flops:

```
Info:   clk-to-q  0.40  0.40 Source sram_rst_n_TRELLIS_FF_Q.Q
Info:    routing  1.14  2.31 Net sram_rst_n_LUT4_D_Z (40,5) -> (36,12)
ERROR: Max frequency for clock 'sram_clk': 192.38 MHz (FAIL at 200.00 MHz)
```

The release was moved to a rising-edge flop. The second run then failed on
the falling-edge write stage, which was reset from that rising-edge flop
(2.62 ns against 2.5 ns). That stage now has no reset, because the I/O
registers hold the pins released while the SRAM side is in reset, and it
reloads from reset values on every falling edge.

The core toggle was first sampled on the falling SRAM edge as well. In the
pinned run that path took 3.29 ns of its 3.33 ns, so the toggle and the reset
release are sampled on the rising edge, with a whole SRAM clock.

| Run | Sequencer `sram_clk` after routing | Result at 200 MHz |
|---|---|---|
| reset released on the falling edge | 192.38 MHz | fail |
| write stage reset from the rising edge | 190.62 MHz | fail |
| write stage without reset, toggle on the rising edge | 328.95 MHz | pass |

## Final figures

Sequencer out of context: `sram_clk` 328.95 MHz, `clk` 1154.73 MHz, 668 FFs,
126 LUT4.

Pinned wrapper with the core PLL: `sram_clock` 269.25 MHz against 150 MHz,
`core_clk` 236.13 MHz against 50 MHz, 61 I/O registers packed (47 IOLOGIC, 14
SIOLOGIC), 800 FFs and 179 LUT4 including the 128-bit request generator.

nextpnr reports these crossings but does not time them. The windows are those
of the SRAM timing document.

| Crossing (routed) | Max delay | Window |
|---|---|---|
| core to SRAM (request, toggle, reset release) | 2.68 ns | 6.67 ns (toggle), 13.3 ns (request) |
| SRAM to core (response, phase errors) | 1.19 ns | 13.3 ns |
| CLKOS2 capture to SRAM | 1.45 ns | 6.46 ns |
| SRAM falling edge to CLKOS2 data registers | 2.49 ns | 3.54 ns |
| SRAM reset to CLKOS2 registers (recovery) | 3.80 ns | 6.88 ns |

## Not checked

Hold on the crossings is not reported by nextpnr and was not checked. The
I/O timing rests on the assumed figures of the budget, not on a timing
report. The whole prototype top was synthesized and packed once with the
flow's pin file (`--pack-only`, 157 I/O, 72 IOLOGIC, 61 SIOLOGIC), but not
placed or routed here.
