# Release 2.1

Release 2.1 is the design, testbenches and flow of commit 41774b3. `make
full FULL_JOBS=6` rebuilt every result of the README from a clean clone of
41774b3, with an empty HOME and only `/usr/local/bin:/usr/bin:/bin` on the
path, on this machine (15 cores). It installed what it uses first
(`scripts/install_tools.sh full`) and took 266 min 58 s of wall time. `FULL_JOBS=6`
lets six of the long simulation targets run at once instead of four, so that
coverage and the planted faults start with the others; it changes no result.
The machine also ran the end of an earlier release run (below) for the first
hour, so the wall times of this run are those of a loaded machine. `.ci/run`
from a clean clone of 410e4db (41774b3 and documents) with an empty HOME
passed 34 of 34 in 15 min 57 s, beside the last coverage runs. The later
commits of the release add only documents: the README, the floorplan, the
regenerated seed report, resource table and placement picture (all three
from this run) and the records in `runs/`.

| Target | Result |
|---|---|
| `make ci` | 34 passed, 0 failed, in 1,477 s as the first step of `make full` (load average about 17) |
| `make pnr-seeds` | every clock met on seeds 1 to 4, no negative hold slack over 64,038 endpoints per seed (`runs/flow-pnr-seeds.md`) |
| `make crossings-full` | 63 of 63 crossing groups within bounds on each of the four seeds |
| `make check-host-io-routed` | 14 passed, 0 failed |
| `make io-budget` | PASS, 11 interfaces on 4 seeds; every figure equal to those of `runs/io-budget.md`, so every margin stands (thinnest: link receive hold side 0.110 ns) |
| `make bitstream` | 1,256,717 bytes (not committed) |
| `make placement` | `runs/placement-release.png`, unit regions in `doc/floorplan.rst` |
| `make resources` | 37,565 LUT4 with the unit boundaries kept (`doc/resources.rst`) |
| `make test-top-full` | 82 passed, 0 failed, 1 listed miss (`full_set_pins`), 38 runs |
| `make test-top-seed2-full` | 82 passed, 0 failed, 1 listed miss (`full_set_pins`), testbench seed 2 |
| `make rates` | 5 of 5 runs passed, every target met; long cycle match 6 passed |
| `make fourstate` | 25 passed, 0 failed |
| `make netlist-smoke` | 11 passed, 0 failed, and the planted run caught (12 passed) |
| `make coverage` | 99.1 percent of RTL lines (2,934 of 2,960), 26 lines unhit, grouped below |
| `make model` | 10 passed, 0 failed |
| `make formal-full-set` | the six runs gave their expected results: covers reached, planted fault stalls, no stall within 34 clocks with every context in one set (`bmc_one_set`, 2,508 s) or within 28 clocks on set 0 (`bmc_set_zero`, 2,015 s); the unbounded proof was not run |
| `make search-full-set` | 1.5 million trials over three seeds, no stall, 758 misses with three ways held (129 of them with both prefetch fills in flight); the planted fault stalls; expected results |
| `make plants` | 84 of 84 planted faults caught: trace 18, domain boundaries 12, buffer and quota 11, link faults 11, invariants 10, per-priority counters 8 and the counter identity 1, timeout and ECC 9, prefetch eviction 2, report store 1, cell accounting 1 |

Seed 1 routes to core 62.16, SRAM 210.08, link A 177.65, link B 203.96,
Ethernet 172.65 and host 98.79 MHz. The worst setup slack over the four
seeds is 1.037 ns (link A, seed 1) and the worst hold slack 0.317 ns (core,
seed 1), then 0.329 ns (core, seed 2) and 0.394 ns or more on every other
clock. Synthesis gives 35,514 LUT4, 24,225 flip-flops and 154 block RAMs
(106 DP16KD, 48 PDPW16KD), the netlist of 4d8909f and 6689de6.

```
pnr_report: seed 1 PASS
pnr_report: seed 2 PASS
pnr_report: seed 3 PASS
pnr_report: seed 4 PASS
pnr_report: committed seed meets timing, 3 of 3 other seeds meet it
check_crossings: table written to build/crossings/seed-4/top.md
63 passed, 0 failed
io_budget: PASS figures of 11 interfaces on 4 seeds
```

| Seed | core | SRAM | link A | link B | Ethernet | host | Worst setup slack (ns) | Worst hold slack (ns) |
|---|---|---|---|---|---|---|---|---|
| 1 | 62.16 | 210.08 | 177.65 | 203.96 | 172.65 | 98.79 | 1.037 (link A) | 0.317 (core) |
| 2 | 62.00 | 209.03 | 185.39 | 201.09 | 174.31 | 97.51 | 1.272 (link A) | 0.329 (core) |
| 3 | 64.31 | 200.72 | 180.70 | 191.61 | 166.25 | 101.48 | 1.132 (link A) | 0.394 |
| 4 | 58.87 | 212.22 | 185.91 | 208.20 | 160.13 | 105.22 | 1.287 (link A) | 0.394 |

## What changed from the first release run

The first release run, `make full` of 4d8909f, had seed 4 unrouted
(`runs/pnr-seed4-routing.md`). The cause was the static placer spreading
the block RAMs of each I/O-side FIFO over the full top row; the block RAM
floorplan of 41774b3 (`constraints/bram_floorplan.py`, `doc/floorplan.rst`)
fixes the 40 RAMs of those FIFOs beside their pins. It changes only place
and route: synthesis, the netlist and every simulation input are those of
4d8909f.

## Runs on the way

| Run | Failure | Fix |
|---|---|---|
| 6689de6, `make crossings-full` (seeds 1 to 3) | 61 within bounds, 11 failures per seed: the write-off register's output is named after the reset logic it feeds, so its entry matched nothing and its paths were unlisted; the write count's top bit, shared with its Gray code, is named after the credit logic | the list matches both by their source files (3959ac0); the write-off's reset tree then reached 182 link-clock data pins, which it may only while the link clock is stopped, so a reset crossing may name the testbench check that holds its clock stopped, and `link_write_off` was added (4d8909f) |
| c1917d2, `.ci/run` after the stop | passed in 2,023 s against the 20-minute target | top-level build and lint back to minutes (`runs/ci-speed.md`), 1,116 s in the next `make full` |
| 6689de6 and 4d8909f, `make pnr-seeds` seed 4 | router1 does not converge (36,718 arcs left after 90 min), nor does router2 | block RAM floorplan (41774b3); all four seeds route in 12 to 16 min of router time |
| 4d8909f, `make full` | stopped by hand after 3.5 h with seed 4 unrouted and plants, four-state, netlist smoke, formal search and coverage unfinished | those targets were run on again in the same clone; they passed where they ended (four-state 25 of 25, netlist smoke 11 of 11 with its planted run caught, every plant group that ended caught), but `formal-full-set` failed: `bmc_one_set` reached step 32 of 34 in 3,000 s with the machine at a load average of about 30 and was stopped by its 3,600 s limit. That run was stopped when the floorplan routed, and this release run replaced it |

The formal search's 3,600 s limit is for the machine's load as well as the
task: in this run `bmc_one_set` took 2,508 s at a load average of 15 to 20,
against 925 s on a quieter machine (`runs/formal-full-set.md`).

## Rate runs and cycle match

```
full       PASS   4812.672 s   22.63 ms
egress     PASS   4685.930 s   22.69 ms
one_link   PASS   4640.682 s   22.55 ms
all_miss   PASS   5704.189 s   29.64 ms
one_cell   PASS   5634.399 s   29.28 ms
rate_full core intake                          12.5000 M cells/s
rate_one_link core intake                      10.6195 M cells/s
rate_all_miss SRAM accesses                    74.73 M/s
rate_all_miss SRAM accesses per cell           5.979
rate_one_cell frames dropped as buffer full    4.75 percent (11891 of 250182)
cyclematch_compare: PASS, 8329438 lines in 1009751 cycles match
```

Every invariant check was on in each rate run. The per-priority identity was
checked at 201, 201, 137, 14,409 and 12,682 settled points of the five runs.
The cell-accounting identity found 0 to 2 quiet points per link in each,
because the rate traffic keeps the links busy. No port showed a fragment,
TX_ER or a gap inside a frame.

## Coverage

The 26 lines that the 38 runs of the full set missed, by cause (the causes of
release 2.0, with the same lines):

| Cause | Lines | Where |
|---|---|---|
| Full-set stall, never reached from the pins (`full_set_pins`) | 5 | `fic_context.sv` 542-544, 546, 549 |
| Return arms of functions that Verilator counts but never marks (`drop_counter`, `queue_depth`) | 10 | `cellbuf_frame_engine.sv` 110-114, `fic_drop_counters.sv` 55-59 |
| `default` arms of state machines, reached only by an illegal state | 5 | `fic_regs.sv` 150-151, `fic_host_bridge.sv` 361 and 490, `fic_egress_bridge.sv` 498 |
| Loss markers in sequence mode, which the tests avoid because the reference model can't place the firing | 3 | `fic_trace.sv` 265-266, 268 |
| A firing record entering its queue second while the first leaves, and a firing flag popped with capture off | 2 | `fic_trace.sv` 313, 321 |
| An SRAM phase toggle seen out of phase | 1 | `fic_sram_sequencer.sv` 78 |

## Before and after

| Item | Release 2.0 (5432c49) | Release 2.1 (41774b3) |
|---|---|---|
| CI in `make full` | 32 passed, 624 s | 34 passed, 1,477 s on a loaded machine |
| `make test-top-full` | 76 passed, 1 listed miss, 34 runs, seeds 1 and 2 | 82 passed, 1 listed miss, 38 runs, seeds 1 and 2 |
| Seeds that route and meet every clock | 4 of 4 | 4 of 4 |
| Placement constraints | pins only | pins and 40 block RAM sites |
| LUT4 after synthesis | 35,386 | 35,514 |
| Flip-flops | 25,207 | 24,225 |
| Block RAMs | 154 (138 DP16KD, 16 PDPW16KD) | 154 (106 DP16KD, 48 PDPW16KD) |
| Seed 1 Ethernet | 155.79 MHz | 172.65 MHz |
| Worst setup slack | 0.402 ns (link A, seed 3) | 1.037 ns (link A, seed 1) |
| Worst hold slack | 0.317 ns | 0.317 ns |
| Crossing groups | 61 of 61, 12 reset crossings | 63 of 63 on every seed, the two link write-offs among them |
| Interface budgets | assumed FPGA figures | device figures, thinnest margin 0.110 ns (link receive hold side) |
| MAC alone | 164.8 to 172.2 MHz (aim 167) | 188.5 to 212.6 MHz (cce9efd) |
| Long cycle match | 1,009,751 cycles | 1,009,751 cycles, 8,329,438 lines equal |
| Murphi models | 10 passed | 10 passed |
| Four-state run | 25 passed | 25 passed |
| Netlist smoke set | 11 passed, planted run caught | 11 passed, planted run caught |
| Coverage | 99.1 percent (2,891 of 2,917) | 99.1 percent (2,934 of 2,960) |
| Planted faults of the top-level checks | 77 of 77 | 84 of 84 |
| Bitstream | 1,276,584 bytes | 1,256,717 bytes |

![Placement of seed 1](placement-release.png)

## Not checked

The bitstream was packed but never loaded into a device. The rates, coverage,
cycle match and plants ran on testbench seed 1 only.
