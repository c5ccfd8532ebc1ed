# Line coverage of the RTL by the top-level testbench

The release needs the top-level testbench to cover 90% of the RTL's lines.
`make coverage` builds `fic_top_tb` a second time with Verilator
`--coverage-line`, from the same sources and options as the testbench of
`make test-top`, into `build/coverage/sim`. It then runs the four sets of
`make test-top-full` (main, link_faults, ethernet_reset and core_reset, seed 1)
side by side through `tb/top/run_top.sh`, one coverage file each, merges them
with `verilator_coverage --write` and summarizes the merged file with
`scripts/coverage_summary.py`. The target is not part of CI or of `make full`,
so you run it by hand before a release.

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

The run below was made on the work tree of commit b72756f with
`make coverage`. The four sets ran side by side in 7 min 58 s of wall time
(about 8 min for main, the longest), and every test passed.

```
top: core_reset: 1 passed, 0 failed
top: ethernet_reset: 2 passed, 0 failed
top: link_faults: 3 passed, 0 failed
top: main: 18 passed, 0 failed
coverage: 0 runs with failing tests
coverage: verilator_coverage over every point, testbench included: Total coverage (3474/4150) 83.00%
coverage_summary: reading build/coverage/merged.dat
coverage_summary: 2236 points, 27 RTL files
coverage_summary: total 95.7% meets 90%
```

The total is 95.7% (2,290 of 2,394 lines), so the 90% bar is met.

The first attempt merged before any run had finished and stopped on
`Can't read coverage file: build/coverage/data/*.dat`. The recipe waited on
`$(jobs -p)`, which is empty in a subshell. It was stopped, and the recipe now
keeps each run's process id and waits on it. The next run, whose recipe
differed from the one above only in how the report step was called, gave the
same figures line for line.

| Directory | Covered | Coverable | Percent |
|---|---|---|---|
| `rtl/core` | 1,479 | 1,577 | 93.8% |
| `rtl/shell` | 796 | 802 | 99.3% |
| `rtl/macro/fpga` | 15 | 15 | 100.0% |
| Total | 2,290 | 2,394 | 95.7% |

The 83.00% of `verilator_coverage` is a different measure. It counts every
point of every instance, the testbench included, and a branch point that was
never taken counts against it even when its line ran.

### Least-covered files

| File | Covered | Coverable | Percent |
|---|---|---|---|
| `rtl/core/fic_trace.sv` | 75 | 103 | 72.8% |
| `rtl/core/fic_regs.sv` | 86 | 108 | 79.6% |
| `rtl/core/cellbuf_partial_table.sv` | 44 | 50 | 88.0% |
| `rtl/core/cellbuf_frame_engine.sv` | 180 | 203 | 88.7% |
| `rtl/core/cellbuf_free_list.sv` | 70 | 76 | 92.1% |
| `rtl/core/fic_context.sv` | 280 | 290 | 96.6% |
| `rtl/shell/host/fic_host_bridge.sv` | 135 | 137 | 98.5% |
| `rtl/shell/link/fic_link_decode.sv` | 150 | 152 | 98.7% |
| `rtl/shell/sram/fic_sram_sequencer.sv` | 83 | 84 | 98.8% |
| `rtl/core/fic_egress.sv` | 499 | 502 | 99.4% |

The other 17 files with line points are at 100% except
`fic_egress_bridge.sv` (201 of 202).

### Uncovered areas

Most of the 104 missed lines fall in a few features that no test of the full
set drives:

- The trace buffer. No test writes the trace control, index, trigger or post
  registers, or reads the trace registers back, so the clear, trigger, stop,
  lost-record and host-read paths of `fic_trace.sv` and the matching write and
  read cases of `fic_regs.sv` never run (47 lines).
- The quota registers and the quota drop. No test writes a quota, so no frame
  is dropped on quota in `fic_egress.sv` and no dropped chain is returned to
  `cellbuf_free_list.sv`.
- Partial-frame timeout. No partial frame expires, so the retire path of
  `cellbuf_partial_table.sv`, the retire operation of `fic_context.sv` and the
  timeout drop of `cellbuf_frame_engine.sv` never run. This is the R10 case,
  which has no top-level test yet.
- Buffer-full drops. The buffer never fills, so the drop by rule 4 and the
  buffer-full reason in `cellbuf_frame_engine.sv` are missed. The one-cell
  overload run would reach them.
- The demand stall of `fic_context.sv`, because every phase reports zero
  stalls.
- In the shell, the decoder's own link fault after a run of bad slots or of
  training words (`fic_link_decode.sv`), and an SRAM toggle seen out of phase
  (`fic_sram_sequencer.sv`).

Five missed lines are in the `default` arms of four state machines
(`fic_regs.sv`, `fic_host_bridge.sv` twice, `fic_egress_bridge.sv`), which only
an illegal state value can reach. They are left in the figure rather than
waived. Two lines of the free-list drain in `cellbuf_free_list.sv` (203 and
204) are also missed.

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
| The merged file of this run with `--threshold 96` | `total 95.7% is below 96%` |

`make coverage-report COV_THRESHOLD=96` on the same data also stops with an
error from make. The rule for a covered line was first checked on a small
module with one branch that is never taken, where the script and the
annotated source agree.

## Not run

Only seed 1 was run, and only the full sets. Branch, expression and toggle
coverage were not measured. The smoke set on the synthesized netlist and the
four-state run are separate sign-off items and are not part of this figure.
