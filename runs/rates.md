# Full-length rate runs

Commit 4a0301d, seed 1, Verilator 5.046, from `make full` in a clean clone.
An earlier `make full` of 4eea6dc, with the same RTL, gave every figure below
the same.
You repeat every run with `make rates`, which `make full` also runs as
`rates-full`. It runs the five rate tests of the top-level testbench side by
side (five at a time in `make full`, three by default), prints a table of
their figures, and records `rate_resets` for the cycle match beside them. Each test drives the real `fic_top` through its pins, checks every
frame and counter against the reference model, and measures over a window of
20 ms after a warm-up. The core counters are read
over the host bridge at both ends of the window, and each rate is the change
of a counter divided by the time between its two reads. Link and port figures
come from the emulator and the RGMII receivers at the same two instants.

Every run passed, and every target was met, with the five invariant checks
and the domain boundary checks on in every run. The rate runs took 19 to 25
minutes each and the cycle match 20 minutes, side by side with the rest of
`make full`. An earlier set of these runs (a42723d, on the RTL of 833a236)
had no invariant checks. Its intake, link, SRAM and drop figures differ from
these in the last digit at most, and its per-port wire shares by up to 4.4
points.

```
Run        Result Wall time    Simulated
full       PASS   1149.557 s   22.55 ms
egress     PASS   1117.416 s   22.60 ms
one_link   PASS   1127.201 s   22.48 ms
all_miss   PASS   1506.688 s   29.57 ms
one_cell   PASS   1485.686 s   29.18 ms
```

## Runs

| Run | Test | Traffic | Warm-up before the window |
|---|---|---|---|
| full | `rate_full` | both links at full credit, frames of 2 to 6 cells from 64 sources on all eight ports | 1 ms |
| egress | `rate_egress` | as full, frames of 10 to 28 cells | 1 ms |
| one_link | `rate_one_link` | link A alone, frames of 2 to 6 cells | 1 ms |
| all_miss | `rate_all_miss` | both links, two-cell frames ordered so that every lookup misses, over all 65,536 contexts | 7.03 ms of port map writes for the 8,192 sources, then 1 ms |
| one_cell | `rate_one_cell` | both links, one-cell frames of 4 to 56 bytes, ports taken in turn | until the first buffer-full drop (6.33 ms), then 0.5 ms |
| cycle match | `rate_resets` | see Cycle match below | |

In all_miss, each batch sends the first cells of eight contexts in each of 32
tier-1 sets and then their last cells, so seven other contexts of a set come
between the two cells of a context and both cells miss in the four ways. Link
A takes the even sets and link B the odd ones.

## Figures

| Run | Figure | Value | Target | Verdict |
|---|---|---|---|---|
| full | core intake | 12.5000 M cells/s | 12.5 M cells/s within 0.1 percent | met |
| full | link A, link B | 6.250, 6.250 M cells/s | 6.25 M cells/s within 2 percent | met |
| full | link words in which credits held a ready cell | 40.9, 40.8 percent | | shown |
| egress | core intake | 12.5000 M cells/s | 12.5 M cells/s within 0.1 percent | met |
| egress | link A, link B | 6.250, 6.250 M cells/s | 6.25 M cells/s within 2 percent | met |
| one_link | core intake | 10.6194 M cells/s | link offer of 10.619 M cells/s within 0.2 percent | met |
| one_link | link A words in which credits held a ready cell | 0 | 0 | met |
| all_miss | core intake | 12.5000 M cells/s | 12.5 M cells/s within 0.1 percent | met |
| all_miss | SRAM accesses (3 per tier-2 access) | 74.73 M/s | 75 M/s budget, at most 105 M/s | met |
| all_miss | SRAM accesses per cell | 5.978 | at most 6 | met |
| all_miss | fills per cell | 1.000 | 1 | met |
| all_miss | spills, prefetch hits per cell | 0.993, 1.000 | | shown |
| all_miss | stall cycles | 0 | | shown |
| all_miss | contexts visited | 65,536 | 65,536 | met |
| all_miss | link A, link B | 6.250, 6.250 M cells/s | 6.25 M cells/s within 2 percent | met |
| one_cell | core intake, cells taken and dropped | 12.5000 M cells/s | 12.5 M cells/s within 0.1 percent | met |
| one_cell | frames dropped as buffer full | 4.76 percent (11,913 of 250,182) | about 5 percent, 4 to 6 | met |
| one_cell | frames dropped for any other reason | 0 | 0 | met |
| one_cell | link A, link B | 6.250, 6.250 M cells/s | 6.25 M cells/s within 2 percent | met |
| every run | fragments and TX_ER, each port | 0 | 0 | met |

Stall cycles were 0 in every run. Outside all_miss, each run made 128 tier-2
accesses or fewer, all of them first fills of new contexts.

Over the whole of all_miss, 264,192 cells took 264,192 fills and 262,145
spills. The 2,047 fills without a spill found an invalid way, because the sets
are visited 32 at a time and the last blocks of sets are first reached inside
the window. In steady state a cell costs exactly one fill and one spill, six
SRAM accesses, which is 75 M/s at full intake.

### Egress wire

Busy is the share of byte times with TX_EN, and with gaps adds the 12-byte
minimum gap after each frame, so 100 percent means frames back to back.

| Port | full | egress | one_link | all_miss | one_cell |
|---|---|---|---|---|---|
| 0 | 66.0 / 69.8 | 69.1 / 69.9 | 55.6 / 58.8 | 60.3 / 67.8 | 85.7 / 100.0 |
| 1 | 64.4 / 68.1 | 70.0 / 70.8 | 55.3 / 58.4 | 60.3 / 67.8 | 85.7 / 100.0 |
| 2 | 65.6 / 69.3 | 71.5 / 72.3 | 55.1 / 58.3 | 60.2 / 67.7 | 85.7 / 100.0 |
| 3 | 65.0 / 68.7 | 66.6 / 67.4 | 55.8 / 59.0 | 60.4 / 67.9 | 85.7 / 100.0 |
| 4 | 65.0 / 68.8 | 71.2 / 72.0 | 53.9 / 56.9 | 60.2 / 67.7 | 85.7 / 100.0 |
| 5 | 64.2 / 67.9 | 67.2 / 67.9 | 55.2 / 58.4 | 60.2 / 67.7 | 85.7 / 100.0 |
| 6 | 64.9 / 68.7 | 68.2 / 69.0 | 55.5 / 58.7 | 60.2 / 67.7 | 85.7 / 100.0 |
| 7 | 66.2 / 70.0 | 67.5 / 68.2 | 56.4 / 59.7 | 60.4 / 67.8 | 85.7 / 100.0 |
| Frames per port in the window | 7,674 to 7,932 | 1,587 to 1,726 | 6,445 to 6,844 | 15,616 to 15,619 | 29,783 to 29,784 |

No port showed TX_ER, a gap inside a frame or a gap under 12 bytes. In
one_cell every port sent frames back to back at the minimum gap for the whole
window.

### One link and the 10.7 M cells/s figure

The specification gives a link's offer as 10.7 M cells/s, which is 150 M
words/s over a 14-word slot. The link format also requires an idle word after
at most eight cells, so a link at full offer carries 8 cells in 113 words,
which is 150 M x 8 / 113 = 10.619 M cells/s. The emulator sends exactly that,
and the core took every cell of it with no credit ever holding the link back.
The target was taken as the link's offer, and the 0.8 percent between the two
figures is the idle word. The specification's figure leaves it out.

### One-cell drops

Eight ports at 125 M byte times/s and 84 byte times per one-cell frame carry
11.905 M frames/s, so at an intake of 12.5 M cells/s 4.76 percent of frames
must be dropped once the buffer is full. The run dropped 4.76 percent in the
window, all as buffer full, and the reference model's conservation check
found every frame either received or counted. The first drop came 6.33 ms
after traffic started, because frames also wait in the eight egress bridges
beyond the 2,048 slots of the cell buffer.

## Cycle match

`make rates` ends with `make cyclematch` over `rate_resets`, with phases of
4 ms. Link A misses on every cell throughout. Link B sends frames of one to
six cells, and it too misses on every cell in the phase before the core
reset, so tier-2 reads are in flight when the reset is asserted. The run has
a host reset of link A, a 10 us clock loss on link B and a core reset by
`SHELL_CONTROL[0]`, with traffic before and after each. The prototype trace
at every macro port and the tier-2 port is compared with the core alone,
replayed on the recorded core inputs.

The traces matched on every cycle. In the earlier run of this record
(a42723d) the core reset was asserted one clock after a tier-2 read that the
wrapper then never answered, so that run covered a read lost to the reset;
the timing of the reset against the reads was not rechecked in this one.

```
cyclematch_compare: PASS, 8309044 lines in 1004048 cycles match
cyclematch_compare: PASS, 1004048 lines in 1004048 cycles match
4 passed, 0 failed
rates: cycle match wall time 1221.961 s
```

| Figure | Value |
|---|---|
| Core clocks recorded | 1,004,049 (20.08 ms) |
| Macro-port and tier-2 trace lines, equal | 8,309,044 |
| Replayed input lines equal to the record | 1,004,048 |
| Record and trace size | 161 MB and 554 MB |
| Wall time (replay build, record, replay, compare) | 1,222 s |
| `rate_resets` against the reference model | passed, by conservation after the resets |

The replay needed two changes to carry a core reset. Both were found on a
shorter record of `rate_resets`, with phases of 1 ms and a tier-2 read in
flight at the reset:

| Check on the shorter record | Before | After |
|---|---|---|
| Macro-port traces | differ at cycle 230,721, and the replay stops on the core's assertion | equal on cycles 2 to 404,645 |
| Replayed inputs against the record | differ at cycle 74,184 | equal |

```
cyclematch_compare: FAIL, first difference at cycle 230721
  replay only:    230721 t2 response 4dc107081903238000000000000
%Error: context_tier2.sv:216: Assertion failed in core_replay.u_core.u_context.u_tier2: core_replay.u_core.u_context.u_tier2: tier-2 response without a read
```

* The SRAM wrapper shares the core reset and loses the reads in flight, but
  the behavioral tier-2 macro of the replay has no reset and answered them.
  The replay now drops a macro response whose read was issued before the last
  reset.
* The recorder wrote the tier-2 read data in every cycle. Without its valid,
  the wrapper shows whatever is on the SRAM data bus, write data included,
  and the replay's macro shows its last read. The data is now recorded as
  zero without its valid. The core does not use it then, and the macro-port
  compare would show any cycle in which it did.

## Planted faults

Each check was seen to fail once on a bad input. The two plants ran on
`rate_full` with a 1 ms window (`+rate_window_ms=1`) and failed it:

| Plant | What it does | Caught by |
|---|---|---|
| `+rate_plant=spacing` | Each link starts a cell at most every 200 ns | `core intake is 9.8451 M cells/s, target 12.50 M cells/s within 0.1 percent`, and both link figures at 4.92 M cells/s |
| `+rate_plant=gap` | TX_CTL seen by the port 3 receiver held low for two byte times inside a frame | `fragment or damaged frame`, `gap of 2 bytes before a frame`, the port 3 fragment figure at 2, and the reference model's missing frames |
| replay and recorder before the changes above | a tier-2 read in flight at a core reset | the macro-port compare, the core's assertion and the input compare |

## Not checked

Only seed 1 was run. The planted faults below were run on the earlier
record (a42723d) and not again. The SRAM is the testbench model with its assumed delays,
so the SRAM accesses per second are counted at the core's tier-2 port and not
measured on the SRAM pins. All_miss never stalled, because its ordering never
hard-pins a whole set, so the stall counter was read but not exercised (no
traffic from the pins has been found that stalls a set, see the known issues). The
runs have no Ethernet reset and no link faults, and the cycle match covers the
core reset and two link resets but not an Ethernet reset. The one_cell run
checks drops by conservation, because which frames the full buffer drops
depends on timing.
