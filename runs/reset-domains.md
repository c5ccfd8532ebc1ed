# Each reset alone at the top level

The reset tests of the top-level testbench reset one domain at a time in mid-traffic, by each cause that the specification lists, and make an access in the first clock that the reset allows. Two of them failed on the first run (seed 1, scale 2). In both, a frame that left the wire whole was counted by the core as discarded by the Ethernet reset, and the shell's `FRAMES_SENT` of its port missed it:

```
ERROR reset_ethernet_command: FRAMES_SENT is 111, 112 frames received
ERROR reset_ethernet_command: FRAMES_SENT4 rose by 14, frames seen 15
ERROR conservation: 121 frames received or counted, 120 to 120 opened and closed
```

## Cause

A MAC steps its Gray count of sent frames in the clock that sends the last FCS byte. The count reaches the bridge's core side through two flops, a Gray decode and a compare, about five core clocks later, and only then does the bridge pulse `egress_frame_sent` and `frame_transmitted`. An Ethernet reset clears the core side of the bridge at once, so a reset inside those five clocks loses the count. The bridge then owes the core a pulse for a frame it no longer holds and pays it as `egress_frame_flushed`.

A commanded reset waited until the MACs were idle and at least 8 core clocks had passed since the write. A MAC reports idle in its inter-frame gap, so a MAC that ended a frame late in the wait was reset two core clocks after the idle was seen. A lock loss reset the domain at once, whatever the MACs had just sent. The test `reset_ethernet_frame_end` drops the egress PLL lock 30 ns after port 0 steps its count, and it showed the same loss:

```
reset_ethernet_frame_end: Ethernet reset 0.0 core clocks after the lock loss
ERROR reset_ethernet_frame_end: FRAMES_SENT is 13, 14 frames received
ERROR reset_ethernet_frame_end: FRAMES_SENT0 rose by 13, frames seen 14
```

## Fix

Both changes are in the reset control of the shell, and the Ethernet row of the reset table in the specification now gives the timing.

* A commanded reset is asserted once all eight MACs have been seen idle for 8 core clocks in a row, and still at most 1,024 core clocks after the write.
* A lock loss is brought to the core clock and counted out for 8 core clocks before the reset, which is asserted within 12 core clocks of the loss. The MACs have no clock in that time, so nothing more leaves the wire. If the core PLL has lost lock as well, there is no clock to count with, and the loss resets the domain at once.

The new lock synchronizer is listed in the crossing list as `egress_pll_lock_delay`.

## Results

| Test | Before | After |
|---|---|---|
| `reset_ethernet_command` | fails, one frame sent and counted as discarded | passes, reset 476 core clocks after the command |
| `reset_ethernet_frame_end` | fails, one frame sent and counted as discarded, reset 0 core clocks after the loss | passes, reset 10.6 core clocks after the loss |
| `reset_ethernet_lock` | passes | passes, reset 10.6 core clocks after the loss |

The first row was run on the design before either change, and the second on the design with the first change only. The new design was not placed and routed, so the crossing check has not seen the new synchronizer.
