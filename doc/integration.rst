Integration notes
=================

Lovebird-TDOA reaches the chip as one hard block, ``tdoa_top``. It holds the
four panel partitions (``tdoa_panel``) in a row along the south edge, ten
memories in a band above them, the sequencer and north port registers, and the
two stages of the low-PHY sample bus against the west and east edges. It takes
one supply pair. You place it as a black box with its LEF and time it with its
Liberty views. Ports and registers are given in the Lovebird-TDOA interface
guide, and the floorplan and clock trunk in the floorplan guide.

The release note tells which release to integrate. The power and supply
current, the static drop and the bus stages' clock arrival are given for
release 1.2 (commit ac8361a, run record "Release 1.2"). Every other measured
figure here comes from the layout of release 1.0, read in the validation run
of commit 376f356 (run record "Closure of the release candidate"), and was not
read again on the 1.2 layout: the pin transitions, the memory path margins
and the reference arrivals of the port budgets may differ by a few ps in 1.2,
whose hand-off SDC files hold its own arrivals. Where sign-off and the trunk report give no figure, it
was read from that layout by a flat timing reading of both levels' routed
netlists and parasitics, with the 5% derate of the constraints, and the text
says so. A figure marked (estimate) rests on the memories' typical-only
timing views or on the partition's timing view.

Clocks
------

============================  ===========  ===============================  =========
Clock                         Period (ps)  Pin centre, x and y (um)         Edge
============================  ===========  ===============================  =========
``core_clk``                  941.176      225.708, 226.650                 north, M5
``pnl_clk0`` to ``pnl_clk3``  1017.252     61.212, 168.348, 275.484 and     south, M5
                                           382.620, all at 0.150
``ring_clk``                  10,000       213.996, 226.758                 north, M5
============================  ===========  ===============================  =========

The positions are those of the final DEF. ``core_clk`` is fixed at the middle
of the north edge, the root of the trunk, and each ``pnl_clkN`` under its
partition's clock pin. ``ring_clk`` is placed by the pin placer.

``core_clk`` comes from the radio unit PLL and must also clock the
neighbours across the sample bus. Each ``pnl_clkN`` comes from panel n's
low-PHY and is asynchronous to ``core_clk`` and to the other panels, and
``ring_clk`` is asynchronous to all of them. Every crossing lies inside the
block and passes a two-stage synchronizer, so the chip needs no phase or
frequency relation between these clocks. Each ``pnl_clkN`` must not be
faster than ``core_clk``, and ``ring_clk`` must run at 100 MHz or more
(interface guide, section Clocks and resets). The testbench ran the panel
clocks up to 260 ppm fast with no FIFO overflow.

The constraints set no input transition. They drive each clock pin from a
``BUFx8_ASAP7_75t_R`` (data inputs from a ``BUFx4_ASAP7_75t_R``) with an ideal
edge at the driver's input, which gave the transitions below at the pins, read
flat. Drive the clock pins at least this fast. The Liberty views give each
clock's insertion in clock tree path tables against the pin's transition, so a
slower edge shows in your timing but reduces the block's margins.

============================  =====================  =====================
Pin                           Transition at SS (ps)  Transition at FF (ps)
============================  =====================  =====================
``core_clk``                  14 to 16               7 to 8
``pnl_clk0`` to ``pnl_clk3``  23 to 25               12 to 13
``ring_clk``                  26 to 29               13 to 15
============================  =====================  =====================

``bus_out`` is ``bus_in`` two ``core_clk`` cycles later, through two rows of
512 ungated flops. Balance the registers that drive ``bus_in`` and take
``bus_out`` in the neighbouring blocks to the arrivals below. The 595 ps
insertion limit alone is not enough, because the setup and hold margins
across the bus follow from the real arrival at these flops. The table gives
the arrival from the ``core_clk`` pin at every flop of each stage, read flat
with the 5% late derate by the trunk plan (``runs/trunk_plan.txt``) of release
1.2. Release 1.0 read 451.8 to 477.0 ps at SS and 255.7 to 269.3 ps at FF over
both stages, so 1.2 stays within 10 ps of that range, although stage 2 now
arrives about 20 ps later than in 1.0 at SS.

======  ==================  ================  ================  ================
Corner  Stage               Release 1.3 (ps)  Release 1.2 (ps)  Release 1.0 (ps)
======  ==================  ================  ================  ================
SS      1, from ``bus_in``  458.7 to 463.8    458.7 to 463.7    472.6 to 477.0
SS      2, to ``bus_out``   474.1 to 478.4    474.1 to 478.3    451.8 to 456.6
FF      1, from ``bus_in``  259.3 to 263.9    259.3 to 263.9    265.4 to 269.3
FF      2, to ``bus_out``   269.4 to 272.9    269.4 to 272.9    255.7 to 260.6
======  ==================  ================  ================  ================

Release 1.3 keeps the 1.2 trunk; its trunk plan holds both stages to 1.2's
range widened by 3 ps (SS 455.7 to 481.3 ps, FF 256.3 to 275.9 ps).

The bus stages have no reset. They pass ``bus_in`` to ``bus_out`` in every
cycle, during any reset too, once ``core_clk`` has given two edges.

Power
-----

Sign-off read 112.2 mW (estimate) for the block on the workload run at TT
(0.70 V, 25 C) in release 1.2, which is 160.3 mA (estimate) into ``VDD`` and
out of ``VSS``; release 1.0 read 124.4 mW and 177.7 mA. That figure counts
each partition at the 10.99 mW of its own run (13.82 mW in 1.0) and each
memory at what its view and its stated power give. It is an average over the
26.4 us workload, from activity without cell delays, so glitches are left out.
No peak current or dynamic drop was analysed.

The supply pins are 42 vertical M9 straps per rail, 1.6 um wide, from y =
1.071 to 225.729 um, at a pitch of 10.8 um. The ``VSS`` straps are centred at
x = 3.08 um plus multiples of 10.8 um, and the ``VDD`` straps 2.6 um east of
them. Horizontal M8 straps of the same width and pitch per rail lie under
them.

The 3% static drop limit per rail is shared as 2.25% at the top and 0.75%
inside each partition. Both analyses below take the supply as ideal at the
feeds. Sign-off held every M9 strap at 0.70 V along its whole length. The
power grid stage fed the grid from 16 um bumps in a checkerboard of 35 um
pitch (``VDD`` where the column and row numbers add to an even number), which
gives each supply a bump every 49.5 um on the diagonals, 39 per supply over
the block. Your bumps and grid must feed the M9 straps at least as well as
that pattern, and any drop between your bumps and the straps adds to these
figures.

===========================  =================================  =======  =======  =====
Analysis                     Feeds and load                     ``VDD``  ``VSS``  Limit
===========================  =================================  =======  =======  =====
Sign-off of the top          every M9 strap, workload, 0.70 V   1.57%    1.36%    2.25%
Sign-off of the partition    its M6 pins, its workload, 0.70 V  0.11%    0.10%    0.75%
Both levels added                                               1.68%    1.47%    3%
Power grid stage of the top  35 um checkerboard, memories at    1.50%    1.34%    2.25%
                             their stated power, 54 mW per
                             partition, 0.63 V, no cells
===========================  =================================  =======  =======  =====

The sign-off figures are those of release 1.2; the power grid stage's row is
that of release 1.0, whose grid 1.2 keeps. Every figure of the top, and so
the sums, is an estimate.

In release 1.1 the worst node of the routed top lay at the twiddle memory, 11 mV
on ``VDD``. It was not located again on 1.2.

Layout
------

===================================  ===============================================
Item                                 Value
===================================  ===============================================
Outline (LEF ``SIZE``,   ``BLOCK``)  451.44 x 226.80 um, origin at 0, 0, 1.99 to 1
Core                                 449.28 x 224.64 um, 1.08 um inside the outline
Partitions                           96.336 x 93.420 um, R0, lower left corners at
                                     x = 15.552, 122.688, 229.824 and 336.960 um,
                                     y = 4.050 um, 10.8 um channels
Routing                              signals to M7 (M6 in the partitions), grid to M9
===================================  ===============================================

Place the block in R0, MX, MY or R180 only. A quarter turn would put its rows
and memories across the fins, which ASAP7 does not allow.

No signal is routed on M8 or M9, which hold only the supply straps. The
straps leave a free gap of 6.6 um in every 10.8 um pitch on both layers. The
abstract LEF nevertheless obstructs every layer from M1 to M9 over the whole
outline, so your router will not cross the block as delivered. If you need to
route over it, use only those gaps on M8 and M9, and time the block again
with the coupling of your wires, which its SPEF does not hold.

Inside the outline every memory and partition has a 2 um placement keep-out,
and the bus stage flops are fenced into 8.64 um columns at the west and east
core edges. The project sets no keep-out outside the outline.

=====  =====  ===========================================  =================
Edge   Layer  Pins                                         Span (um)
=====  =====  ===========================================  =================
North  M5     ``desc_*``, ``rpt_*``, ``ring_*``,           x = 0.7 to 450.6
              ``core_clk``, ``core_rst_n``, ``scan_en``,
              ``scan_in``, ``scan_out``
South  M5     ``pnlN_axis_*``, ``pnl_clkN`` and            x = 19.2 to 424.5
              ``pnl_rst_nN``, under partition n
West   M4     ``bus_in[511:0]``                            y = 99.5 to 185.5
East   M4     ``bus_out[511:0]``                           y = 99.5 to 185.5
=====  =====  ===========================================  =================

Every signal pin touches the outline and is 0.024 um wide. The pin order file
in the hand-off gives each pin's position.

Scan
----

Every flop is a scan flop on a chain of its own clock. Each chain runs from
its ``scan_in`` pin to its ``scan_out`` pin with no scan compression, so your
tester or the chip's compressor sees every chain. The memories are on no
chain, and the block has no memory self-test. The scan chain description in
the hand-off lists each chain's clock, pins, length and first and last flop.

===============  =============  ======  ===============
Where            Clock          Chains  Flops per chain
===============  =============  ======  ===============
Top's own logic  ``core_clk``   5       2,164 (1.2: 2,160 or 2,161)
Top's own logic  ``ring_clk``   1       197
Each partition   ``pnl_clkN``   3       2,106 or 2,107
Each partition   ``core_clk``   1       982
Each partition   ``ring_clk``   1       102
===============  =============  ======  ===============

The block has 26 chains, at most 2,600 flops each. In release 1.3 the ECO's
16 ``floor`` flops are spread over the top's five ``core_clk`` chains, shortest
first, so each holds 2,164 flops. The longest takes 2,164 shift cycles
(2,161 in 1.2), 21.6 us at the 100 MHz shift clock. Hold ``scan_en`` at 1 for
the whole shift and at 0 in
functional operation and capture. It is constant in both modes, so neither
mode times its own tree, and you must let it settle before the first shift or
capture edge.

Memories
--------

======================  =====  ============================================  ============
Model                   Count  Use                                           Stated power
======================  =====  ============================================  ============
``fakeram_256x128``     5      four capture memories and the profile memory  4.0 mW
``fakeregfile_128x64``  4      IFFT banks                                    1.5 mW
``fakeram7_64x28``      1      twiddle table                                 0.5 mW
======================  =====  ============================================  ============

The memories are the kit's models. Their timing views are typical only and
are used at every corner with a 10% derate, and their layout is empty, so the
block's GDS holds them as empty cells. When characterized memories arrive, you
must merge their layouts and time the block again at SS and FF, and read the
supply current and static drop again with their power. A memory that differs
from its model in outline or pin position needs a new layout of the block.
The present margins below, read flat, are what the characterized views may
use up.

==============================  ======  =====================  ===============================
Check                           Corner  Worst slack, estimate  Where
==============================  ======  =====================  ===============================
Clock-to-output into the logic  SS      +58.8 ps               a 256x128 memory's read data
                                                               into the path search
Setup at address and data pins  SS      +91.8 ps               a capture memory's address
Hold at the memory pins         FF      +15.3 ps               an IFFT bank's write data
Hold at the memory pins         FF      +15.8 ps               the profile memory's write data
Hold at the memory pins         FF      +22.8 ps               the twiddle memory's write data
==============================  ======  =====================  ===============================

Port budgets
------------

Each budget is the delay left outside the block, set as the port's input or
output delay. It counts from the mean clock arrival at the block's own port
registers of that clock, taken from sign-off without derate. The minimum delay
of every port is 0, so the block meets hold with data that changes right at
that arrival. The shift mode keeps the same delays. At chip level you time the
block with its Liberty views, and your paths to and from its pins must fit
these budgets.

=============================  ============  ===========  =================================
Ports                          Clock         Budget (ps)  Counts from, SS, TT and FF (ps)
=============================  ============  ===========  =================================
``pnlN_axis_*``                ``pnl_clkN``  450          the edge at the pin, because the
                                                          top has no register on that clock
                                                          (estimate)
``bus_in``, ``bus_out``        ``core_clk``  500          427.1, 314.6 and 251.0
``desc_*``, ``rpt_*``          ``core_clk``  380          427.1, 314.6 and 251.0
``ring_rx_*``, ``ring_tx_*``   ``ring_clk``  4,000        258.1, 193.8 and 157.2
``scan_in``, ``scan_out``      the chain's   380, 450     as the other ports of the chain's
                                             or 4,000     clock
Resets                         none          941          the pin, to every synchronizer,
                                                          with no hold check
``scan_en``                    none          none         constant in each mode
=============================  ============  ===========  =================================

The bus budget counts from the mean over every ``core_clk`` port register.
Sign-off's port skew check puts every one of them, the bus stage flops
included, within 21.1 ps of that mean at SS and 9.2 ps at FF, against its
limit of 47.1 ps. The farthest is a late stage 1 flop at SS and an early
stage 2 flop at FF.

Spare cells
-----------

From release 1.4 both levels hold spare cells, so that a later functional
change can be made in the metal and via layers alone. The spare plan, with
the contents of a spare module and the grid that places the modules, is
derived in the floorplan guide, section Spare cells. The hand-off lists the
spares of each level in ``tdoa_panel_spares.txt`` and ``tdoa_top_spares.txt``,
beside that level's other views. Each line gives a spare's name, master, module, kind, the centre of the cell
in um and its orientation. The partition's list is in the partition's own
coordinates, and each of its spares is present in all four placed
partitions.

===============================  ================================================
Object                           Name
===============================  ================================================
Spare cell                       ``spare_m<NN>_<kind>_<i>``, for module ``NN``
                                 (two digits), a kind such as ``nand2`` or
                                 ``sdfh``, and ``i`` from 1
Tie cells of module ``NN``       ``spare_m<NN>_tiehi_1``, ``spare_m<NN>_tielo_1``
Tie nets of module ``NN``        ``spare_m<NN>_hi``, ``spare_m<NN>_lo``
===============================  ================================================

Every spare input is tied to its module's tie-high or tie-low net, and every
spare output is left open, so no spare toggles. The spare flops are on no
scan chain, and their clock pin is tied as well, so the clock tree and the
scan chains are those of release 1.3.

A metal-only change may touch only the metal and via layers. It moves spare
inputs from their tie nets to the logic, connects spare outputs to the logic,
and may cut existing wires. It may not add, move or resize a cell. A change
inside the partition reaches all four placed partitions, since they are
instances of one layout. The release note gives what such a change keeps of
release 1.4.

Hand-off
--------

``make handoff`` writes the views of each level into ``build/handoff/LEVEL/``.
You integrate ``tdoa_top``. The partition's views, named alike, are the ones
that the top was built on. One SPEF serves every corner.

=========================  ========================================================  =========
View                       File of ``tdoa_top``                                      Partition
=========================  ========================================================  =========
Database and DEF           ``tdoa_top.odb``, ``tdoa_top.def``                        yes
GDS                        ``tdoa_top.gds``, partitions merged, memories empty       yes
LEF abstract               ``tdoa_top.lef``                                          yes
Liberty                    ``tdoa_top_SS.lib`` (0.63 V, 100 C), ``tdoa_top_TT.lib``  yes
                           (0.70 V, 25 C), ``tdoa_top_FF.lib`` (0.77 V, 0 C)
Netlist                    ``tdoa_top.v``, and ``tdoa_top_pg.v`` with supplies       yes
Routed parasitics          ``tdoa_top.spef``                                         yes
SDC per mode and corner    ``tdoa_top.func.SS.sdc`` to ``tdoa_top.shift.FF.sdc``     yes
Pin order                  ``tdoa_top_pins.csv``                                     yes
Scan chains                ``tdoa_top_scan_chains.txt``                              yes
Spare cells (from 1.4)     ``tdoa_top_spares.txt``                                   yes
Trunk plan                 ``tdoa_top_trunk_plan.txt``                               no
Manifest                   ``MANIFEST``, each file's sha256 and the commit           yes
=========================  ========================================================  =========

The SDC files are written from the final database in each mode and stand
alone, with every budget's clock arrival resolved to a figure. That arrival
differs by corner, so each mode has one file for each corner. Every view is
loaded in a fresh timing session before the manifest is written.
