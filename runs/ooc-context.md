# Context unit out-of-context timing

`make ooc-context` synthesizes `fic_context` alone with the block RAM implementation of `fic_ram_1r1w` (`synth_ecp5 -nowidelut`) and places and routes it with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 66.7 --seed 1`. The target checks the routed figure, which is the last one in the log. The unit met 66.7 MHz on the first run, so no change to the logic followed from it. The second run is of the same logic after its pipeline registers were renamed.

## Results

| Figure | Target | First run | Second run |
|---|---|---|---|
| Clock after placement | 66.7 MHz | 71.33 MHz | 65.99 MHz |
| Clock after routing | 66.7 MHz | 75.77 MHz (13.20 ns) | 78.61 MHz |
| LUT4 | 11,500 for both context units in the plan | 4,969 | 4,969 |
| Flip-flops | | 3,307 | 3,307 |
| PDPW16KD | 15 (12 data, 3 tags) | 15 | 15 |
| Carry cells (CCU2C) | | 8 | 8 |

The placement estimate of the second run was below the target and the routed result above it, so the margin is about 1 ns and depends on placement.

From the routed log of the first run:

```
Info:     Total LUT4s:      4969/83640     5%
Info:      Total DFFs:      3307/83640     3%
Info: Max frequency for clock 'clk': 75.77 MHz (PASS at 66.70 MHz)
```

## Critical path

The hash, tag compare and victim choice no longer form one loop, because the allocation is spread over three clocks: the tag and data read, then the tag compare and the pin vectors (registered), then the victim choice and the tag write. The worst routed path is now the operation entry in the first clock of a slot. It starts at a lookahead queue count, decides whether the cell bypasses the empty queue, selects the header, hashes the context to its set, checks the set against the allocations in flight, and ends at the read address of the tier-1 data macro (`u_data_ram ... ADB10`, setup 0.17 ns at 13.20 ns). If this path fails in the whole design, the bypass of an empty queue can be dropped at the cost of one clock of latency, but the models check the protocol with that bypass in place.

## Smoke test and mutants

`make test-context` printed `9 passed, 0 failed` with seed 1, and the testbench printed the same with seeds 2, 3 and 4. The test covers initialization (ready 65,538 clocks after reset, 65,536 zero writes in context order), the four directed cases from the model check, random traffic over 40 contexts with retires, five contexts in one set, 24 contexts in two sets with retires, and forced stalls.

| Run | Cells | Tier-2 accesses per operation | Stall cycles |
|---|---|---|---|
| spread, 40 contexts | 3,000 | 0.01 | 0 |
| five contexts in one set | 2,000 | 0.37 | 0 |
| 24 contexts in two sets | 4,000 | 1.12 | 0 |
| forced stalls | 1,000 | 1.09 | 385 |

`make mutants-context` printed `11 passed, 0 failed`. Seven RTL mutants were each caught (interlock removed, filling way counted as a miss, fill wait removed, operation spacing removed, hard-pinned victim allowed, spill dropped, stall count dropped), and so were four bad inputs (wrong expected count, short case line, missing case file, no case files). In an earlier mutant run, three mutants were "caught" only because the traffic generator sent one cell too many with another seed. The generator was fixed, and the rerun caught them by their own checks.

## Not checked

Only seed 1 was placed and routed, and only the unit alone. Other seeds were not tried. The stall on four hard-pinned ways was never reached in ordinary traffic. It was reached only by forcing the pin vector in the testbench. The top-level smoke set was run once with this unit in place. The testbench does not build from the make target as it stands, because the SRAM I/O cell models are not among the primitive models, so the run added the SRAM unit's own models to the source list. It printed `4 passed, 4 failed`. The init time, short frames, back-to-back (R6) and set collision (R8) tests passed. The CRC error, sequence gap and `top_rules.txt` tests failed on the accepted cell count (127 against 146, 87 against 94, 18 against 27), and the host reset test got no reply to a register read. The cause of these failures was not traced. The cycle match of the unit's macro ports has not been run.
