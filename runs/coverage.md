# Line coverage of the RTL by the top-level testbench

The release needs the top-level testbench to cover 90% of the RTL's lines.
`make coverage` builds `fic_top_tb` a second time with Verilator
`--coverage-line`, from the same sources and options as the testbench of
`make test-top`, into `build/coverage/sim`. It then runs every run of
`make test-top-full` (seed 1), four at a time through `tb/top/run_top.sh`,
one coverage file each, merges them with `verilator_coverage --write` and
summarizes the merged file with `scripts/coverage_summary.py`. `make full`
runs it. A run that ends on a failing test, a listed miss included, writes
its coverage file before it stops, so its lines count.

| Target | What it does |
|---|---|
| `make coverage` | Builds the coverage testbench, runs the full sets, merges and summarizes |
| `make coverage-report` | Merges the data files of the last runs again and summarizes them |

You can set the bar with `COV_THRESHOLD` (default 90). The summary goes to
`build/coverage/summary.txt`, the uncovered lines of each file to
`build/coverage/uncovered.txt`, and the annotated sources to
`build/coverage/annotated`. The target fails when any test fails, when a run
writes no coverage file, or when the total is below the bar. A failing test
does not stop the merge, so you still get the figure.

## How a line is counted

Only files under `rtl/core`, `rtl/shell` and `rtl/macro/fpga` are counted. The
testbench, the reference model and the primitive models in `tb/primitives`
are compiled with coverage but left out of the figures. Every line and branch
point that Verilator places spans one or more source lines. A line is
coverable when a point spans it, and covered when at least one point spanning
it was reached in any instance. Counts of the same point in different
instances (the two links, the two MACs) are added.

Verilator places line points only in procedural blocks, so continuous
assignments and instance connections are never counted. The following
compiled files hold nothing else and do not appear in the table:
`fic_core.sv`, `fic_cellbuf.sv`, `fic_pkg.sv`, `fic_top.sv`,
`fic_core_pll.sv`, `fic_egress_pll.sv`, `fic_egress_port.sv`,
`fic_rgmii_transmit.sv`, `fic_link_phy.sv`, `fic_link_pkg.sv`,
`fic_link_receiver.sv`, `fic_sram_io.sv` and `fic_sram_wrapper.sv`.

The summary script fails on a line of the coverage file that it cannot parse,
on a point of unknown type, on a missing header, on a file with no RTL points
and on a total below the bar.

## Result

The run below is the one of `make full` on commit 4a0301d in a clean clone. The run of
`make full` on 4eea6dc, with the same RTL, missed the same lines.
All 25 runs finished, every test passed except `full_set_pins`, the listed
miss, whose run still wrote its file.

```
coverage: 0 runs with failing tests
coverage: verilator_coverage over every point, testbench included: Total coverage (6561/8690) 75.00%
coverage_summary: reading build/coverage/merged.dat
coverage_summary: 4222 points, 27 RTL files
rtl/core/                                        1619       1631    99.3%
rtl/shell/                                        897        902    99.4%
rtl/macro/fpga/                                    15         15   100.0%
total                                            2531       2548    99.3%
coverage_summary: total 99.3% meets 90%
```

The total is 99.3% (2,531 of 2,548 lines), so the 90% bar is met. The
earlier figure, 95.7% (2,290 of 2,394) at b72756f, came from the four sets
of that time, before the trace, quota, buffer-full, R5, R10, link fault and
reset tests were added.

The 75.00% of `verilator_coverage` is a different measure. It counts every
point of every instance, the testbench included, and a branch point that was
never taken counts against it even when its line ran.

### Least-covered files

| File | Covered | Coverable | Percent |
|---|---|---|---|
| `rtl/core/cellbuf_frame_engine.sv` | 198 | 203 | 97.5% |
| `rtl/core/fic_regs.sv` | 106 | 108 | 98.1% |
| `rtl/core/fic_context.sv` | 285 | 290 | 98.3% |
| `rtl/shell/sram/fic_sram_sequencer.sv` | 83 | 84 | 98.8% |
| `rtl/shell/host/fic_host_bridge.sv` | 167 | 169 | 98.8% |
| `rtl/shell/link/fic_link_decode.sv` | 182 | 183 | 99.5% |
| `rtl/shell/egress/fic_egress_bridge.sv` | 202 | 203 | 99.5% |

Every other file with line points is at 100%.

### Uncovered lines by cause

| Cause | Lines | Where |
|---|---|---|
| Full-set stall, never reached from the pins (listed miss `full_set_pins`) | 5 | `fic_context.sv` 542-544, 546, 549: the reread of a stalled operation and the stall flag |
| `default` arms of state machines, reached only by an illegal state value | 5 | `fic_regs.sv` 131-132, `fic_host_bridge.sv` 366 and 495, `fic_egress_bridge.sv` 452 |
| Return arms of `drop_counter`, a function called from combinational logic | 5 | `cellbuf_frame_engine.sv` 109-113 |
| Saturation of the bad-slot run at the fault count | 1 | `fic_link_decode.sv` 320 |
| An SRAM phase toggle seen out of phase | 1 | `fic_sram_sequencer.sv` 78 |

The drop counters that `drop_counter` selects change as the tests expect for
sequence, orphan, oversize, buffer-full and timeout drops, so these lines
run, but none of their points counts. Why Verilator places points there that
never count was not looked into. The bad-slot run reaches the fault count
and takes the link out of service, so a further unknown word at that count
does not come. The SRAM phase never slips in simulation, because the
testbench SRAM model and the clocks keep their phase, so
`SRAM_PHASE_ERRORS` stays 0. The default arms are left in the figure rather
than waived.

The uncovered lines of each file are listed in `build/coverage/uncovered.txt`
after a run.

## Checks of the summary script

The script was run on bad inputs and failed on each with a non-zero exit:

| Input | Message |
|---|---|
| Empty file | `empty.dat: no coverage header line` |
| Merged file with line 5 replaced by `C broken` | `broken.dat:5: unparsed line: 'C broken'` |
| File with the header removed | `nohead.dat: no coverage header line` |
| Points moved out of the RTL directories | `no line coverage points in rtl/core, rtl/shell or rtl/macro/fpga` |
| A point of type `weird` | `badtype.dat:2: unknown point type 'weird'` |
| Missing file | `missing.dat: no such file` |
| The merged file of the b72756f run with `--threshold 96` | `total 95.7% is below 96%` |

`make coverage-report COV_THRESHOLD=96` on the same data also stops with an
error from make. The rule for a covered line was first checked on a small
module with one branch that is never taken, where the script and the
annotated source agree.

## Not run

Only seed 1 was run, and only the runs of `make test-top-full`. The bad
inputs above were run on the b72756f data and not again. Branch, expression and toggle
coverage were not measured. The smoke set on the synthesized netlist and the
four-state run are separate sign-off items and are not part of this figure.
