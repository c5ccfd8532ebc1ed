# Reset crossings on the core clock

Each egress bridge held its write side in reset with a chain of core-clock
flops that the Ethernet reset cleared at once (`bridge_reset_sync`). The
chain's outputs fed the beat write enable, `egress_ready` and the free-beat
count, so an Ethernet reset edge reached those core-clock registers at any
point of the core cycle. nextpnr times no path between clocks, and the crossing
check stopped at the chain, so nothing bounded that path. The host bridge kept
the core side of its handshake in reset the same way from `host_rst_n`, and
the core reset set the link FIFO write pointer and counts at once on the link
clock, while the link reset did the same to the receiver and the FIFO write
side sampled the receiver's commit at every link edge.

## Fix

Every reset that acts on another clock's logic now reaches it on that clock.

- `fic_reset_control` requests the Ethernet reset from a core-clock flop,
  holds the request until its own synchronizer has seen `ethernet_rst_n`
  asserted, and resets the bridges' write sides from the same core edge until
  it has seen the release (`ethernet_write_rst_n`). The write side uses it as
  a synchronous reset. Ready now falls in the first core clock of that reset.
- The core side of the host bridge handshake is reset by a core-clock flop,
  cleared in the core clock that starts a host clock loss.
- Both link reset chains take a core flop on their data input, the receiver
  chain a copy of the supervisor's hold. The core sets
  a chain through its asynchronous set only while it has seen the link toggle
  still for 4 core clocks. The count chain's request is held until the core
  sees it taken, and the link FIFO offers no beat, and the link counts read
  zero, until the core has seen the chain leave reset again.

`scripts/check_crossings.py` now treats a flip-flop in a synchronous reset
mode as taking its LSR as data, and follows a reset crossing from another
clock through every synchronizer stage it sets. The crossing fails when that
reset reaches a data pin of a register it does not reset, other than the
first stage of a listed synchronizer.

## Results, seed 1

`make pnr` (static placer, seed 1, 11 minutes) met every clock, hold as well.

| Clock | Fmax (MHz) | Target (MHz) | Hold slack (ns) |
|---|---|---|---|
| `core_clk` | 57.46 | 50.00 | 0.394 |
| `sram_clock` | 219.30 | 150.01 | 0.398 |
| `link_a.link_clk` | 182.35 | 150.01 | 0.394 |
| `link_b.link_clk` | 178.67 | 150.01 | 0.394 |
| `ethernet_clk` | 127.86 | 125.00 | 0.394 |
| `host_clk` | 120.18 | 60.00 | 0.394 |

The Ethernet clock keeps 0.18 ns of slack. Its worst path is the frame FIFO
output of port 3 into its staged beat, placed far apart, the path that limits
the MAC alone (`runs/ooc-mac.md`):

```
Info:   clk-to-q  4.26  4.26 Source egress[3].bridge.bridge.frame_fifo.storage.0.3.DOB3
Info:    routing  3.56  7.82 Net egress[3].bridge.bridge.read_beat[129] (42,70) -> (70,27)
```

An earlier run of this change, before the link hold was registered in the
shell, reached 147.06 MHz on the Ethernet clock and 61.26 MHz on the core
clock, so the figure moves with placement.

`make check-crossings` on the routed design found 951 connections between
clocks and passed 61 of 61 crossing groups. The smallest margin of any
crossing is 1.50 ns (`sram_write_words`), and of a reset crossing 2.32 ns
(`sram_reset_release`).

| Reset crossing | From | To | Max + setup (ns) | Bound (ns) | Margin (ns) |
|---|---|---|---|---|---|
| `ethernet_reset_request` | core | ethernet | 1.39 | 8.00 | 6.61 |
| `ethernet_reset_status` | ethernet | core | 1.16 | 20.00 | 18.84 |
| `egress_pll_lock_reset` | async | core | 6.93 | 20.00 | 13.07 |
| `core_pll_lock_reset` | async | core | 7.37 | 20.00 | 12.63 |
| `host_clock_lost_reset` | core | host | 1.67 | 16.67 | 15.01 |
| `link_reset_request` | core | link A, B | 1.13, 1.16 | 6.67 | 5.54, 5.51 |
| `link_stopped_reset` | core | link A, B | 1.19, 1.63 | 6.67 | 5.48, 5.04 |
| `link_count_reset_status` | link A, B | core | 1.70, 1.18 | 20.00 | 18.30, 18.82 |
| `sram_reset_release` | core | SRAM | 4.35 | 6.67 | 2.32 |

`make ooc-crossings` passed the link fabric (8), the egress bridge (3) and the
SRAM wrapper (9). The first check of the routed design failed on names that
synthesis had given the Ethernet request flop (`egress_pll.locked_..._LSR_Q`),
the last stage of its Ethernet chain (`ethernet_rst_n`) and one bit of link B's
read count, so those entries now also match by source file or by that name.
It also took LUTs for registers in the new walk, which the script now tells
apart by their timing checks.

## Planted inputs

`make selftest-crossings` passed 7 of 7. The new case
(`tests/cases/crossings_reset_tree.sv`) is placed twice. With an X reset seen
through a two-flop Y synchronizer it passes. With the X reset clearing a Y
chain whose output gates a Y counter it fails:

```
| x_reset | reset | x | y | * | planted.y_chain, y_run | 2 | 1 | 1.67 | 1.16 | 0.23 | 20.00 | 18.33 |  | FAIL: asynchronous reset reaches 8 data pins of registers it does not reset, e.g. CE of y_count[0] |
```

The same script was also run on the design before this change, placed and
routed with the same flow on seed 1 with the list of that time. That list
passed 58 of 58 groups with the old script. The new script fails two, because
the Ethernet reset reaches core-clock logic through the bridges' old chains:

```
| egress_reset | reset | ethernet | core | ... | 4 | 1 | 1.65 | 1.02 | 0.35 | none |  |  | FAIL: asynchronous reset reaches 208 data pins of registers it does not reset, e.g. DI of core.u_egress.emit_drop_LUT4_Z_1_D_LUT4_Z_B[0] |
| ethernet_reset_command | reset | core | ethernet | ... | 4 | 2 | 2.17 | 1.17 | 0.72 | none |  |  | FAIL: asynchronous reset reaches 208 data pins of registers it does not reset, e.g. DI of core.u_egress.emit_drop_LUT4_Z_1_D_LUT4_Z_B[0] |
```

The host bridge's old chain reached reset pins only, so the walk found no
fault there.

The four bad lists of the link fabric now list the cell-open and link reset
crossings, so each fails on its own fault alone.

## Tests

| Run | Result |
|---|---|
| `make test-bridge` | 10 passed, with a new reset requested in each core clock around a frame's last beat |
| `make test-host` | 11 passed |
| `make test-link` | 56 passed, with a new core reset while the link clock is stopped |
| `make test-sram` (clocks testbench) | 5 passed |
| smoke and smoke_resets, seed 1 | 10 passed |
| `mk/top_resets.mk` runs and `link_faults`, seed 1 | 15 passed, 1 listed failure (`reset_ethernet_beat_edge`) |
| `make test-boundary-plants` | 11 passed |
| `make mutants-link` | 7 passed |
| `make cyclematch` | 4 passed |
| `make fourstate` | 25 passed |
| `make lint` | passed |
| `make selftest-crossings`, `make ooc-crossings` | 7 passed; 3 passed (link 8, bridge 3, SRAM 9) |

Every run above is on the final RTL. Before the link hold was registered in
the shell, the Ethernet, host and link reset runs and `link_faults` also passed
on seed 2 (11 passed), and `reset_ethernet_beat_edge` passed on seed 2 and
failed the same way on seed 3.

The planted fault `egress_write_0` now holds `ethernet_active` high as well as
the write side in reset, because ready now falls with the write side reset and
the lane would otherwise stop offering beats before the check could see one.

`reset_ethernet_beat_edge` reports a frame cut in its first preamble bytes on
a port that the test had not allowed a cut. The test takes the busy ports
before it holds the egress PLL out of lock, and the PLL model stops the clock
only at its next reference edge, up to 40 ns later. It is listed in
`tests/known_failures.txt`.

Each new unit check was seen to fail on a planted fault: the bridge with its
write enable no longer gated by the write side reset, and with ready falling
a clock late; the link FIFO reading before the count reset is taken (now the
mutant `reads_before_count_reset`); the host bridge with its core side never
reset.

## Four-state run

The first `make fourstate` of this change passed its Icarus part but failed
the random-start comparison: with Verilator seed 1, link A entered service at
68,326 ns instead of 67,259 ns, and the credit signatures differed from
100 us on. The receiver chain sampled the supervisor's hold on the link clock
before the first core edge, while that flop still held its random start
value, so the receiver could leave reset for a moment and disturb the
emulator. The chain now takes `hold_request`, a shell copy of the hold that
starts set, and `count_reset_request` starts set too. The rerun passed 25 of
25, with 351 output signatures equal between the two seeds and no unknown
output in Icarus from 2 us on.

## Not checked

Seeds 2 to 4 were not placed and routed, and the crossing check ran on seed 1
only. Of `make test-top-full` only the reset runs and `link_faults` were run.
The netlist smoke test was not run. The stopped-clock set of the link chains
relies on the core reading four equal toggle samples only from a stopped
clock; a link clock slow enough to give them while it runs would see its chain
set asynchronously.
