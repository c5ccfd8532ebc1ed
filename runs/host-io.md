# Host pins in their I/O cells

The host inputs (data, RXF#, TXE#) were sampled by fabric flip-flops and the data output enable came from a fabric flip-flop, so the host input budget depended on placement and was never checked. Every host pin now has its registers in its own I/O cell: a capture register behind the zero-hold input delay on each input, an output register on each output, and an output register and a release register on each data pin. The bridge's state machine sees its inputs a clock late and sets its outputs a clock ahead, as the Interface document, section Host FIFO pins, describes.

`scripts/check_host_io.py` reads the packed or routed nextpnr netlist and checks each host pin. It runs in `make pack`. On the packed design of the new RTL it passes 14 of 14 pins:

```
check_host_io: host_data[0] (inout): capture, output, release registers, X69/Y0/SIOLOGICA
check_host_io: host_rxf_n (input): capture registers, X78/Y0/SIOLOGICB
check_host_io: host_siwu_n (output): constant
14 passed, 0 failed
```

The same check on the packed design of the RTL before the change fails 10 of the 14 pins, which is the fault it was written to find:

```
check_host_io: FAIL host_rxf_n (input): input not registered in its I/O cell; pad also read by host_rxf_n_LUT4_C.C
check_host_io: FAIL host_data[0] (inout): input not registered in its I/O cell; pad also read by host.request_write_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z.D; output enable not registered in its I/O cell
4 passed, 10 failed
```

`make pack` also runs the check with each of four planted faults (`--plant`), and each must fail: a capture register left in the fabric, an input delay of 0 taps, an output register left in the fabric and a release register left in the fabric.

The zero-hold delay needed a workaround. nextpnr takes the `DEL_VALUE` parameter over `DEL_MODE` whenever it is present, and synthesis always passes the default of 0, so the first packed design had `SCLK_ZEROHOLD` inputs with no delay at all. The bridge now gives the mode's own tap count (59) as well, and the check requires it.

| Figure | Before | After |
|---|---|---|
| Host pins registered in their I/O cell (of 13 that are not constant) | 3 | 13 |
| Inputs behind the zero-hold delay | 0 of 10 | 10 of 10 |
| TRELLIS_FF after packing | 22,676 | 22,802 |
| TRELLIS_COMB after packing | 33,434 | 33,348 |

The new bridge passes `make test-host` (10 of 10), the smoke set of `make test-top` (10 of 10), and the top-level tests `host_reset`, `reset_host_clock` (first read 6 host clocks after the host reset ends) and `reset_pin`. With the in-flight read left out of the read strobe rule, the unit test fails its queued-commands check, because the bridge then reads the first byte of the next command. `make check-host-io-routed` on the routed seed 1 of 4a0301d, in `make full`, found all 14 host pins registered in their own I/O cells (14 passed, 0 failed). The pin figures of the budget remain assumed.
