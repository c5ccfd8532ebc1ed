Floorplan
=========

The interfaces fix the outline of the floorplan. Link A enters on the left
edge and link B on the right, the RGMII ports and the host bridge leave from
the top edge, and the SRAM sits on the bottom and lower right. The core lies
between them. Only the pins are constrained. nextpnr places every fabric cell
and block RAM itself, and the units settle next to the pins they use.

This document describes the seed-1 placement of release 2.1 (commit
4d8909f), produced by ``make pnr-seeds`` within ``make full`` from a clean
clone. Every clock met its target on that run:

=================  ===========  ==============
Clock              Target MHz   Achieved MHz
=================  ===========  ==============
core_clk           50.00        60.65
sram_clock         150.01       202.68
link_a.link_clk    150.01       196.93
link_b.link_clk    150.01       171.64
ethernet_clk       125.00       163.77
host_clk           60.00        107.34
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
Some block RAMs, the frame FIFOs of the egress bridges among them, are
PDPW16KD in the RTL. nextpnr places each PDPW16KD on an ordinary block RAM
site and writes it out as a DP16KD, so the block RAM column counts them all.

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
     - 10,097
     - X20-106, Y4-40
     - (58, 22)
     - 32
     - Y22 (24), Y46 (7), Y70 (1)
   * - Host bridge
     - 369
     - X77-103, Y2-73
     - (83, 29)
     -
     -
   * - Shell registers
     - 2,116
     - X84-99, Y21-38
     - (90, 30)
     -
     -
   * - Reset control
     - 127
     - X70-85, Y8-51
     - (76, 17)
     -
     -
   * - Link A
     - 4,459
     - X4-90, Y19-42
     - (37, 30)
     - 4
     - Y22
   * - Link B
     - 4,336
     - X81-123, Y17-43
     - (103, 28)
     - 4
     - Y22 (2), Y46 (1), Y70 (1)
   * - Trace
     - 5,284
     - X37-106, Y9-73
     - (66, 38)
     - 8
     - Y70
   * - Egress scheduler
     - 12,608
     - X22-70, Y11-72
     - (45, 49)
     - 21
     - Y46 (3), Y70 (18)
   * - Cell buffer
     - 5,354
     - X47-94, Y30-79
     - (62, 51)
     - 69
     - Y22 (22), Y46 (34), Y70 (10), Y82 (3)
   * - Core registers
     - 4,318
     - X80-106, Y42-66
     - (93, 54)
     -
     -
   * - Other core logic (drop counters, glue)
     - 1,894
     - X59-84, Y43-73
     - (73, 53)
     - 1
     - Y46
   * - Link supervisor
     - 62
     - X89-106, Y57-72
     - (101, 67)
     -
     -
   * - Context lookup and tier 1
     - 5,201
     - X49-104, Y76-92
     - (73, 84)
     - 15
     - Y82
   * - Lookahead and retire queues
     - 1,141
     - X42-70, Y72-92
     - (53, 80)
     -
     -
   * - Tier-2 queue and fill table
     - 1,659
     - X79-107, Y73-88
     - (92, 81)
     -
     -
   * - SRAM wrapper
     - 787
     - X85-119, Y28-91
     - (99, 73)
     -
     -

A further 1,265 logic cells carry no unit name, because nextpnr names the
carry and buffer cells that it adds itself.

The egress bridges and MACs form a band under the top edge, where their
RGMII pins are. Of the 32 block RAMs of their frame FIFOs, 24 sit in the
first block RAM row, close to the MACs, 7 in the second and 1 in the third.
The links take the upper left and upper right, each beside its own bank.
Link A has all four FIFO RAMs in the first row, and link B has two in the
first row and one each in the second and third. The trace ring lies below
the middle of the bridge band. The context lookup fills the bottom of the
die with its 15 tag and data RAMs in row Y82, and the tier-2 queue lies at
its right end, between it and the SRAM wrapper in the lower right corner.
The egress scheduler and the cell buffer fill the middle of the die, with
the core registers to their right.

The cell array is the one memory that cannot be kept local. The cell
buffer's 69 block RAMs, 64 of them the cell array, take sites in all four
rows from X4 to X120 (22 in Y22, 34 in Y46, 10 in Y70 and 3 in Y82). Each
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
  of the MAC's loop. Each beat lands in the block RAM's own output register
  (``fic_registered_dual_clock_ram``), so the route from the RAM to the
  staged beat starts about 0.7 ns after the clock instead of 4.26 ns, wherever
  the RAM is placed.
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
bottom edge up to bank 2 (Y28 to Y91 in the table above). The four pins in
bank 2 carry the enables that change least often.
