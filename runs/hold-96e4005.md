# Hold on the routed seeds of 96e4005

`scripts/hold_report.py` ran on the routed netlist, SDF, report and log of
seeds 1 to 4 of `make pnr-seeds`, the same routed files as
`runs/pnr-seeds-96e4005.md` (their setup figures are identical). Every clock
that nextpnr lists meets hold on every seed. Each seed took 11 to 13 s
and about 550 MB, for 61,200 endpoints.

| Clock | Endpoints | Seed 1 (ns) | Seed 2 (ns) | Seed 3 (ns) | Seed 4 (ns) |
|---|---|---|---|---|---|
| `$glbnet$core_clk` | 42,845 | 0.394 | 0.394 | 0.317 | 0.394 |
| `$glbnet$ethernet_clk` | 8,991 | 0.394 | 0.394 | 0.394 | 0.394 |
| `$glbnet$host_clk$TRELLIS_IO_IN` | 312 | 0.394 | 0.394 | 0.394 | 0.396 |
| `$glbnet$link_a.link_clk` | 3,945 | 0.394 | 0.394 | 0.394 | 0.394 |
| `$glbnet$link_b.link_clk` | 3,945 | 0.394 | 0.394 | 0.394 | 0.394 |
| `$glbnet$sram_clock` | 1,162 | 0.394 | 0.398 | 0.437 | 0.398 |
| `$glbnet$capture_clk` | 0 | no same-clock path | | | |
| `$glbnet$ethernet_clk_90` | 0 | no same-clock path | | | |

The usual worst path is a flip-flop driving the M input of another
flip-flop through the shortest wire (0.261 ns), with a 0.196 ns hold time.
On seed 3 the core clock's worst path goes from
`core.u_cellbuf.u_partial_table.scan_index` to address ADB12 of a partial-frame
table block RAM over 0.074 ns, against a 0.086 ns hold time. `capture_clk`
and `ethernet_clk_90` only take data from other clocks or from constants.
The 37 negedge write flops of the SRAM sequencer are captured half a period
after their posedge sources, with at least 3.777 ns of slack.

The first run launched distributed RAM read data at its write clock with no
delay, because the SDF has no WCK to F arc. That gave -0.115 ns on seed 1,
from `core.u_cellbuf.u_free_list.u_spare.entries.0.0$DPRAM_COMB2/F` over
0.098 ns to a core flip-flop. The Trellis timing database that nextpnr uses
gives 0.706 ns from WCK to F at speed grade 8, and the script now takes that
figure. The same path then has 0.591 ns of slack.

The worst core path of seed 1 was checked by hand against the SDF:

```
(INTERCONNECT core_pll.pll/CLKOS \$gbuf\$core_clk/CLKI (150:150:150) (150:150:150))
(IOPATH CLKI CLKO (0:0:0) (0:0:0))                          $gbuf$core_clk
(INTERCONNECT \$gbuf\$core_clk/CLKO core.u_context.state_op_TRELLIS_FF_Q_11/CLK (0:0:0) (0:0:0))
(IOPATH CLK Q (329:362:395) (329:362:395))                  core.u_context.state_op_TRELLIS_FF_Q_11
(INTERCONNECT core.u_context.state_op_TRELLIS_FF_Q_11/Q core.u_cellbuf.u_engine.next_state_LUT4_Z_45_B_LUT4_Z_B_LUT4_D_1_Z_TRELLIS_FF_Q/M (261:285:310) (261:285:310))
(INTERCONNECT \$gbuf\$core_clk/CLKO core.u_cellbuf.u_engine.next_state_LUT4_Z_45_B_LUT4_Z_B_LUT4_D_1_Z_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
(SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
```

| Term | ns |
|---|---|
| Launch clock arrival | 0.150 + 0 + 0 |
| Clock to Q | 0.329 |
| Q to M | 0.261 |
| Arrival | 0.740 |
| Capture clock arrival | 0.150 |
| Hold time | 0.196 |
| Slack | 0.740 - 0.150 - 0.196 = 0.394 |

Paths between clocks and the pad paths were not analysed here. The crossing
check covers the first and the I/O budgets the second. The per-seed `hold.json`
targets of `mk/flow.mk` were run through make with the routed configurations
taken as up to date, and `runs/flow-pnr-seeds.md` was written by
`scripts/pnr_report.py` from them. `make pnr-seeds` as a whole was not run
again, because it would route the four seeds again.
