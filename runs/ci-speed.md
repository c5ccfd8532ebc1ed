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
