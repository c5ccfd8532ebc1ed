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

## Tier-2 order

The context RTL queues one tier-2 entry per allocation, a fill with the spill of a dirty victim, and sends the fill first. No read goes to tier 2 in the clock after a write, so after a write the head's spill goes, or the port idles for a clock. The message model still queued the spill ahead of the fill as two requests and had no such rule, so it checked an order that the RTL does not use.

The message model now has the RTL's entries. The head sends its fill first, its spill in any step in which the fill cannot go (after a write, or with both response slots full), and leaves the queue when both are sent. A flag marks a write as the last request, a fill asserts that the flag is clear, and an idle step clears it only while the head has no spill to send. Two rule switches give the new broken variants. `message_read_after_write` lets a fill ignore the flag, and `message_fill_passes_spill` lets a later entry's fill go while an earlier entry still holds its spill. The tier-2 queue holds four entries, as in the RTL (it held four requests before).

The first runs of the new model took longer than five minutes, because the entries and the flag more than doubled the states. The contexts therefore became a scalarset. `make model` was then run twice with three verifier threads on the shared machine (load average about 15). Both runs printed `10 passed, 0 failed`, in 2 min 36 s and 2 min 26 s of wall time. The table gives the second run, made after a comment was added to the model. The passing runs gave the same state counts both times, and the two new variants stopped at 20,571 and 95,415 states in the first run.

| Message model, 3 x 2 | States | Time (s) | Result |
|---|---|---|---|
| Spill first, no rule (before) | 11,818,096 | 183 | pass |
| Fill first, rule, queue of 2 entries | 25,857,652 | 461 | pass, over the limit |
| Fill first, rule, queue of 4 entries | 26,706,406 | 509 | pass, over the limit |
| Same, idle step only when a fill waits | 18,386,836 | 330 | pass, over the limit |
| Fill first, rule, 4 entries, contexts a scalarset | 4,452,433 | 76.7 | pass |

The first four were run by hand outside `make model`. The idle step that waits for a fill was not kept, because the scalarset brought the exact image of the RTL's queue inside the limit.

| Run | Contexts x cells | Expected | Result | States | Time (s) |
|---|---|---|---|---|---|
| pipeline | 3 x 2 | no error | no error | 1,257,478 | 28.8 |
| pipeline_plan_size | 2 x 3 | no error | no error | 93,696 | 1.7 |
| message | 3 x 2 | no error | no error | 4,452,433 | 76.7 |
| message_plan_size | 2 x 3 | no error | no error | 279,378 | 3.0 |
| pipeline_no_spacing | 3 x 2 | error | stale context state | 4,154 | 0.0 |
| pipeline_no_interlock | 3 x 2 | error | context in two ways | 3,708 | 0.0 |
| message_filling_miss | 3 x 2 | error | context in two ways | 157 | 0.0 |
| message_two_allocators | 3 x 2 | error | context in two ways | 133 | 0.0 |
| message_read_after_write | 3 x 2 | error | tier-2 read in the step after a write | 31,221 | 0.2 |
| message_fill_passes_spill | 3 x 2 | error | stale context state | 211,132 | 1.3 |

Every cover of the message model was reached in the three-context run, among them the two new ones: a spill sent ahead of its own fill (206,223 times) and a fill waiting for the idle step after a write (388,798 times). The two-context message run leaves out the first, because no way is evicted at that size. The liveness property was proved in the four passing runs.

The two traces below are from the first run.

**Read after a write.** Entry 0 (fill of context 2, spill of context 1) sends its fill, then its spill, and the queue is empty with the write flag set. A prefetch of context 1 then queues an entry, and its fill goes at once.

```
 36 tier-2 reads for a fill | queue[0].fill_context:context_t_2 ... queue[0].spill_context:context_t_1 queue[0].spill_value:2
 38 tier-2 writes a spill | tier2[context_t_1]:2 queue_count:0 after_write:true
 45 allocator writes tags, a: 0 | ways[1].tag:context_t_1 ways[1].state:FILLING ... queue[0].fill_context:context_t_1
 46 tier-2 reads for a fill |
Assertion failed: tier-2 read in the step after a write
```

In the RTL this fill cannot follow the spill directly either. An entry pushed in the clock of the spill finds the write on the port and waits a clock, and one pushed later finds an idle clock ahead of it.

**Fill passes an earlier spill.** A prefetch of context 1 evicts context 0 (count 1) and queues its spill in entry 1. The next cell of context 0 misses, and entry 2 refetches it. Entry 2's fill goes before entry 1's spill and reads count 0.

```
 44 allocator writes tags, a: 0 | ... queue[1].fill_context:context_t_1 queue[1].spill:true queue[1].spill_context:context_t_0 queue[1].spill_value:1
 48 allocator writes tags, a: 0 | ways[0].tag:context_t_0 ... queue[2].fill_context:context_t_0 queue[2].spill_context:context_t_2
 51 tier-2 reads for a fill | queue[2].fill_sent:true responses[1].context:context_t_0 responses[1].way:0 responses[1].value:0
Assertion failed: stale context state
```

The trace summary now leaves out fields that rumur prints again unchanged, as it does for every scalarset field in each step, and a field is shown again after it was undefined.

Not checked: the pipeline model keeps its spill-first queue without the rule, because its queue never holds more than a spill and a fill. The old spill-first order was not run again as a variant of the new model. The message model still has two response slots where the RTL has four landing entries.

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
