Floorplan
=========

The interfaces fix the outline of the floorplan. Link A enters on the left
edge and link B on the right, the RGMII ports and the host bridge leave from
the top edge, and the SRAM sits on the bottom and lower right. The core lies
between them. Only the pins are constrained. nextpnr places every fabric cell
and block RAM itself, and the units settle next to the pins they use.

This document describes the seed-1 placement of the release RTL (commit
4a0301d, whose RTL is that of 4eea6dc), produced by ``make pnr-seeds``
within ``make full``. Every clock
met its target on that run:

=================  ===========  ==============
Clock              Target MHz   Achieved MHz
=================  ===========  ==============
core_clk           50.00        65.28
sram_clock         150.01       186.57
link_a.link_clk    150.01       177.90
link_b.link_clk    150.01       163.08
ethernet_clk       125.00       152.53
host_clk           60.00        102.52
=================  ===========  ==============

The placement picture ``runs/placement-release.png`` shows this placement,
one block of pixels per tile, coloured by the unit that owns most of its
cells: context lookup red, cell buffer orange, egress scheduler yellow,
trace purple, core registers pink, link A blue, link B cyan, SRAM wrapper
green, egress bridges and MACs grey and the host bridge brown.
``make placement`` draws it again from the routed netlist of the committed
seed.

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
     - 10,587
     - X24-102, Y5-48
     - (60, 22)
     - 32
     - Y22 (25), Y46 (6), Y70 (1)
   * - Host bridge
     - 501
     - X75-87, Y3-73
     - (79, 31)
     -
     -
   * - Shell registers
     - 2,139
     - X79-94, Y20-37
     - (85, 29)
     -
     -
   * - Reset control
     - 525
     - X9-110, Y3-27
     - (56, 18)
     -
     -
   * - Link A
     - 4,308
     - X3-94, Y16-41
     - (32, 28)
     - 4
     - Y22
   * - Link B
     - 4,269
     - X68-121, Y17-41
     - (97, 30)
     - 4
     - Y22 (3), Y46 (1)
   * - Trace
     - 5,819
     - X42-92, Y16-72
     - (65, 43)
     - 8
     - Y70
   * - Egress scheduler
     - 10,224
     - X27-76, Y17-71
     - (49, 50)
     - 21
     - Y46 (7), Y70 (13), Y82 (1)
   * - Cell buffer
     - 5,477
     - X34-90, Y32-78
     - (56, 53)
     - 69
     - Y22 (20), Y46 (31), Y70 (15), Y82 (3)
   * - Core registers
     - 3,449
     - X79-103, Y44-67
     - (94, 55)
     -
     -
   * - Link supervisor
     - 62
     - X77-95, Y61-72
     - (87, 68)
     -
     -
   * - Context lookup and tier 1
     - 5,014
     - X48-101, Y76-92
     - (73, 84)
     - 15
     - Y82
   * - Lookahead and retire queues
     - 1,303
     - X41-67, Y73-93
     - (51, 81)
     -
     -
   * - Tier-2 queue and fill table
     - 1,709
     - X74-102, Y73-88
     - (88, 81)
     -
     -
   * - SRAM wrapper
     - 786
     - X84-123, Y39-92
     - (97, 76)
     -
     -

A further 1,132 logic cells carry no unit name, because nextpnr names the
carry and buffer cells that it adds itself.

The egress bridges and MACs form a band under the top edge, where their
RGMII pins are, and 25 of their 32 frame FIFOs sit in the first block RAM
row, close to the MACs. The links take the upper left and upper right, each
beside its own bank, with their FIFOs in the first two block RAM rows. The
trace ring lies below the middle of the bridge band. The context lookup
fills the bottom of the die with its 15 tag and data RAMs in row Y82, and
the tier-2 queue lies at its right end, between it and the SRAM wrapper in
the lower right corner. The egress scheduler and the cell buffer fill the
middle of the die, with the core registers to their right.

The cell array is the one memory that cannot be kept local. The cell
buffer's 69 block RAMs, 64 of them the cell array, take sites in all four
rows from X4 to X120 (20 in Y22, 31 in Y46, 15 in Y70 and 3 in Y82). Each
array RAM holds 9 bits of the 576-bit row, and the write enable and both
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
