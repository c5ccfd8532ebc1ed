# Seed 4 of the link reset accounting netlist does not route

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

The flow now stops a seed whose router has not converged after 90 minutes
and reports it as failed (`PNR_MINUTES` in `mk/flow.mk`), so a stalled seed
no longer holds up the crossing, I/O and bitstream stages of the others. No
placement constraint was tried: a region for the bridges or the trace unit
would move every seed, and would need its own four-seed run. Seed 4 stays a
listed miss until a netlist or floorplan change routes it.
