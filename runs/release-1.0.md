# Release 1.0

Release 1.0 is the design, testbenches and flow of commit 4a0301d. `make
full` rebuilt every result of the README from a clean clone of 4a0301d, with
an empty HOME and only `/usr/local/bin:/usr/bin:/bin` on the path, on this
machine (15 cores). It took 54 min 25 s of wall time. The later commits of the
release add only documents: the README, the floorplan, the resource table
and the records in `runs/`.

`make full` runs CI first (`make ci`, which synthesizes and packs the design
and builds the top-level testbench), then two lanes side by side. One lane
places and routes the four seeds with their hold report, then checks the
crossings of every seed, the host pins of the routed design, packs the
bitstream, draws the placement picture and writes the resource table. The
other runs the full top-level set, the rate runs with the long cycle match,
the four-state run, the netlist smoke set, coverage, the Murphi models and
every planted fault of the top-level checks, four targets at a time.

| Target | Result | Record |
|---|---|---|
| `make ci` | 31 passed, 0 failed, in 269 s | `runs/ci-speed.md` |
| `make pnr-seeds` | every clock met on seeds 1 to 4, no negative hold slack | `runs/pnr-seeds-4eea6dc.md`, `runs/flow-pnr-seeds.md` |
| `make crossings-full` | 58 of 58 crossing groups within bounds on each seed | `runs/pnr-seeds-4eea6dc.md` |
| `make check-host-io-routed` | 14 passed, 0 failed | `runs/host-io.md` |
| `make bitstream` | 1,233,307 bytes (not committed) | |
| `make placement` | `runs/placement-release.png`, unit regions | `doc/floorplan.rst` |
| `make resources` | 34,488 LUT4 with the unit boundaries kept | `doc/resources.rst` |
| `make test-top-full` | 58 passed, 0 failed, 1 listed miss (`full_set_pins`), 25 runs | |
| `make rates` | 5 of 5 runs passed, every target met; cycle match 4 passed | `runs/rates.md` |
| `make fourstate` | 25 passed, 0 failed: no unknown output after 2 us in Icarus, equal Verilator outputs from two random starts, planted fault caught by both | `runs/fourstate.md` |
| `make netlist-smoke` | 11 passed, 0 failed (10 smoke tests and the planted run) | `runs/netlist-smoke.md` |
| `make coverage` | 99.3 percent of RTL lines (2,531 of 2,548), 25 runs, the same lines missed as in the 4eea6dc run | `runs/coverage.md` |
| `make model` | 8 passed, 0 failed | `runs/model-check.md` |
| `make plants` | 51 of 51 planted faults caught: buffer and quota 11, invariants 10, link faults 10, domain boundaries 11, timeout and ECC 9 | `tb/top/README.md` |

Synthesis and every routed seed were byte-identical to the first run of
`make full` on 4eea6dc, whose RTL is the same, and so are the placement
picture and the resource table apart from the commit they name.

## Runs on the way

A run of the seeds alone and two earlier runs of `make full` on the release
RTL failed, and each failure was fixed before the next run.

| Run | Failure | Fix |
|---|---|---|
| a06af5a, `make synth full-pnr` | `crossings-full` failed on every seed with one unlisted crossing, the Ethernet reset into the bridges' merged reset synchronizer, which synthesis now names after `bridge_rst_n` | the `egress_reset` entry matches both names (4eea6dc) |
| 4eea6dc | `netlist-smoke` refused the ten DELAYG cells of the host inputs, and then its planted fault named a net that no longer exists | a DELAYG model in the netlist build, the plant on the release registers |
| 4eea6dc | `fourstate` still compiling the netlist in Icarus after 56 minutes, because the DP16KD error-injection function turned every block RAM into flip-flops | the function left out of the four-state elaboration |
| 8506ac0 | `make ci` failed in `lint-top`, because the read_slang parse of the testbench no longer found that function | a define of its own (`FIC_FOURSTATE`) instead of `VERILATOR` |

Everything else of the 4eea6dc run passed and gave the figures of this one.

## Before and after

| Item | Before | Release |
|---|---|---|
| CI from a clean clone | 68 min, 30 passed, 0 failed (d92da34) | 269 s in `make full`, 31 passed, 0 failed |
| Top-level smoke run | 3.2 us simulated per second | 21 us/s |
| `make test-top-full` | 53 passed, 1 listed miss `r10_retire_burst`, 22 runs (5a95ca4) | 58 passed, 1 listed miss `full_set_pins`, 25 runs |
| 2,048 timeout retires | 204.7 us | 163.8 us, one every 4 core clocks |
| Rate runs | RTL of 833a236, no invariant checks (a42723d) | release RTL, invariant and boundary checks on |
| Seeds meeting every clock | 1, 3, 4 (96e4005) | 1, 2, 3, 4 |
| Worst hold slack | 0.317 ns (96e4005) | 0.394 ns |
| Crossing groups | 56 of 56 on three seeds | 58 of 58 on four seeds |
| LUT4 after synthesis | 32,155 (71d6ebe) | 33,070 |
| Line coverage | 95.7 percent (b72756f) | 99.3 percent |
| Four-state run | passed at 2f810a9, before the host I/O registers | passed |
| Netlist smoke set | 10 passed (71d6ebe) | 10 passed |
| Placement picture | 5aa04fb | 4a0301d, seed 1 |

![Placement of seed 1](placement-release.png)

## Report excerpts

```
ci: summary after 269s, logs in build/ci
31 passed, 0 failed
pnr_report: seed 1 PASS
pnr_report: seed 2 PASS
pnr_report: seed 3 PASS
pnr_report: seed 4 PASS
pnr_report: committed seed meets timing, 3 of 3 other seeds meet it
hold_report: 61728 endpoints checked against launches of their own clock, 0 with negative slack
58 passed, 0 failed          (crossings, each of seeds 1 to 4)
14 passed, 0 failed          (host pins on the routed design)
top: main: 18 passed, 0 failed
top: invariant_full_set: 0 passed, 1 failed    (listed miss full_set_pins)
1 expected failures
58 passed, 0 failed          (make test-top-full)
full       PASS   1149.557 s   22.55 ms
egress     PASS   1117.416 s   22.60 ms
one_link   PASS   1127.201 s   22.48 ms
all_miss   PASS   1506.688 s   29.57 ms
one_cell   PASS   1485.686 s   29.18 ms
cyclematch_compare: PASS, 8309044 lines in 1004048 cycles match
PASS Icarus host: 16 reply bytes, ID 46494301, STATUS 00000013, CELLS_ACCEPTED 8, FRAMES_SENT 6
25 passed, 0 failed          (make fourstate)
11 passed, 0 failed          (make netlist-smoke)
coverage_summary: total 99.3% meets 90%
8 passed, 0 failed           (make model)
```

## Not checked

Every simulation ran with seed 1 of the testbench only. The bitstream was
packed but never loaded into a device. The host and SRAM budgets rest on
assumed I/O figures (README, known issues).
