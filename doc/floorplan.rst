Floorplan
=========

Lovebird-TDOA is laid out as a wide, short block. The four panel partitions
stand in a row along the south edge, each under its own panel stream pins. A
band of memories sits directly above them, with each capture memory over its
own partition and the IFFT cluster and profile memory in the middle. The
sequencer and the north port registers fill the strip above the band, and the
two sample bus stages stand as narrow columns against the west and east edges.
The outline of each level is fixed in its flow settings (``die_width`` and
``die_height``) at the size that the floorplan derived from utilization at
RTL freeze, so a later netlist moves no partition pin, memory or trunk point.
Every other position below is found by query from the netlist and the
outline.

Figures on this page come from the validation run of commit 376f356 unless a
paragraph names another run. The memories have typical-only timing views, so
every timing figure that includes a memory, such as a clock latency that
reaches a memory clock pin, is an estimate.

Partition outline
-----------------

The partition core was sized so that its cells fill 58% of it, counting every
flop as the scan flop that replaces it after the floorplan. The core was kept
close to square (its height 0.977 of its width), and its width was rounded up
to a multiple of 0.864 um and its height to a multiple of 0.54 um, so that
the partition's pins fall on the top's M5 tracks wherever it is placed on a
1.728 um grid. A margin of four rows (1.08 um) is left all round for the pins
and the end caps. The outline found this way at RTL freeze is now frozen, and
the netlist of the validation run still gives exactly that outline.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells after synthesis (12 rotator stages)
     - 27,817, of which 7,403 are flops
   * - Cell area with scan flops
     - 4,939.5 um2
   * - Core at 58%, before rounding
     - 8,516 um2, 93.36 x 91.22 um
   * - Core
     - 94.176 x 91.260 um (8,594.5 um2)
   * - Outline, frozen
     - 96.336 x 93.420 um (8,999.7 um2)
   * - Utilization at the floorplan
     - 57.5%
   * - Utilization after placement and repair
     - 58.6%
   * - SLVT after placement
     - 5.0% of 28,928 cells

The outline is larger than the 88 x 86 um that the first estimate of 26,000
cells gave.

Top outline
-----------

The top core was sized so that its own cells (again with scan flops), the ten
memories and the four partitions fill 52% of it, with a width twice its
height, rounded up to the same grids. The script widened the core wherever
the partition row and the two bus columns needed more room. At the frozen
size they need 436.9 um of the 449.28 um core width, so the 2:1 rule alone
set the outline.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Top's own cells after synthesis
     - 50,070, of which 11,001 are flops
   * - Top's own cell area with scan flops
     - 8,167.0 um2
   * - Ten memories
     - 8,233.8 um2
   * - Four partitions
     - 35,998.8 um2
   * - Core at 52%, before rounding
     - 100,768 um2, 448.93 x 224.47 um
   * - Core
     - 449.280 x 224.640 um (100,926 um2)
   * - Outline, frozen
     - 451.440 x 226.800 um (102,386.6 um2), 1.99 to 1
   * - Utilization at the floorplan
     - 51.9%
   * - Utilization after placement and repair
     - 53.2%
   * - SLVT after placement
     - 7.9% of 62,153 cells

The floorplan stage reports the utilization that the frozen outline gives and
stops with an error if the partition row and bus columns no longer fit the
top. The floorplan check (``outline``) fails on any outline other than the
frozen one, in the settings or in the layout. The locked limits of the
sign-off command also carry each outline as a die-area goal of 9,000 um2 for
the partition and 102,400 um2 for the top.

Partition row and channels
--------------------------

The partitions are placed in R0 in a row whose south edges lie 4.05 um above
the die's south edge. The 4 um gap holds only the stream wires, which run
straight up on M5 from each top pin to the partition pin above it. The
partition pitch is the largest multiple of 1.728 um that keeps each channel
within the 12 um limit (107.136 um), which leaves channels of 10.80 um. The
row starts at x = 15.552 um, the grid point just west of centre. Each channel
carries the M7 power straps and the few vertical wires that reach the region
between partitions, and it is too narrow to hold logic that matters.

The partition's stream, ``pnl_clk`` and ``pnl_rst_n`` pins are on its south
edge and all other pins on its north edge, so every partition faces the
top's logic with its read side, configuration port and ring.

Memory arrangement
------------------

ASAP7 allows a macro only in R0, R180, MX or MY. The memories therefore stand
upright, and their pins, which all lie on one long edge on M4, face the logic
that uses them. The band starts 10 um above the partition row, at
y = 107.73 um. That gap is a horizontal channel between the partitions' north
pins and the memories. At 6 um one placement left 303 router violations at
IFFT bank 0, over partition 1's north pins, so the gap was widened (run
record "Top, first pass to GDS").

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
flops about 126 um of height. The stage flops are found by their connection
to ``bus_in`` and ``bus_out`` (through any buffers), not by name. The
``bus_in`` and ``bus_out`` pins are spread over the same height on the west
and east edges.

Horizontal tracks per vertical cut
----------------------------------

Every wire that runs east and west above the partitions must cross each
vertical cut through the band. The top routes to M7, so only M4 and M6 carry
these wires (M2 is left to the cells). The band is 128.25 um high, from the
partitions' north edge at y = 97.47 um to the core's north edge. M4 gives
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
     - 922
     - 1,874
     - 572
     - 20%
   * - Between capture memories 0 and 1
     - 2,672
     - 1,874
     - 710
     - 16%
   * - Through capture memory 1
     - 922
     - 1,874
     - 760
     - 27%
   * - West of the IFFT banks
     - 2,672
     - 1,874
     - 898
     - 20%
   * - Through the bank pair and twiddle memory
     - 1,847
     - 1,874
     - 1,035
     - 28%
   * - Through the profile memory
     - 922
     - 1,874
     - 948
     - 34%
   * - Through capture memory 2
     - 922
     - 1,874
     - 760
     - 27%
   * - Through capture memory 3
     - 922
     - 1,874
     - 572
     - 20%

Every cut stays under 70%. The worst case of the review (an upright memory
with M6 as the only east-west layer) does not arise, because each 84 um
memory leaves 44 um of free M4 in the cut, 34 um above it and the 10 um gap
below. The counts are estimates from the connections of the units.

The global route of the validation run agrees with them. It ended with no
overflow and used 19.6% of M4 and 20.5% of M6 over the whole block. Its
tightest spot lies over IFFT bank 0 at 119% of what the detailed router can
fill, and 1.6% of the die is above 100%. At the first top placement the hot
spots lay along the pin edges of the IFFT banks, where 210 pins meet the lane
logic. The lane channels were widened from 10 to 12 um then, which moved the
hot spot but did not shrink it.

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

The partition's M5 and M6 pitch was set by its own drop at its first
placement (run record "First placement of the partition"). With M5 every
10.8 um its drop was 5.2%. M5 every 2.7 um brought it to 1.4%, M6 every
5.4 um to 0.82%, and M6 every 2.7 um to 0.61% (VDD) and 0.66% (VSS). The
denser M6 costs the partition about a third of its M6 tracks, which it can
spare. The global route of the validation run used 5.4% of the partition's
M6, and its tightest spot reached 56% of what the detailed router can fill.

Static drop
-----------

The 3% drop limit is shared as 0.75% inside a partition and 2.25% at the top.
At the top the feeds are modelled as 16 um bumps in a checkerboard with a
35 um pitch (each supply has a bump every 49.5 um). The analysis runs in the
power grid stage, before the cells are placed. It is run twice: first with
only the memories drawing their stated power (4.0 mW per 256x128, 1.5 mW per
128x64, 0.5 mW for the 64x28), then with each partition drawing 54 mW as well.
The 54 mW is the partition's own estimate after an earlier placement, at 10%
input activity and the slow corner. The partition placement of the validation
run estimates 41.5 mW in the same way, so the top's figure keeps a margin. The
analysis draws each macro's current at its centre, which is pessimistic for a
partition.

.. list-table::
   :header-rows: 1

   * - Level and load
     - VDD drop
     - VSS drop
     - Limit
   * - Top, memories only
     - 1.16%
     - 1.11%
     - 2.25%
   * - Top, memories and partitions
     - 1.50%
     - 1.34%
     - 2.25%
   * - Partition, placed cells, fed at its M6 pins
     - 0.26%
     - 0.27%
     - 0.75%

An earlier top grid, with M7 to M9 every 21.6 um, no M5 straps of the
memories' own and a feed of each supply every 50 um on a square grid, read
2.60% with the memories alone, and the profile memory was the worst node. The
sign-off analysis, with the workload's activity and the routed grid, replaces
these figures.

Scan chains
-----------

Flops are swapped for scan flops of the same drive and threshold after the
floorplan. Each level lists its chains in port order in ``scan_chains`` of its
settings, one clock per chain. Every clock's flops are split evenly among its
chains, so the chains of one clock differ by at most one flop. The chain
counts are set so that no chain is longer than 2,600 flops.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Flops
   * - Partition
     - 0 to 2
     - ``pnl_clk``
     - 2,107, 2,106 and 2,106
   * - Partition
     - 3
     - ``core_clk``
     - 982
   * - Partition
     - 4
     - ``ring_clk``
     - 102
   * - Top
     - 0 to 4
     - ``core_clk``
     - 2,161 each in 0 to 3, 2,160 in 4
   * - Top
     - 5
     - ``ring_clk``
     - 197
   * - Top
     - 6 + 5n to 10 + 5n
     - partition n's clocks
     - partition n's chains 0 to 4, joined at the top ports

The longest chain (2,161 flops) takes 21.6 us to load at the 100 MHz shift
clock.

The chains are stitched twice, by ``flow/scan_stitch.tcl``. After the first
global placement, ``stitch_by_location`` orders each clock's flops in
horizontal bands that alternate in direction. The band height is sqrt(3A/n)
for n flops over the area A of their bounding box, held between 1 and 20 um.
The order is cut into that clock's chains, and the placement is then run
again incrementally with the chains in place.

After the clock tree is built, ``flow/cts.tcl`` calls ``stitch_by_leaf``
ahead of hold repair, so that the repair sees the final scan hops. It orders
each clock's flops again by region and leaf driver. A flop's leaf is the cell
that drives its clock pin, and its region is the clock gate above that leaf,
if any. The regions are walked by nearest neighbour from the south-west
corner, then the leaves of each region, then the flops of each leaf, each
walk starting where the last one ended. Most scan hops therefore stay under
one leaf buffer and so within one clock latency, which keeps hold buffers off
them. In the validation run the top's ``core_clk`` flops fell under 493
leaves in 8 regions, and the partition's ``pnl_clk`` flops under 264 leaves.
The order is cut into chains as before.

Both passes keep a chain from ending on the first stage of a synchronizer (a
flop named ``*.stage1*``) by moving the chain's last other flop to its end. A
chain of first stages only, or a scan flop that none of the chain clocks
reaches, stops the stage. A restitch keeps the buffers that repair put behind
``scan_in`` and ahead of ``scan_out``. The exception is a buffer that repair
shared between the port and functional loads, which stays on its old flop.
The buffers of the old hops that no longer drive anything are removed.

``scripts/hold_buffers.tcl`` (``make hold-buffers``) counts the hold buffers
of a finished level by the endpoints they serve. The second pass took most
hold buffers off the scan hops:

.. list-table:: Hold buffers after the finish stage
   :header-rows: 1

   * - Level
     - Stitched by location only (commit eb6a5a4)
     - Stitched again by leaf (validation run)
   * - Top, all
     - 8,832
     - 6,883
   * - Top, on scan hops
     - 1,553
     - 308
   * - Partition, all
     - 579
     - 407
   * - Partition, on scan hops
     - 170
     - 47

The commit eb6a5a4 column is of the last build before the chains were split,
with one ``pnl_clk`` chain of 6,319 flops in each partition.

Clock trunk
-----------

``core_clk`` runs from its pin at the middle of the north edge on a planned
H-tree, built by ``flow/trunk.tcl`` in the clock tree stage. The script finds
every leaf by query on the root net: the seven region gates (clock gate
cells), the four partitions (by master), the two bus columns (the members of
the placement fences) and the ungated control registers (every other scan
flop). Every trunk cell but the pads is a ``BUFx12f_ASAP7_75t_L`` placed at a computed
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
       the partition row and the core's north edge (y = 161.6 um)
   * - Branch
     - 2
     - on the trunk row at 1/4 and 3/4 of the core width
   * - Tap
     - 4
     - on the trunk row at 1/8, 3/8, 5/8 and 7/8 of the core width, one over
       each partition (x = 57, 170, 282 and 394 um)
   * - Pair driver
     - 4
     - one for each partition and its capture region, halfway between the
       partition's leaf driver and the capture gate's
   * - Leaf driver
     - 16
     - one per leaf: 2 um west of each gate, 1.5 um above each partition's
       ``core_clk`` pin, and at the centroid of each bus column and of each
       group of control registers
   * - Pad
     - 52
     - ``BUFx2_ASAP7_75t_R`` cells in a chain ahead of a leaf or pair driver
   * - Memory buffer
     - 7
     - a copy of the nearest leaf tree buffer for each memory clock pin that
       joins its registers (see below)

Each leaf driver hangs on the nearest tap, except that a partition's leaf and
the leaf of its capture region (``panelN`` and ``capN``) share a pair driver.
It stands halfway between the two leaf drivers and hangs on the tap nearest
to it: the second tap for partitions 0 and 1, the third for partition 2 and
the fourth for partition 3 in the layout of release 1.2. The partition's read data is captured in that
region, so its hold paths run between the two leaves. The pads that both
leaves need stand ahead of the pair driver, where the two clock paths are
still one, and each leaf driver keeps only the pads by which its own need
exceeds the other's. The two clock paths part at the pair driver, so that on
the trunk only those pads, the leaf drivers and their wires from the pair
driver are timed with on-chip variation. The control registers are grouped
by their nearest tap, so the control leaves are as many as the taps that
have control registers near them (three in release 1.2, under the second,
third and fourth taps, the last with a single register). Before the trunk is built, each gate is moved to the
centroid of its own sinks, and its enable register and the inverter behind
it are placed beside the gate. The enable register stays a sink of a control
leaf, so it is clocked with the balanced registers and not at the gate's
early tap.

Below the trunk, the tree builder builds the leaf trees on the gated nets, on
the bus and control leaf nets and on ``ring_clk`` alone. A memory within
40 um of the registers of its gate is taken off the gated net before the
tree is built and then driven by its own copy of the nearest leaf buffer,
hung on that buffer's input net, so that it is clocked with the registers
around it. In the validation run that held for the twiddle memory and IFFT
banks 0 to 2 (seven clock pins). A memory farther away stays a sink of the
builder, which buffers the long wire. These are the capture memories, whose
six gated registers sit near the centre, the profile memory (52.6 um from its
registers) and IFFT bank 3 (47.3 um). ``pnl_clk0`` to ``pnl_clk3`` run
straight from their south pins to the partition pins above them, with no cell
at the top.

The insertion budget of 595 ps is split as follows, read from release 1.0's
validation run (before the pair drivers) on the routed top and partition
netlists with their parasitics at SS (late rising arrivals with the
constraints' derate). In release 1.2 a pair driver with its wires to the two
leaf drivers takes 33 to 47 ps, the taps' inputs arrive at 112 to 114 ps, and
the trunk plan (``runs/trunk_plan.txt``) gives the arrival at every trunk
cell.

.. list-table::
   :header-rows: 1

   * - Segment
     - Delay (ps)
   * - Pin to the root, root, centre, branch and tap
     - 138 to 145
   * - Pads
     - 0 to 211 (24 to 40 each)
   * - Leaf driver
     - 20 to 26
   * - Region gate
     - 25 to 39
   * - Leaf tree below a gate of the top
     - 129 (``search``) to 236 (``fit``, 5,303 registers)
   * - Partition, from its ``core_clk`` pin to the registers behind its
       region gate
     - 170.5 to 176.6

The slowest leaf sets the aim. It is the ``fit`` region, whose tree has five
levels, and it gets no pad. The script measures the middle of each leaf's
latency range on the placed design, adds one pad per 25 ps of its gap to the
aim, and measures again, for at most four rounds. For a pair, the smaller of
the two leaves' pad counts in a round goes ahead of the pair driver and the
rest ahead of each leaf driver. A leaf that needs pads while the other
leaf of its pair has pads of its own takes those over, so that each pad moves
ahead of the pair driver and the other leaf's path stays as it was. A
partition's latency is the arrival at its pin plus the minimum and maximum
clock tree path of its timing view, looked up at the slew at the pin (151.7 to
168.7 ps in the clock tree stage of release 1.2). The placement estimate set
the aim at 534.8 ps in release 1.2, which reads 47 to 115 ps more than the
routed leaves, but every limit below holds.

The trunk report of release 1.2 gave these figures on the flat design (the
top's and the partitions' routed netlists and parasitics) at SS. The
block-wide figures include the memory clock pins of the capture, IFFT and
search regions and are therefore estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - ``core_clk`` insertion, pin to any sink
     - 420.2 to 487.3 ps (estimate)
     - 595 ps
   * - ``core_clk`` skew, block-wide
     - 67.1 ps (estimate)
     - 100 ps
   * - ``core_clk`` skew, worst region (``ctrl``)
     - 49.3 ps
     - 80 ps
   * - Worst enable slack (``search``)
     - 438.2 ps
     - 0 ps
   * - Gated share of ``core_clk`` registers, bus stages aside
     - 96.3% of 13,708
     - 85%
   * - ``pnl_clk0`` to ``pnl_clk3`` insertion, pin to any register
     - 193.0 to 210.2 ps
     - 350 ps
   * - ``pnl_clk0`` to ``pnl_clk3`` skew
     - 17.1 ps
     - 80 ps
   * - ``ring_clk`` insertion and skew
     - 281.1 to 313.1 ps, 31.9 ps
     - none

``make trunk-report`` prints the full table, one row per region and one per
panel or ring clock, and fails on any miss of a limit above.

Spare cells
-----------

From release 1.4 both levels hold spare cells, so that a later functional
change can be made in the metal and via layers alone. The spares are added as
an ECO on the routed databases of release 1.3 (the 1.2 partition and the
ECO'd top), and nothing else in the layout moves.

Module
~~~~~~

A spare module is a small group of cells placed together, with its own
tie-high and tie-low cell. Its kinds follow the functions that the levels'
final netlists of release 1.3 use most, and each takes the drive and
threshold that the netlists use most for that function. Both levels use the
same module, which ``spares/plan.json`` defines for the layout scripts and the
spare check.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Inputs tied
     - Reason
   * - ``inv``
     - INVx1, RVT
     - 2
     - high
     - 6,558 in the partition and 11,883 at the top, the most used gate
       after the flops and the top's buffers; an ECO also needs inverters to
       change a polarity
   * - ``buf``
     - BUFx2, RVT
     - 2
     - low
     - 26,443 buffers at the top, most of them BUFx2, for a new load or a
       hold fix
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1, RVT
     - 1 each
     - high, low
     - universal gates, so that any small function can be built
   * - ``aoi21``, ``oai21``
     - AOI21x1, OAI21x1, RVT
     - 1 each
     - high
     - the inverting complex gates of the netlists
   * - ``oai22``
     - OAI22x1, RVT
     - 1
     - low
     - 1,185 at the top, the most used inverting complex gate
   * - ``xor2``, ``xnor2``
     - XOR2x2, XNOR2x2, RVT
     - 1 each
     - low, high
     - parity, compare and arithmetic fixes (978 XOR and XNOR gates in the
       partition, 2,683 at the top)
   * - ``ao32``
     - AO32x1, RVT
     - 1
     - high
     - 2,837 in the partition and 6,816 at the top, the select pattern of the
       register and capture muxes and the most used complex gate after the
       partition's full adders
   * - ``ao21``
     - AO21x1, RVT
     - 1
     - low
     - the next most used complex gate
   * - ``sdfh``
     - SDFHx1, RVT
     - 2
     - low (D, SE, SI and CLK)
     - the scan flop type and drive of about 92% of each level's registers
   * - ``tiehi``, ``tielo``
     - TIEHIx1, TIELOx1, RVT
     - 1 each
     -
     - the module's own constants

A module holds 17 cells and 38 tied inputs. The top's spread-out logic sets
its size: at 20 cells a module (two of each gate) the top's share would pass
2%, so the two-input gates and the AO32 stand once. Neither the constraints
nor the cell library sets a fanout or capacitance limit on a tie output, and
each tie net stays inside its module, 17 to 21 inputs and a few microns of
wire. Every input is tied, the flops' clock, scan enable and scan input
included, so no spare toggles and no clock tree changes. Every output is left
open. The spare flops are on no scan chain, and the chains keep the
membership and order of release 1.3.

Each cell is named by its module and kind, ``spare_mNN_KIND_I`` (for example
``spare_m07_nand2_1``), the ties ``spare_mNN_tiehi_1`` and
``spare_mNN_tielo_1``, and their nets ``spare_mNN_hi`` and ``spare_mNN_lo``,
so that an ECO script finds the nearest spare of a kind by query. Every spare
and tie cell is fixed in place and set ``dont_touch``.

Grid
~~~~

Every placed standard cell of a level's own logic must lie within 30 um of a
spare gate and of a spare flop, measured as the Manhattan distance between
cell centres. The modules stand on a checkerboard. The core is cut into
columns and rows of at most 25 um (``pitch_um``), grid points stand on every
crossing of those lines, the core's edges included, and a module takes every
other point. No point of the core is then farther than the larger of the two
pitches from a module point. The search for each module's free sites (see
below) spreads its cells around the point, so every own cell is held to
26.5 um of a module point, which leaves 3.5 um (``spread_um``) for the cells.

The grid is found by query. The script cuts the rows into free segments,
taking out every macro and partition with its 2 um keep-out, every placement
blockage and both bus stage fences. A grid point whose nearest free segment
is more than a quarter pitch away is dropped. The script then measures every
own cell against the module points, and while any cell is beyond 26.5 um
(fence and channel cells, mostly), it adds a module for the westmost of them,
at the free place within reach of that cell that reaches the most cells
still left.

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Grid
     - Own cells
     - Modules
     - Spare and tie cells
     - Share
   * - ``tdoa_panel``
     - 94.18 x 91.26
     - 4 x 4 pitches, 23.54 x 22.82 um
     - 27,703
     - 13, all on the grid
     - 221
     - 0.80%
   * - ``tdoa_top``
     - 449.28 x 224.64
     - 18 x 9 pitches, 24.96 x 24.96 um
     - 78,759
     - 79, of which 22 added (38 grid points dropped as blocked)
     - 1,343
     - 1.71%

The share must stay between 0.5% and 2% of each level's own placed standard
cells, with fill, taps and the spares themselves aside, and the placement
script stops before it builds anything if the share is outside. The
partition's spares are in every panel, because the four panels are instances
of one master. The figures in the table come from the release 1.4 build
(run record "Release 1.4"), and the spare check (``scripts/spare_check.py``)
measures them again on each final DEF.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The router moves neighbouring wires and clock trunks whenever it routes, and
the margins of release 1.3 are a few picoseconds (hold +1.6 ps, setup
+12.1 ps, 3 ps at each end of the bus stage window). So no wire of the start
layout is routed again, and the spares must fit under it. Each spare takes
the free sites nearest to its module's point, widest cell first, where no
start cell stands, no gap of one site is left beside a cell, and no signal
wire or via of the start layout lies on M2 in the part of the row that the
spare needs (with 72 nm of clearance in x). A flop needs the band of its own
M2 shapes with 18 nm of spacing, which depends on the row's orientation. Any
other spare needs the whole row between the rails, so that its M1 pins have
free M2 above them. A module looks within 6 um of its point first, then
within 9, 12 and 18 um. No start cell moves, and the script stops if one does
or if any own cell ends up beyond 30 um of a placed spare gate or flop.

The tie nets are routed in a session of their own on M2 and M3, in which
every other net is held as special wiring, and their wiring is then copied
into the placed layout. Every other net keeps its wiring exactly.

.. list-table::
   :header-rows: 1

   * - Level
     - Tie nets
     - Router violations
     - Farthest spare from its point
     - Farthest own cell from a spare gate, a spare flop
   * - ``tdoa_panel``
     - 26
     - 0
     - 8.0 um
     - 21.7 um, 24.4 um
   * - ``tdoa_top``
     - 158
     - 0
     - 21.2 um (module 68, in the channel above the partition row, whose M2
       is full)
     - 26.4 um, 29.5 um

Checking the floorplan
----------------------

``scripts/check_floorplan.py LEVEL`` reads the placed DEF and the level's
settings and fails on any miss of the rules above:

* the outline, in the settings and in the layout, equal to the frozen one
* utilization within 1 point under and 4 points over the target
* SLVT at most 35% of cells
* legal macro orientations, and keep-outs with no cells in them
* pin sides and the top routing layer
* the 2:1 outline (1.9 to 2.1), the partition row and its channels
* each capture memory over its own partition, and the bus stage columns
  within 10 um of their edges
* every scan flop on a chain of the planned clock that runs from ``scan_in``
  to ``scan_out`` and does not end on a synchronizer's first stage
* each clock's chains at most 2,600 flops long and within 4 flops of each
  other

The check reads the chains of the first stitch, because it runs on the placed
design. The scan flush holds the final chains to the same rules (see
"Scan shift simulation" in the verification plan). On the validation run's
placed designs the partition passed all 23 checks and the top all 32. The
``outline`` check failed, as it should, on a copy of the partition's placed
DEF with a die 97.200 um wide.
