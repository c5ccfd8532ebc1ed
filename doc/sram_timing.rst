SRAM wrapper timing
===================

The tier-2 store is a pipelined, no-turnaround synchronous SRAM of 262,144
words of 36 bits. Context *c* uses the four words at address ``{c, w}``. Words
0 to 2 hold the context state, word *w* holding
``request_data[36w+35:36w]``, and word 3 is never accessed.
``fic_sram_wrapper`` gives the core the port of the tier-2 macro model
(``fic_t2_macro``) with the same behavior: one request per core clock, any mix
of reads and writes, and read data exactly four core clocks after the request.
``response_data`` is defined only while ``response_valid`` is high.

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
sampled around *k+2*. It takes write data at *k+2*. A read in the slot after a
write to the same context finds the written words in the array, because each
write word reaches the SRAM one SRAM clock before the read address of that
word. The wrapper therefore has no forwarding path.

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

Every figure in the first table is assumed. The FPGA figures are taken as
pin-referred and include the PLL clock network. The SRAM figures are those
of a pipelined no-turnaround part rated at 166 MHz.

================================================  =========  =========
Figure                                            Min (ns)   Max (ns)
================================================  =========  =========
FPGA output register clock to pin (assumed)       2.0        3.8
Output skew at one operating point (assumed)                 0.3
FPGA input register setup, hold (assumed)         0.6, 0.3
SRAM setup, hold (assumed)                        1.5, 0.5
SRAM clock to data (assumed)                                 3.5
SRAM data hold after clock (assumed)              1.5
SRAM clock to low-Z, to high-Z (assumed)          1.0        3.0
Board flight, each way (assumed)                  0.5        0.8
Trace mismatch, clock to signal (assumed)                    0.1
================================================  =========  =========

Address, controls and write data are launched by an FPGA edge and taken by
the SRAM half a clock (3.33 ns) later.

=============================  ===================================================  ==========
Check                          Arithmetic                                           Slack (ns)
=============================  ===================================================  ==========
Address setup at the SRAM      3.33 - 0.3 - 0.1 - 1.5                               1.43
Address hold at the SRAM       3.33 - 0.3 - 0.1 - 0.5                               2.43
Write data setup               1.43 - 0.21 (CLKOS2 lag)                             1.22
Write data hold                2.43 + 0.21                                          2.64
=============================  ===================================================  ==========

Read data for an address launched at edge *a* reaches the FPGA pins through
the SRAM clock output, flight, the SRAM clock-to-data and flight back.

* The data is valid from (a + 1.5)T + 3.8 + 0.8 + 3.5 + 0.8 = (a + 1.5)T + 8.9 ns.
* The data holds until (a + 2.5)T + 2.0 + 0.5 + 1.5 + 0.5 = (a + 2.5)T + 4.5 ns.
* The window is T - 4.4 = 2.27 ns wide. After input setup and hold, the
  capture edge must fall between aT + 19.5 ns and aT + 20.87 ns.

The middle of that range is (a + 3)T + 0.18 ns. CLKOS2 at +0.21 ns is the
nearest fine phase step, and it leaves 0.71 ns of setup margin and 0.66 ns of
hold margin. If the board or the SRAM differs from the assumed figures,
recompute this window and move ``CLKOS2_FPHASE`` (and ``CLKOS2_CPHASE``).

At a read slot followed by a write slot, the SRAM releases DQ 3.0 ns after
its edge at the latest and the FPGA drives 3.54 ns after it, which leaves a
gap of 0.54 ns. At a write slot followed by a read slot, the FPGA holds the
last write word until 3.54 ns after the SRAM edge that takes it, while the
SRAM may start to drive 1.0 ns after that edge, so both can drive DQ for up to
2.5 ns. The design does not remove this overlap. It must be checked against
the data sheet of the SRAM that is fitted and limited with series resistors on
DQ.

The SRAM clock feedback pin is not used. Read data is captured at the fixed
CLKOS2 phase above.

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
reads, which must raise ``SRAM_PHASE_ERRORS``.

==============================  =========================================
Window at the FPGA pins (ns)    Expected result
==============================  =========================================
8.9 to 4.5                      pass, the budget's window
8.0 to 3.6                      pass, 0.9 ns early
10.1 to 5.7                     pass, 1.2 ns late
7.4 to 3.0                      fail, 1.5 ns early
10.5 to 6.1                     fail, 1.6 ns late
==============================  =========================================

Simulation checks the order of events and the capture edge against the
window, with zero setup and hold. It does not check the I/O timing, which
rests on the budget above, and it does not model the DQ overlap at a write
followed by a read.
