# Seed 4 of the link reset accounting netlist, and the block RAM floorplan that routes it

The netlist of the link reset accounting and the flushed-report hold (RTL of
6689de6, unchanged since) places on seed 4 like the other seeds, but the
router does not converge. Seeds 1 to 3 of the same netlist route in 20 to 28
minutes (`runs/pnr-seeds-6689de6.md`), and seed 4 of the previous netlist
(7c2aff4) routed and met every clock.

| Run | Router | Result |
|---|---|---|
| `make pnr-seeds` of 6689de6, loaded machine | router1 | stopped after 83 min with about 36,500 arcs left |
| the same netlist, this machine with two other runs | router1 | arcs left fell to 35,700 in 28 min, then stayed between 35,600 and 36,800 for 32 min while each batch of 1,000 arcs took up to 350 s; stopped |
| 4d8909f, `make pnr-seeds` in `make full` | router1 | stopped by the flow after 90 min with 36,718 arcs left |
| the same placement | router2 | overused wires fell to about 440 in 39 iterations, then rose again to 558 by iteration 51; stopped |

The placer's wire length on seed 4 is that of the others (299,873 against
297,317 to 301,678 after the last iteration), so the design is not
congested as a whole. A routing-demand estimate over the placed netlists
(each net's bounding box spread over its tiles) puts the peak on both seeds
at the central block RAM row (Y22), where the egress bridges' frame FIFO
RAMs, the cell buffer RAMs and the trace unit sit. On seed 4 the 10 x 10 tile
region around X40 to X49 carries 21 percent more demand than the busiest
region of seed 1 (12,781 against 10,536), and its worst tiles are the frame
FIFO RAMs of ports 3 and 5. That hot spot is what neither router resolves.

The flow stops a seed whose router has not converged after 90 minutes and
reports it as failed (`PNR_MINUTES` in `mk/flow.mk`), so a stalled seed no
longer holds up the crossing, I/O and bitstream stages of the others.

## Cause and fix: the block RAMs of one FIFO spread over the die

The block RAM sites of the placed netlists show why the top row is hot. The
row holds 52 block RAMs and all 52 were used, on seed 1 as on seed 4, and
the static placer's legalizer had spread the RAMs of each FIFO along it. On
seed 1 the four frame FIFO RAMs of port 0 (RGMII pins at X6) sat at X28,
X84, X109 and X114, and link A's cell FIFO, whose link enters at the left
edge, at X35, X49, X60 and X87. Each FIFO's address, data and enable nets
then cross the middle of the row, which is where the demand peaked.

`constraints/bram_floorplan.py`, run by nextpnr before placement, fixes the
40 block RAMs of these FIFOs: each bridge's four frame FIFO RAMs in the top
row (Y22) above its port's RGMII pins, and each link's four cell FIFO RAMs in
the middle row (Y46) at its own edge. The other 114 block RAMs are placed by
nextpnr as before, and the top row keeps 20 free sites.

Same netlist (4d8909f, the synthesized netlist of 6689de6), four seeds side
by side on this machine beside other simulations, router1:

| Seed | Placer wire, before | Placer wire, with the floorplan | Router time, before | With the floorplan | Busiest 10 x 10 tile region, demand |
|---|---|---|---|---|---|
| 1 | 297,317 | 261,812 | 1,333 s | 699 s | 10,536 before, 9,060 with |
| 2 | 298,114 | 264,552 | 1,313 s | 917 s | |
| 3 | 301,678 | 263,446 | 1,890 s | 770 s | |
| 4 | 299,873 | 264,438 | not converged | 923 s | 12,781 before, 9,736 with |

With the floorplan every seed meets every clock (MHz):

| Seed | core | SRAM | link A | link B | Ethernet | host |
|---|---|---|---|---|---|---|
| 1 | 62.16 | 210.08 | 177.65 | 203.96 | 172.65 | 98.79 |
| 2 | 62.00 | 209.03 | 185.39 | 201.09 | 174.31 | 97.51 |
| 3 | 64.31 | 200.72 | 180.70 | 191.61 | 166.25 | 101.48 |
| 4 | 58.87 | 212.22 | 185.91 | 208.20 | 160.13 | 105.22 |

Link A is slower than before on seed 1 (177.65 against 196.93 MHz) and link B
faster (203.96 against 171.64); both keep more than a sixth over their 150
MHz target. These runs were made by hand with the flow's nextpnr command and
the floorplan; the release figures of the floorplanned design, with hold,
crossings and I/O figures, come from `make full` (`runs/release-2.1.md`).
