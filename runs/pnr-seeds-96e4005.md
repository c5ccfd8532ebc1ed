# Place and route of 96e4005, seeds 1 to 4

The RTL of 96e4005 has the host pins in I/O-cell registers, the pipelined word
classification of the link decoder, the tier-2 rule that no read follows a
write in the next clock, credits for good slots only, the Ethernet reset that
waits for the last sent count, and the free-queue room check of the cell
buffer. `make pnr-seeds` ran the four seeds side by side with the static
placer and no allow-fail option. Seeds 1, 3 and 4 met every clock. Seed 2 was
still routing after more than 45 minutes with about 500 overused wires and
was not finished for this record.

| Seed | Clock | Fmax (MHz) | Target (MHz) | Slack (ns) | Result |
|---|---|---|---|---|---|
| 1 | `$glbnet$core_clk` | 58.43 | 50.00 | 2.886 | PASS |
| 1 | `$glbnet$ethernet_clk` | 149.68 | 125.00 | 1.319 | PASS |
| 1 | `$glbnet$host_clk$TRELLIS_IO_IN` | 126.82 | 60.00 | 8.781 | PASS |
| 1 | `$glbnet$link_a.link_clk` | 192.75 | 150.01 | 1.478 | PASS |
| 1 | `$glbnet$link_b.link_clk` | 209.29 | 150.01 | 1.888 | PASS |
| 1 | `$glbnet$sram_clock` | 220.02 | 150.01 | 2.121 | PASS |
| 3 | `$glbnet$core_clk` | 58.63 | 50.00 | 2.944 | PASS |
| 3 | `$glbnet$ethernet_clk` | 165.34 | 125.00 | 1.952 | PASS |
| 3 | `$glbnet$host_clk$TRELLIS_IO_IN` | 111.86 | 60.00 | 7.726 | PASS |
| 3 | `$glbnet$link_a.link_clk` | 186.60 | 150.01 | 1.307 | PASS |
| 3 | `$glbnet$link_b.link_clk` | 188.11 | 150.01 | 1.350 | PASS |
| 3 | `$glbnet$sram_clock` | 188.86 | 150.01 | 1.371 | PASS |
| 4 | `$glbnet$core_clk` | 63.69 | 50.00 | 4.299 | PASS |
| 4 | `$glbnet$ethernet_clk` | 152.30 | 125.00 | 1.434 | PASS |
| 4 | `$glbnet$host_clk$TRELLIS_IO_IN` | 106.56 | 60.00 | 7.282 | PASS |
| 4 | `$glbnet$link_a.link_clk` | 185.56 | 150.01 | 1.277 | PASS |
| 4 | `$glbnet$link_b.link_clk` | 178.92 | 150.01 | 1.077 | PASS |
| 4 | `$glbnet$sram_clock` | 208.81 | 150.01 | 1.877 | PASS |

Link B's worst slack over the three seeds is 1.077 ns (seed 4), against
0.135 ns on seed 3 at 5aa04fb before the decoder was pipelined. The host clock
runs at 106.6 to 126.8 MHz against 205.5 before, because the bridge now
works a clock ahead on registered inputs; it needs 60 MHz. The core clock's
worst path (seed 1, 17.1 ns) is in the trace unit's record selection.

`make check-crossings` on the routed netlist and delays of each of the three
seeds: 56 of 56 crossing groups within bounds on seeds 1, 3 and 4 (commit
5a95ca4, whose only change after 96e4005 is the crossing list). The first
check of these seeds failed one entry, `egress_pll_lock_delay`, listed but not
found: synthesis merged the reset control's synchronizer of the egress PLL
lock into the lock status synchronizer of the shell registers, which has the
same input, clock and reset. The entry was removed and the lock status entry
covers both.

Hold was analysed afterwards on the same routed files (`runs/hold-96e4005.md`).
