First placement of the partition
================================

The partition was floorplanned at 58% utilization (100.656 x 98.280 um die,
larger than the plan's 88 x 86 um because the partition has about 5,000 more
cells than planned), given its power grid to M6, scan-swapped, placed with
timing-driven global placement, stitched by location and repaired at the
slow corner, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst setup slack (ps)
     - Worst path
   * - pnl_clk
     - +27.3
     - rotator micro-rotation stage 10 to 11
   * - core_clk
     - +207.0
     - ``cfg_addr`` to the holding registers
   * - ring_clk
     - +5,283.6
     -

Utilization after placement was 59.1%, with 8.1% of 32,850 cells SLVT. The
placement gate (unconstrained endpoints, macros, supplies) passed; it failed
with 294 faults when ``ring_clk`` was deleted from the constraints. The
placed netlist was proved equal to the RTL by the equivalence checker in
about 25 s, and the check failed when one inverter was swapped for a
buffer.

Static drop at 10% input activity, fed at the partition's supply pins, was
0.61% on VDD and 0.66% on VSS against the 0.75% share. The grid needed M5 and
M6 straps every 2.7 um: at 10.8 um on M5 it read 5.2%.

This run used 14 rotator stages. The next run of the partition uses 12.
