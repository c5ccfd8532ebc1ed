# Context tier model check

`make model` was run on the development machine (rumur 2025.02.02, 15 verifier threads, verifiers compiled with `-O2 -mcx16`). With the pipeline model on the state read spacing of the RTL (below) it printed `8 passed, 0 failed` in 2 min 54 s of wall time.

## Results

| Run | Contexts x cells | Expected | Result | States | Time (s) |
|---|---|---|---|---|---|
| pipeline | 3 x 2 | no error | no error | 1,086,724 | 26.6 |
| pipeline_plan_size | 2 x 3 | no error | no error | 82,238 | 1.5 |
| message | 3 x 2 | no error | no error | 8,237,566 | 109.0 |
| message_plan_size | 2 x 3 | no error | no error | 397,725 | 4.2 |
| pipeline_no_spacing | 3 x 2 | error | stale context state | 1,496 | 0.0 |
| pipeline_no_interlock | 3 x 2 | error | context in two ways | 1,267 | 0.0 |
| message_filling_miss | 3 x 2 | error | context in two ways | 1,006 | 0.0 |
| message_two_allocators | 3 x 2 | error | context in two ways | 462 | 0.0 |

Every run has one set of two ways, one link, a lookahead of two and one timeout retire. Every cover in both models was reached in the three-context runs (the R6 cover 22,800 times in the pipeline run). The liveness property ("every cell is applied") was proved in the four passing runs.

## State read spacing (R6)

The first pipeline model met the same-context hazard with a bypass: an operation waited in state read while an earlier operation on its context was in the frame update, and then took the write-back value. The context RTL was written without that bypass. It starts state reads at least four clocks apart and holds a state read in a clock that writes its set, so the read finds the write-back in the data macro. The model therefore checked a mechanism that the RTL does not have.

The pipeline model now follows the RTL. It has a state data stage between the state read and the frame update, as the data macro has one clock of read latency, so a state read in clock t is written back in t + 3. A state read reads the ways as they stood at the start of the clock, waits while the spacing count runs, waits in a clock with a write-back or fill data for the set, and takes fill data for its own way as it lands. A state read of the data macro also takes the read port from a tag read in that clock. The rule switch `FORWARD_WRITEBACK` became `STATE_READ_SPACING`, and the broken variant `pipeline_no_forward` became `pipeline_no_spacing`, which clears it.

| Run | Bypass model, states | Time (s) | Spacing model, states | Time (s) |
|---|---|---|---|---|
| pipeline, 3 x 2 | 737,044 | 18.8 | 1,086,724 | 26.6 |
| pipeline_plan_size, 2 x 3 | 41,120 | 1.0 | 82,238 | 1.5 |
| broken R6 variant | 3,325 (no forwarding) | 0.0 | 1,496 (no spacing) | 0.0 |

The three-context run stays well inside the five-minute limit, so the size was not changed. Three contexts of three cells each were not run again with the spacing model. The message model has no bypass (an operation reads the way after the earlier operation's write-back), and it was run again unchanged.

## Retire prefetch

With the retire queue in the RTL, the prefetcher fetches the context of a
pending timeout retire before any lookahead cell, and a pending retire
soft-pins its context. Both models now do the same with their one pending
retire (the RTL queues four), with a cover for a prefetched retire that every
passing run reached. `make model` in `make full` of 4a0301d:

| Run | States | Time (s) | Result |
|---|---|---|---|
| pipeline | 1,257,478 | 32.5 | pass |
| pipeline_plan_size | 93,696 | 1.7 | pass |
| message | 11,818,096 | 150.9 | pass |
| message_plan_size | 558,755 | 5.1 | pass |
| pipeline_no_spacing | 3,828 | 0.0 | fails, as required |
| pipeline_no_interlock | 600 | 0.0 | fails, as required |
| message_filling_miss | 1,002 | 0.0 | fails, as required |
| message_two_allocators | 541 | 0.0 | fails, as required |

## Size cut

The pipeline model was first run with three contexts of three cells each. It found no error, but took 231 s (7,586,884 states), most of it in the liveness proof, which is too close to the five-minute limit. The three-context runs now use two cells per context, and three cells per context are checked at the two-context size instead.

## Broken variants

Each variant is made from the model by one `sed` edit of a rule switch, and `make model` requires it to stop with a counterexample. The verifier is multithreaded, so another run can stop at a different state count with a different trace of about the same length (a second run stopped at 5,580, 679, 357 and 1,619 states). The passing runs gave the same state counts both times. The R6 trace below is from the run with the spacing model, and the others are from the first run.

**State read spacing removed (R6).** In the run above, cell 0 of context 1 misses and waits for its fill, and cell 1 of the same context enters at the next slot and finds the way filling.

```
 17 clock, cell arrives, c: 1 | ... stage[1].snapshot[1].state:FILLING stage[1].valid:true ... stage[1].context:1 stage[1].sequence:1
 19 clock | spacing:3 ways[1].state:VALID ways[1].data:0 ... stage[2].sequence:1 stage[3].context:1 stage[3].sequence:0
 20 clock | stage[2].valid:false stage[3].sequence:1 stage[4].context:1 stage[4].sequence:0
 21 clock | spacing:2 ... stage[4].sequence:1 stage[5].context:1 stage[5].value:1 ... applied[1]:1
Assertion failed: stale context state
```

Each step is one clock. Cell 0 takes the fill data as it lands in step 19. Cell 1 reads the data macro in step 20, while cell 0 is in the state data stage, and gets the tier-2 copy. With the spacing, cell 1 waits until step 23, after cell 0's write-back in step 22. An earlier run of the bypass model gave the same failure without its bypass, with cell 1 one clock behind cell 0.

**Tag read interlock removed (R7).** A cell of a context not in tier 1 enters the empty lookahead queue in the last clock of a slot. The prefetcher reads the tags at once and writes way 0 filling in the next clock, and in that same clock the lookup enters and reads the old tags.

```
  4 clock, cell arrives, c: 0 | prefetch_phase:PF_COMPARE prefetch_snapshot[0].state:INVALID ...
  5 clock | ways[0].tag:0 ways[0].state:FILLING ... stage[1].snapshot[0].state:INVALID
  6 clock | ways[1].tag:0 ways[1].state:FILLING ...
invariant "a context is held by at most one way" failed
```

The fix is that a tag read waits in any clock that writes the tags of its set.

**Filling way counted as a miss.** A prefetch starts a fill of context 0. A retire of context 0 then reads the tags, finds way 0 filling, and allocates way 1 for the same context.

```
  5 allocator writes tags, a: 0 | ways[0].tag:0 ways[0].state:FILLING ... PREFETCH_STARTED
  8 allocator reads tags for a demand miss, a: 0 | allocators[0].snapshot[0].state:FILLING
  9 allocator writes tags, a: 0 | ways[1].tag:0 ways[1].state:FILLING ... ALLOCATED
invariant "a context is held by at most one way" failed
```

**Two allocators (R7).** The demand allocator reads the tags for a retire of context 0, and the prefetch allocator reads them for a cell of the same context before either writes. Both allocate.

```
  5 allocator reads tags for a demand miss, a: 0 | snapshot[0].state:INVALID snapshot[1].state:INVALID
  6 allocator reads tags for a prefetch, a: 1 | snapshot[0].state:INVALID snapshot[1].state:INVALID
  7 allocator writes tags, a: 1 | ways[0].tag:0 ways[0].state:FILLING
  8 allocator writes tags, a: 0 | ways[1].tag:0 ways[1].state:FILLING
invariant "a context is held by at most one way" failed
```

Both fixes are in the plan. Each counterexample is kept as a directed case in `tests/cases/context_*.txt`. The R6 counterexample of the spacing model has the same operation slots as `context_r6_back_to_back`, so that case was kept.

## Check of the check

The run script was given three bad inputs by hand and failed each: a harmless edit run as a broken variant (`FAIL ok_as_broken (verifier exit 0)`), an edit that matched no line (`FAIL noop_edit (edit ... changed nothing)`), and a missing model file. The tally counted a missing result as failed and printed `0 passed, 4 failed` with exit status 1.

## Not checked

No real error was found in the planned protocol at these sizes. The models do not cover a second link, more than two ways, lookahead depths above two, the frame rules beyond a counter per context, resets or tier-2 initialization. The directed cases were not run with the first models, because the context RTL and the top-level testbench did not exist then. With the spacing model they run in the main set of `make test-top-full`, where all five passed (`24 passed, 0 failed` for the whole set).
