# Release 2.0

Release 2.0 is the design, testbenches and flow of commit 5432c49. `make
full` rebuilt every result of the README from a clean clone of 5432c49, with
an empty HOME and only `/usr/local/bin:/usr/bin:/bin` on the path, on this
machine (15 cores). It installed what it uses first (`scripts/install_tools.sh
full`) and took 94 min 12 s of wall time. The later commits of the release add
only documents: the README, the floorplan, the resource notes and table and
this record. The per-topic records in `runs/` (rates, coverage, four-state,
netlist smoke, model check) describe their methods and keep the figures of
earlier runs; the figures of 2.0 are the ones below.

| Target | Result |
|---|---|
| `make ci` | 32 passed, 0 failed, in 624 s as the first step of `make full` |
| `make pnr-seeds` | every clock met on seeds 1 to 4, no negative hold slack over 64,824 endpoints per seed (`runs/flow-pnr-seeds.md`) |
| `make crossings-full` | 61 of 61 crossing groups within bounds on each seed, 12 of them reset crossings, smallest margin 1.39 ns |
| `make check-host-io-routed` | 14 passed, 0 failed |
| `make bitstream` | 1,276,584 bytes (not committed) |
| `make placement` | `runs/placement-release.png`, unit regions in `doc/floorplan.rst` |
| `make resources` | 37,379 LUT4 with the unit boundaries kept (`doc/resources.rst`) |
| `make test-top-full` | 76 passed, 0 failed, 1 listed miss (`full_set_pins`), 34 runs |
| `make test-top-seed2-full` | 76 passed, 0 failed, 1 listed miss (`full_set_pins`), testbench seed 2 |
| `make rates` | 5 of 5 runs passed, every target met; long cycle match 6 passed |
| `make fourstate` | 25 passed, 0 failed |
| `make netlist-smoke` | 11 passed, 0 failed, and the planted run caught (12 passed) |
| `make coverage` | 99.1 percent of RTL lines (2,891 of 2,917) |
| `make model` | 10 passed, 0 failed |
| `make formal-full-set` | 9 passed, 0 failed (expected results, proof undecided) |
| `make plants` | 77 of 77 planted faults caught: trace 18, buffer and quota 11, domain boundaries 11, invariants 10, link faults 10, timeout and ECC 9, per-priority counters 8 |

Seed 1 routes to core 64.00, SRAM 198.10, link A 183.92, link B 183.45,
Ethernet 155.79 and host 119.75 MHz. The worst setup slack over the four
seeds is 0.402 ns (link A, seed 3) and the worst hold slack 0.317 ns (core,
seed 4). Synthesis gives 35,386 LUT4, 25,207 flip-flops and 154 block RAMs.

## Runs on the way

| Run | Failure | Fix |
|---|---|---|
| 73b878f, `make ci` | `lint-top` failed because the read_slang parse of the testbench met the planted queue overflow's age writes | those writes left out of that parse (73b878f) |
| 4aec4c8, `make full` (89 min 20 s) | `make plants` stopped at `trace_lost_trigger`: the test failed on its planted fault, but with the status check's "the model allows" message, while the plant expected "no record fires a trigger". Without the lost record's hit the model expects either no firing or a later row, depending on where the lost record falls in that run. | the plant takes either message of that check (5432c49) |

Every other target of the 4aec4c8 run passed and gave the figures of the
5432c49 run. Synthesis, every seed, the placement picture and the resource
table were identical apart from the commit they name.

## Rate runs and cycle match

```
full       PASS   1261 s   22.63 ms   intake 12.5000 M cells/s, links 6.250 and 6.250 M/s
egress     PASS   1259 s   22.69 ms   intake 12.5000 M cells/s
one_link   PASS   1243 s   22.55 ms   intake 10.6195 M cells/s (offer 10.619)
all_miss   PASS   1645 s   29.64 ms   74.73 M SRAM accesses/s, 5.979 per cell, 65,536 contexts, 0 stalls
one_cell   PASS   1618 s   29.28 ms   4.75 percent buffer full (11,891 of 250,182)
cyclematch_compare: PASS, 8329438 lines in 1009751 cycles match
```

Every invariant check was on in each rate run. The per-priority identity was
checked at 273, 273, 209, 14,481 and 12,754 settled points of the five runs,
with no violation.

## Coverage

The 26 lines that the 34 runs of the full set missed, by cause:

| Cause | Lines | Where |
|---|---|---|
| Full-set stall, never reached from the pins (`full_set_pins`) | 5 | `fic_context.sv` 542-544, 546, 549 |
| Return arms of functions that Verilator counts but never marks (`drop_counter`, `queue_depth`) | 10 | `cellbuf_frame_engine.sv` 110-114, `fic_drop_counters.sv` 55-59 |
| `default` arms of state machines, reached only by an illegal state | 5 | `fic_regs.sv` 150-151, `fic_host_bridge.sv` 361 and 490, `fic_egress_bridge.sv` 494 |
| Loss markers in sequence mode, which the tests avoid because the reference model can't place the firing | 3 | `fic_trace.sv` 265-266, 268 |
| A firing record entering its queue second while the first leaves, and a firing flag popped with capture off | 2 | `fic_trace.sv` 313, 321 |
| An SRAM phase toggle seen out of phase | 1 | `fic_sram_sequencer.sv` 78 |

## Before and after

| Item | Release 1.0 (4a0301d) | Release 2.0 (5432c49) |
|---|---|---|
| CI in `make full` | 31 passed, 269 s | 32 passed, 624 s |
| `make test-top-full` | 58 passed, 1 listed miss, 25 runs, seed 1 only | 76 passed, 1 listed miss, 34 runs, seeds 1 and 2 |
| Planted faults | 51 of 51 | 77 of 77 |
| LUT4 after synthesis | 33,070 | 35,386 |
| Block RAMs | 153 | 154 (counter RAM) |
| Seed 1 link B | 163.1 MHz | 183.5 MHz |
| Worst setup slack | 0.534 ns (link B, seed 1) | 0.402 ns (link A, seed 3) |
| Worst hold slack | 0.394 ns | 0.317 ns (core, seed 4) |
| Crossing groups | 58 of 58 | 61 of 61, with 12 reset crossings |
| Long cycle match | 1,004,048 cycles | 1,009,751 cycles, counter RAM traced |
| Line coverage | 99.3 percent of 2,548 | 99.1 percent of 2,917 |
| Murphi models | 8 passed | 10 passed, fill before spill |
| Formal full-set search | none | bounded to 34 and 28 clocks, proof undecided |
| MAC alone, seed 1 | 161.7 MHz | 164.8 MHz (aim 167) |

![Placement of seed 1](placement-release.png)

## Not checked

The bitstream was packed but never loaded into a device. The host and SRAM
budgets rest on assumed I/O figures. The rates, coverage, cycle match and
plants ran on testbench seed 1 only. The MAC unit alone still misses its
167 MHz aim on seeds 1 and 4 (README, known issues).
