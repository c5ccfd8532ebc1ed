# First full place and route

The whole design (core, both links, SRAM wrapper, eight egress ports, host bridge) was placed
and routed once with nextpnr-ecp5 0.11 (`--85k --package CABGA554 --speed 8`, constraints
`constraints/fic_top.lpf`, `--placer static --seed 1`). The run used `--timing-allow-fail` so
that it would finish and give figures for every clock. It is therefore a first run, not a
release result. The netlist came from the work tree as it stood between commits 4f87bfb and
233a0f2, with the egress scheduler, registers, trace and core top present but not yet
committed. Synthesis gave 34,760 LUT4, 23,995 flip-flops and 153 block RAMs (138 DP16KD, 15
PDPW16KD), and 183 package pins. Placement and routing took about 40 minutes.

| Clock | Target (MHz) | After placement (MHz) | After routing (MHz) | Result |
|---|---|---|---|---|
| core_clk | 50.00 | 49.73 | 59.89 | met |
| sram_clock | 150.01 | 132.33 | 196.39 | met |
| link_a.link_clk | 150.01 | 102.62 | 147.91 | missed by 0.09 ns |
| link_b.link_clk | 150.01 | 112.73 | 148.35 | missed by 0.07 ns |
| ethernet_clk | 125.00 | 87.28 | 108.42 | missed by 1.22 ns |
| host_clk | 60.00 | 226.91 | 257.60 | met |

The routed design passed the crossing check (`make check-crossings`, 52 crossing groups, see
the crossing record).

## Worst paths and their causes

Ethernet: the worst path stays inside the MAC of egress port 2, 9.22 ns with 7.75 ns of
routing. It leaves the MAC at tile (38,11), reaches a LUT at (59,38) in the middle of the die,
and returns to a clock enable at (38,11).

```
Info:    routing  2.85  6.03 Net egress[2].bridge.bridge.tx_enable_..._D[2] (38,8) -> (59,38)
Info:    routing  2.22  8.43 Net egress[2].bridge.bridge.tx_enable_..._Z[1] (59,38) -> (38,11)
Info: 1.48 ns logic, 7.75 ns routing
```

The far LUT formed the bridge FIFO's read enable, which also drives the clock enable of the
frame block RAM. The RAM was placed among the core's block RAMs, so the enable was pulled
there, inside the MAC's fetch loop. The fix reads the RAM every Ethernet clock from the
registered pointer, and keeps the enable local (commit 7ca977c, "Read the bridge FIFO every
Ethernet clock").

Link: the worst path of link A runs from the decoder at (20,12) through a LUT at (49,39) to the
FIFO's write data register at (16,21), 6.76 ns with 6.01 ns of routing. Link B's is the same
decoder path, 6.74 ns. The decoder's drop and write decisions share a LUT that was placed near
the FIFO's core-side logic.

Core: the worst core path goes from a trace record through the register block's counter
increment to the trace unit's held record, 16.70 ns with 13.96 ns of routing. It meets 20 ns
but leaves little of the third that the full device takes back.

The core reset release into the SRAM clock had 0.88 ns of its 6.67 ns window left, through an
inverted core-reset net with 9,359 loads.

## Placement

![placement](placement-first.png)

Each 4 x 4 block is one tile, coloured by the unit that owns most of its cells
(`scripts/placement_png.py`): red context lookup and tier 1, orange cell buffer, yellow egress
scheduler, purple trace, pink other core logic, blue link A, cyan link B, green SRAM wrapper,
grey egress bridges and MACs, brown host bridge. Link B's logic spreads from the right edge
across the top half, and the host bridge sits in the middle of the die, far from its pins.

## What was not checked

Hold was not examined in this run. Only seed 1 was run. No bitstream was made.
