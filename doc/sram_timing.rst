SRAM wrapper timing
===================

The tier-2 store is a pipelined, no-turnaround synchronous SRAM of 262,144
words of 36 bits. Context *c* uses the four words at address ``{c, w}``. Words
0 to 2 hold the context state, word *w* holding
``request_data[36w+35:36w]``, and word 3 is never accessed.
``fic_sram_wrapper`` gives the core the port of the tier-2 macro model
(``fic_t2_macro``) with the same behavior: one request per core clock, any mix
of reads and writes except a read in the clock after a write, and read data
exactly four core clocks after the request. ``response_data`` is defined only
while ``response_valid`` is high. The core's tier-2 queue keeps the read rule,
because the SRAM needs a clock to turn DQ around from a write to a read
(section DQ turnaround).

Clocks
------

The core PLL runs its VCO at 600 MHz from the 25 MHz board reference, so
every clock of the wrapper comes from one VCO and the core clock owns a fixed
slot of three SRAM clocks.

======  =======  ===========  ======================================  ==================
Output  Divider  Phase        Use                                     Net
======  =======  ===========  ======================================  ==================
CLKOP   4        0            SRAM clock, 150 MHz, PLL feedback       ``sram_clk``
CLKOS   12       0            core clock, 50 MHz                      ``core_clk``
CLKOS2  4        +11.25 deg   read capture clock, 150 MHz             ``capture_clk``
======  =======  ===========  ======================================  ==================

The settings are ``CLKI_DIV`` 1, ``CLKFB_DIV`` 6, ``CPHASE`` equal to the
divider less one for zero phase, and ``CLKOS2_FPHASE`` 1. One ``FPHASE`` step
is an eighth of a VCO period (0.208 ns), which is 11.25 degrees at 150 MHz.
CLKOP and CLKOS rise together, so SRAM edge *n* is a core edge whenever *n* is
a multiple of three.

The egress PLL is separate: 500 MHz VCO, ``CLKFB_DIV`` 5, CLKOP /4 gives the
125 MHz Ethernet clock and CLKOS /4 with ``CPHASE`` 4 gives the same clock
delayed by one VCO period (90 degrees) for RGMII TXC.

Slot timeline
-------------

Edges are numbered in SRAM clocks (6.67 ns) from the core edge that launches
a request. Times of CLKOS2 edges are 0.21 ns after the SRAM edge named. The
SRAM clock pin is the SRAM clock inverted, so the SRAM takes every address at
the middle of the FPGA clock that launched it.

=====  =======  ============================================================
Edge   Time     Event
=====  =======  ============================================================
0      0.0      The core launches ``t2_request_*`` and toggles its phase flop.
1      6.7      ``toggle_sampled`` sees the toggle change, the slot count is 1.
2      13.3     The slot registers capture the request.
3      20.0     Address word 0 leaves its I/O register. The next request is launched.
3.5    23.3     The SRAM takes address word 0.
4      26.7     Address word 1 leaves.
4.5    30.0     The SRAM loads read word 0 into its output register.
5      33.3     Address word 2 leaves. On CLKOS2, write word 0 leaves.
5.5    36.7     The SRAM takes write word 0.
6      40.0     On CLKOS2, read word 0 is captured and write word 1 leaves.
7      46.7     Read word 0 is in the SRAM domain. On CLKOS2, read word 1 is captured and write word 2 leaves.
8      53.3     Read word 1 is in the SRAM domain, and word 0 is held. On CLKOS2, read word 2 is captured.
9      60.0     Read word 2 is in the SRAM domain, and word 1 is held.
10     66.7     The 108-bit word and its valid flag are assembled.
12     80.0     The core samples the response, four core clocks after edge 0.
=====  =======  ============================================================

The SRAM returns read data two clocks after the address. That is, the address
taken at SRAM edge *k* loads the output register at *k+1*, and the data is
sampled around *k+2*. It takes write data at *k+2*. A read slot never follows
a write slot directly, so a read of a context written two core clocks before
finds the written words in the array, and the wrapper has no forwarding path.

The table below follows DQ at the SRAM pins from a write slot launched at edge
0, through an idle slot at edge 3, to a read slot launched at edge 6, the
earliest that the rule allows.

=====  ==================================================================
Edge   DQ at the SRAM pins
=====  ==================================================================
5.5    The SRAM takes write word 0, which the FPGA drives from edge 5.
7.5    The SRAM takes write word 2, and the FPGA releases DQ at edge 8. A
       read slot launched at edge 3 would load its read word 0 here and
       drive DQ from 1.0 ns after this edge, while the FPGA still held
       write word 2.
8.5    Neither side drives DQ until edge 10.5.
10.5   The SRAM loads read word 0 of the slot launched at edge 6 and
       drives DQ from 1.0 ns after the edge.
=====  ==================================================================

The SRAM side learns the slot phase from the reset release and checks it on
every core clock. A flop in the core domain toggles on every core edge. The
SRAM side samples it on every SRAM edge and expects a change exactly when its
slot count is 1. A change at another count reloads the count, and a change
seen too early, too late or not at all adds one to ``SRAM_PHASE_ERRORS``. The
count should stay at zero, so any other value means that the crossing paths
below are too slow.

Resets
------

The core and SRAM domains share one reset. ``fic_reset_control`` asserts it
asynchronously on the ``reset_n`` pin, on core PLL lock loss, or on a write of
1 to ``SHELL_CONTROL[0]``, and releases it on a core edge after two core
clocks. The wrapper releases its SRAM side one SRAM clock later, on edge 1,
with the slot count at 1, so the first request after reset is captured at
edge 2 like every other.

==================  ========  ===========================================================
Reset               Clock     Causes
==================  ========  ===========================================================
``shell_rst_n``     core      ``reset_n`` pin only, for the shell registers
``core_rst_n``      core      ``reset_n``, core PLL lock loss, ``SHELL_CONTROL[0]``
SRAM side           SRAM      ``core_rst_n``, released one SRAM clock later
``ethernet_rst_n``  Ethernet  ``reset_n``, egress PLL lock loss, ``SHELL_CONTROL[1]``
``host_rst_n``      host      ``reset_n``
link A, B           link      ``core_rst_n`` or ``link_hold_reset``, inside each receiver
==================  ========  ===========================================================

While the SRAM side is in reset, the I/O registers deselect the SRAM and
release DQ. Requests in flight when a reset is asserted are lost, and the
stored contexts survive it.

Crossings
---------

nextpnr reports the paths between these clocks but does not time them, so the
routed-delay check must bound each of them by its window. The windows are set
by the edges above and assume no skew between the PLL outputs.

===============================================  =======================================  =======
From                                             To                                       Window
===============================================  =======================================  =======
core ``t2_request_*`` registers                  ``slot_*`` registers                     13.3 ns
``assembled_valid``, ``assembled_data``          ``response_valid``, ``response_data``    13.3 ns
``error_snapshot``                               ``phase_errors``                         13.3 ns
``core_toggle``                                  ``toggle_sampled``                       6.67 ns
``core_rst_n``, recovery                         ``sram_rst_n``                           6.67 ns
``capture_register`` on CLKOS2                   ``read_word``                            6.46 ns
``write_word``, ``write_release``, falling edge  ``data_register``, ``release_register``  3.54 ns
``sram_rst_n`` through ``io_reset``, recovery    CLKOS2 I/O registers                     6.88 ns
===============================================  =======================================  =======

Write data leaves from a falling-edge stage because CLKOS2 lags the SRAM clock
by only 0.21 ns. A rising-edge launch would race the next CLKOS2 edge.

I/O timing budget
-----------------

The FPGA figures come from ``make io-budget`` on the four seeds of commit
0440382 (``runs/io-budget.md``), which were equal on every seed. Each is the
register or DDR cell of the pin's I/O cell and the LVCMOS25 buffer, from the
Trellis speed-8 timing database, with the clock's arrival at the cell from
the routed SDF. Times are taken from the edge of the PLL output that clocks
the cell, and the CLKOS2 phase comes on top for the data pins. The SRAM
figures are assumed, those of a pipelined no-turnaround part rated at
166 MHz.

================================================  ==============  =========
Figure                                            Min (ns)        Max (ns)
================================================  ==============  =========
SRAM clock pin, ODDRX1F, clock to pin             2.725           2.759
Address and controls, OREG, clock to pin          3.004           3.034
Write data, OREG on CLKOS2, clock to pin          3.004           3.034
DQ drive and release, TSREG on CLKOS2             2.710           2.903
Read data, IREG on CLKOS2, setup, hold at pins    1.093, -0.468
Clock tree skew between two I/O cells (assumed)                   0.3
SRAM setup, hold (assumed)                        1.5, 0.5
SRAM clock to data (assumed)                                      3.5
SRAM data hold after clock (assumed)              1.5
SRAM clock to low-Z, to high-Z (assumed)          1.0             3.0
Board flight, each way (assumed)                  0.5             0.8
Trace mismatch, clock to signal (assumed)                         0.1
================================================  ==============  =========

At one operating point an OREG output lands 0.275 to 0.279 ns after the
SRAM clock pin, and a TSREG output -0.015 to 0.144 ns after it, because the
OREG's clock to output (1.018 ns) exceeds the ODDRX1F's (0.739 to 0.743 ns).
The SDF gives every clock 0.15 ns from its PLL output to its clock buffer and
no delay over the global tree, and the database has no figure for the tree.
The tree's insertion delay cancels, because the SRAM clock pin and every data
and capture register are clocked through it, but its skew between two cells
does not, so that skew stays assumed. It was the whole output skew of 0.3 ns
assumed before the figures were derived.

Address, controls and write data are launched by an FPGA edge and taken by
the SRAM half a clock (3.33 ns) later.

=============================  ===================================================  ==========
Check                          Arithmetic                                           Slack (ns)
=============================  ===================================================  ==========
Address setup at the SRAM      3.33 - 0.279 - 0.3 - 0.1 - 1.5                       1.15
Address hold at the SRAM       3.33 + 0.275 - 0.3 - 0.1 - 0.5                       2.70
Write data setup               1.15 - 0.21 (CLKOS2 lag)                             0.94
Write data hold                2.70 + 0.21                                          2.91
=============================  ===================================================  ==========

Read data for an address launched at edge *a* reaches the FPGA pins through
the SRAM clock output, flight, the SRAM clock-to-data and flight back.

* The data is valid from (a + 1.5)T + 2.759 + 0.8 + 3.5 + 0.8 = (a + 1.5)T + 7.859 ns.
* The data holds until (a + 2.5)T + 2.725 + 0.5 + 1.5 + 0.5 = (a + 2.5)T + 5.225 ns.
* The window is T - 2.634 = 4.03 ns wide. After the input setup and hold and
  the clock tree skew, the capture edge must fall between aT + 19.25 ns and
  aT + 22.05 ns.

The middle of that range is (a + 3)T + 0.66 ns. CLKOS2 at +0.21 ns leaves
0.95 ns of setup margin and 1.85 ns of hold margin, so the phase is kept.
Moving it to the middle (``CLKOS2_FPHASE`` 3) would take 0.42 ns from the
write data setup, because the data registers share CLKOS2. If the board or
the SRAM differs from the assumed figures, recompute this window and move
``CLKOS2_FPHASE`` (and ``CLKOS2_CPHASE``).

The SRAM clock feedback pin is not used. Read data is captured at the fixed
CLKOS2 phase above.

DQ turnaround
-------------

Both sides drive DQ through the same I/O cell registers at every slot
boundary, so each change of direction is checked here. Times are relative to
the SRAM clock at the SRAM pins. The FPGA's DQ drive and release (TSREG) land
-0.015 to 0.144 ns after its nominal time against that clock, a write word or
another OREG output 0.275 to 0.279 ns after it, and each within a further
0.4 ns (0.3 ns of clock tree skew and 0.1 ns of trace mismatch). Two FPGA
outputs land within 0.5 ns of their nominal difference (0.3 ns and 0.1 ns
for each trace). The figures for OE# below are assumed for a pipelined
no-turnaround part rated at 166 MHz.

================================================  =========  =========
Figure                                            Min (ns)   Max (ns)
================================================  =========  =========
SRAM OE# to data (assumed)                                   3.5
SRAM OE# to low-Z, to high-Z (assumed)            0.0        3.5
================================================  =========  =========

The write word for SRAM edge *E* leaves on the CLKOS2 edge half a clock
earlier and stays until the next CLKOS2 edge, 3.33 + 0.21 = 3.54 ns after *E*.
When *E* also loads read data, the SRAM can drive DQ from 1.0 ns after *E*.
The candidates for that boundary were worked through as follows, with *r*
the release time of an earlier release and *d* the time at which OE# is
driven low, both against *E*.

====================================================  ===================================================  ==========
Check                                                 Arithmetic                                           Slack (ns)
====================================================  ===================================================  ==========
Write then read, as it stood                          1.0 - (3.54 + 0.144 + 0.4)                           -3.09
Earlier release, SRAM data hold                       r - 0.015 - 0.4 - 0.5                                r - 0.92
Earlier release, SRAM clock to low-Z                  1.0 - (r + 0.144 + 0.4)                              0.45 - r
Earlier release, best phase (r = 0.69)                both of the above                                    -0.23
OE# high over *E*, low after the FPGA releases        d + 0.275 - 0.5 + 0.0 - (3.54 + 0.144), so d must
                                                      reach 3.91
OE#, read word 0 setup at CLKOS2 (d = 3.91)           0.95 - (d + 0.279 + 0.4) + (3.5 - 3.5)               -3.64
OE# with a release at the SRAM data hold (r = 0.92,   0.95 - (d + 0.279 + 0.4)                             -1.02
d = r + 0.144 - 0.275 + 0.5 = 1.29)
Same, capture moved 0.98 ns later, which the write    -1.02 + 0.98, and 0.94 - 0.98                        -0.04
data setup shares
Write, one idle or write slot, then read              (3T + 1.0 - 0.4) - (3.54 + 0.144 + 0.4)              16.51
Read then write                                       (3.54 - 0.015 - 0.4) - 3.0                           0.12
====================================================  ===================================================  ==========

An earlier release, on CLKOS3 or the falling edge, must land after the SRAM's
0.5 ns data hold and before its 1.0 ns clock to low-Z. That window is 0.5 ns
wide against 0.96 ns of uncertainty, so it misses at every phase. It would
also take the release register out of the data pin's I/O cell, whose one
clock is CLKOS2, and add fabric routing to the uncertainty.

OE# must stay high until the FPGA has released DQ, and the SRAM then needs up
to 3.5 ns from OE# to valid data, as long as its clock to data. Read word 0
therefore arrives nearly a whole OE# delay after the clock path allows. With
a release at the SRAM data hold, a later capture phase recovers most of it,
but the data registers share CLKOS2, so the write data setup loses what the
read gains, and the two meet at -0.04 ns.

The design therefore keeps DQ turned around by the slot order. The core's
tier-2 queue sends no read in the clock after a write, so at least one slot of
three SRAM clocks lies between the last write word and the first read word.
This leaves 16.51 ns, and OE# stays tied low. The queue sends the fill of each
entry before its spill, and a spill may take the clock in which a read must
wait. The read then write boundary keeps its 0.12 ns without a rule, because
the SRAM releases DQ 3.0 ns after its edge at the latest.

The cost falls on back-to-back misses. At the intake rate a miss with a dirty
victim takes slots 0 and 1 of an operation's four, and the wait falls in slot
2, which is idle. A queue that holds several such misses sends them at 2.5
slots each (fill, spill, next spill, idle, next fill) instead of 2.

Ports
-----

=========================  =====  ======  =================================================
Port                       Dir    Width   Meaning
=========================  =====  ======  =================================================
``clk``, ``rst_n``         in     1       Core clock and core reset
``request_*``              in             As ``fic_t2_macro``
``response_valid``         out    1       Read data, four core clocks after the request
``response_data``          out    108     Read data, defined with ``response_valid``
``phase_errors``           out    32      ``SRAM_PHASE_ERRORS``, core clock domain
``sram_clk``               in     1       CLKOP
``capture_clk``            in     1       CLKOS2
``sram_clk_out``           out    1       SRAM clock pin, SRAM clock inverted
``sram_address``           out    18      ``{context, word}``
``sram_dq``                inout  36      Data
``sram_byte_write_n``      out    4       All low for a write
``sram_write_n``           out    1       Low for a write
``sram_chip_enable_n``     out    1       Low for an access, high in an idle slot
``sram_advance_load``      out    1       Tied low, every access loads an address
``sram_output_enable_n``   out    1       Tied low
``sram_clock_enable_n``    out    1       Tied low
=========================  =====  ======  =================================================

``SRAM_PHASE_ERRORS`` is cleared by the core and SRAM reset.

Verification
------------

``make test-sram`` runs the wrapper from the core PLL model against a
cycle-accurate SRAM model, with ``fic_t2_macro`` on the same requests, and
compares ``response_valid`` on every core clock and ``response_data`` on every
read. The SRAM model drives read data only inside its valid window, so each
run places that window at the FPGA pins, and the pad model delays the FPGA
outputs by the minimum clock-to-out of 2.0 ns. The traffic is a directed set
of reads after writes, 20,000 clocks of random reads and writes (90 percent
busy, 70 percent of them on eight contexts), a core reset in mid-traffic with
a request in the first clock after it, and a forced slot-phase upset during
reads, which must raise ``SRAM_PHASE_ERRORS``. The request driver holds a read
back for one clock after a write, as the core does, so the directed reads come
two clocks after their writes.

==============================  =========================================
Window at the FPGA pins (ns)    Expected result
==============================  =========================================
8.9 to 4.5                      pass, the window of the former assumed figures
8.0 to 3.6                      pass, 0.9 ns early
10.1 to 5.7                     pass, 1.2 ns late
7.4 to 3.0                      fail, 1.5 ns early
10.5 to 6.1                     fail, 1.6 ns late
==============================  =========================================

The windows were set from the FPGA clock to pin assumed before the figures
were derived (2.0 to 3.8 ns), and the pad model still adds 2.0 ns. The
derived window, 7.859 to 5.225 ns, contains the first row's, so that row
remains the narrower case. Simulation checks the order of events and the
capture edge against the window, with zero setup and hold. It does not check
the I/O timing, which rests on the budget above.

Both SRAM models report a clock in which the FPGA and the SRAM drive DQ
together. The unit model flags an edge that both takes write data and loads
read data. The model of the top-level testbench turns its drivers on at the
clock to low-Z time and checks, at that time after each edge that loads read
data after a clock without one, whether any FPGA driver is still on at the
SRAM pins. Its check fires at every miss with a dirty victim when the queue
sends a fill in the clock after a spill. ``make test-sram`` ends with a run of
the unit testbench with ``+write_then_read``, which lets its driver send such
reads, and fails unless the unit model reports the overlap.

A write cut off by a reset can leave its context partly written, because the
words that had not reached the SRAM are lost. The reference macro has no
reset, so the unit testbench leaves reads of such a context uncompared until
it is written again. The core never reads one, because it writes every
context after a reset.
