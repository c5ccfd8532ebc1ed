# Place and route of 4eea6dc, seeds 1 to 4

4eea6dc is the release RTL: the retire queue in front of the operation entry,
the count of a cell cut off by a link clock stop, the link FIFO's write count
in the edge of the last beat, the egress bridge's write gated by its own
reset, the host bridge's register request cleared by the core reset, and the
MAC's sent count in the first gap clock. `make full` ran `make pnr-seeds`
from a clean clone, the four seeds side by side with the static placer and
no allow-fail option, then the hold report, the crossing check of every
seed, the routed host pin check, the bitstream and the placement picture.
Every seed met every clock and hold, and every crossing was within its
bound. The seeds routed in 10 to 16 minutes each. Synthesis and every routed
seed were byte-identical to a run of the same RTL made just before, and
`make full` of 4a0301d, whose RTL is the same, repeated them byte for byte.

| Seed | Core | Ethernet | Host | Link A | Link B | SRAM | Worst setup slack (ns) |
|---|---|---|---|---|---|---|---|
| 1 | 65.28 | 152.53 | 102.52 | 177.90 | 163.08 | 186.57 | 0.534 (link B) |
| 2 | 65.78 | 148.68 | 102.82 | 182.22 | 181.39 | 203.17 | 1.153 (link B) |
| 3 | 63.73 | 157.21 | 110.23 | 182.15 | 170.24 | 201.01 | 0.792 (link B) |
| 4 | 62.54 | 145.26 | 106.64 | 185.77 | 182.92 | 207.13 | 1.116 (Ethernet) |
| Target | 50.00 | 125.00 | 60.00 | 150.01 | 150.01 | 150.01 | |

Figures are Fmax in MHz from nextpnr. The full table with slack per clock is
`runs/flow-pnr-seeds.md`, which `scripts/pnr_report.py` wrote.

## Hold

`scripts/hold_report.py` found no negative hold slack on any seed. The
worst slack is 0.394 ns on every clock of every seed, except the SRAM clock
on seeds 2 to 4 (0.396, 0.439 and 0.437 ns). It is a flop driving the M input
of a flop through the shortest wire (0.261 ns) against a 0.196 ns hold time.

| Clock | Endpoints | Worst hold slack, seeds 1 to 4 (ns) |
|---|---|---|
| core_clk | 43,359 | 0.394, 0.394, 0.394, 0.394 |
| ethernet_clk | 8,991 | 0.394, 0.394, 0.394, 0.394 |
| host_clk | 312 | 0.394, 0.394, 0.394, 0.394 |
| link_a.link_clk | 3,952 | 0.394, 0.394, 0.394, 0.394 |
| link_b.link_clk | 3,952 | 0.394, 0.394, 0.394, 0.394 |
| sram_clock | 1,162 | 0.394, 0.396, 0.439, 0.437 |
| capture_clk, ethernet_clk_90 | 0 | no same-clock path |

## Crossings and pins

`make crossings-full` checked every seed against `scripts/crossings.txt`: 58
of 58 crossing groups within bounds on each. The smallest margin of a
windowed crossing is 1.50, 1.50, 1.54 and 1.41 ns on seeds 1 to 4, and the
smallest hold slack of a crossing 0.40 ns.

The first run of the crossing check on this RTL failed on every seed with
one unlisted crossing from the Ethernet reset chain into the core clock. It
was the reset synchronizer of the egress bridges, whose last stage synthesis
merges across the eight bridges and now names after `bridge_rst_n` rather
than `bridge_reset_sync`. The `egress_reset` entry now matches both names.

`make check-host-io-routed` on seed 1: 14 of 14 host pins registered in
their own I/O cell on the routed design.

## Worst paths, seed 1

The core clock's worst path (15.3 ns, 11.5 ns of it routing) runs in the
egress scheduler from the port push logic to the frame information block
RAM. Link B's (6.1 ns) is in the lane aligner, and link A's (5.6 ns) from the
decoder's service flag into the credit count.

```
| posedge $glbnet$core_clk | posedge $glbnet$core_clk | 15.319 | 11.503 | 51 | core.u_egress.port_push... | core.u_egress.frame_info...ram |
| posedge $glbnet$link_b.link_clk | posedge $glbnet$link_b.link_clk | 6.132 | 4.657 | 15 | link_b.fabric.align.lane_offset... | link_b.fabric.align.word... |
| posedge $glbnet$link_a.link_clk | posedge $glbnet$link_a.link_clk | 5.621 | 4.146 | 15 | link_a.fabric.decode.in_service... | link_a.fabric.credit.cells_held... |
```

## Against 96e4005

| | 96e4005 | 4eea6dc |
|---|---|---|
| Seeds meeting every clock | 1, 3, 4 (seed 2 still routing at 45 min) | 1, 2, 3, 4 |
| Link B worst setup slack | 1.077 ns | 0.534 ns |
| Core clock, seed 1 | 58.43 MHz | 65.28 MHz |
| Worst hold slack | 0.317 ns (seed 3, core) | 0.394 ns |
| Crossing groups | 56 of 56 on seeds 1, 3, 4 | 58 of 58 on seeds 1 to 4 |
| LUT4 after synthesis | 32,155 (71d6ebe) | 33,070 |

Link B lost margin on seed 1 (0.534 ns against 1.077 ns on the worst seed
before). Its worst path is in the lane aligner, not in the word
classification that was pipelined, and the other seeds keep 0.79 to 1.15 ns.
`make ooc-link` on this RTL routes the link fabric alone at 218.67 MHz
(core clock 181.32 MHz), so the loss is placement on the full die.
