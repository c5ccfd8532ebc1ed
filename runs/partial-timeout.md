# Partial-frame timeout and cell buffer ECC at the top level

The top-level tests for R5 and R10 were run in `make test-top-full` at seed 1, each set in its own simulation after its own reset. The timeout tests hand every retire seen at the frame engine to the reference model, which checks it against the window of its frame: no earlier than the threshold less one tick after the first cell left the emulator, and no later than the threshold plus one tick, one sweep (40.96 us) and 2,048 retires at 80 ns. The ECC tests flip bits of chosen rows in the block RAM model of the cell array one clock after the row is written.

All tests pass except `r10_retire_burst`, which shows that retires of contexts held in tier 2 come slower than the partial-frame bound of the specification assumes.

## Results

| Test | Figures | Result |
|---|---|---|
| `r10_timeout_cap` | 2,048 partial frames open at 1.538 ms with no free slot. Retired from 10.652 to 10.897 ms, life 9.308 to 9.360 ms from the pins and 9.360 ms at most from the core port, against 9.613 ms and 10 ms. `DROP_TIMEOUT` and `RETIRES` 2,048. Link B sent 2,400 frames from 300 us before the first frame was due, 1,763 arrived and the rest were counted as buffer full | pass |
| `r10_timeout_default` | TIMEOUT read 125 after a core reset. 64 frames retired at 7.979 to 8.026 ms, against 7.936 and 8.269 ms | pass |
| `r10_timeout_write` | 96 frames in three groups. 146 to 8 retired the first group within a sweep, and 8 to 20 moved the third group to 1.2 ms. Life 0.500 to 1.235 ms | pass |
| `r10_retire_burst` | TIMEOUT 146 to 2 with 2,048 frames due, every context in tier 2 (2,048 refills). First retire 0.6 us after the write, last after 205.3 us, against 204.8 us. The retires took 204.7 us against 163.84 us | fail, listed |
| `r5_ecc_single`, `r5_ecc_double`, `r5_head_ecc_timeout` | At scale 2, 53 rows with single-bit errors corrected and counted, 40 frames with double-bit errors dropped as ECC with their contexts clean afterwards and no retire left, and the partial frame with a bad head retired 0.274 ms after it opened once its link was lost. All 2,048 slots came back after each test | pass |

Retire spacing at the frame engine, in core clocks, for retires less than 2 us apart:

| Run | 4 | 5 | 6 | 7 | Mean |
|---|---|---|---|---|---|
| `r10_timeout_cap` | 580 | 991 | 410 | 65 | 4.98 |
| `r10_retire_burst` | 1,024 | | 1,023 | | 5.00 |

```
R10: 2048 retires from 0.6 to 205.3 us after the TIMEOUT write, allowed 204.8 us
R10: retire spacing in core clocks (clocks:retires) 4:1024 6:1023, mean 5.00
ERROR R10: 2048 retires took 204.7 us, 163.8 us allowed for 2,048 at one per operation slot
```

## Cause

The partial-frame bound counts 2,048 retires at one per operation slot. A retire of a context that is in tier 2 misses, and it is not prefetched, so it waits for its fill like a demand miss. In the burst every retire missed, and the retires reached the frame engine 4 and 6 clocks apart in turn. The same rate was seen at the cap, where most partial contexts had been pushed out of tier 1 by the traffic on link B. The scanner is not the limit, because it presents the next due entry three clocks after a retire is taken.

At 100 ns per retire, the bound of the specification becomes 9.344 + 0.064 + 0.041 + 0.205 = 9.654 ms, which is still within the 10 ms of the requirements. At the cap, the frames due in one tick are the frames opened in one tick, at most 800 at the intake rate, so 2,048 frames can be due at once only after TIMEOUT is lowered below their age. The fix belongs in the context unit, which must hold one retire per operation slot when retires miss, and it was not made here.

## Run time

A top-level simulation runs at about 19 us of simulated time per second alone and idle, and 12.5 to 14.5 us per second with traffic and three simulations side by side. `r10_timeout_cap` simulates 11.9 ms in 956 s and `r10_timeout_default` 10.9 ms in 881 s.

## Not checked

`make test-top-retire-plants` ran nine planted faults, and each made its test fail with the error it names (9 passed, 0 failed). The faults were planted in the short tests. The checks of `r10_timeout_cap` and `r10_timeout_default` use the same code and were not planted there. No row held a correctable and an uncorrectable lane together, and TIMEOUT of zero was not run. `r10_timeout_cap` and `r10_timeout_default` ran at seed 1 only. The ECC tests and `r10_timeout_write` also passed at seed 3, and `r10_retire_burst` failed in the same way at seed 2.
