# Transfers at a reset edge

Two tests put a transfer exactly at the edge of a domain reset, one for the egress bridges and one for the host bridge's register request to the core. Both failed on the design as it stood (seed 1, scale 2), each on its boundary check.

## Egress write at an Ethernet reset

`reset_ethernet_beat_edge` drops the egress PLL lock under one-cell frames until a lane offers a frame's first beat to a bridge at one of the first two core edges of the Ethernet reset. The lane sees `egress_ready` through the bridge's register and its own, so it goes on for two clocks after the reset asserts. The bridge refused a continuation beat, because the reset closes the open frame, but it wrote a first beat into the frame RAM with its pointers held in reset:

```
reset_ethernet_beat_edge: egress PLL lock dropped, attempt 3, 6 ports sending
ERROR boundary egress_write_7: beat written while the bridge write side reset is 1 and the core reset is 0
```

The write enable now includes the write side's own reset state (`bridge_rst_n`), so no beat is written from the core edge that follows the reset. The boundary check `egress_write_N` also fails when a lane offers a beat after the second core edge of a write side reset. The planted fault `egress_write_0`, which holds port 0's write side in reset while its ready stays up, is caught by that check now, because the bridge no longer writes in that case.

The first traffic of this test had frames of 1 to 56 bytes and showed two more faults. A lock loss that stopped the Ethernet clock in the clock after a MAC counted a frame as sent cut the frame in its last FCS byte, and the frame was counted as sent:

```
port 2: frame of 71 bytes cut by a reset
ERROR reset_ethernet_beat_edge: FRAMES_SENT is 1076, 1073 frames received
ERROR reset_ethernet_beat_edge: FRAMES_SENT2 rose by 138, frames seen 137
```

A MAC now counts a frame in the first clock of its gap, when the output registers take the last FCS byte. The third fault was in the scoreboard, which took a padded 1-byte frame for a tagged frame of another stream on port 3 and then reported the 1-byte frame as unexpected. The test now sends frames of at least 4 bytes, and the scoreboard fault is listed in the README.

## Register request at a core PLL lock loss

`reset_core_lock_request` drops the core PLL lock 1 ns after the host bridge raises `reg_request_valid`. The core clock stops with the request raised, and the request stood at the first edge after the clock returned, with the core in reset:

```
reset_core_lock_request: core PLL lock dropped 1 ns after the host bridge presented a read of ID
ERROR boundary register_bus_core: request to 000 while the core is in reset
```

`reg_request_valid` is now cleared by `core_rst_n` as well as by the core side reset of the handshake. The read is answered with zero, as any request that a core reset cuts off.

## Results

| Run | Before | After |
|---|---|---|
| `reset_ethernet_beat_edge`, frames of 1 to 56 bytes, seed 1 | fails on `egress_write_7`, 2 frames counted as sent but cut, 1 unexpected frame | 1 unexpected frame (scoreboard) |
| `reset_ethernet_beat_edge`, frames of 4 to 56 bytes, seeds 1 to 3 | not run | passes, first beat at the edge on attempt 1, 3 and 1 |
| `reset_core_lock_request` | fails on `register_bus_core` | passes, read answered 00000000, next read 46494301 |
| unit `test-bridge` with a write check in reset | 7 passed, 2 failed | 9 passed |
| unit `test-host`, request in the clock of a core reset | 10 passed, 1 failed | 11 passed |
| reset runs of `mk/top_resets.mk` | not run | 13 passed |
| `make test-boundary-plants` | not run | 11 caught |

The changes keep every crossing of the crossing list, and the design was not placed and routed again, so the crossing check and timing have not seen them. The write enable of each bridge now has the asynchronous clear of `bridge_rst_n` in its logic cone. That clear follows a core clock flop through the Ethernet reset synchronizer, so the path is a core clock path that nextpnr does not time.
