# First synthesis and pack of fic_top

This record covers the first runs of the FPGA flow on the LFE5U-85F (speed 8, CABGA554), taken
while the core and shell RTL were still being written. The figures are from nextpnr-ecp5 0.11,
Yosys 0.69 with read_slang, and ecppack. Place and route of the full design was not part of this
work, apart from the first timing-allow-fail run recorded below.

## Primitive check on a small design

Before the macro and the flow were written, a small design with one each of PDPW16KD, DP16KD,
IDDRX2F, ECLKSYNCB, CLKDIVF, ODDRX1F and EHXPLLL was synthesized, placed and routed, and packed
into a bitstream. nextpnr accepts PDPW16KD and turns it into a DP16KD, so the device report counts
both kinds as DP16KD.

```
Info: Promoted 'eclk' to bank 7 ECLK0.
Info: placed PLL 'pll_i' at bel 'X124/Y94/EHXPLL_LR'
Info:               DP16KD:       2/    208     0%
Info:              CLKDIVF:       1/      4    25%
Info: Max frequency for clock    '$glbnet$sclk': 482.39 MHz (PASS at 150.01 MHz)
```

One problem showed only in ecppack. An LVDS output placed on a C pin of bank 7 was accepted by
nextpnr, but ecppack stopped with `EnumSettingBits::set_value: cannot set OUTPUT_LVDS`. Moved to
an A pin, the same design packed. The pin plan therefore puts every LVDS output on an A/B pair,
and `make pinplan-check` rejects an LVDS output on any other pin.

## Synthesis and pack

The core was complete enough to instantiate every memory macro, and fic_top had its body. The
first attempt stopped in read_slang because `fic_reset_sync` was defined twice, in
`rtl/shell/link/` and in `rtl/shell/clocks/`. The figures from that attempt were taken with the
link copy left out of the source list on the command line. The link copy has since been renamed,
and the figures below are from `make synth pack` in the CI run on the committed flow.

| Resource | Used | Device | Source |
|---|---|---|---|
| LUT4 (carry and distributed RAM counted as LUTs) | 31,920 | 83,640 | utilization.py |
| TRELLIS_COMB after packing | 33,168 | 83,640 | nextpnr pack |
| TRELLIS_FF after packing | 22,161 | 83,640 | nextpnr pack |
| Block RAM (138 DP16KD, 15 PDPW16KD) | 153 | 208 | utilization.py, nextpnr pack |
| EHXPLLL | 2 | 4 | nextpnr pack |
| TRELLIS_IO | 157 | 365 | nextpnr pack |
| Package pins, LVDS negative legs included | 183 | 259 | pin plan |

The block RAM total is 11 below the 164 of the plan's estimate. The 40 block RAMs of the shell
FIFOs (two link FIFOs and eight egress bridges, 512 x 144 each) are inferred by Yosys, and the
other 113 come from the macro instances. Synthesis took about 5 minutes and pack about 20 seconds.
The netlist still holds 8 `$_TBUF_` cells from a tristate written as an assignment, which nextpnr
packed into I/O buffers without complaint.

## Checks on the netlist

Every fic_ram_1r1w instance mapped to the committed table (`make check-bram`).

| Instance | Shape | Block RAMs |
|---|---|---|
| core.u_cellbuf.u_cell_array | 2048 x 576 | 64 DP16KD x9 |
| core.u_context.u_data_ram | 512 x 432, 4 mask slices | 12 PDPW16KD x36 |
| core.u_context.u_tag_ram | 512 x 84 | 3 PDPW16KD x36 |
| core.u_egress.source_table | 8192 entries | 9 DP16KD x2 |
| core.u_trace.ring | 2048 x 72 | 8 DP16KD x9 |
| seven smaller instances | 2048 deep | 2 to 4 DP16KD x9 each |

The clock check found 22,779 clock pins, all driven from 14 sources: five PLL outputs, two
CLKDIVF and two ECLKSYNCB outputs, and five clock input pins. No fabric logic drives a clock.

Both checks were seen to fail on bad input. The R13 check fails when one count of the table is
raised by one, and the clock check fails on a small design whose flip-flop is clocked by a
fabric divider. `make synth-checks` runs these cases every time.

An earlier run of the core alone, before the context unit had its memories, showed the partial
frame table of the cell buffer missing from the netlist (3 DP16KD expected, none found), because
its outputs were not yet used. The check reported it as a failure, as it should.

## First place and route, timing allowed to fail

One run of `make pnr-timing-allow-fail` (static placer, seed 1) was made on the snapshot with the
link copy of `fic_reset_sync` left out. It took 28 minutes after synthesis. This is not a release
result, and its configuration was not written.

| Clock | Target (MHz) | After placement (MHz) | After routing (MHz) | Result |
|---|---|---|---|---|
| core_clk | 50.00 | 47.66 | 61.21 | PASS |
| sram_clock | 150.01 | 126.10 | 184.40 | PASS |
| link_a.link_clk | 150.01 | 124.16 | 166.09 | PASS |
| link_b.link_clk | 150.01 | 111.17 | 152.60 | PASS |
| ethernet_clk | 125.00 | 84.54 | 111.38 | FAIL |
| host_clk | 60.00 | 256.41 | 285.39 | PASS |

The Ethernet clock misses by 0.98 ns. Its worst path is inside one egress bridge, 8.98 ns with
7.50 ns of routing over 15 steps, from `egress[6].bridge.bridge.tx_enable` back into the same
bridge's enable logic. The worst core path, 16.34 ns, is in the trace unit's record path. Hold
was not examined, and the crossing bounds were not checked.

## What failed or was not checked

- CI was run twice on the changing tree. In the first run, lint failed on other units' warnings
  and on the duplicate module, test-top failed at bring-up, and synth, the netlist checks and
  pack failed on the duplicate module. In the latest run only lint-top and test-top failed.

| CI run | Stages | Passed | Failed | Time |
|---|---|---|---|---|
| First | 24 | 17 | 7 | 7 min 50 s |
| Latest | 29 | 27 | 2 | 17 min 38 s |

- The cycle match was first run with the stand-in testbench around fic_core and then with the
  prototype top-level testbench (tests init_time and short_frames). In the second run the core
  inputs of 73,141 core clocks were recorded and replayed on the core alone, and 228,569 trace
  lines on the 12 macro instances and the tier-2 port matched. The compare was seen to fail on a
  trace with one altered digit and on an empty trace.
- One release run of `make pnr` (seed 1, later snapshot, report written outside runs/) was
  stopped by hand after 41 minutes with 10,480 arcs still to route, so it gave no result. Its
  placement estimates were below target on every clock but the host clock (core 49.75 MHz,
  Ethernet 80.73 MHz). The report script then failed the run as it should, with
  `seed 1 FAIL nextpnr stopped without an error line`. `make pnr-seeds` and the bitstream of the
  full design were not run, so no release timing is claimed.
