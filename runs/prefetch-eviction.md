# Prefetched ways evicted before use at the top level

Design review D6 bounds an operation whose prefetched way is evicted before use at five core clocks, but no run had evicted one. `r8_set_collision` keeps five contexts of one set in the lookahead queues, so two ways of the set are nearly always pinned and the prefetcher, which allocates only while three ways are free of pins, seldom runs at all.

## How it is reached

A prefetched way can be evicted only when a demand miss finds every way of its set pinned and the prefetched way is the oldest soft-pinned one. The prefetch therefore needs a set that is thin in the lookahead when its cell enters, and the cells behind it must then pin the other ways and touch them after the prefetch. The test `d6_prefetch_evicted` mixes frames of one to five cells of 64 contexts of one tier-1 set (55 percent of the cells) with frames of 64 contexts that each have a set of their own, on both links, interleaved over 32 cells. The hot contexts live mostly in tier 2.

A scratch bench of the context unit alone, not kept, was used to find the mix. Random frames over 8 to 32 contexts of one set gave no prefetch at all, and with cold contexts in half of the cells it gave 10 to 14 evictions per 4,000 cells. At the top level an interleave window of 16 gave 6 evictions in 16,000 cells (8 with 45 percent hot), and a window of 32 gave 19, so the test uses 32.

## Results

`make test-top-full` runs the test as `prefetch_evicted` at `+scale=2`, 8,000 cells a link.

| Figure | Seed 1 | Seed 2 |
|---|---|---|
| Operations, prefetch fills | 16,001, 1,053 | 16,003, 1,116 |
| Prefetched ways evicted before use | 22, all soft-pinned by their cell | 21, all soft-pinned by their cell |
| Evicted cells refilled on demand | 22 | 21 |
| Operations with a prefetch fill, a demand fill and both spills | 20 | 21 |
| Clocks per operation over the stretches | 4.68 (692 clocks, 148 operations, worst 8) | 4.75 (712 clocks, 150 operations, worst 8) |
| Tier-2 accesses per operation in the stretches | 1.22 | 1.21 |
| Fills held for the clock after a write, stretches and whole run | 0 and 8 | 0 and 9 |
| Cells delivered, drops, stall cycles | 16,001 of 16,001, none, 0 | 16,003 of 16,003, none, 0 |
| Wall time | 295 s | 294 s |

```
d6_prefetch_evicted: context b819 prefetched at clock 4725 with a spill, evicted at 4750 by 8204, demand fill at 4764 with a spill
d6_prefetch_evicted: prefetched ways evicted before use: 22 (22 soft-pinned by their cell)
d6_prefetch_evicted: clocks per operation: 4.68 (692 clocks, 148 operations, worst 8)
invariants: 155001 core clocks, 5343 frames, 16002 operations, 17056 tag writes, 6351 fills, 142 quiet points checked, 2 refills behind their own spill, 0 full-set stalls, 0 violations
```

`make test-top-prefetch-plants` ran both planted faults, and each was caught (2 passed, 0 failed). With every state read held two clocks longer, the stretches took 6.15 clocks per operation and the test failed on the budget. With the hot contexts spread over sets of their own, no prefetched way was evicted and the test failed on the count.

## Not reached

The evictions come singly, about 25 clocks after their prefetch. The four tier-2 accesses of an evicted cell are spread over the eight or so operations of its stretch, so the port carries 1.2 accesses per operation there, and no fill waited for the clock after a write inside a stretch. The clocks above four come from the two demand fills, each of which holds the pipeline for its fill. The budget's case, in which every operation has a prefetch fill, a demand fill and both spills back to back, is not reached from the pins, so the five clocks per operation remain a bound of the specification. The whole of `make test-top-full` was not run. Only this run, its seed 2 run and its plants were run.
