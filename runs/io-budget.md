# FPGA pin figures of the interface budgets

The interface budgets in the specification (External interface timing) and in the SRAM wrapper timing document rested on assumed FPGA figures: 0.32 ns setup and hold at the link pins, 5.4 ns clock to output and 1.2 ns setup of the host I/O registers, and 2.0 to 3.8 ns clock to pin at the SRAM with 0.3 ns of output skew. `scripts/io_budget.py` now derives them. For every pin of an interface it finds the pad and its I/O cell in the routed netlist, reads the cell's registers (IDDRX2F, ODDRX1F, IREG, OREG, TSREG), takes their setup, hold and clock to output and the pin's buffer delay for its LPF I/O type from the Trellis speed-8 cell timing database, and traces the cell's clock back through the SDF to its pin, PLL output or divider. A missing cell, mode, I/O type, pin pair or SDF entry, or a line of the LPF or SDF that it does not parse, stops it with exit 1.

`make io-budget` ran it on the four seeds of `make pnr-seeds` of commit 0440382 (design of 5432c49) in 70 s. The database figures it took, as printed:

```
PIO:IOTYPE=LVDS IOPath PAD to PADDI: [437, 437, 437] [437, 437, 437] ps, taken as 0.437 and 0.437 ns
IOLOGIC:MODE=IDDRX2F SetupHold DI to posedge ECLK: [284, 284, 284] [98, 98, 98] ps, taken as 0.284 and 0.098 ns
IOLOGIC:MODE=ODDRX1F IOPath CLK to IOLDO: [739, 741, 743] [739, 741, 743] ps, taken as 0.739 and 0.743 ns
IOLOGIC:MODE=OREG IOPath CLK to IOLDO: [1018, 1018, 1018] [1018, 1018, 1018] ps, taken as 1.018 and 1.018 ns
IOLOGIC:MODE=IREG SetupHold DI to posedge CLK: [317, 317, 317] [258, 258, 258] ps, taken as 0.317 and 0.258 ns
IOLOGIC:MODE=TSREG IOPath CLK to IOLTO: [763, 763, 763] [763, 763, 763] ps, taken as 0.763 and 0.763 ns
PIO:IOTYPE=LVCMOS25 IOPath PADDO to PAD: [1736, 1751, 1766] [1736, 1751, 1766] ps, taken as 1.736 and 1.766 ns
PIO:IOTYPE=LVCMOS33 IOPath PADDO to PAD: [1819, 2006, 2193] [1819, 2006, 2193] ps, taken as 1.819 and 2.193 ns
PIO:IOTYPE=LVCMOS33 IOPath PADDT to PAD: [2113, 2327, 2542] [2113, 2327, 2542] ps, taken as 2.113 and 2.542 ns
```

Every seed gave the same table. Seed 1:

```
io_budget: seed-1: no delay in the SDF or the database for ECLKSYNCB, TRELLIS_ECLKBUF on the clock paths, taken as zero
io_budget: seed-1: 10 inputs pass an input delay line, which neither the SDF nor the database gives; their figures leave it out
| Interface | Register | Pins | Clock from | Clock arrival (ns) | Setup, hold at pins (ns) | Clock to pin (ns) | Less reference (ns) |
| link_a_receive | IDDRX2F | 10 | pin link_a_clk | 0.350 to 0.350 | -0.016, 0.398 |  |  |
| link_a_credit | ODDRX1F | 2 | link_a.phy.divider/CDIVX | 0.150 to 0.150 |  | 1.946 to 1.952 | 0.000 to 0.000 |
| sram_clock | ODDRX1F | 1 | core_pll.pll/CLKOP | 0.150 to 0.150 |  | 2.725 to 2.759 |  |
| sram_address | OREG | 24 | core_pll.pll/CLKOP | 0.150 to 0.150 |  | 3.004 to 3.034 | 0.275 to 0.279 |
| sram_dq | IREG | 36 | core_pll.pll/CLKOS2 | 0.150 to 0.150 | 1.093, -0.468 |  |  |
| sram_dq | TSREG | 36 | core_pll.pll/CLKOS2 | 0.150 to 0.150 |  | 2.710 to 2.903 | -0.015 to 0.144 |
| rgmii | ODDRX1F | 48 | egress_pll.pll/CLKOP, egress_pll.pll/CLKOS | 0.150 to 0.150 |  | 2.808 to 3.186 | 0.000 to 0.000 |
| host_input | IREG | 10 | pin host_clk | 0.250 to 0.250 | 0.266, 0.407 |  |  |
| host_output | OREG | 11 | pin host_clk | 0.250 to 0.250 |  | 4.108 to 4.531 |  |
| host_release | TSREG | 8 | pin host_clk | 0.250 to 0.250 |  | 4.097 to 4.575 |  |
io_budget: PASS figures of 11 interfaces on 4 seeds
```

The seeds agree because the SDF does not depend on placement at the I/O cells. nextpnr gives a clock 0.25 ns from a pin to its clock buffer, 0.15 ns from a PLL output or divider, 0.25 ns and 0.10 ns through the edge clock buffers, and nothing over the global or edge clock tree. The database has no figure for the tree either. So the clock arrival in the table is nextpnr's fixed figure, not a routed one, and each budget keeps the tree's skew between I/O cells as an assumed figure. The tree's insertion delay cancels at the SRAM, the credit outputs and RGMII, whose clock pin leaves through the same tree as the data, but not at the host pins or the link inputs, whose clock comes from a pin. The zero-hold input delay of the host inputs is in neither source, so it is taken to cancel the undelayed hold (assumed).

| Budget | Before (assumed) | After (derived) | Margin before | Margin after |
|---|---|---|---|---|
| Link receive, setup and hold at the pins | 0.32, 0.32 | -0.016, 0.398 | 0.19 each side | 0.524 setup side, 0.110 hold side |
| Credit output skew | 0.2 | 0.000, and 0.2 of tree skew (assumed) | 1.93 | 1.93 |
| SRAM clock pin, clock to pin | 2.0 to 3.8 | 2.725 to 2.759 | | |
| SRAM address less clock pin | within 0.3 | 0.275 to 0.279, and 0.3 of tree skew (assumed) | 1.43 setup, 2.43 hold | 1.15 setup, 2.70 hold |
| SRAM write data | | | 1.22 setup, 2.64 hold | 0.94 setup, 2.91 hold |
| SRAM read capture at CLKOS2 +0.21 ns | setup 0.6, hold 0.3 | setup 1.093, hold -0.468 | 0.71 setup, 0.66 hold | 0.95 setup, 1.85 hold |
| SRAM DQ, write, idle slot, read | | | 16.66 | 16.51 |
| SRAM DQ, read then write | | | 0.14 | 0.12 |
| RGMII, TXC to data | 0.3 | 0.000, and 0.3 of tree skew (assumed) | 0.3 each | 0.3 each |
| Host output clock to pin | 5.4 | 4.108 to 4.531, tree delay not included | 2.67 setup, 2.6 hold | 3.53 setup less the tree delay, 4.70 hold |
| Host input setup with the input delay | 1.2 | 0.673 | 8.32 | 8.84 |

No margin is negative. The link hold side is the thinnest. The edge clock buffers and tree have no delay in the SDF, and any delay they add moves margin from the hold side to the setup side, so the hold side tolerates 0.110 ns of it. The receiver has no per-lane input delay to move the window back. The SRAM read then write boundary drops from 0.14 to 0.12 ns, because the DQ drive of the TSREG can come 0.015 ns before the SRAM clock pin at one operating point.

The derived read window at the SRAM (data valid from 7.859 ns after the load edge plus 1.5 T, held until 5.225 ns after it plus 2.5 T) contains the window of the former figures, so `make test-sram`, whose windows were set from 2.0 to 3.8 ns, still tests the narrower case. Its pad model still adds 2.0 ns.

`make test-io-budget`, which CI runs, takes the script through a written case (`tests/cases/io_budget_design.json`, `io_budget_met.sdf`, `io_budget.lpf`) with a host data pin, a link lane, the SRAM clock and one address pin. Its figures must equal the case's hand arithmetic, and eight planted faults must each stop the script with their own message: a clock arrival missing from the SDF, an SDF triple with two values, an LPF line it does not read, an I/O type the database lacks (HSUL12), an LPF pin with no pad, an I/O cell without its release register, a database without `IOLOGIC:MODE=TSREG`, and the IDDRX2F setup and hold under another pin name (9 passed, 0 failed, in 1.4 s). A copy of the script that takes a missing SDF entry as zero failed the first of these plants (8 passed, 1 failed).

The first run on the seeds stopped at an SDF triple of seed 4 whose min corner was above its max (`(164:159:154)` on a fabric reset wire). The database gives some fabric wires that way, so the script now takes the extremes of the six values of a rise and a fall triple.

Not checked: the global and edge clock tree delays, the duty cycle distortion of the output buffers (the database gives both edges one figure), the zero-hold input delay, the PLL phase error between outputs, and the drive strength and slew settings of the LPF, which the database does not separate.
