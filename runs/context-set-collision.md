# Set collision failure at the top level

The top-level test `r8_set_collision` failed in the main run of the full set (seed 1, scale 4). One frame of source 6353 priority 2 was lost, and one cell was counted as an orphan:

```
ERROR port 1: unexpected frame of 72 bytes, first bytes 58d10001678ee0ea, its stream expects source 6353 priority 2 serial 0 length 141
ERROR counter COUNT_DROP_ORPHAN is 1, expected 0
```

The context unit is not the cause. The tier-2 read that refilled the context returned zeros, because the SRAM model of the top-level testbench puts read data on the FPGA pins earlier than the wrapper captures it.

## Cause

Source 6353 priority 2 is context `c68a` in tier-1 set 233. The run was repeated with a debug bind on `fic_context` that printed the allocations, tag writes, spills, fills, state reads and frame updates of that set, and that kept a copy of every tier-2 write to check each read response against. The first wrong state is the response to the refill:

```
CT 127785 t2 write c68a [exp=2 sy=1 op=1 dis=0 cells=2 bytes=112 head=1757]
CT 127826 decide   demand ctx c68a hit=0 alloc=1 stall=0 way=0 ...
CT 127829 sram at read ctx c68a [exp=2 sy=1 op=1 dis=0 cells=2 bytes=112 head=1757]
CT 127833 T2 MISMATCH ctx c68a got [exp=0 sy=0 op=0 ...] want [exp=2 sy=1 op=1 ...]
CT 127836 op ctx c68a retire=0 seq=2 f=0 l=1 state [exp=0 sy=0 op=0 ...]
```

The spill at core clock 127785 carried the right state (two cells of an open frame), and the SRAM model still held it when the refill read was issued at 127829, in the clock after the spill of `c88d`. The SRAM model drove the three words on DQ at the right edges (`000000000`, `75b138000`, `02c20e1b7`), but the capture registers on CLKOS2 saw `0b8000000`, the last word of the `c88d` spill, and then zeros. The last cell of the frame therefore found an idle context and was dropped as an orphan, and the first two cells were lost with the frame.

The slot timeline in "SRAM wrapper timing" sends address word 0 at 20.0 ns and captures read word 0 on CLKOS2 at 40.2 ns. The I/O timing budget of that document places the read data at the FPGA pins from 38.9 ns to 41.2 ns, because the forwarded SRAM clock leaves the FPGA 2.0 ns to 3.8 ns after its edge. In the top-level simulation the I/O cell models have no delay, and the SRAM model (`fic_sram_model`) adds only 0.5 ns of flight each way, 3.0 ns clock to data and 1.3 ns hold. Its read data is at the pins from 34.0 ns to 39.0 ns, so the window closes 1.2 ns before the capture edge. Every tier-2 read at the top level returns whatever is on DQ at 40.2 ns. That is zero unless a write word is still driven.

No test before `r8_set_collision` spills a context, and every earlier fill reads a context that was never written, so zero was the right answer. In the main run at scale 4, `r8_set_collision` refills a spilled context once, and that refill fails. Run alone with seeds 1 to 3, the test refilled no spilled context and passed.

## Fix

The context unit needs no change. The forwarded clock in the top-level simulation must carry the FPGA clock-to-pin delay that the budget assumes, either in `fic_sram_model` or in the I/O cell models. Both belong to other units, so they were not changed here.

To check the cause, the clock flight of the SRAM model was raised by 2.0 ns, the budget's minimum, at time zero from the debug bind, with no file changed. The runs below then passed. At 3.8 ns, the budget's maximum, the model itself fails. Its output process waits 7.8 ns after an edge and misses the next edge 6.67 ns later, so the model must schedule its output per edge before the maximum can be simulated.

The directed case `context_spill_refill.txt` in the cases folder puts five contexts of one set in tier 1 with open frames and then refills each of them, every refill in the clock after a spill. You run it in the unit with `make test-context` and at the top level with the full set. A mutant of the tier-2 model whose reads return zero was added to `make mutants-context`, and the case must fail on it.

## Results

| Run | Tier-2 path | Before | With 2.0 ns clock-to-pin |
|---|---|---|---|
| Main run up to `r8_set_collision`, seed 1, scale 4 | wrapper and SRAM model | 8 passed, 1 failed (`r8_set_collision`), 1 of 1 refills wrong | 9 passed, 0 failed, 1 of 1 refills right |
| `context_spill_refill.txt`, top level | wrapper and SRAM model | failed, 5 of 5 refills read zero, `DROP_ORPHAN` 5 | passed, 5 of 5 refills right |
| `context_spill_refill.txt`, top level, 3.8 ns | wrapper and SRAM model | | failed, word 1 of each refill wrong (model limit above) |
| The five context case files, top level | wrapper and SRAM model | 4 passed, 1 failed (`context_spill_refill.txt`) | 5 passed, 0 failed |
| `make test-context` | behavioral macro | 10 passed, 0 failed | |
| `make mutants-context` | behavioral macro | 12 passed, 0 failed | |

With the tier-2 mutant, the four earlier directed cases pass and the new case fails (`fill of context 00000204 returned count 0, expected 1`), as do the three random runs. `make lint-context` is clean, and `make ooc-context` met 66.7 MHz after routing (78.77 MHz, 68.22 MHz after placement, seed 1).

## Not checked

`make test-top-full` was run as committed with the new case in place and ended with `20 passed, 1 failed`. The failure is `context_spill_refill.txt`. The script counts `r8_set_collision`, `host_reset` and `r3_ethernet_reset` apart as known failures, and the last two were not traced here.

The full set was not run with the added delay, and the budget's maximum of 3.8 ns could not be simulated with the SRAM model as it is. The unit smoke test uses the behavioral tier-2 model, so it cannot catch a fault of the wrapper or its I/O timing. The top-level run of the new case is what catches it.

The Murphi models treat tier 2 as an ideal array with a fixed latency. They already refill a spilled context (three contexts in a set of two ways) and found the protocol correct. A wrong read from the SRAM path lies below their level, and it is a timing window rather than a protocol rule, so no change to the models would cover it.
