# DQ overlap at a tier-2 write followed by a read

At a write slot followed directly by a read slot, the SRAM edge that takes the last write word also loads read word 0 into the SRAM's output register. The FPGA holds the write word until the next CLKOS2 edge, 3.54 ns after that edge. The SRAM can drive DQ from 1.0 ns after it (clock to low-Z, assumed). With 0.3 ns of output skew and 0.1 ns of trace mismatch, both sides could drive DQ for up to 2.94 ns. Before this change, the core sent a spill and then its fill in consecutive clocks at every miss with a dirty victim, so this happened at almost every such miss.

## Cause and fix

The timing candidates were worked on paper first, in "SRAM wrapper timing", section DQ turnaround. An earlier release of DQ must land between the SRAM's 0.5 ns data hold and its 1.0 ns clock to low-Z. That window is 0.5 ns wide against 0.8 ns of uncertainty, so the best phase still misses by 0.15 ns on each side. Holding OE# high over that edge needs 3.5 ns from OE# to data after the FPGA has released DQ. Read word 0 then misses its capture setup by 3.73 ns, or by 0.31 ns with the earlier release and the capture phase moved to its hold limit. No timing candidate closes, so the rule is in the slot order.

The core's tier-2 queue now sends the fill of each entry before its spill, and sends no read in the clock after a write. A spill can use the clock in which a read must wait. The fill and the spill of one entry commute, because a victim is never the context that its own fill brings in. A read then loads its first word at least three SRAM clocks after the last write word, which leaves 16.66 ns. The read then write boundary keeps its 0.14 ns. The tier-2 macro model stops with an error on a read in the clock after a write, and the rule is stated in the core port table of "Interface".

Both SRAM models now report a clock in which both sides drive DQ. The model of the top-level testbench turns its drivers on at the clock to low-Z time and, at that time, checks the FPGA's drivers at the SRAM pins. The unit model flags an edge that takes write data and loads read data.

## Results

| Run | Core as it stood, new SRAM model | Core with the slot rule |
|---|---|---|
| `+tests=r8_set_collision`, seed 1 | failed, 8 clocks with both sides driving DQ (first: `FPGA and SRAM both drive DQ after the edge at 1353332900, read of 32620`) | passed |
| `+tests=r8_set_collision,core_reset`, seed 1 | | 2 passed, 0 failed |
| `make test-sram`, three read windows | | passed, 12,853 reads checked each, 0 clocks with both sides driving |
| `make test-sram`, `+write_then_read` | | overlap caught, 1,241 clocks flagged |
| `make test-context` | 10 passed, 0 failed | 10 passed, 0 failed |
| `make test-top`, smoke set | | 10 passed, 0 failed |
| `make cyclematch` | | 4 passed, 0 failed, 228,569 trace lines in 73,140 cycles match |
| `make lint` | | clean |

The fill goes out a clock earlier than before, so the unit's directed runs finish sooner.

| `make test-context` run | Clocks before | Clocks after | Stall cycles before | Stall cycles after |
|---|---|---|---|---|
| five_in_one_set | 9,126 | 8,738 | 0 | 0 |
| full_sets | 20,754 | 19,702 | 0 | 0 |
| forced_stall | 5,526 | 5,310 | 385 | 378 |

The I/O timing itself is not simulated, and the figures for clock to low-Z, OE# to data and OE# to low-Z are assumed. No place and route was run for this change. The message model of the context tiers still sends the spill of an entry before its fill, and it was not run again.
