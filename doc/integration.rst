Integration notes
=================

Lovebird-TDOA is delivered as one hard block, ``tdoa_top``, with the four panel
partitions (``tdoa_panel``) and ten memories inside it. This page tells you
what the chip around it must provide. The ports, formats and registers are in
the interface guide, and the floorplan and clock plan in the specification.

Clocks
------

``core_clk`` must be the radio unit PLL's 1.0625 GHz clock that also clocks
the low-PHY sample bus, because the bus passes through two of this block's
flops and is timed against its neighbours on that clock. The block's clock
insertion from the ``core_clk`` pin to any flop is at most 595 ps. Balance the
neighbours' bus registers to that insertion.

Each ``pnl_clkN`` comes from panel n's low-PHY at 983.04 MHz and enters on the
south edge under partition n. It may have any phase and a small frequency
offset against ``core_clk``. ``ring_clk`` is the 100 MHz register ring clock.
Every crossing between these clocks is inside the block, so the chip needs
no timing relation between them.

In scan shift every clock runs at 100 MHz with ``scan_en`` at 1. No chain
crosses clocks, so the tester may run the clocks with any phase.

Resets
------

Every reset is an asynchronous active-low input. Hold it for at least 100 ns.
You may reset one domain alone: the others keep running, the bus keeps
passing, and the interface guide gives the effect on each port.

Interfaces and budgets
----------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Side
     - Budget outside the block
   * - Panel streams
     - south, under partition n
     - 450 ps each way
   * - Sample bus
     - ``bus_in`` west, ``bus_out`` east
     - 500 ps each way
   * - Descriptors and reports
     - north
     - 380 ps each way
   * - Register ring
     - north
     - 4.0 ns each way

Each budget counts from the mean clock arrival at the block's port registers.

Power
-----

The block takes one supply (``VDD``, ``VSS``). Its grid reaches M9 and expects
the chip's bumps over it on a regular pitch. The static drop inside the block
is held to 2.25% at the top level and 0.75% inside each partition, so the
chip's own grid must keep its drop to the block's pins within what remains of
its budget.

Hand-off views
--------------

``make handoff`` builds the GDS, LEF, Liberty (slow, typical and fast),
netlist, SPEF and the SDC of each mode for ``tdoa_top``, and the same views of
``tdoa_panel`` that the top was built on. The memories' timing views are
typical only, so every timing figure that rests on them is an estimate.
