# Egress report runs held to four

Egress keeps each bridge's sent and discarded reports as runs of one kind, four runs per port. A report that needed a fifth run was caught only by a simulation check, and on the device it would have been lost or popped against the wrong frame, so a FRAME_SENT or DROP record and a per-priority counter would have gone wrong. A fifth run needs discarded reports that start runs faster than egress pops them, for example three Ethernet resets while the drop-counter merge holds back the pops of the first discarded run.

## Fix

The core now drives `egress_flush_hold` to every bridge. The bridge makes a discarded-frame report that follows a sent report only while the hold of its port is low, and a discarded report that follows another one is never held. A held report keeps its frame owed, so `egress_ready` stays low and the port takes no frame until the report is made. Sent reports are never held. The hold is decoded from the run store's registers alone: it is low while the port holds at most two runs, or one when the newest run is a discarded one. The specification, section Per-bridge report order, derives the bound of four runs from it, with the one report in the bridge's output register counted. The store size (`RUNS`) and the hold's threshold (`FLUSH_START_RUNS`, which is `RUNS - 1`) are separate constants of `fic_egress`.

The egress unit testbench has a new test that makes 24 reports on one port, three sent, three discarded and so on, one per clock, faster than egress pops them:

```
egress: report runs stacked to the bound
egress: at most 4 runs stored, flushed reports held for 25 clocks
PASS stacked reports popped in the bridge's order with the store at its bound of four runs
```

The bridge testbench has a new test, `held flush`, with three frames discarded by an Ethernet reset while the hold is high: no discarded report and no `egress_ready` for 300 clocks, then all three reports once the hold falls, although the hold is raised again after the first.

## Planted faults

| Fault | Caught by |
|---|---|
| `RUNS = 3`, the store one run smaller than the hold assumes | unit `test-egress`: `port 6 holds more than 3 runs of reports` |
| `FLUSH_START_RUNS = 4`, the hold set for a store of five runs (row 5 of `tests/planted_bugs.tsv`) | unit `test-egress`: `port 6 holds more than 4 runs of reports` |
| bridge ignores the hold | unit `test-bridge`: `flushed pulses while held is 3, expected 0` |
| bridge holds a discarded report after a discarded one | unit `test-bridge`: `flushed pulses under the hold after the first is 2, expected 3` |

These were run by hand on copies of the source. Row 5 was not run through `scripts/plant_bugs.py`.

## Results

| Run | Result |
|---|---|
| unit `test-egress` | 23 passed, 0 failed |
| unit `test-egress-core` | 8 passed, 0 failed |
| unit `test-bridge` | 11 passed, 0 failed |
| `make lint` | passes |
| `make test-top` (smoke set) | 12 passed, 0 failed |
| `counter_reasons`, `counter_ethernet_order` | 2 passed, 0 failed |
| `resets_ethernet_host`, `resets_edges`, `ethernet_reset` | 8 passed, 0 failed |
| `make cyclematch` | 6 passed, 0 failed, 77,766 core clocks equal |
| `make cyclematch CYCLEMATCH_TESTS=init_time,r3_ethernet_reset CYCLEMATCH_CYCLES=200000` | traces and inputs equal over 99,217 core clocks with an Ethernet reset, but the check that every block RAM macro is traced fails, because this traffic never writes `u_egress.frame_link` |

| `make synth` | Before (7c1586b) | After |
|---|---|---|
| LUT4 | 35,386 | 35,210 |
| Flip-flops | 25,207 | 25,215 |
| Block RAM | 154 | 154 |

`fic_egress` synthesized alone takes 6 LUT4 more (9,229 against 9,223) and no flip-flop. The eight flip-flops are the bridges' record of their last report kind. The drop of 176 LUT4 in the whole design is a different result of the same mapping, not a saving.

The top-level runs were not checked for a held report, and none of them makes Ethernet resets close enough together to need one. The design was not placed and routed again, and `make test-top-full` was not run.
