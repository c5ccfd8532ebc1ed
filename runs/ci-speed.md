# Top-level simulation speed and CI time

CI took 68 minutes from a clean clone at d92da34. The smoke set took 35 of
them and the cycle match 26, and the top-level testbench simulated about
3.2 us per second. `perf record` on the smoke run's binary put nearly all of
the time in Verilator's scheduler, not in the design or in the monitors:

```
22.60%  Vfic_top_tb___024root___eval_triggers_vec__act
16.09%  VL_GTS_III
11.35%  Vfic_top_tb___024root___timing_ready
 9.55%  VlTriggerScheduler::resume
 8.90%  VlTriggerScheduler::moveToResumeQueue
 8.33%  Vfic_top_tb___024root___eval_act
```

The trigger function held 693 trigger expressions, and 677 of them were
`requests_done > ticket`, one per call of `register_read` and
`register_write`. Verilator inlines every task into the test sequence, so
each call site had its own `ticket` variable and its own `wait` expression,
and all 677 were evaluated at every scheduler step of every clock. The
register tasks now wait on one event that the request loop triggers after
each request, so the trigger function holds 16 expressions.

The inlined test sequence is one coroutine in one C++ file of about 12 MB,
which gcc took over 12 minutes to compile at Verilator's -Os. That file runs
a few times per clock at most. `scripts/verilate.sh` verilates first and
then builds through the generated makefile, compiling any file over 4 MB
that holds a coroutine at -O0 (42 s). The -O0 build simulates the smoke run
at 19.1 us/s against 22.6 us/s with the whole build at -Os.

The cycle match now records with the test-top build, which has the recorder
bound in. Its tracers format a line only when a trace file is open. CI runs
the flow stages, the top-level build with the smoke set and the cycle match,
and the unit stages in three lanes side by side.

| | d92da34 | 6336750 |
|---|---|---|
| Smoke run (7 tests) | about 35 min for the set | 113 s, 19.1 us/s |
| Smoke run with the resets | | 190 s, 19.7 us/s |
| Top-level build | about 13 min, twice | 83 s in CI, once |
| Cycle match | 26 min | 98 s |
| CI from a clean clone | 68 min, 30 passed, 0 failed | 7 min 1 s, 31 passed, 0 failed |

The 6336750 CI figure is from `.ci/run` in a clean clone with an empty
HOME, with the full top-level set (8 runs at a time) running on the same
machine. The 31st stage is the hold report self-test.

## Top-level build after the link-phase tests

CI passed at c1917d2 but took 33.7 min after the stop, and 32 min in a clean
clone with an empty HOME (34 passed, 0 failed). The top-level testbench build
took 1,473 s of it, and `lint-top` 828 s in the serial unit lane. Of the
build, Verilator's front end took about 14 min and gcc about 10 min on the
one 40 MB file of the test sequence at -O0. A lint run of release 2.0's
testbench (5432c49) on the same machine took 658 s, so the cost had grown
with the tests, not come with them.

A lint run with every pass's tree dumped stopped for over 13 min after the
post-inline DFG pass, in the gate pass. Lint without it (`-fno-gate`) took
72 s. Without the gate pass the built testbench ran the resets smoke run at
5.6 us/s against 8.1 us/s, so the build keeps it. The gate pass is slow on
the one process into which Verilator inlines every test. The directed test
groups now each run in a process of their own (`run_group` in
`tb/top/fic_top_tb.sv`), and the test sequence compiles as 19 files, the
largest 16 MB (the second trigger's tests). Verilator's `no_inline_task`
was tried first and refused, because the tests use the module's variables.

| | c1917d2 | 4d8909f |
|---|---|---|
| Verilator front end, top-level build | about 14 min | 3.5 min |
| Top-level build | 25 min (CI) | 7.7 min alone, 434 s in CI |
| `lint-top` | 828 s | 56 s alone |
| Resets smoke run, the two builds side by side | 482 s CPU | 619 s CPU |
| CI | 32 min, 34 passed, 0 failed | 1,116 s, 34 passed, 0 failed |

The 4d8909f CI figure is the first stage of `make full` in a clean clone
with an empty HOME, with two simulations beside it for its first 11 minutes.
The unit stages now run in two lanes. The split build simulates about 28
percent slower than the single-process build. The cause was not measured.
The likely one is the twelve `wait` expressions on `group_running` that
start and end the group processes: Verilator evaluates each such expression
at every scheduling step (the same cost as the register tasks' waits in the
first section), and their trigger functions sit in a file compiled at -O0.
Waiting on one event instead, as the register tasks do, was not tried
before the release run.
