Floorplan
=========

The interfaces fix the outline of the floorplan. Link A enters on the left
edge and link B on the right, the RGMII ports and the host bridge leave from
the top edge, and the SRAM sits on the bottom and lower right. The core lies
between them. Besides the pins, only the 40 block RAMs of the I/O-side FIFOs
have fixed sites (see Placement constraints). nextpnr places every other
fabric cell and block RAM itself, and the units settle next to the pins they
use.

This document describes the seed-1 placement of the netlist of commit
52ba9ef, produced by ``make pnr-seeds``. Every clock met its target on that
run:

=================  ===========  ==============
Clock              Target MHz   Achieved MHz
=================  ===========  ==============
core_clk           50.00        59.30
sram_clock         150.01       207.47
link_a.link_clk    150.01       187.72
link_b.link_clk    150.01       201.33
ethernet_clk       125.00       174.86
host_clk           60.00        126.36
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
     - 10,353
     - X9-114, Y11-33
     - (62, 21)
     - 32
     - Y22
   * - Host bridge
     - 306
     - X71-78, Y3-36
     - (75, 20)
     -
     -
   * - Shell registers
     - 2,029
     - X72-89, Y30-41
     - (79, 35)
     -
     -
   * - Reset control
     - 226
     - X35-85, Y15-41
     - (61, 25)
     -
     -
   * - Link A
     - 5,108
     - X2-86, Y27-64
     - (27, 45)
     - 4
     - Y46
   * - Link B
     - 4,170
     - X92-123, Y28-51
     - (112, 40)
     - 4
     - Y46
   * - Trace
     - 5,839
     - X50-83, Y12-76
     - (67, 43)
     - 8
     - Y70
   * - Egress scheduler
     - 12,553
     - X24-78, Y14-68
     - (46, 40)
     - 21
     - Y46 (5), Y70 (15), Y82 (1)
   * - Cell buffer
     - 5,428
     - X47-94, Y33-79
     - (65, 53)
     - 69
     - Y22 (20), Y46 (38), Y70 (8), Y82 (3)
   * - Core registers
     - 3,552
     - X77-100, Y43-65
     - (89, 54)
     -
     -
   * - Other core logic (drop counters, glue)
     - 1,041
     - X49-79, Y33-72
     - (62, 54)
     - 1
     - Y46
   * - Link supervisor
     - 62
     - X56-83, Y67-75
     - (64, 72)
     -
     -
   * - Context lookup and tier 1
     - 5,162
     - X62-110, Y60-92
     - (83, 82)
     - 15
     - Y82
   * - Lookahead and retire queues
     - 1,195
     - X57-80, Y54-93
     - (66, 74)
     -
     -
   * - Tier-2 queue and fill table
     - 1,655
     - X82-110, Y74-86
     - (95, 80)
     -
     -
   * - SRAM wrapper
     - 787
     - X85-123, Y44-91
     - (103, 76)
     -
     -

A further 1,249 logic cells carry no unit name, because nextpnr names the
carry and buffer cells that it adds itself.

The egress bridges and MACs form a band under the top edge, where their
RGMII pins are, with the 32 block RAMs of their frame FIFOs fixed in the
first block RAM row above the pins of their ports. The links take the left
and right edges, each with its four FIFO RAMs fixed in the second row beside
its own bank; link A spreads towards the middle of the die more than link B.
The trace ring lies below the middle of the bridge band. The context lookup
fills the bottom of the die with its 15 tag and data RAMs in row Y82, and
the tier-2 queue lies at its right end, between it and the SRAM wrapper in
the lower right corner. The egress scheduler fills the left of the middle
of the die and the cell buffer its centre, with the core registers to their
right.

The cell array is the one memory that cannot be kept local. The cell
buffer's 69 block RAMs, 64 of them the cell array, take sites in all four
rows from X13 to X111 (20 in Y22, 38 in Y46, 8 in Y70 and 3 in Y82). Each
array RAM holds 9 bits of the 576-bit row, and the write enable and both
addresses fan out from the cell buffer to all 64, so these nets span most of
the die.

Placement constraints
---------------------

``constraints/fic_top.lpf`` holds a ``LOCATE`` and an ``IO_TYPE`` for every
port and a ``FREQUENCY`` for every clock input, and nothing else. The pin
rules and their reasons are in the Pin plan document.

``constraints/bram_floorplan.py`` is the block RAM floorplan. nextpnr runs it
before placement (``--pre-place``) and it fixes the sites of 40 block RAMs:

* each egress bridge's frame FIFO, four block RAMs written in the core clock
  and read by the MAC, in the top row (Y22) above its port's RGMII pins:
  port 0 at X4-X10, port 1 at X13-X19, port 2 at X22-X28, port 3 at X49-X55,
  port 4 at X80-X87, port 5 at X96-X102, port 6 at X105-X111 and port 7 at
  X114-X120;
* each link's cell FIFO, four block RAMs written in the link clock, in the
  middle row (Y46) at the link's own edge: link A at X4-X10 and link B at
  X114-X120, beside the pins at Y44 where the forwarded clocks enter.

Without it the static placer filled the top row with all 52 of its block
RAMs and spread the RAMs of each FIFO along it (port 0's frame FIFO, whose
pins are at X6, sat at X28, X84, X109 and X114 on seed 1), and the nets of
those FIFOs crossed the middle of the row. That crossing was the routing
hot spot on which seed 4 of the release netlist did not route. With the
floorplan the placer's wire length falls by 11 to 13 percent on every seed,
the router takes about half the time, and every seed routes
(``runs/pnr-seed4-routing.md``). The script fails, and with it place and
route, when a rule matches no block RAM or a different number than it has
sites, or when a site is not free; ``make synth-checks`` applies its rules
to the synthesized netlist and to three netlists that it must reject.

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
