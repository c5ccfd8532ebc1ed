Floorplan
=========

The interfaces fix the outline of the floorplan. Link A enters on the left
edge and link B on the right, the RGMII ports and the host bridge leave from
the top edge, and the SRAM sits on the bottom and lower right. The core lies
between them. Only the pins are constrained. nextpnr places every fabric cell
and block RAM itself, and the units settle next to the pins they use.

This document describes the seed-1 placement of the RTL of commit a104151,
produced by ``make pnr``. The RTL changes since then are in the link decoder,
the credit sender and the reset control, and are small. Every clock met its
target on that run:

=================  ===========  ==============
Clock              Target MHz   Achieved MHz
=================  ===========  ==============
core_clk           50.00        63.32
sram_clock         150.01       171.64
link_a.link_clk    150.01       188.32
link_b.link_clk    150.01       181.19
ethernet_clk       125.00       148.43
host_clk           60.00        185.32
=================  ===========  ==============

The placement picture ``runs/placement-release.png`` shows the release
placement of commit 5aa04fb, and the seed-1 placement above looks the same
to within a few tiles. ``scripts/placement_png.py`` draws such a picture from
any routed netlist.

Die and coordinates
-------------------

nextpnr numbers the tiles of the LFE5U-85F from X0 at the left edge to X126
at the right, and from Y0 at the top edge to Y95 at the bottom. The block
RAMs sit in four rows across the die, at Y22, Y46, Y70 and Y82.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Item
     - Site
     - Reason
   * - Core PLL
     - X124/Y94, lower right
     - its reference input ``core_reference_clk`` is on pin W25, the
       dedicated input of this PLL
   * - Egress PLL
     - X1/Y4, upper left
     - its reference input ``egress_reference_clk`` is on pin A2, the
       dedicated input of this PLL
   * - Link A edge clock and divider
     - X0/Y46, bank 7
     - the forwarded clock enters on PCLKT7_0
   * - Link B edge clock and divider
     - X126/Y46, bank 2
     - the forwarded clock enters on PCLKT2_0
   * - Global clock buffers
     - X123/Y46 right, X3/Y46 left, X67/Y0 top
     - ``core_clk``, ``sram_clock``, ``capture_clk`` and link B on the right,
       link A on the left, ``ethernet_clk``, ``ethernet_clk_90`` and
       ``host_clk`` at the top

Units
-----

``scripts/placement_regions.py`` reads a routed netlist and gives, for each
unit, the box of its placed logic cells (LUTs, flip-flops and distributed
RAM) by hierarchical name. Because a few cells of any unit are pulled far
out by their I/O or by a register read, the table gives the box that holds
the middle 90 percent in each direction, and the mean position. The figures
come from ``python3 scripts/placement_regions.py build/pnr/seed-1/routed.json``.

.. list-table::
   :header-rows: 1
   :widths: 26 9 17 11 10 27

   * - Unit
     - Cells
     - Middle 90 percent
     - Centre
     - Block RAMs
     - Block RAM rows
   * - Egress bridges and MACs
     - 10,406
     - X22-93, Y5-47
     - (56, 23)
     - 32
     - Y22 (24), Y46 (6), Y70 (2)
   * - Host bridge
     - 243
     - X75-83, Y2-36
     - (77, 24)
     -
     -
   * - Shell registers
     - 2,128
     - X80-96, Y25-39
     - (87, 31)
     -
     -
   * - Reset control
     - 491
     - X51-95, Y6-28
     - (80, 20)
     -
     -
   * - Link A
     - 4,091
     - X5-92, Y20-45
     - (36, 34)
     - 4
     - Y22 (3), Y46 (1)
   * - Link B
     - 3,964
     - X79-121, Y19-42
     - (103, 30)
     - 4
     - Y22 (3), Y46 (1)
   * - Trace
     - 5,050
     - X35-97, Y15-73
     - (60, 42)
     - 8
     - Y70
   * - Egress scheduler
     - 10,648
     - X27-79, Y16-71
     - (49, 51)
     - 21
     - Y46 (7), Y70 (14)
   * - Cell buffer
     - 5,998
     - X49-86, Y28-78
     - (66, 52)
     - 69
     - Y22 (22), Y46 (32), Y70 (12), Y82 (3)
   * - Core registers
     - 3,769
     - X72-104, Y44-74
     - (93, 57)
     -
     -
   * - Link supervisor
     - 62
     - X76-98, Y65-72
     - (90, 69)
     -
     -
   * - Context lookup and tier 1
     - 4,692
     - X51-106, Y76-91
     - (77, 83)
     - 15
     - Y82
   * - Lookahead queues
     - 858
     - X44-61, Y69-90
     - (51, 78)
     -
     -
   * - Tier-2 queue and fill table
     - 1,633
     - X78-106, Y74-87
     - (92, 81)
     -
     -
   * - SRAM wrapper
     - 785
     - X82-122, Y27-92
     - (100, 75)
     -
     -

A further 1,151 logic cells carry no unit name, because nextpnr names the
carry and buffer cells that it adds itself.

The egress bridges and MACs form a band under the top edge, where their
RGMII pins are. Each bridge's frame FIFO sits in the first block RAM row,
close to its MAC. The links take the upper left and upper right, each beside
its own bank, and their FIFOs sit in the first two block RAM rows. The
context lookup fills the bottom of the die with its 15 tag and data RAMs in
row Y82, and the tier-2 queue lies at its right end, between it and the SRAM
wrapper in the lower right corner. The egress scheduler and the cell buffer
fill the middle of the die, with the trace ring and the core registers to
their right.

The cell array is the one memory that cannot be kept local. Its 64 block
RAMs fill 22 sites of row Y22, 32 of row Y46 and 10 of row Y70, from X4 to
X120. Each holds 9 bits of the 576-bit row, and the write enable and both
addresses fan out from the cell buffer to all 64, so these nets span most of
the die.

Placement constraints
---------------------

``constraints/fic_top.lpf`` holds a ``LOCATE`` and an ``IO_TYPE`` for every
port and a ``FREQUENCY`` for every clock input, and nothing else. It has no
region, group or block RAM constraint. The pin rules and their reasons are
in the Pin plan document.

A few RTL choices stand in for placement constraints:

* The link FIFO registers its write port (``fic_link_fifo``), so every link
  clock path into its block RAM starts at a flop and has a whole clock,
  wherever the RAM is placed.
* The egress bridge reads its frame FIFO every clock at the registered read
  pointer (``fic_egress_bridge``), which keeps the route to the block RAM out
  of the MAC's loop.
* The link reset synchronizer holds its reset active high
  (``fic_link_reset_sync``), so the placer can put its last flop among the
  reset loads with no inverter between them. The SRAM wrapper's copy of the
  core reset does the same (``fic_reset_sync`` with ``HOLD_HIGH``).
* The host bridge strobes and reply byte come from flops marked for the I/O
  cells (``syn_useioff`` in ``fic_host_bridge``), because the output setup
  margin leaves no time for a fabric route.

I/O banks
---------

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 42 20

   * - Bank
     - Side
     - VCCIO
     - Interface
     - Pins used
   * - 7
     - left, upper
     - 2.5 V
     - link A: 10 data pairs, forwarded clock, 2 credit pairs (LVDS)
     - 26 of 32
   * - 2
     - right, upper
     - 2.5 V
     - link B as link A, and 4 SRAM controls (``sram_chip_enable_n``,
       ``sram_advance_load``, ``sram_clock_enable_n``,
       ``sram_output_enable_n``)
     - 30 of 32
   * - 3
     - right, lower
     - 2.5 V
     - SRAM data, byte writes, address and ``sram_write_n``, and
       ``core_reference_clk``
     - 48 of 48
   * - 4
     - bottom
     - 2.5 V
     - SRAM clock, clock feedback and 12 data bits
     - 14 of 14
   * - 0
     - top
     - 3.3 V
     - RGMII ports 0 to 3, ``egress_reference_clk``, ``reset_n``
     - 26 of 32
   * - 1
     - top
     - 3.3 V
     - host bridge (15 pins), RGMII ports 4 to 7
     - 39 of 40
   * - 6
     - left, lower
     - unused
     - none
     - 0 of 48
   * - 8
     - bottom
     - configuration
     - none
     - 0 of 13

The SRAM is split over three banks because the bottom edge of this package
has only bank 4 for user pins. Its wrapper logic therefore stretches from the
bottom edge up to bank 2 (Y27 to Y92 in the table above). The four pins in
bank 2 carry the enables that change least often.
