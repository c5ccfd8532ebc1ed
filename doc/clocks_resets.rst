Clock and reset plan
====================

Every clock of the prototype comes from one of two PLLs or from a clock pin,
and every clock runs on a global or edge clock network. No clock is made by
fabric logic. The core PLL gives the core clock and both SRAM clocks from one
600 MHz VCO, so these three are synchronous. Each link clock is divided from
the link's forwarded clock, the Ethernet clocks come from the egress PLL, and
the host clock enters on its own pin. These five groups are asynchronous to
each other. Each figure below names the module that sets it.

Clock inputs
------------

Each clock pin has a ``FREQUENCY`` constraint in ``constraints/fic_top.lpf``,
and nextpnr derives the PLL and divider outputs from it.

.. list-table::
   :header-rows: 1
   :widths: 24 10 18 12 36

   * - Port
     - Pin
     - Pin function
     - MHz
     - Source
   * - ``core_reference_clk``
     - W25
     - LRC_GPLL0T_IN
     - 25
     - board oscillator (assumed), core PLL
   * - ``egress_reference_clk``
     - A2
     - ULC_GPLL1T_IN
     - 25
     - second board oscillator (assumed), egress PLL
   * - ``link_a_clk``
     - N6
     - PCLKT7_0
     - 300
     - forwarded clock of link A, LVDS
   * - ``link_b_clk``
     - N21
     - PCLKT2_0
     - 300
     - forwarded clock of link B, LVDS
   * - ``host_clk``
     - D13
     - PCLKT1_0
     - 60
     - clock output of the USB FIFO bridge

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 26 9 15 34

   * - Net
     - Source (module)
     - MHz
     - Phase
     - Clocks
   * - ``core_clk``
     - core PLL CLKOS, VCO / 12 (``fic_core_pll``)
     - 50
     - 0, rising edges on every third ``sram_clock`` edge
     - the core, the core side of each link receiver (FIFO read side,
       synchronizers and reset requests), the egress bridge write
       sides with the write ports of their frame FIFOs, the core sides of the
       host bridge and the SRAM wrapper, the shell registers and
       ``fic_reset_control``
   * - ``sram_clock``
     - core PLL CLKOP, VCO / 4, also the PLL feedback (``fic_core_pll``)
     - 150
     - 0
     - ``fic_sram_sequencer``, the address and control I/O registers of
       ``fic_sram_io``, and the ``sram_clk`` pin, driven inverted
   * - ``capture_clk``
     - core PLL CLKOS2, VCO / 4, ``CLKOS2_FPHASE`` 1 (``fic_core_pll``)
     - 150
     - +11.25 degrees (0.21 ns) after ``sram_clock``
     - the read capture and write data I/O registers of ``fic_sram_io``
   * - edge clock A, B
     - ``link_a_clk`` or ``link_b_clk`` through ECLKSYNCB (``fic_link_phy``)
     - 300
     - as received
     - the ECLK input of the 10 IDDRX2F cells of the link
   * - ``link_a.link_clk``, ``link_b.link_clk``
     - CLKDIVF of the edge clock, ``DIV`` 2.0 (``fic_link_phy``)
     - 150
     - from the edge clock
     - the IDDRX2F SCLK inputs, the receiver (``fic_link_fabric``), the link
       FIFO write side and the credit ODDRX1F cells
   * - ``ethernet_clk``
     - egress PLL CLKOP, VCO / 4, also the PLL feedback (``fic_egress_pll``)
     - 125
     - 0
     - the MACs and egress bridge read sides (``fic_egress_bridge``) with the
       read ports and output registers of their frame FIFOs, and the TXD and
       TX_CTL ODDRX1F cells (``fic_rgmii_transmit``)
   * - ``ethernet_clk_90``
     - egress PLL CLKOS, VCO / 4, ``CLKOS_CPHASE`` 4 (``fic_egress_pll``)
     - 125
     - +90 degrees (2 ns), one VCO period after ``ethernet_clk``
     - the TXC ODDRX1F cell of each port only
   * - ``host_clk``
     - pin D13
     - 60
     - as received
     - the host side of ``fic_host_bridge``, and the host clock toggle in
       ``fic_reset_control``

The core PLL runs its VCO at 25 MHz x 6 = 600 MHz (``CLKI_DIV`` 1,
``CLKFB_DIV`` 6) and the egress PLL at 25 MHz x 5 = 500 MHz (``CLKFB_DIV``
5). ``CPHASE`` is the divider less one for zero phase. The egress PLL sets
``CLKOS_CPHASE`` to 4 instead of 3, which delays CLKOS by one 2 ns VCO period.
The core PLL sets ``CLKOS2_FPHASE`` to 1, an eighth of a VCO period. Both
PLLs have their ``RST``, ``STDBY`` and output enables tied off, so only their
``LOCK`` outputs reach the logic. CLKOS3 of both PLLs and CLKOS2 of the egress
PLL are disabled.

The routed design uses eight global clock buffers, one for each of
``core_clk``, ``sram_clock``, ``capture_clk``, both link clocks,
``ethernet_clk``, ``ethernet_clk_90`` and ``host_clk``. The two edge clocks
stay on their banks' edge clock networks.

The frame FIFO of each egress bridge is four PDPW16KD block RAMs
(``fic_registered_dual_clock_ram``), written on ``core_clk`` and read on
``ethernet_clk``. Each read lands in the RAM's own output register
(``REGMODE`` ``OUTREG``) at the next Ethernet clock, so the path from the RAM
to the MAC starts at a register on the read clock.

Forwarded clock outputs
~~~~~~~~~~~~~~~~~~~~~~~

Three kinds of clock leave the FPGA as data from ODDRX1F cells, so each one
is timed with the data it goes with.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Pin
     - Cell (module)
     - Waveform
   * - ``link_a_credit_clk``, ``link_b_credit_clk``
     - ODDRX1F on the link clock (``fic_link_phy``)
     - 150 MHz, D0 low and D1 high, so it rises in the middle of each credit
       bit, which changes on the rising edge of the link clock
   * - ``sram_clk``
     - ODDRX1F on ``sram_clock`` (``fic_sram_io``)
     - 150 MHz, inverted, so the SRAM takes each address half a clock after
       it leaves
   * - ``rgmii_txc[7:0]``
     - ODDRX1F on ``ethernet_clk_90`` (``fic_rgmii_transmit``)
     - 125 MHz, each edge 2 ns after a TXD and TX_CTL change

The SRAM clock feedback pin (``sram_clk_feedback``) is an input with no load.

Crossings between these clocks, their methods and their bounds on routed
delays are listed in the specification, section Crossings, and in the SRAM
wrapper timing document, section Crossings.

Hold analysis
~~~~~~~~~~~~~

nextpnr times setup only, so ``make pnr`` and ``make pnr-seeds`` run
``scripts/hold_report.py`` on the routed netlist and SDF of each seed and add
the worst hold slack of every clock to the record in ``runs/``. A seed fails
when any clock has a negative hold slack or when the script cannot run.

The script takes the minimum figure of every delay triple in the SDF. For each
pin with a timing check against a clock (flip-flops, block RAM, I/O registers
and the write port of distributed RAM), it finds the earliest arrival from a
register on the same clock. That arrival is the clock delay to the launching
register, its clock-to-output delay and the shortest path of interconnect and
logic delays after it. The slack is the arrival less the hold time and less
the clock delay to the capturing register. A path from one edge of a clock to
the other gains half a period, taking a duty cycle of 50 percent. In this
design the only such paths are the ``sram_clock`` flops that feed the negedge
write data flops of ``fic_sram_sequencer``. The ODDRX1F cells take both data
inputs on the rising edge, as the SDF gives them, so the SRAM and RGMII output
cells need no shift.

Note that the analysis leaves out the following:

* Paths between different clocks. The crossing check (``make
  check-crossings``) bounds them from the same routed delays.
* Paths from and to the pads, which the I/O budgets in the specification
  cover.
* Clock uncertainty and on-chip variation. The SDF gives the global networks
  no delay after their buffers, so only the delay from each PLL output or
  clock pin to its buffer enters, and it cancels within one clock.
* An SDF figure for the delay from a distributed RAM write to its read data,
  because nextpnr writes none. The script reads it from the Trellis timing
  database of speed grade 8 (0.706 ns) instead of taking zero.

The script stops with an error on an SDF construct or cell type that it does
not read, on a clock that does not come from a PLL, clock divider or clock
pin, and on a clock that nextpnr lists but that has no endpoint checked.
``make test-hold-report`` shows each of these failures, and a missed hold
time, on the small cases in ``tests/cases``.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
synchronously to the clock of the flops it resets. Each synchronizer is a
chain of two flops, which releases its reset on the second clock edge after
its request ends. ``fic_reset_control`` builds the domain resets from the
``reset_n`` pin, the two PLL lock outputs, two host commands and a monitor of
the host clock. The link domains take their resets inside each receiver.

A domain reset may assert at once only on the flops of its own clock. Where
the reset of one domain must act on logic of another clock, that logic takes
it on its own clock, from a synchronizer or from a core-clock request, as
listed under Reset crossings below. There is no exception, the link
receivers included (section Link resets).

.. list-table::
   :header-rows: 1
   :widths: 17 27 30 26

   * - Reset (module)
     - Causes
     - Release
     - Resets
   * - ``shell_rst_n`` (``fic_reset_control``)
     - ``reset_n`` pin
     - 2 ``core_clk`` edges
     - the shell registers, the host command flops, the Ethernet stop
       sequence, the lock-loss filter and the host clock monitor
   * - ``core_rst_n`` (``fic_reset_control``)
     - ``reset_n`` pin, core PLL ``LOCK`` low, a write of 1 to
       ``SHELL_CONTROL[0]``
     - 2 ``core_clk`` edges
     - the core, the core side of each link receiver with its FIFO read
       side, each bridge's view of the core and its frame reports, the host
       bridge's register request, and the shell counters ``CRC_DROPS``,
       ``LOST_CELLS`` and ``SRAM_PHASE_ERRORS``
   * - SRAM (``fic_reset_control``, ``fic_sram_sequencer``)
     - as ``core_rst_n``, from its own synchronizer on the same request
     - on the same ``core_clk`` edge as ``core_rst_n``, then 1
       ``sram_clock`` edge inside the sequencer
     - the SRAM wrapper, its slot count and its I/O registers
   * - Link A, B (``fic_link_fabric``)
     - ``link_hold_reset`` from ``fic_link_supervisor``, which is high
       through every core reset
     - 2 link clock edges after the request ends
     - service, the beat writes, the fault watch and the credit sender
   * - Link counts A, B (``fic_link_fabric``)
     - a core reset, through a request that holds until the link clock has
       taken it
     - 2 link clock edges after the request ends
     - alignment, word decode and slots, the open-cell flags, the link FIFO
       write side, and the CRC drop and lost cell counts
   * - ``ethernet_rst_n`` (``fic_reset_control``)
     - ``reset_n`` pin, egress PLL ``LOCK`` low, a write of 1 to
       ``SHELL_CONTROL[1]``
     - 2 ``ethernet_clk`` edges, then 2 more for each MAC
     - the MACs and the read sides of the egress bridges
   * - ``ethernet_write_rst_n`` (``fic_reset_control``)
     - the core-clock request of ``ethernet_rst_n``
     - 1 ``core_clk`` edge after the core clock sees ``ethernet_rst_n``
       released
     - the write sides of the egress bridges
   * - ``host_rst_n`` (``fic_reset_control``)
     - ``reset_n`` pin, host clock lost
     - 2 ``host_clk`` edges, then 2 more in ``fic_host_bridge``
     - the host side of the host bridge
   * - ``host_handshake_rst_n`` (``fic_reset_control``)
     - ``reset_n`` pin, host clock lost
     - the ``core_clk`` edge at which the loss ends
     - the core side of the host bridge handshake

A core PLL lock loss can leave ``core_clk`` stopped or off frequency. The
core reset is therefore asserted at once, and it is released two core clocks
after lock returns.
``SHELL_CONTROL[0]`` is a one-clock pulse. It reaches the synchronizer two
core clocks after the write, through the shell register and one more flop
(``core_command``), so the core is held for three core clocks. The core then
initializes tier 2 and its tables, which takes 1.31 ms before ``STATUS[4]``
(core ready) is set (specification, section Initialization).

The SRAM side has its own synchronizer (``sram_core_reset``), which holds
its output high so that it drives its loads without an inverter and is not
merged with the core's. Both are released on the same core edge. The
sequencer then releases its SRAM side on the next SRAM edge with the slot
count at 1, so the first request after a reset has the same slot timing as
every other.

Link resets
~~~~~~~~~~~

``fic_link_supervisor`` holds ``link_hold_reset`` high from the core reset
and on every new cause, and restarts its minimum hold on each cause.

=====================================  =========================================
Cause                                  Seen when
=====================================  =========================================
Clock loss                             65 core clocks (1.3 us) with no change of
                                       the synchronized link clock toggle
Link fault                             rising edge of the receiver's fault level
Host command                           a write of 1 to ``CONTROL[0]`` or
                                       ``CONTROL[1]``
=====================================  =========================================

It releases the link only when all of these hold in one core clock:

* 3,200 core clocks (64 us) have passed since the last cause
* the clock toggle has run for 3,200 core clocks without a 1.3 us gap
* the link FIFO has been empty for 8 core clocks
* the receiver reports no fault

Both link resets are chains of two link-clock flops (``fic_link_reset_sync``)
that take their request from a core flop on their data input, so a running
link clock sees each reset assert and release on its own edges. The chain
holds the reset active high, so its last flop drives the reset pins with no
inverter and can be placed among its loads. The receiver chain takes
``hold_request``, a copy of ``link_hold_reset`` one core clock later. The
count chain takes ``count_reset_request``, which a core reset sets and which
is cleared when the core sees the chain in reset. The FIFO write pointer and
the counts therefore survive a link reset. Both requests and both chains start
set at configuration, because a link clock can run before the first core edge
applies the core reset to the supervisor.

A stopped link clock takes neither request until it returns, and nothing
else of the core acts on the receiver. The chains have no asynchronous set
or reset, so every assertion and release of a link reset comes at a link
clock edge. A receiver held or reset
with its clock stopped keeps its state, and the core masks what that state
would show. ``link_in_service`` is low from the core clock after the hold
rises, and ``link_aligned`` is low after a core reset until the counts are
ready. The toggle itself has no reset, so it shows the clock's return while
the rest of the link is held.

The aligner and the decoder's words and slots follow the core reset alone,
so they keep running through a hold, and the receiver counts each slot that
ends out of service in ``LOST_CELLS`` or ``CRC_DROPS`` until it is back in
service (specification, section Link faults and clock loss). A receiver
whose clock stops with cells open resolves them in the same way when the
clock returns, at any time after its last edge. A clock that never returns
leaves them open and uncounted (specification, section Cell accounting).

After a core reset the link FIFO offers no beat, and ``CRC_DROPS`` and
``LOST_CELLS`` read zero, until the core has seen the count chain enter and
leave reset (``counts_ready``). A link whose clock was stopped through the
core reset still holds the write count of before the reset, and the core
would otherwise read cells that it had already taken.

Ethernet reset
~~~~~~~~~~~~~~

The reset is requested by a core-clock flop (``ethernet_request_n``) and
asserted at once through the Ethernet clock synchronizer. The request holds
until the core clock has seen ``ethernet_rst_n`` asserted through its own
synchronizer (``ethernet_reset_status_sync``), so the Ethernet reset always
lasts two core clocks or more, however short its cause. From the core edge
of the request until that synchronizer sees the release,
``ethernet_write_rst_n`` holds the bridges' write sides in reset. No
Ethernet reset edge therefore reaches a core-clock register, and the write
sides are reset at the same core edge as the request, before the read
pointers and counts that they synchronize can change.

The egress PLL lock is synchronized to ``core_clk``, and any loss, however
short, is counted out for 8 core clocks before the request is set, about 12
core clocks (240 ns) after the loss in all. The delay lets the count of a
frame that has just left reach the bridge's core side, so the frame is
reported as sent and not as discarded. A MAC counts a frame in the first
clock of its gap, when the output registers take the last FCS byte. A lock
loss stops ``ethernet_clk`` at once, so a frame that it cuts inside its FCS
is reported as discarded, as any other frame cut on the wire. The filter runs
on ``core_clk``, so when both PLLs are unlocked the request is set at once
through the asynchronous reset of ``ethernet_request_n``, and it is held
until the core clock runs again and has seen the domain in reset.
``fic_reset_control`` holds the request from power-up until the egress PLL is
first seen locked.

A write of ``SHELL_CONTROL[1]`` first raises ``ethernet_hold``, which stops
every MAC at its next frame boundary. The request is set when all eight
MACs have reported idle for 8 core clocks in a row, or at the latest 1,024
core clocks (20.5 us) after the write.

Each MAC leaves reset two Ethernet clocks after the domain. The reset control
releases ``ethernet_write_rst_n`` one core clock after its synchronizer sees
the domain released, and each bridge raises ``egress_ready`` three core
clocks later (``ethernet_active``), so every MAC is out of reset before a
bridge takes a beat. A bridge keeps ``egress_ready`` low until it has
reported every frame that the reset discarded, and the core can hold those
reports back for a while (the specification, section Per-bridge report
order).

The write side refuses every beat while it is in reset, from the first core
edge after the request. The egress lane sees ``egress_ready`` through the
bridge's register and its own, so it can still offer beats at the first two
core edges of the reset. Those beats are not written, and the lane drops the
rest of the frame (reason bridge not ready). A frame whose last beat was
among them is reported as discarded (``egress_frame_flushed``).

The ``RST`` pins of the frame FIFO RAMs are tied low, so no reset reaches
the RAMs or their output registers. The MAC copies the output register only
in the second Ethernet clock after a read of its own (``fetch_landing``,
which the MAC reset clears), so a word left in the register from before a
reset is never used.

Host reset
~~~~~~~~~~

``fic_reset_control`` divides ``host_clk`` by two into a toggle and samples
it with two ``core_clk`` flops. The host clock counts as lost after 32 core
clocks (640 ns) without a change, and the loss ends after 64 changes with no
gap of 4 core clocks or more between them. ``host_rst_n`` is held for the
whole loss. The toggle flop is reset by the ``reset_n`` pin directly and is
released without a synchronizer. A first edge that it misses can only delay
the first change, which is harmless for a monitor.

The core side of the host bridge handshake is reset by
``host_handshake_rst_n``, a core-clock flop that is cleared by the shell
reset and in the core clock that starts a loss, and set again in the core
clock that ends it. The core side is therefore in reset before the host side
can clear its request toggle, and neither side sees a stale toggle of the
other. The bridge also keeps a synchronized copy of the core reset
(``core_active``) to hold requests during a core reset.

The core request (``reg_request_valid``) is cleared by ``core_rst_n`` as
well, at once. A core PLL lock loss stops ``core_clk``, so a request raised
in the last clock before the loss would otherwise still be asserted at the
first edge after the clock returns, with the core in reset. The bridge
answers that request with zero, as any request that a core reset cuts off.

Reset crossings
~~~~~~~~~~~~~~~

Every reset that acts on logic of another clock is listed below with its
bound, the routed delay from its source register to its destination, which
``make check-crossings`` measures (``scripts/crossings.txt``). A reset that
asserts a destination chain at once is also followed through every chain
stage it sets, and the check fails if it reaches a data pin of a register
that it does not reset, other than the first stage of a listed synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 18 11 24 9 38

   * - Source reset
     - Destination clock
     - Synchronizer
     - Bound (ns)
     - Destination during and after the reset
   * - Ethernet request (``ethernet_request_n``)
     - Ethernet
     - ``ethernet_reset``, asserted at once
     - 8.0
     - MACs and bridge read sides reset, frames on the wire cut. Released
       two Ethernet clocks after the request, then two more per MAC.
   * - ``ethernet_rst_n``
     - core
     - ``ethernet_reset_status_sync``, two flops
     - 20.0
     - The request holds until the core sees the reset, and
       ``ethernet_write_rst_n`` holds the write sides until it sees the
       release. Ready returns three core clocks later.
   * - Both PLLs unlocked (``LOCK``)
     - core
     - the asynchronous reset of ``ethernet_request_n``
     - 20.0
     - The Ethernet request is set at once and held until the core clock
       runs and sees the domain in reset.
   * - Host clock lost (``host_clock_lost``)
     - host
     - ``host_reset``, asserted at once
     - 16.67
     - Host side reset, the command in flight discarded. The core side is
       reset from the same core edge by ``host_handshake_rst_n``, and both
       start from idle toggles.
   * - ``hold_request``, ``count_reset_request``
     - link A, B
     - ``link_reset``, ``link_core_reset``, two flops each
     - 6.67
     - Receiver, or FIFO write side and counts, reset on link clock edges,
       from the second edge after a stopped clock returns. Released two link
       clocks after the request ends.
   * - Link count chain (``in_reset``)
     - core
     - ``count_reset_sync``, two flops
     - 20.0
     - The core clears the request when it sees the chain in reset, and
       reads no link beat or count until it sees the release.
   * - Core PLL ``LOCK``
     - core
     - ``core_reset``, asserted at once
     - 20.0
     - The core domain's own reset (table above).
   * - ``sram_rst_n``
     - SRAM
     - none, the clocks are synchronous
     - 6.67
     - Released one SRAM clock after the core (SRAM wrapper timing
       document, section Crossings).

The core reset does not reach the Ethernet or host clocks. It resets each
bridge's view of the core (``core_active``) and the core side of the host
bridge on the core clock, and frames committed to a bridge are still sent.
No link reset reaches a core-clock register. The core sees the link status,
the link counts and the FIFO write count only through their synchronizers.

What each reset does alone
--------------------------

The rules that verification checks are given in the specification, section
Resets, and in the Interface document, section Register map. The table below
shows which parts stay up.

.. list-table::
   :header-rows: 1
   :widths: 13 21 22 22 22

   * - Reset
     - Stays up
     - The host sees
     - Lost
     - Survives
   * - Core and SRAM
     - Ethernet domain and MACs, host bridge, shell registers, link clocks
     - ``STATUS[4]`` low for 1.31 ms, core registers at their defaults, core
       requests held until the reset ends, and a request cut off answered
       with zero, including one raised in the clock of a lock loss
     - every context, cell, queued frame and core counter, the link FIFOs,
       the shell counters ``CRC_DROPS``, ``LOST_CELLS`` and
       ``SRAM_PHASE_ERRORS``, SRAM requests in flight, an open bridge frame
     - frames committed to the egress bridges (they are still sent),
       ``FRAMES_SENT0-7``
   * - Link A or B
     - core, the other link, Ethernet and host
     - ``STATUS[1:0]`` in service low, and for a loss or fault the sticky
       lost bit and ``LINK_LOSSES_A`` or ``LINK_LOSSES_B``, which a
       ``CONTROL`` reset leaves alone
     - a cell being received and the cells that the emulator finishes
       before its restart, each counted in ``LOST_CELLS`` or ``CRC_DROPS``,
       and the credit count (both sides restart it)
     - cells committed to the link FIFO, which the core drains, open frames
       (they end by timeout or their next cell), ``CRC_DROPS``,
       ``LOST_CELLS``
   * - Ethernet
     - core, links, host
     - ``SHELL_STATUS[1]`` low for a lock loss, and the discarded frames
       counted as dropped for egress reset or bridge not ready
     - the frames in the bridges, a frame that a lane was moving when the
       reset came, and a frame on the wire for a lock loss
     - frames still queued in the core, which leave after the reset
   * - Host
     - core, links, Ethernet
     - no reply to the command in flight
     - the command in flight and any partly received command bytes
     - every core and shell register
   * - Shell
     - never alone, because only the ``reset_n`` pin causes it
     -
     -
     -

A reset of the whole chip from the ``reset_n`` pin asserts all of these at
once. Each domain then leaves reset on its own clock, and the core holds
both links until its hold and steady counts have run.
