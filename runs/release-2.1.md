# Release 2.1

Release 2.1 is the design, testbenches and flow of commit 4d8909f. `make
full` ran from a clean clone of 4d8909f, with an empty HOME and only
`/usr/local/bin:/usr/bin:/bin` on the path, on this machine (15 cores),
starting with `scripts/install_tools.sh full`. The run was stopped
before it ended, so the targets below marked "not finished" have no
release figure. The later commits of the release add only documents: the
README, the floorplan, the regenerated seed report and resource table (both
from this run), and the records in `runs/`.

| Target | Result |
|---|---|
| `make ci` | 34 passed, 0 failed, in 1,116 s as the first step of `make full` |
| `make pnr-seeds` | seeds 1 to 3 meet every clock with no negative hold slack over 64,038 endpoints per seed; seed 4 stopped after 90 min with 36,718 arcs left to route (`runs/flow-pnr-seeds.md`, `runs/pnr-seed4-routing.md`) |
| `make crossings-full` | 63 of 63 crossing groups within bounds on each of seeds 1 to 3; seed 4 cannot run (no routed netlist), so the target fails |
| `make check-host-io-routed` | 14 passed, 0 failed |
| `make io-budget` | fails on seed 4's missing netlist; the same script on seeds 1 to 3 of this run: PASS, 11 interfaces, every figure equal to those of `runs/io-budget.md` |
| `make bitstream` | 1,267,476 bytes (not committed) |
| `make placement` | `runs/placement-release.png`, unit regions in `doc/floorplan.rst` |
| `make resources` | 37,565 LUT4 with the unit boundaries kept (`doc/resources.rst`) |
| `make test-top-full` | 82 passed, 0 failed, 1 listed miss (`full_set_pins`), 38 runs |
| `make test-top-seed2-full` | 82 passed, 0 failed, 1 listed miss (`full_set_pins`), testbench seed 2 |
| long cycle match (`make rates`) | 1,009,751 core clocks and 8,329,438 trace lines equal, 6 passed, 0 failed |
| rate runs (`make rates`) | 5 of 5 passed with every invariant and the per-priority identity on: intake 12.5000 M cells/s, one link 10.6195 M, all-miss 74.73 M SRAM accesses/s (5.979 per cell, 65,536 contexts, 0 stalls), one-cell 4.75 percent buffer full (11,891 of 250,182); every figure equal to release 2.0's |
| `make model` | 10 passed, 0 failed |
| `make plants` | not finished; the groups that ended were all caught: buffer and quota 11 of 11, invariants 10 of 10, link faults 11 of 11, per-priority counters 9 of 9, cell accounting 1 of 1 |
| `make fourstate` | not finished |
| `make netlist-smoke` | not finished |
| `make formal-full-set` | not finished |
| `make search-full-set` | not finished |
| `make coverage` | not finished (the coverage build's runs of the full set had started) |

Seed 1 routes to core 60.65, SRAM 202.68, link A 196.93, link B 171.64,
Ethernet 163.77 and host 107.34 MHz. The worst setup slack over seeds 1 to 3
is 0.677 ns (link A, seed 3) and the worst hold slack 0.317 ns (Ethernet on
seed 1, core on seed 2). Synthesis gives 35,514 LUT4, 24,225 flip-flops and
154 block RAMs (106 DP16KD, 48 PDPW16KD). The netlist is that of 6689de6,
and seeds 1 to 3 give the figures of `runs/pnr-seeds-6689de6.md` exactly.

```
pnr: seed 4 stopped after 90 min, 36718 arcs left to route
pnr_report: seed 1 PASS
pnr_report: seed 2 PASS
pnr_report: seed 3 PASS
pnr_report: seed 4 FAIL pnr: seed 4 stopped after 90 min, router not converged
| link_write_off | reset | core | link_a | link_a.fabric.decode.* | link_a.fabric.cell_open, link_a.fabric.decode.* and 2 more | 6 | 1 | 2.86 | 1.78 | 0.79 | none |  |  | pass: reaches 182 data pins, e.g. CE of link_a.fabric.crc_drops_gray[0], only while the destination clock is stopped (testbench check link_write_off) |
```

## Runs on the way

| Run | Failure | Fix |
|---|---|---|
| 6689de6, `make crossings-full` (seeds 1 to 3) | 61 within bounds, 11 failures per seed: the write-off register's output is named after the reset logic it feeds, so its entry matched nothing and its paths were unlisted; the write count's top bit, shared with its Gray code, is named after the credit logic | the list matches both by their source files (3959ac0); the write-off's reset tree then reached 182 link-clock data pins, which it may only while the link clock is stopped, so a reset crossing may name the testbench check that holds its clock stopped, and `link_write_off` was added (4d8909f); 63 of 63 on the same routed seeds |
| c1917d2, `.ci/run` after the stop | passed in 2,023 s against the 20-minute target | top-level build and lint back to minutes (`runs/ci-speed.md`), 1,116 s |
| 6689de6 and 4d8909f, `make pnr-seeds` seed 4 | router does not converge | listed; the flow stops a seed after 90 min (`runs/pnr-seed4-routing.md`) |

## Before and after

| Item | Release 2.0 (5432c49) | Release 2.1 (4d8909f) |
|---|---|---|
| CI in `make full` | 32 passed, 624 s | 34 passed, 1,116 s |
| `make test-top-full` | 76 passed, 1 listed miss, 34 runs, seeds 1 and 2 | 82 passed, 1 listed miss, 38 runs, seeds 1 and 2 |
| Seeds that route and meet every clock | 4 of 4 | 3 of 4 (seed 4 does not route) |
| LUT4 after synthesis | 35,386 | 35,514 |
| Flip-flops | 25,207 | 24,225 |
| Block RAMs | 154 (138 DP16KD, 16 PDPW16KD) | 154 (106 DP16KD, 48 PDPW16KD) |
| Seed 1 Ethernet | 155.79 MHz | 163.77 MHz |
| Worst setup slack | 0.402 ns (link A, seed 3) | 0.677 ns (link A, seed 3) |
| Worst hold slack | 0.317 ns | 0.317 ns |
| Crossing groups | 61 of 61, 12 reset crossings | 63 of 63 on seeds 1 to 3, the two link write-offs among them |
| Interface budgets | assumed FPGA figures | device figures, thinnest margin 0.110 ns (link receive hold side) |
| MAC alone | 164.8 to 172.2 MHz (aim 167) | 188.5 to 212.6 MHz (cce9efd) |
| Long cycle match | 1,009,751 cycles | 1,009,751 cycles, 8,329,438 lines equal |
| Murphi models | 10 passed | 10 passed |
| Bitstream | 1,276,584 bytes | 1,267,476 bytes |

![Placement of seed 1](placement-release.png)

## Not checked

The bitstream was packed but never loaded into a device. The rates, coverage,
cycle match and plants ran on testbench seed 1 only. The release run did not finish `make plants`, `make fourstate`, `make netlist-smoke`, `make formal-full-set`, `make search-full-set` or `make coverage` before it was stopped, so none of them has a release 2.1 figure; their last figures are those of release 2.0 (`runs/release-2.0.md`) and, for the search, of a7fcb51 (`runs/search-full-set.md`). In the rate runs the links are rarely quiet, so the cell-accounting identity was checked at only 0 to 2 quiet points per link.
