# Formal search of the full-set stall

The top-level test `full_set_pins` has never seen an allocation stall on a full tier-1 set, so the stall (`decide_stall` in `fic_context`) was searched for formally on the context unit. The runs below were made with Yosys 0.69, SBY 0.68, Yices 2.7.0 and the ABC inside Yosys, on the development machine next to other jobs. `make formal-full-set` repeats the decisive ones, and `make formal-full-set-proof` repeats the unbounded attempt.

## Set-up

The harness (`formal/full_set_harness.sv`) holds `fic_context` with its lookahead and tier-2 submodules, the behavioural `fic_ram_1r1w` model for the tag and data macros, and the cell buffer's own `cellbuf_intake`, whose link beats, slot grants and cell headers are free. That gives each link at most one cell per four clocks, one new cell per clock across both links, and a cell held at the lookahead queue until taken, exactly as in the core. Slots and every header field except source and priority are free, because only the context reaches a control decision. Retires are offered at the scanner's pace (held until taken, then two clocks without one) but may name any context. The tier-2 port answers every read exactly four clocks later, and an assertion checks that no read follows a write. Context state (`op_result` from the frame engine and tier-2 read data) is free, because it only travels between the data macro, the frame engine and tier 2.

Every run starts from the unit as it stands after reset and the 65,536-clock initialization sweep, before the first cell is taken. `yosys sim` runs the sweep on the netlist (about 3 minutes) and writes the final state back as initial values, and the harness then holds reset off.

Three netlists are used:

| Netlist | Contexts | Tag macro | Property |
|---|---|---|---|
| exact | any | model, 512 rows | `never_stall` |
| exact, one set | set 0 only, assumed at the intake and the retire port | tied to row 0 (checked by `one_set_read`, `one_set_write`), mapped to flops | `never_stall` |
| one row | any | `formal/ram_one_row.sv`: row 0 stored, any other row read as a free word | `set_zero_never_stalls` |

The one-row netlist over-approximates: every word that another set can really hold is among the free words, so a bound or proof that set 0 never stalls holds for the unit, and for every set because the hash treats all sets alike. It keeps all the traffic of other sets (tag port, tier-2 queue, landing order and the in-order state read), which the one-set netlist leaves out. The one-set netlist is a restriction. It finds real traces, but it does not show that traffic of other sets cannot help, and no argument was found that it loses nothing.

## Results of `make formal-full-set`

`make -j3 formal-full-set` on the final files took 30 min 48 s of wall time, of which about 3 minutes were the three simulations of the initialization side by side. It printed `formal: full-set runs gave their expected results`.

| Task | Netlist | Engine | Depth (clocks) | Expected | Result | Time (s) |
|---|---|---|---|---|---|---|
| `sanity` | exact | smtbmc yices | 24 | every simple cover | all 6 reached, steps 6 to 17 | 178 |
| `sanity_one_set` | exact, one set | smtbmc yices | 24 | every simple cover | all 6 reached, steps 6 to 17 | 30 |
| `sanity_set_zero` | one row | smtbmc yices | 24 | every simple cover | all 6 reached, steps 6 to 17 | 11 |
| `bmc_one_set`, planted fault | exact, one set | abc bmc3 | 34 | stall | stall at step 23 | 25 |
| `bmc_one_set` | exact, one set | abc bmc3 | 34 | no stall | no stall | 925 |
| `bmc_set_zero` | one row | abc bmc3 | 28 | no stall in set 0 | no stall | 504 |

The covers were reached at the same steps in all three netlists: a prefetch allocation at step 6, a fill landing and a demand compare with two hard pins at step 13, an operation at the frame engine at step 15, and demand compares with three hard pins, one of them a miss, at step 17.

Excerpts of the SBY summaries:

```
SBY  4:59:40 [full_set_bmc_one_set] summary: engine_0 (abc bmc3) returned FAIL
SBY  4:59:40 [full_set_bmc_one_set] summary:   failed assertion full_set_harness.never_stall at formal/full_set_harness.sv:192.5-192.50 step 23
formal: bmc_one_set FAIL after 25 s
SBY  5:15:05 [full_set_bmc_one_set] summary: Elapsed clock time [H:MM:SS (secs)]: 0:15:25 (925)
SBY  5:15:05 [full_set_bmc_one_set] summary: engine_0 (abc bmc3) returned PASS
formal: bmc_one_set PASS after 925 s
SBY  5:23:29 [full_set_bmc_set_zero] summary: Elapsed clock time [H:MM:SS (secs)]: 0:08:24 (504)
SBY  5:23:29 [full_set_bmc_set_zero] summary: engine_0 (abc bmc3) returned PASS
formal: bmc_set_zero PASS after 504 s
```

## Other runs

| Run | Netlist | Engine | Result | Time |
|---|---|---|---|---|
| stall cover, any context | exact, earlier harness | smtbmc yices | not reached in steps 0 to 18; step 19 unfinished after 25 min, stopped | 28 min |
| `never_stall`, one set, tag macro not mapped (43,939 latches) | exact, earlier harness | abc bmc3 | no stall in 33 clocks | 9.5 min, stopped at 20 min |
| unbounded, one set | exact, earlier harness | abc pdr | undecided, frame 9 at best | 50 min time-out |
| unbounded, sets 0 to 3 | exact, four rows, earlier harness | abc pdr | undecided, frame 20 at best | 15 min, stopped |
| unbounded, set 0 | one row, earlier harness | abc pdr | undecided, frame 7 | 17 min, stopped |
| planted, prefetch threshold 2 free ways instead of 3 | exact, one set, earlier harness | abc bmc3 | no stall in 31 clocks | 5.5 min, stopped at 10 min |
| planted, prefetch threshold 1 free way | exact, one set, earlier harness | abc bmc3 | no stall in 29 clocks | 2.5 min, stopped at 4 min |

The earlier harness offered a retire one clock later than the scanner can, which only removes traces. `make formal-full-set-proof` runs the two unbounded tasks on the final files with a one-hour limit each. It was not run on them, and it fails whenever a proof ends undecided. The four-set run tied the tag addresses to rows 0 to 3 in the same way as the one-set run.

## What was found

No stall was reached, and none was proved impossible. BMC cost grows about 1.5 times per clock beyond 25 clocks, and the first cell reaches the lookahead queues about six clocks after the start, so the bounds cover roughly seven operations. A stall needs, at the compare of a demand miss, two prefetch fills of the set still in flight and two earlier operations holding the other two ways. The second prefetch is allocated only while every other way is free of pins, so both operations must reach the lookup after it and ahead of the prefetched cells, and one of them must hit a way whose context was queued nowhere when that prefetch compared. Such a trace has to fill the set, allocate both prefetches and then pass at least three more operations, which is likely beyond the bounds.

Relaxing the prefetch threshold did not produce a stall either, to 29 and 31 clocks, so the threshold is not the only guard. The planted fault that the make target uses therefore removes the other one: a demand miss no longer evicts a soft-pinned way. The bounded one-set run then fails at step 23 with a stall, which shows that the harness, the start state and the assertion can reach the event. The simple covers (an operation, a fill landing, a prefetch allocation, and demand compares with two and three hard pins, also on a miss) are reached in every netlist, so neither the one-set assumptions nor the free words empty the search.

## Not checked

- No trace longer than the bounds above, and no unbounded result. The PDR runs stalled with tens of thousands of clauses in frames 8 and 9, and no helper invariants were written.
- Retires that name a context with no partial frame are allowed, and the tier-2 data and the context state are free, so the covers may reach states that the core cannot. None of them reached a stall.
- No spill is covered, because a dirty victim takes more clocks than the cover depth of 24.
- The link receiver, the link FIFO and the credit pacing are not modelled beyond the beat handshake, which allows more timing than they can give.
- `full_set_pins` stays a listed miss, and no top-level replay was attempted because no trace was found.
