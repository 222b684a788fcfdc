Floorplan
=========

Lovebird-TDOA is laid out as a wide, short block. The four panel partitions
stand in a row along the south edge, each under its own panel stream pins. A
band of memories sits directly above them, with each capture memory over its
own partition and the IFFT cluster and profile memory in the middle. The
sequencer and the north port registers fill the strip above the band, and the
two sample bus stages stand as narrow columns against the west and east edges.
Every size below is derived from the synthesized netlist by the floorplan
script, so you get the same outline from the same netlist.

The figures on this page come from the first placement of both levels. The
partition was synthesized from its full RTL. The top was synthesized before
its fit unit was complete, so its own cell area, and the outline that follows
from it, will move when the fit unit lands. The memory timing views are
typical only, and every timing figure that includes a memory path is an
estimate.

Partition outline
-----------------

The partition core is sized so that its cells fill 58% of it, counting every
flop as the scan flop that replaces it after the floorplan. The core is kept
close to square, and a margin of four rows (1.08 um) is left all round for the
pins and the end caps.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells after synthesis
     - 31,629, of which 7,910 are flops
   * - Cell area with scan flops
     - 5,455 um2
   * - Core (58%)
     - 98.496 x 96.120 um
   * - Outline
     - 100.656 x 98.280 um
   * - Utilization after placement and repair
     - 59.1%

The outline is larger than the 88 x 86 um of the plan because the partition
has about 5,000 more cells than the plan assumed. The outline width is kept a
multiple of 0.864 um and its height a multiple of 0.54 um, so that the
partition's pins fall on the top's M5 tracks wherever it is placed on a
1.728 um grid.

Top outline
-----------

The top core is sized so that its own cells (again with scan flops), the ten
memories and the four partitions fill 52% of it, with a width twice its
height. The script then widens the core if the partition row and the two bus
columns would not fit, which does not happen at the present size.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Top's own cells with scan flops
     - 7,806
   * - Ten memories
     - 8,234
   * - Four partitions
     - 39,570
   * - Core (52%)
     - 463.104 x 231.660 um (107,282 um2)
   * - Outline
     - 465.264 x 233.820 um, 1.99 to 1

Partition row and channels
--------------------------

The partitions are placed in R0 in a row whose south edges lie 4.05 um above
the die's south edge. The 4 um gap holds only the stream wires, which run
straight up on M5 from each top pin to the partition pin above it. The row is
centred with channels of 11.66 um, under the 12 um limit. Each channel carries
the M7 power straps and the few vertical wires that reach the region between
partitions, and it is too narrow to hold logic that matters.

The partition's stream, ``pnl_clk`` and ``pnl_rst_n`` pins are on its south
edge and all other pins on its north edge, so every partition faces the
top's logic with its read side, configuration port and ring.

Memory arrangement
------------------

ASAP7 allows a macro only in R0, R180, MX or MY. The memories therefore stand
upright, and their pins, which all lie on one long edge on M4, face the logic
that uses them. The band starts 10 um above the partition row. That gap is a
horizontal channel between the partitions' north pins and the memories. At
6 um one placement left 303 router violations at IFFT bank 0, over partition
1's north pins, so the gap was widened (see the top's first-pass record).

.. list-table::
   :header-rows: 1

   * - Memory
     - Size (um)
     - Place
     - Orientation and pin edge
   * - Capture memory 0 and 1
     - 16.72 x 84.0
     - 2 um inside the west edge of partition 0 and 1
     - MY, pins east, toward the capture writer and the centre
   * - Capture memory 2 and 3
     - 16.72 x 84.0
     - 2 um inside the east edge of partition 2 and 3
     - R0, pins west, toward the capture writer and the centre
   * - IFFT banks 0 to 3
     - 8.36 x 33.6
     - a row at the bottom of the band, 20 um west of the die centre
     - banks 0 and 2 MY, banks 1 and 3 R0, so that each pair faces a 12 um
       lane channel that holds two butterfly lanes
   * - Twiddle memory
     - 14.63 x 6.0
     - centred over the lane channels, 6 um above the banks
     - R0
   * - Profile memory
     - 16.72 x 84.0
     - 24 um east of the bank row
     - R0, pins west, toward the profile writer and path search between it
       and the banks

Every memory and partition has a 2 um placement keep-out, and the rows under
it are cut with the same margin, so that the end caps stand clear of the
macro edge.

Sample bus columns
------------------

Bus stage 1 is fenced to a column from the west core edge to 9.72 um from the
die edge, and stage 2 to the same column on the east. The columns start 2 um
above the partition row and end at the core's north edge, which gives 512
flops about 130 um of height. The stage flops are found by their connection to
``bus_in`` and ``bus_out`` (through any buffers), not by name. The
``bus_in`` and ``bus_out`` pins are spread over the same height on the west
and east edges.

Horizontal tracks per vertical cut
----------------------------------

Every wire that runs east and west above the partitions must cross each
vertical cut through the band. The top routes to M7, so only M4 and M6 carry
these wires (M2 is left to the cells). The band is 130.4 um high. M4 gives
20.8 tracks per um and is blocked over each memory. M6 gives 15.6 tracks per
um over the whole band, less 6.5% for the top's M6 straps (two 0.288 um
straps every 10.8 um).

The demand at each cut counts the bus (512), a capture memory's read port
(128 data, 8 address and 2 control wires) for every capture memory on the far
side of the cut from the capture read multiplexer at the centre, the
configuration, enable and ring wires of each partition on the far side
(about 50 each), the IFFT bins into the profile writer (137) and 10 for the
clock trunk.

.. list-table::
   :header-rows: 1

   * - Cut
     - M4 tracks
     - M6 tracks
     - Wires
     - Use
   * - Through capture memory 0
     - 967
     - 1,905
     - 572
     - 20%
   * - Between capture memories 0 and 1
     - 2,717
     - 1,905
     - 710
     - 15%
   * - Through capture memory 1
     - 967
     - 1,905
     - 760
     - 26%
   * - West of the IFFT banks
     - 2,717
     - 1,905
     - 898
     - 19%
   * - Through the bank pair and twiddle memory
     - 1,892
     - 1,905
     - 1,035
     - 27%
   * - Through the profile memory
     - 967
     - 1,905
     - 948
     - 33%
   * - Through capture memory 2
     - 967
     - 1,905
     - 760
     - 26%
   * - Through capture memory 3
     - 967
     - 1,905
     - 572
     - 20%

Every cut stays under 70%. The worst case of the review (an upright memory
with M6 as the only east-west layer) does not arise, because the band leaves
46 um of free M4 above each 84 um memory. The counts are estimates from the
connections of the units.

A global route of the first top placement agrees with them. It ended with no
overflow, and used 17.6% of M4 and 16.8% of M6 over the whole block. The only
hot spots lie along the pin edges of the IFFT banks, where 210 pins meet the
lane logic. They cover 1.3% of the die, the tightest at 122% of what the
detailed router can fill (at the pin edge of bank 3). The lane channels were
widened from 10 to 12 um for this, which moved the hot spot but did not shrink
it.

Pin plan
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Pins
     - Edge and layer
     - Placement rule
   * - Partition
     - ``axis_*``, ``pnl_clk``, ``pnl_rst_n``
     - south, M5
     - spread by the pin placer
   * - Partition
     - every other signal pin, scan included
     - north, M5
     - spread by the pin placer
   * - Partition
     - ``VDD``, ``VSS``
     - M6 straps
     - the partition's own grid
   * - Top
     - ``pnlN_axis_*``, ``pnl_clkN``, ``pnl_rst_nN``
     - south, M5
     - each pin at the x of the partition pin that it feeds
   * - Top
     - ``bus_in[511:0]``
     - west, M4
     - over the band, from 2 um above the partitions to the core top
   * - Top
     - ``bus_out[511:0]``
     - east, M4
     - as ``bus_in``
   * - Top
     - ``core_clk``
     - north, M5
     - at the middle of the north edge, the root of the trunk
   * - Top
     - descriptors, reports, ring, ``core_rst_n``, ``ring_clk``,
       ``ring_rst_n``, scan
     - north, M5
     - spread by the pin placer
   * - Top
     - ``VDD``, ``VSS``
     - M9 straps
     - the top's grid

Power grid
----------

Both grids are built from straps at fixed pitches. The partition grid ends on
M6, whose straps are the partition's supply pins. The top grid reaches M9 and
joins each partition from M7 to those M6 pins, and each memory through dense
M5 straps over its M4 pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition
     - Top
   * - M1, M2
     - rails, 0.018 um
     - rails, 0.018 um
   * - M5
     - 0.12 um every 2.7 um
     - 0.12 um every 10.8 um, and every 2.16 um over each memory
   * - M6
     - 0.288 um every 2.7 um (pins)
     - 0.288 um every 10.8 um
   * - M7
     -
     - 0.544 um every 10.8 um
   * - M8, M9
     -
     - 1.6 um every 10.8 um (M9 are the pins)

The vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9 a
cut pitch of 0.114 um, because the default via arrays break the deck's V6 and
V8 spacing. Note that the flow gives M8 and M9 the resistance of the
extraction rules, because the platform gives them none and the drop analysis
stops without it.

The partition's M5 and M6 pitch was set by its own drop. With M5 every
10.8 um its drop was 5.2%. M5 every 2.7 um brought it to 1.4%, M6 every 5.4 um
to 0.82%, and M6 every 2.7 um to 0.61% (VDD) and 0.66% (VSS). The denser M6
costs the partition about a third of its M6 tracks. Its placement estimated
about 42% routing use in the busiest 5% of the partition, so this was taken.

Static drop
-----------

The 3% drop limit is shared as 0.75% inside a partition and 2.25% at the top.
At the top the feeds are modelled as 16 um bumps in a checkerboard with a
35 um pitch (each supply has a bump every 49.5 um). The analysis runs in the
power grid stage, before the cells are placed. It is run twice: first with
only the memories drawing their stated power (4.0 mW per 256x128, 1.5 mW per
128x64, 0.5 mW for the 64x28), then with each partition drawing 54 mW as well.
The partition figure is its own estimate after placement, at 10% input
activity and the slow corner. The analysis draws each macro's current at its
centre, which is pessimistic for a partition.

.. list-table::
   :header-rows: 1

   * - Level and load
     - VDD drop
     - VSS drop
     - Limit
   * - Top, memories only
     - 1.29%
     - 0.54%
     - 2.25%
   * - Top, memories and partitions
     - 1.35%
     - 1.28%
     - 2.25%
   * - Partition, placed cells, fed at its M6 pins
     - 0.61%
     - 0.66%
     - 0.75%

An earlier top grid, with M7 to M9 every 21.6 um, no M5 straps of the
memories' own and a feed of each supply every 50 um on a square grid, read
2.60% with the memories alone, and the profile memory was the worst node. The sign-off analysis, with the workload's activity and the
routed grid, replaces these figures.

Scan chains
-----------

Flops are swapped for scan flops of the same drive and threshold after the
floorplan. After the first global placement each clock's flops are ordered in
horizontal bands that alternate in direction, with a band height of
sqrt(3A/n) for n flops over an area A, and the order is split evenly among
that clock's chains. A chain never ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Flops
   * - Partition
     - 0
     - ``pnl_clk``
     - 6,787
   * - Partition
     - 1
     - ``core_clk``
     - 981
   * - Partition
     - 2
     - ``ring_clk``
     - 142
   * - Top
     - 0 to 3
     - ``core_clk``
     - 2,507 or 2,508 each
   * - Top
     - 4
     - ``ring_clk``
     - 197

Chains 5 to 16 of the top are the partitions' own, joined at the top ports.

Clock trunk
-----------

``core_clk`` runs from its pin at the middle of the north edge on a planned
H-tree, built by ``flow/trunk.tcl`` in the clock tree stage. The script finds
every leaf by query on the root net: the seven region gates (clock gate
cells), the four partitions (by master), the two bus columns (the members of
the placement fences) and the ungated control registers (every other scan
flop). Every trunk cell is a ``BUFx12f_ASAP7_75t_L`` placed at a computed
point and then legalized, and every trunk cell and net is kept from repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Position
   * - Root
     - 1
     - 1.5 um below the ``core_clk`` pin
   * - Centre
     - 1
     - on the die's centre line, on the trunk row halfway between the top of
       the partition row and the core's north edge (y = 162 um)
   * - Branch
     - 2
     - on the trunk row at 1/4 and 3/4 of the core width
   * - Tap
     - 4
     - on the trunk row at 1/8, 3/8, 5/8 and 7/8 of the core width, one over
       each partition (x = 57, 170, 282 and 395 um)
   * - Leaf driver
     - 15
     - one per leaf: 2 um west of each gate, 1.5 um above each partition's
       ``core_clk`` pin, and at the centroid of each bus column and of each
       group of control registers
   * - Pad
     - 65
     - ``BUFx2_ASAP7_75t_R`` cells in a chain ahead of a leaf driver

Each leaf driver hangs on the nearest tap. The control registers are grouped
by their nearest tap, so the control leaves are as many as the taps that
have control registers near them (two in the run below). Before the trunk
is built, each gate is moved to the centroid of its own sinks, and its enable
register and the inverter behind it are placed beside the gate. The enable
register stays a sink of a control leaf, so it is clocked with the balanced
registers and not at the gate's early tap.

Below the trunk, the tree builder builds the leaf trees on the gated nets, on
the bus and control leaf nets and on ``ring_clk`` alone. A memory within
40 um of the registers of its gate is taken off the gated net before the
tree is built and then driven by its own copy of the nearest leaf buffer,
hung on that buffer's input net, so that it is clocked with the registers
around it. A memory farther away (the capture memories, whose six gated
registers sit near the centre) stays a sink of the builder, which buffers
the long wire. ``pnl_clk0`` to ``pnl_clk3`` run straight from their south
pins to the partition pins above them, with no cell at the top.

The insertion budget of 595 ps is split as follows, in the routed run at SS
with the late derate:

.. list-table::
   :header-rows: 1

   * - Segment
     - Delay (ps)
   * - Pin to the root, root, centre, branch and tap
     - 141
   * - Leaf driver
     - 36 to 44
   * - Pads
     - 0 to about 280 (25 to 30 each)
   * - Region gate
     - 33
   * - Leaf tree below a gate
     - 130 (search) to 220 (fit, 5,303 registers)
   * - Partition, from its ``core_clk`` pin (its timing view)
     - 151 to 167

The slowest leaf sets the aim. It is the ``fit`` region, whose tree has five
levels, and it gets no pad. The script measures the middle of each leaf's
latency range on the placed design, adds one pad per 25 ps of its gap to the
aim, and measures again, for at most four rounds. A partition's latency is
the arrival at its pin plus the minimum and maximum clock tree path of its
timing view, looked up at the slew at the pin. The placement estimate reads
about 75 ps more insertion than the routed design, but the balance holds.

The run record "Make signoff from a clean checkout" gave these figures on
the flat design (the top's and the partitions' routed netlists and
parasitics) at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - ``core_clk`` insertion, pin to any sink
     - 418.0 to 460.7 ps
     - 595 ps
   * - ``core_clk`` skew, block-wide
     - 42.8 ps
     - 100 ps
   * - ``core_clk`` skew, worst region (``ctrl``)
     - 25.8 ps
     - 80 ps
   * - Worst enable slack (``search``)
     - 424.2 ps
     - 0 ps
   * - Gated share of ``core_clk`` registers, bus stages aside
     - 96.3% of 13,708
     - 85%
   * - ``pnl_clk0`` to ``pnl_clk3`` insertion, pin to any register
     - 156.1 to 167.0 ps
     - 350 ps
   * - ``pnl_clk0`` to ``pnl_clk3`` skew
     - 10.9 ps
     - 80 ps
   * - ``ring_clk`` insertion and skew
     - 233.8 to 247.3 ps, 13.5 ps
     - none

``make trunk-report`` prints the full table, one row per region and one per
panel or ring clock, and fails on any miss of a limit above.

Checking the floorplan
----------------------

``scripts/check_floorplan.py LEVEL`` reads the placed DEF and the level's
settings and fails on any miss of the rules above: utilization within 1 point
under and 4 points over the target, SLVT at most 35% of cells, legal macro
orientations, keep-outs with no cells in them, pin sides, the top routing
layer, the 2:1 outline, the partition row and its channels, each capture
memory over its own partition, the bus stage columns within 10 um of their
edges, and every scan flop on a chain of the planned clock that runs from
``scan_in`` to ``scan_out``.
