# Context tier model check

`make model` was run on the development machine (rumur 2025.02.02, 15 verifier threads). It printed `8 passed, 0 failed` in 3 min 30 s of wall time.

## Results

| Run | Contexts x cells | Expected | Result | States | Time (s) |
|---|---|---|---|---|---|
| pipeline | 3 x 2 | no error | no error | 737,044 | 18.8 |
| pipeline_plan_size | 2 x 3 | no error | no error | 41,120 | 1.0 |
| message | 3 x 2 | no error | no error | 8,237,566 | 129.6 |
| message_plan_size | 2 x 3 | no error | no error | 397,725 | 4.1 |
| pipeline_no_forward | 3 x 2 | error | stale context state | 3,325 | 0.0 |
| pipeline_no_interlock | 3 x 2 | error | context in two ways | 1,274 | 0.0 |
| message_filling_miss | 3 x 2 | error | context in two ways | 978 | 0.0 |
| message_two_allocators | 3 x 2 | error | context in two ways | 2,105 | 0.0 |

Every run has one set of two ways, one link, a lookahead of two and one timeout retire. Every cover in both models was reached in the three-context runs. The liveness property ("every cell is applied") was proved in the four passing runs.

## Size cut

The pipeline model was first run with three contexts of three cells each. It found no error, but took 231 s (7,586,884 states), most of it in the liveness proof, which is too close to the five-minute limit. The three-context runs now use two cells per context, and three cells per context are checked at the two-context size instead.

## Broken variants

Each variant is made from the model by one `sed` edit of a rule switch, and `make model` requires it to stop with a counterexample. The verifier is multithreaded, so another run can stop at a different state count with a different trace of about the same length (a second run stopped at 5,580, 679, 357 and 1,619 states). The passing runs gave the same state counts both times. The traces below are from the first run.

**Write-back forwarding removed (R6).** Cell 0 of context 0 enters at clock 0 and misses, and cell 1 follows one clock later.

```
  2 clock, cell arrives, c: 0 | ways[0].state:FILLING ... queue[0].context:0
  5 clock | ... stage[1].context:0 stage[1].sequence:1 (tag read finds way 0 filling)
  7 clock | ways[0].state:VALID ways[0].data:0 ... stage[3].sequence:0
  8 clock | stage[4].value:1 ... applied[0]:1
Assertion failed: stale context state
```

Cell 1 reads the tier-1 data in the clock after the fill arrives, while cell 0 is still in the frame update stage, and gets the tier-2 copy. The fix is the wait and forward of the earlier operation's write-back.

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

Both fixes are in the plan. Each counterexample is kept as a directed case in `tests/cases/context_*.txt`.

## Check of the check

The run script was given three bad inputs by hand and failed each: a harmless edit run as a broken variant (`FAIL ok_as_broken (verifier exit 0)`), an edit that matched no line (`FAIL noop_edit (edit ... changed nothing)`), and a missing model file. The tally counted a missing result as failed and printed `0 passed, 4 failed` with exit status 1.

## Not checked

No real error was found in the planned protocol at these sizes. The models do not cover a second link, more than two ways, lookahead depths above two, the frame rules beyond a counter per context, resets or tier-2 initialization. The directed cases have not been run, because the context RTL and the top-level testbench do not exist yet.
