# Idle word taken for a cell start

The top-level test `link_idle_as_start` sends idle words of link A as cell starts, the reverse of case S3 of the design review. It failed on the link receiver as it stood (seed 1, scale 1). Each spurious slot was counted as a cell taken off the wire as soon as it ended, so the credit count ran one ahead of the cells sent until the next good idle word:

```
ERROR link 0: overrun: 204 cells sent, credit count 205
```

With the core's intake from link A held and the FIFO full, 3 of 24 spurious slots reached the emulator as a credit. It sent one more cell each time, and the FIFO refused it for want of room. The receiver had already counted the slot, so the cell was lost without a CRC drop or a lost cell:

```
ERROR link 0 FIFO overrun: 128 cells held, a good cell refused for want of room
ERROR link 0: overrun: 333 cells sent, credit count 204
ERROR counter COUNT_SEQUENCE_GAPS is 2, expected 0
ERROR conservation: 270 frames received or counted, 279 to 280 opened and closed
```

## Cause

The credit count was the wire count less the cells held, and the wire count rose at the end of every slot, good or bad. A spurious slot always fails its CRC, but the receiver can't tell it from a real cell with a bad CRC until the next good idle word gives the emulator's `sent_count`. Until then the extra credit can be sampled into a credit word. With the FIFO full and the emulator waiting, the next good idle word follows the spurious slot within a few words, so the window is short, but it was hit one time in eight in the test.

## Fix

The receiver keeps a second count for credits. It takes `sent_count` at each good idle word, as the wire count does, and between idle words it rises only for slots with a good CRC. A slot with a bad CRC is therefore credited by the next good idle word, at most eight cells later, and a slot that the emulator never sent is never credited. The wire count, which finds lost cells, is unchanged. The change is in `fic_link_decode`, and the credit sender takes the new count. The Specification (Links and credits), the Interface document (Credit back-channel) and case S3 of the design review were brought up to date.

## Results

| Run | Before | After |
|---|---|---|
| `link_idle_as_start`, seed 1, scale 1 | failed: credit 205 with 204 sent, 3 FIFO overruns in 24 spurious slots with the FIFO full, 3 good cells lost with no counter | passed: 32 spurious slots, 1 cell swallowed, FIFO peak 128 cells, no overrun |
| `make test-link` | | 47 passed, 0 failed |
| `make mutants-link` | | 4 passed, 0 failed |

`make ooc-link` still meets the link clock's real target, though no longer the 200 MHz aim. Its worst link-clock path is the Gray decode of the FIFO read count, which the change does not touch, and the same two commands on the receiver before the change give a similar spread:

| `fic_link_fabric` alone, nextpnr's default seed | link_clk | core_clk |
|---|---|---|
| before the change | 210.30 MHz | 192.90 MHz |
| after the change | 192.86 MHz | 188.61 MHz |
| needed | 150 MHz | 50 MHz |

## Not checked

The whole design was not placed and routed with this change, so the release figures of link A and link B do not include it.
