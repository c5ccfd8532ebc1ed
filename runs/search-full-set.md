# Directed-random search for the full-set stall

The bounded formal search (run record Formal search of the full-set stall) covers about seven operations from the end of initialization, fewer than a stall needs. This third attempt drops the bound instead of the completeness: the context unit as built, at full size, is fed through the same harness (`formal/full_set_harness.sv`, with the cell buffer's own intake, the scanner's retire pace and a tier-2 port that answers four clocks later) and simulated in Verilator 5.046 with long directed-random traffic. `make search-full-set` repeats it. No stall was found, so the stall is still neither reached nor proved unreachable.

## What a stall needs

The search was aimed with these conditions, which follow from the RTL. At the compare of a demand operation no other demand operation is in the compare stage, the stage behind it or the compared register, so at most two earlier operations hold ways of the set: one waiting in the state read and one in the state, update or write-back stage. A demand fill still in flight belongs to the operation in the state read, because every other operation has passed its state read. A prefetch allocates only while three ways are free of pins, so at most two prefetch fills of a set are in flight. A stall therefore needs exactly two prefetch fills in flight, the operation in the state read on a third way (a hit, or a miss that took that way) and the operation past its state read on the fourth. That last operation is a hit on a valid way whose context was queued nowhere when the second prefetch compared, so its cell or retire arrives after that compare and still enters before the prefetched cells, and the first prefetch fill has to wait in the tier-2 queue for at least four clocks.

## Traffic

Each trial takes six contexts of a random set among sets 2 to 151 and mixes them into traffic of other contexts (every fifth set from 160, random upper bits), which mostly miss and, once their sets are full, evict dirty ways and queue spills. A third of the trials follow the conditions above: one link carries a miss and the two contexts to be prefetched behind a lead-in of 5 to 25 other cells, and the other link carries two contexts of the set, then the first of them again after a gap of 0 to 40 clocks and a sixth context. The other trials mix the six contexts into 10 to 40 cells a link at a density of 25 or 45 percent. Gaps between cells are zero in three cells of four and up to 12 clocks otherwise. Three trials of four also offer one to four retires of contexts of the set within 120 clocks, at the scanner's pace. Each trial is followed by 120 idle clocks, so the unit drains between trials while the tag contents carry over.

## Results of `make search-full-set`

The run took 6 min 51 s of wall time next to other jobs (3 seeds side by side, about 390 s each) and printed `search: full-set search gave its expected results`.

| Run | Trials | Clocks | Stalls | Misses with three ways held | of them with two prefetch fills | Demand compares with two prefetch fills in flight |
|---|---|---|---|---|---|---|
| planted fault, seed 1 | 2 (stops at the stall) | 555 | 1, in trial 1 at clock 434 | 0 | 0 | 0 |
| seed 1 | 500,000 | 160,192,757 | 0 | 258 | 41 | 102,798 |
| seed 2 | 500,000 | 160,217,230 | 0 | 247 | 39 | 103,436 |
| seed 3 | 500,000 | 160,186,611 | 0 | 253 | 49 | 102,957 |

The planted fault is the one that `make formal-full-set` uses: a demand miss no longer evicts a soft-pinned way. The check (`tb/unit/context/check_search.sh`) fails when a log has no summary line, when the planted copy does not stall, when the unit as built stalls, or when a seed reaches no miss with three ways held or no compare with two prefetch fills in flight. Each of these was seen to fail: the planted log checked as a clean run, a clean log checked as the planted run, a log cut before its summary, and a run of 2,000 trials a seed, which reached no miss with three ways held.

```
search: planted fault, must stall
full_set_search: stall in trial 1 at clock 434, set 131, context 82c2
search: planted as expected
full_set_search: 500000 trials, 160192757 clocks, 0 stalls, 258 misses with three ways held, 41 of them with two prefetch fills, 102798 demand compares with two prefetch fills in flight
search: seed-1 as expected
```

## Earlier runs of the search

While the traffic was being shaped, earlier versions of the same testbench ran 1,346 M clocks with no stall. In the versions without retires (255 M clocks) no miss ever saw two prefetch fills with a third way held, and every near miss was one prefetch fill, a demand fill of the operation in the state read and an operation past its state read. The version with retires ran three seeds of one million trials (963 M clocks). Of its 1,505 misses with three ways held, 195 had both prefetch fills in flight, the third way filling for the operation in the state read in 191 of them and held by an operation without a fill in 4. The fourth way was always free.

## Not checked

- A search is not a proof. The trials reach the states next to a stall many times, and none goes further, but traffic that the generator never makes may still stall.
- The harness lets retires name any context of the set at any clock within the scanner's pace, which the scanner does only for partial frames past their timeout. No stall was found even with that freedom.
- The link receivers, link FIFOs and credits are not modelled, only the intake's beat handshake, and context state from tier 2 and the frame engine is held at zero, which no control decision reads.
- `full_set_pins` stays a listed miss, and no top-level replay was attempted because no trace was found.
