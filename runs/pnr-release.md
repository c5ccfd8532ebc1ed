# Place and route of commit 5aa04fb

The whole design at commit 5aa04fb ("Close timing on the whole design") was built from a clean
checkout with `make synth`, `make pnr-seeds`, `make bitstream` and `make check-crossings`. The
four seeds (1, the committed seed, and 2 to 4) ran side by side with `--placer static` and no
allow-fail option. Each took 17 to 27 minutes on a loaded machine. Every clock is met on all four
seeds, and nextpnr printed no hold violation line in any of the four logs. The per-seed table,
written by `scripts/pnr_report.py`, is in `pnr-seeds-5aa04fb.md`.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50.00 | 63.68 | 63.89 | 64.64 | 62.98 |
| sram_clock | 150.01 | 227.69 | 221.09 | 208.94 | 191.20 |
| link_a.link_clk | 150.01 | 187.27 | 179.44 | 166.67 | 186.46 |
| link_b.link_clk | 150.01 | 179.57 | 183.28 | 153.12 | 164.04 |
| ethernet_clk | 125.00 | 151.81 | 157.58 | 138.45 | 157.23 |
| host_clk | 60.00 | 205.47 | 183.49 | 202.63 | 203.96 |

Seed 1 uses 33,192 TRELLIS_COMB, 22,578 TRELLIS_FF, 153 of 208 DP16KD (PDPW16KD is turned into
DP16KD by nextpnr), 2 EHXPLLL, 157 TRELLIS_IO and 72 IOLOGIC. ecppack packed the seed-1
configuration into a 1,210,999-byte bitstream, which is not committed. The crossing check on the
seed-1 routed netlist passed all 52 crossing groups.

The smallest slack is link B on seed 3, 0.135 ns. The worst core path on seed 1, 15.70 ns of
20 ns with 13.51 ns of routing, runs from a trace record through the register counters to the
trace capture enable. The causes and fixes that led here are in `timing-closure.md`.

![placement](placement-release.png)

Colours as in `pnr-first.md`: red context lookup and tier 1, orange cell buffer, yellow egress
scheduler, purple trace, pink other core logic, blue link A, cyan link B, green SRAM wrapper,
grey egress bridges and MACs, brown host bridge.

## Seed 1 at 0f0b71e

The RTL changes after 5aa04fb (the host clock-loss reset and the commanded Ethernet reset of
commit d954ead) were placed and routed once more, seed 1 only, from a clean checkout of 0f0b71e
(`pnr-seed1-0f0b71e.md`). Synthesis gave 32,109 LUT4 and 22,778 flip-flops. Every clock is met
without allow-fail, no hold violation was printed, and the crossing check passed 56 crossing
groups, four more than before for the new host clock monitor and MAC hold and idle signals.

| Clock | Target (MHz) | Seed 1 |
|---|---|---|
| core_clk | 50.00 | 64.28 |
| sram_clock | 150.01 | 208.64 |
| link_a.link_clk | 150.01 | 166.22 |
| link_b.link_clk | 150.01 | 159.24 |
| ethernet_clk | 125.00 | 148.65 |
| host_clk | 60.00 | 206.70 |

Seeds 2 to 4 were not run on this commit. The host input budget was not checked on routed
delays.
