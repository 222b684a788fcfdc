Closure of the release candidate
================================

The release candidate of commit 25170ca was signed off at both levels. A
reading of it for test found one chain of 6,319 ``pnl_clk`` flops in each
partition, three times the top's ``core_clk`` chains, and no record named the
worst paths. This run closes those points. Its layout was built from the
working tree that became commit 376f356, and the same sources, unchanged in
the flow, are in the release commit. It is called the validation run below.

Outline
-------

The outline of each level is now a figure in its settings, at the size that
the floorplan had derived from utilization: partition 96.336 x 93.420 um
(8,999.71 um2), top 451.440 x 226.800 um (102,386.6 um2). The locked limits
carry both as die-area goals (at most 9,000 and 102,400 um2), and both passed.
The floorplan check's ``outline`` item fails on any other outline, in the
settings or in the layout. It was seen to fail on a settings file with the
partition 97.2 um wide and on a placed DEF with that die.

Scan chains
-----------

Every clock's flops are split into chains of at most 2,600 flops whose lengths
differ by at most one. The partition and the top gained scan ports (``[4:0]``
and ``[25:0]``). This is an RTL port change after freeze, for finding R18 of
the design review, and a reviewer who worked from the requirements and the
changed plan alone went through it first (rows R19 to R22).

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Before
     - After
   * - Partition
     - ``pnl_clk``
     - 1 chain of 6,319
     - 3 chains of 2,106 or 2,107
   * - Partition
     - ``core_clk``, ``ring_clk``
     - 982, 102
     - 982, 102
   * - Top
     - ``core_clk``
     - 4 chains of 2,701 (2,698)
     - 5 chains of 2,160 or 2,161
   * - Top
     - ``ring_clk``
     - 197
     - 197

The longest chain of the block fell from 6,319 to 2,161 flops, 21.6 us a load
at 100 MHz. The chains are stitched by location after global placement, and
again after the clock tree: each clock's flops are walked region by region,
leaf buffer by leaf buffer and flop by flop by nearest neighbour, then split.
Hold repair follows, so it sees the final hops.

The first build of the restitch failed sign-off's equivalence on 11 registers
of one partition (``g_chain[2].u_phase.step[22]`` and on), and the workload on
the final netlist returned wrong calibration reports for chain 2 of every
panel. The restitch had followed the scan output back through a buffer that
repair had shared between the port and functional loads, and moved that
buffer's input to the new last flop. It now stops at a buffer that drives
anything else, and the rebuilt partition passed equivalence.

Hold buffers by class (``make hold-buffers``, finish stage):

.. list-table::
   :header-rows: 1

   * - Class
     - Top before
     - Top after
     - Partition before
     - Partition after
   * - Port inputs
     - 2,384
     - 2,682
     - 395
     - 335
   * - Scan hops
     - 1,553
     - 308
     - 170
     - 47
   * - Functional paths
     - 3,181
     - 2,107
     - 13
     - 17
   * - Partition inputs
     - 1,666
     - 1,766
     - -
     - -
   * - Shared by two classes
     - 48
     - 20
     - 1
     - 8
   * - Total (area)
     - 8,832 (730.4 um2)
     - 6,883 (564.9 um2)
     - 579 (47.3 um2)
     - 407 (36.6 um2)

"Before" is the build of commit eb6a5a4, "after" the validation run. The
commit message of 861b778 gives 6,837 and 454 for the top, which came from the
first build of the restitch, the one with the equivalence fault. Scan hops
lost four fifths of their buffers. The functional paths also lost a third, and
the partition's setup slack rose from +35.0 to +123.2 ps, because repair
after the tree resized 6,904 cells, 4,802 of them to a lower threshold; the
earlier build changed nothing at that step, and the reason was not traced.
The partition's SLVT share in the finished netlist rose to 12.0%, against the
35% limit.

``scan_en`` at SS in shift, with the case analysis lifted and a 10 ns virtual
clock (``scripts/scan_enable.tcl``, part of ``make scan-flush``):

.. code-block:: text

   scan enable: 11008 enable pins (11001 scan flops, 7 clock gates), 4 partition pins
   scan enable: worst arrival 1012.6 ps at u_bus_stages.bus_out[176]$_DFF_P_/SE
   scan enable: u_ifft.g_lane[3].u_lane.difference_real[13]$_DFF_P_/SE       301.0     320.0      19.0

The partition's own tree reaches 737.6 ps with setup. The transition is the
tight figure: 19 ps under the pin's Liberty limit. Hold on ``SE`` is not timed.
The scan flush returned the pattern on all 5 partition and 26 top chains of
the final netlists, and it failed as it should on the earlier single-chain
partition netlist (one chain of 6,319 flops over the limit).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Result
     - Setup at SS
     - Hold at FF
   * - Partition
     - 27 checks passed; ``record`` failed
     - +123.2 ps (was +35.0)
     - +9.8 ps
   * - Top
     - 28 checks passed; ``record`` and ``levels`` failed
     - +21.5 ps on ``pnl1_axis_tready`` (was +44.3)
     - +7.8 ps on ``pnl0_axis_tdata[69]``

Only the record of figures failed, because the layout moved them beyond 2%:
partition setup, power (13.82 mW, was 13.46) and wire length (98,193 um, was
91,758), and top setup. ``levels`` failed at the top because it reads the
partition's verdict. The figures were recorded with ``--record`` on the
timing, routing and power checks of the same build, and the release run
compares against them. The top's power was 124.4 mW. The top's worst setup
moved to the partitions' ``axis_tready`` output, which the top times against
the clock at the partition pin; the worst paths record gives the cause.

Equivalence of the top's final netlist with the RTL, with the partitions and
memories compared at their pins, is now a step of ``make signoff``. It proved
all 2,729 compare points in about 30 s. It failed as it should on a copy of
the netlist with one inverter swapped for a buffer.

DRC windows
-----------

The deck runs on a sample of 10 um windows. On the final GDS each level was
checked with four more seeds (``--only drc --seed N``, each with its own
``--out``):

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Windows
     - Result
   * - Partition
     - sign-off run, seeds 1 to 4
     - 36 of 100 each
     - 0 violations in each; 21,014 to 21,234 markers in rules that stock
       blocks break too
   * - Top
     - sign-off run, seeds 1 to 4
     - 212 of 1,058 each
     - 0 violations in each

The command reports how many windows it drew, not which. Placing each drawn
window by the median of its shapes, the five draws together covered 90 of the
partition's 100 windows and 452 of the top's 1,058 (43%). That placement is an
estimate: in one top draw two windows fell on one position.

Not run here
------------

The validation run is not the release's sign-off: ``make signoff`` from a
clean checkout of the release commit is recorded in "Release 1.0".
