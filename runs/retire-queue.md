# Retire queue and retire prefetch

The top-level test `r10_retire_burst` failed because 2,048 retires of contexts held in tier 2 reached the frame engine 4 and 6 core clocks apart in turn, 204.7 us in all against the 163.84 us (2,048 x 80 ns) that the partial-frame bound of the specification counts (run record Partial-frame timeout and cell buffer ECC at the top level).

## Cause

A retire came straight from the scanner's output register to the operation entry, and the prefetcher saw only the lookahead queues. Every retire of a tier-2 context therefore missed at its tag read and waited in the state read for its own fill. The entry stayed blocked while the operation ahead waited, so every second slot was lost in part.

## Fix

The context unit now holds a retire queue of four in front of the operation entry (`context_lookahead`). The scanner hands a retire to the queue as soon as there is room, which is at most one per three clocks. The prefetcher picks the oldest unpicked retire before any lookahead cell, and each queued retire holds a soft pin on its context's way. Retires still enter ahead of cells, and a retire that reaches an empty queue in the first clock of a slot enters in that clock as before. The allocation rules, the full-set stall and the tier-2 queue are unchanged. The top-level invariant checker now takes a retire as waiting when the queue accepts it, as it does for cells at the lookahead queues.

Both Murphi models now prefetch the pending retire first and soft-pin its context, with a cover for a retire that waits with its context prefetched. The models still hold one pending retire.

## Results

| Run | Before | After |
|---|---|---|
| `r10_retire_burst`, seed 1 | 2,048 retires in 204.7 us, spacing 4:1024 6:1023, fail | 2,048 retires from 0.6 to 164.4 us after the TIMEOUT write, 163.76 us, spacing 4:2047, pass |
| Unit `retire_burst` (256 retires of tier-2 contexts behind a dirty tier 1, 512 cells waiting) | 1,147 clocks, spacing 4:128 5:127, fail | 1,020 clocks, spacing 4:255, no cell inside the burst, pass |
| `make model` | 8 passed; message 8,237,566 states in 109 s | 8 passed; message 11,818,096 states in 134 s, pipeline 1,257,478 states in 27 s, new cover hit in all four passing runs |
| `r10_timeout_cap`, seed 1 | retired from 10.652 to 10.897 ms, life up to 9.360 ms, spacing mean 4.98 | retired from 10.652 to 10.894 ms (242.1 us, because the frames come due over several ticks), life 9.301 to 9.385 ms against 9.613 ms, spacing 4:2044, pass |
| `r10_timeout_default`, `r10_timeout_write`, `r5_ecc_single`, `r5_ecc_double`, `r5_head_ecc_timeout`, seed 1 | pass | pass (life 0.506 to 1.240 ms in `r10_timeout_write`) |
| `make test-top` (smoke set) | | 10 passed, 0 failed |
| `make cyclematch` | | 73,606 cycles and 229,491 macro-port trace lines equal, 4 passed, 0 failed |
| `fic_context` alone, routed (`make ooc-context`, seed 1) | 76.96 MHz, 4,996 LUT4, 3,311 FF | 78.48 MHz, 5,587 LUT4, 3,458 FF |
| `fic_core` alone, routed (`synth_ecp5 -nowidelut`, static placer, seed 1, 66.7 MHz asked) | 70.34 MHz, 20,474 LUT4, 13,135 FF | 68.25 MHz, 20,987 LUT4, 13,282 FF |

```
R10: 2048 retires from 0.6 to 164.4 us after the TIMEOUT write, allowed 204.8 us
R10: retire spacing in core clocks (clocks:retires) 4:2047, mean 4.00
PASS r10_retire_burst
```

The unit case fails on the earlier RTL, and `make mutants-context` now has a mutant whose retires are never picked for prefetch, which the burst case catches (13 passed, 0 failed).

A retire is still not prefetched when fewer than three ways of its set are free of pins and fills. A first version of the unit case queued cells of the same sets on both links, and two of its retires then missed and cost two clocks each. The test allows 8,192 clocks from the first to the last of 2,048 retires and the burst took 8,188, so two such misses use up the slack.

The worst path of the core alone moved out of the context unit. Before the change it ran from the operation entry (`u_context.cell_take`) to the read address of the tier-1 data macro, 14.22 ns of which 11.49 ns was routing. After it, it runs from the trace record to a counter of the register block, 14.65 ns of which 11.41 ns is routing. Both runs met 66.7 MHz after routing and missed it in the placement estimate (54.99 and 58.99 MHz). The core was not placed and routed with other seeds.

## Not checked

The planted fault `short_fill` of the retire checks was run alone on `r10_retire_burst` and was caught (`2047 partial frames open and 1 slots free`). The other retire plants, `make test-top-full` as a whole, other seeds and the rate runs were not run on this change.

