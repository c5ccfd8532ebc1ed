# Link resets on link clock edges, and the tier-2 answer across a core reset

## Cause

The core took a link clock as stopped after four equal samples of its
synchronized toggle. It then set the receiver's two reset chains through
their asynchronous sets and, when a held link met the stopped clock, wrote
off the receiver's open cells through the asynchronous resets of the
decoder's open-cell flags and the FIFO's pending commit. Those registers
feed link-clock logic that nothing times against them. Two ordinary inputs
reach that action with the clock running:

- A link clock at exactly three times the core clock with edge jitter. The
  sample at an aligned edge sees the flip or not at random, so two samples
  can see 2 or 4 flips, both even, and the toggle looks still.
- A clock that stops in service and returns 1.29 to 1.38 us after its last
  edge. The hold rises about 1.33 us after that edge and the write-off
  follows from samples that are already stale.

The crossing list let the write-off reach 182 data pins per receiver by
naming a testbench check (`stopped`) instead of failing.

Separately, `context_tier2` took every `t2_response_valid` as the answer to
one of its reads. The macro model has no reset, so a read made just before a
short core reset was answered during the initialization, the reads in flight
wrapped below zero and no fill was sent again.

## Fix

384709e removes the stop detector, the direct sets, the write-off and the
core's count of open cells. Both chains take their requests on link clock
edges alone, so a stopped receiver takes a hold or core reset at the second
edge after its clock returns and resolves its open cells as a running one
does. A clock that never returns leaves up to two cells uncounted (listed in
the README). The core masks `link_in_service` during a hold and
`link_aligned` until the counts are ready. 40c4824 removes the three crossing
entries and the checker's `stopped` field. `context_tier2` takes an answer
only after its initialization sweep.

## Tests

| Test | 053e513 | Current design |
|---|---|---|
| `link_clock_jitter` (exact 3:1, 10 ps and 30 ps jitter, CONTROL hold) | fails: `boundary link_write_off_a: link clock edge while the write-off is set`, `cell accounting: link A: 1 finished ... 2 lost` | passes, 26 quiet points per link, no counter jump |
| `link_clock_return` (gaps 1.25 to 1.39 us, three phases each) | fails on 12 of 21 stops, for example `30 finished ... 29 lost` at 1.31 us | passes, every lost stop counts exactly the cells finished |
| boundary check `link_reset_edge` | fires in `link_phases_smoke` (`link_rst_n changed to 0 1377.414 ns after the last link clock edge`) | no violation; its plant caught |
| `tb_link` clock stop and core reset with the clock stopped | 3 checks fail | 61 passed |
| `make test-egress-core`, core resets of 1 to 6 clocks with a read in flight | stops at the first reset: `tier-2 response without a read` | 44 passed |

## Place and route

`make pnr-seeds` of 384709e did not close. Seed 1 had 44,811 arcs left
after 631 s of router time with no progress and was stopped. Link A met only
on seeds 3 and 4:

```
seed 2: ERROR: Max frequency for clock '$glbnet$link_a.link_clk': 148.43 MHz (FAIL at 150.01 MHz)
routing  2.78  6.44 Net link_a.fabric.fifo.cell_commit_LUT4_Z_D[2] (16,43) -> (68,47)
routing  0.12  6.74 Net link_a.fabric.decode.lost_next (68,47) -> (68,47)
```

The path ran from the CRC mismatch flags through the commit logic to
`lost_pending`, whose flop sat beside the link counters near the core, 49
columns from the decoder. 52ba9ef puts one more flop between each slot
outcome and its counter, and the open-cell flag covers the extra clock.

| Seed | Link A, 384709e (MHz) | Link A, 52ba9ef (MHz) |
|---|---|---|
| 1 | not routed (130.19 before routing) | 187.72 |
| 2 | 148.43, FAIL | 186.01 |
| 3 | 161.60 | 172.24 |
| 4 | 158.76 | 186.57 |

All four seeds of 52ba9ef routed in 14 min side by side, with no negative
hold slack over 63,602 endpoints per seed. The link alone reaches 193.95 MHz
with nextpnr's default seed (`make ooc-link`, which passes no seed), against
198.49 MHz before the outcome register with the same seed and its 200 MHz
aim. With `make ooc-link OOC_LINK_SEED=1` to `4` on the RTL of
52ba9ef the link clock reaches 216.26, 204.88, 207.68 and 214.32 MHz.

## Sign-off of the current design

| Target | Commit | Result |
|---|---|---|
| `make pnr-seeds` | 52ba9ef | every clock met on seeds 1 to 4, no negative hold slack over 63,602 endpoints per seed |
| `make crossings-full` | 52ba9ef | 57 of 57 groups within bounds on each seed, none exempted, smallest margin 0.76 ns |
| `make io-budget`, `make check-host-io-routed`, `make bitstream` | 52ba9ef | PASS on four seeds; 14 of 14; 1,252,766 bytes |
| `make ooc-crossings`, `make selftest-crossings` | 40c4824 | link 9 of 9, bridge and SRAM pass; 8 passed (a list with a `stopped` field refused) |
| `make test-top-full` | 0b73202 | 84 passed, 0 failed, 1 listed miss (`full_set_pins`), 40 runs, 39 min |
| `make test-top-seed2-full` | 0b73202 | 84 passed, 0 failed, 1 listed miss, 42 min |
| `make plants` | d4b1fe8 | 84 of 84 caught |
| `make test-top-linkfault-plants` | 0b73202 | 18 of 18 caught, the seven of the link clock tests among them |
| `make fourstate` | 52ba9ef | 25 passed, 0 failed |
| `make netlist-smoke` | d4b1fe8 | 11 passed, 0 failed, the planted run caught |
| `make coverage` | e2e749e | 99.1 percent (2,913 of 2,939 lines), the 26 unhit lines of release 2.1 |
| `make model` | 0b73202 | 10 passed, 0 failed |
| `.ci/run`, clean clone, empty HOME | 274f314 | 34 passed, 0 failed, 9 min 40 s beside other runs |

Coverage ran before the two link clock tests were merged, so it does not
include them.

## Failed on the way

`make test-link` of 52ba9ef failed one check, "open slot counted in
LOST_CELLS", which expected the old count at a stopped clock; the unit test
now expects the count when the clock returns. `link_phases_gone` required a
quiet point during every 60 us stop and failed on the 15 of 23 stops that
left a cell open, since a link has no quiet point while a cell is open; it
now requires the stopped point only where no cell is open.

## Not run

The rate runs, the long cycle match, the Murphi models, the formal and
directed-random full-set searches and the full set on testbench seed 2 were
not run again on this design.
