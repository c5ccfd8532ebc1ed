# Clock-crossing check on routed delays

The prototype has eight clocks with registers: core, SRAM, SRAM capture,
link A, link B, Ethernet, Ethernet 90 and host. nextpnr-ecp5 times every path
inside one clock but only reports the paths between clocks, and it ignores
`set_false_path`. `scripts/check_crossings.py` therefore bounds every
crossing from the routed delays. It reads the routed netlist (`nextpnr-ecp5
--write`) and the delays that nextpnr used (`--sdf`), finds every connection
from a register on one clock to a register on another, sorts the connections
into the crossings of `scripts/crossings.txt`, and fails when any of them
exceeds its window.

## Running the check

| Target | What it does |
|---|---|
| `make check-crossings` | Checks the routed design of `make pnr`, committed seed, from `routed.json` and `routed.sdf` in `build/pnr/seed-1/` |
| `make pnr-crossings` | Places and routes `build/flow/fic_top.json` with the options of `make pnr`, also writing the netlist and the SDF, into `build/crossings/seed-1/` |
| `make ooc-crossings` | Checks the link fabric, the egress bridge and the SRAM wrapper, each placed and routed alone |
| `make crossings-full` | Runs `make check-crossings` as part of `make full` |
| `make selftest-crossings` | Requires the check to fail on each bad list in `tests/cases/crossings_bad_*.txt` and on a link FIFO with logic planted on its Gray bus |

Each target ends with a line `N passed, N failed` and exits non-zero on any
failure. `make check-crossings` needs `routed.json` and `routed.sdf` beside
the configuration of the pnr run, and fails when they are missing. You can
point it at another run with `CROSSINGS_ROUTED`, for example
`make check-crossings CROSSINGS_ROUTED=build/crossings/seed-1`. The check of
the whole design takes about 15 s.

## How a crossing is measured

The registers are found from the SDF. An output with a clock-to-output arc is
a launch point, and an input with a setup and hold check is a capture point,
so slice flip-flops, I/O registers and block RAM ports are all covered. The
clock of a register is the net on its clock pin, named by the `nets` pattern
of a clock in the list. The lock output of a PLL is a launch point on a clock
of its own (`async`). From each capture point the script follows the input
back through combinational cells to every launch point on another clock. It
adds the clock-to-output, routing and cell delays, with the slow figure for
the latest arrival and the fast figure for the earliest.

A crossing in the list gives its kind, its clocks, a pattern for the source
and destination registers and its window. The patterns are searched in a label
made of the register's output net, its cell name and its source files, and the
first crossing that matches takes the connection.

| Kind | Logic allowed | Rule |
|---|---|---|
| `gray` | no | Latest arrival plus setup, and the spread of arrivals over the bus, within the window. The first flop feeds only flops of its own clock. |
| `sync` | no | No bound on the delay. The first flop feeds only flops of its own clock. |
| `handshake` | yes | Latest arrival plus setup, and the spread, within the window |
| `synchronous` | yes | Latest arrival plus setup within the window, earliest arrival at least the hold time |
| `reset` | yes | No bound on the delay, asynchronous reset pins only |

The spread is the latest arrival of any bit less the earliest arrival of any
bit, so it covers both the skew between bits and the slow and fast corners.
Each Gray bus is judged on its own, and any other crossing as a whole. A Gray
or held-data window longer than the destination clock period is refused when
the list is read. The windows are those of the specification (section
Crossings) and of the SRAM wrapper timing document (section Crossings), except
that the reply data window is the host period of 16.67 ns where the
specification rounds it to 16.7 ns.

A crossing that is listed but not found in the design fails, and so does a
connection between clocks that no crossing takes. The list therefore stays
complete as the RTL changes.

### Assumed figures

nextpnr-ecp5 gives every load of a global clock net a routing delay of 0.0 ns
(read back with `getNetinfoRouteDelay` from the routed SRAM wrapper), and the
SDF has no clock nets. The clock insertion delay is therefore not in the
figures, and the skew between the outputs of one PLL is taken as zero, as the
SRAM windows assume. The I/O registers have nextpnr's fixed figures of
0.50 ns clock-to-output and 0.10 ns setup. A connection without an SDF delay
would be taken as 0 to 1.0 ns and its row marked as assumed, and none of the
runs below had one.

The hold check of a synchronous crossing compares the earliest arrival with
the hold time of the capture flop at the launch edge itself. The real capture
edge is later, so the check is conservative.

## Results on the whole design

The netlist of `make synth` (34,760 LUT4, 23,995 flip-flops, 153 block RAMs)
was placed and routed once with `make pnr-crossings BUILD=build/crossings/full`,
which is the `make pnr` command for seed 1 with `--write`, `--sdf` and
`--timing-allow-fail` added. It took about 40 minutes. The check then found
930 connections between clocks.

```
check_crossings: 21634 register outputs on core
check_crossings: 4484 register outputs on ethernet
check_crossings: 1353 register outputs on link_a
check_crossings: 526 register outputs on sram
check_crossings: 930 connections cross clocks
52 passed, 0 failed
```

| Crossing | Kind | From, to | Groups | Bits | Logic levels | Max + setup (ns) | Spread (ns) | Window (ns) | Margin (ns) | Hold slack (ns) | Result |
|---|---|---|---|---|---|---|---|---|---|---|---|
| `link_write_count` | gray | link_a, link_b to core | 2 | 16 | 0 | 1.20 | 0.43 | 6.67 | 5.47 |  | pass |
| `link_read_count` | gray | core to link_a, link_b | 2 | 16 | 0 | 1.31 | 0.53 | 6.67 | 5.36 |  | pass |
| `link_counters` | gray | link_a, link_b to core | 2 | 128 | 0 | 1.33 | 0.69 | 6.67 | 5.34 |  | pass |
| `link_status` | sync | link_a, link_b to core | 2 | 8 | 0 | 2.50 | 1.73 | none |  |  | pass |
| `link_reset` | reset | core to link_a, link_b | 2 | 12 | 1 | 3.53 | 2.11 | none |  |  | pass |
| `sram_core_toggle` | synchronous | core to sram | 1 | 1 | 0 | 0.91 | 0.15 | 6.67 | 5.76 | 0.53 | pass |
| `sram_request` | synchronous | core to sram | 1 | 126 | 0 | 2.13 | 1.49 | 13.30 | 11.17 | 0.41 | pass |
| `sram_reset_release` | synchronous | core to sram | 1 | 2 | 1 | 5.79 | 1.54 | 6.67 | 0.88 | 3.96 | pass |
| `sram_response` | synchronous | sram to core | 1 | 109 | 0 | 1.13 | 0.50 | 13.30 | 12.17 | 0.40 | pass |
| `sram_phase_errors` | synchronous | sram to core | 1 | 32 | 0 | 1.15 | 0.51 | 13.30 | 12.15 | 0.40 | pass |
| `sram_read_words` | synchronous | capture to sram | 1 | 36 | 0 | 1.38 | 0.46 | 6.46 | 5.08 | 0.69 | pass |
| `sram_write_words` | synchronous | sram to capture | 1 | 72 | 0 | 2.04 | 1.22 | 3.54 | 1.50 | 0.72 | pass |
| `sram_io_reset` | synchronous | sram to capture | 1 | 36 | 1 | 2.84 | 0.92 | 6.88 | 4.04 | 1.82 | pass |
| `egress_committed_frames` | gray | core to ethernet | 8 | 80 | 0 | 1.21 | 0.57 | 8.00 | 6.79 |  | pass |
| `egress_read_pointer` | gray | ethernet to core | 8 | 80 | 0 | 1.38 | 0.75 | 8.00 | 6.62 |  | pass |
| `egress_sent_frames` | gray | ethernet to core | 8 | 80 | 0 | 1.32 | 0.68 | 8.00 | 6.68 |  | pass |
| `egress_reset` | reset | ethernet to core | 1 | 4 | 1 | 1.68 | 0.25 | none |  |  | pass |
| `host_request_toggle` | sync | host to core | 1 | 1 | 0 | 1.12 | 0.18 | none |  |  | pass |
| `host_request_fields` | handshake | host to core | 1 | 48 | 1 | 1.46 | 0.83 | 20.00 | 18.54 |  | pass |
| `host_reply_toggle` | sync | core to host | 1 | 1 | 0 | 0.97 | 0.17 | none |  |  | pass |
| `host_reply_data` | handshake | core to host | 1 | 32 | 2 | 1.90 | 1.04 | 16.67 | 14.77 |  | pass |
| `host_reset` | reset | host to core | 1 | 2 | 1 | 1.64 | 0.33 | none |  |  | pass |
| `core_pll_lock_reset` | reset | async to core | 1 | 2 | 1 | 6.70 | 1.03 | none |  |  | pass |
| `egress_pll_lock_reset` | reset | async to ethernet | 1 | 2 | 1 | 5.89 | 0.68 | none |  |  | pass |
| `ethernet_reset_command` | reset | core to ethernet | 1 | 2 | 1 | 1.44 | 0.21 | none |  |  | pass |
| `pll_lock_status` | sync | async to core | 1 | 2 | 0 | 5.25 | 1.13 | none |  |  | pass |

The table merges the groups of each crossing, and the full table of 52 rows is
written to `build/crossings/top.md`. The eight bridges have one group each for
their Gray counts, but their reset synchronizers were merged into one chain by
synthesis, so `egress_reset` has 4 bits. No Gray or synchronizer input passes
through logic, and every first flop feeds only flops of its own clock.

The latest arrival of each clock pair agrees, to within 0.01 ns of rounding,
with the worst cross-domain path that nextpnr printed in the same run, which
is an independent sum of the same delays.

| Clock pair | nextpnr worst path (ns) | Check, worst max + setup (ns) |
|---|---|---|
| core to SRAM | 5.79 | 5.79 |
| SRAM to core | 1.15 | 1.15 |
| capture to SRAM | 1.38 | 1.38 |
| SRAM to capture, rising and falling | 2.84, 2.04 | 2.84, 2.04 |
| core to link A, link B | 3.53, 2.62 | 3.53, 2.62 |
| link A, link B to core | 2.49, 1.29 | 2.50, 1.29 |
| core to Ethernet, Ethernet to core | 1.45, 1.68 | 1.44, 1.68 |
| core to host, host to core | 1.90, 1.64 | 1.90, 1.64 |

### Reset release into the SRAM clock

The smallest margin is the release of the core reset into the SRAM side, at
0.88 ns of its 6.67 ns window. The path runs from the core reset synchronizer
through its inverter, whose net has 9,359 loads, to the
`sram_rst_n` flop:

```
Info:   clk-to-q  0.40  0.40 Source resets.core_reset.chain_TRELLIS_FF_DI.Q
Info:    routing  0.40  0.79 Net resets.core_reset.chain_TRELLIS_FF_DI_Q (71,29) -> (71,29)
Info:      logic  0.18  0.97 Source resets.core_reset.chain_TRELLIS_FF_DI_Q_LUT4_D.F
Info:    routing  4.53  5.50 Net resets.core_reset.chain_TRELLIS_FF_DI_Q_LUT4_D_Z (71,29) -> (114,89)
Info:      setup  0.29  5.79 Source sram.io.io_reset_LUT4_Z_D_TRELLIS_FF_Q.LSR
```

The same crossing took 2.68 ns in the SRAM wrapper alone. A late release would
start the slot count one SRAM clock late, which `SRAM_PHASE_ERRORS` would show.
The crossing passes on this seed, but a low-fanout copy of the core reset for
the wrapper, placed near it, would give it the margin of the other SRAM
crossings. The SRAM wrapper owns that change.

### First run and fix

The first check of the whole design failed with two unlisted connections.
Bit 11 of the host request address is held data, and it also steers the
core-side state machine of the host bridge (shell or core register port). The
state bits had lost their source file in the FSM pass of synthesis, and one
of them was named after a net of egress bridge 7, so the destination pattern
of the host fields did not match them.

```
| unlisted |  | host | core | host.request_address | host.core_state | ... | FAIL: unlisted crossing, 1 bits, e.g. host.request_address[11] -> host.core_state[3]/M |
```

The address is stable from its toggle until the core side takes it, so the
connection is held data and is allowed through logic. The held-data crossings
of the host bridge now take any destination register on the other clock and
are still bound to source registers of the host bridge.

| Run | Host field connections | Result |
|---|---|---|
| First | 46 listed, 2 unlisted | 58 passed, 2 failed |
| After the list fix | 48 listed | 52 passed, 0 failed |

The row count fell because the held-data and synchronous crossings were then
judged as one group each instead of one group per destination instance.

### Timing within each clock

The run used `--timing-allow-fail`, so that the crossings could be measured
whether or not every clock met its target. Three clocks missed on this seed.
Closing them is the work of the pnr flow, and the crossing figures will move
with the placement that closes them.

```
Warning: Max frequency for clock        '$glbnet$link_b.link_clk': 148.35 MHz (FAIL at 150.01 MHz)
Warning: Max frequency for clock        '$glbnet$link_a.link_clk': 147.91 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock '$glbnet$host_clk$TRELLIS_IO_IN': 257.60 MHz (PASS at 60.00 MHz)
Warning: Max frequency for clock           '$glbnet$ethernet_clk': 108.42 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock             '$glbnet$sram_clock': 196.39 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock               '$glbnet$core_clk': 59.89 MHz (PASS at 50.00 MHz)
```

## Results out of context

`make ooc-crossings` places each unit alone, the link fabric at 150 and
50 MHz, the egress bridge at 125 and 50 MHz, and the SRAM wrapper with the
core PLL on the plan's SRAM banks. All 16 crossing groups passed (link 4,
bridge 3, SRAM 9). The figures are close to those of the whole design, except
for the reset release into the SRAM clock.

| Crossing | Max + setup (ns) | Spread (ns) | Window (ns) | Margin (ns) |
|---|---|---|---|---|
| `link_write_count` | 1.13 | 0.48 | 6.67 | 5.54 |
| `link_read_count` | 0.92 | 0.28 | 6.67 | 5.75 |
| `link_counters` | 1.12 | 0.49 | 6.67 | 5.55 |
| `egress_committed_frames` | 1.11 | 0.47 | 8.00 | 6.89 |
| `egress_read_pointer` | 1.12 | 0.48 | 8.00 | 6.88 |
| `egress_sent_frames` | 0.94 | 0.31 | 8.00 | 7.06 |
| `sram_request` | 1.62 | 0.99 | 13.30 | 11.68 |
| `sram_reset_release` | 2.68 | 0.55 | 6.67 | 3.99 |
| `sram_write_words` | 2.49 | 1.53 | 3.54 | 1.05 |
| `sram_io_reset` | 3.80 | 1.84 | 6.88 | 3.08 |

## Bad inputs

`make selftest-crossings` runs the check on the routed link fabric with four
bad lists, and on a link fabric whose write count passes through logic before
its synchronizer (`write_cells_gray ^ write_cells`, planted by `sed` in a
build copy of `fic_link_fifo.sv`). Each must fail, and each did
(`5 passed, 0 failed`).

| Input | Expected failure | Result |
|---|---|---|
| `crossings_bad_window.txt`, write count window 0.5 ns | window exceeded | exceeds the 0.50 ns window by 0.63 ns |
| `crossings_bad_unlisted.txt`, status synchronizers left out | unlisted crossing | four unlisted connections into `status_sync.meta` |
| `crossings_bad_missing.txt`, a credit count crossing that does not exist | listed but not found | `link_credit_count` listed but not found |
| `crossings_bad_direction.txt`, status listed from core to link | listed but not found, and unlisted | both |
| planted logic on the write count | logic on a Gray bus | 7 bits pass through logic |

A missing netlist or SDF, a list line that cannot be read, an SDF statement
that the script does not know and a register without SDF timing each stop the
check with `0 passed, 1 failed`. The missing files case was seen with
`make check-crossings`, because `make pnr` does not yet write them.

## Not checked

- `make check-crossings` was not run on the output of `make pnr`. That target
  does not yet pass `--write` and `--sdf`, and no pnr run existed. The whole
  design was checked on the run of `make pnr-crossings` instead.
- Only seed 1 was placed and routed. The other three seeds were not checked.
- Clock insertion delay and the skew between PLL outputs are not in the
  figures (see Assumed figures).
- The block RAMs of the link FIFOs and egress bridges are written on one clock
  and read on the other inside the RAM, so no netlist path exists. Their
  safety rests on the Gray counts above and is not measured here.
- Paths from input pins (the reset pin, the host inputs, the link data into
  the IDDRX2F cells) have no launch register and are I/O timing, not
  crossings. The gearing from the link edge clock to the link clock inside the
  IDDRX2F cells has no arc in nextpnr's SDF.
- Synchronizer MTBF was not computed.
