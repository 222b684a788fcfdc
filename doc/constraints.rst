Lovebird-TDOA constraints
=========================

Each level has one SDC file per mode in ``constraints/``. The mode file
creates the clocks and sets the case analysis, and then reads the level's
common file, which holds uncertainty, drivers and loads, port budgets,
crossings, resets and derates. Times are in ps and capacitances in fF.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Mode
   * - ``tdoa_panel.func.sdc``
     - ``tdoa_panel``
     - ``func``: every clock at its rate, ``scan_en`` held at 0
   * - ``tdoa_panel.shift.sdc``
     - ``tdoa_panel``
     - ``shift``: every clock at 10,000 ps, ``scan_en`` held at 1
   * - ``tdoa_top.func.sdc``
     - ``tdoa_top``
     - ``func``
   * - ``tdoa_top.shift.sdc``
     - ``tdoa_top``
     - ``shift``

Synthesis and place and route read the ``func`` file. Sign-off reads both.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 941.176
     - 28
     - 10
   * - ``pnl_clk`` (``pnl_clk0`` to ``pnl_clk3`` at the top)
     - 1017.252
     - 30
     - 10
   * - ``ring_clk``
     - 10,000
     - 300
     - 10

Cells and nets are derated by 5% early and late. The memories have a typical
timing view only and are derated by 10% at the top.

Port budgets
------------

Every port budget counts from the mean clock arrival at the level's
registers (``at_mean_arrival``), so that it holds before and after the clock
tree. The ``-min`` delay of every port is 0. The ``shift`` mode keeps the same
delays in ps, which the 10,000 ps period meets easily. Data inputs are driven
by ``BUFx4_ASAP7_75t_R``, clock inputs by ``BUFx8_ASAP7_75t_R``, and every
output drives 4 fF. Set ``TIMING_VIEW`` in the environment when you write a
partition's timing view, so that no driver is counted into its arcs.

The top's budgets are the specification's:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``pnlN_axis_*``
     - ``pnl_clkN``
     - 450
   * - ``bus_in``, ``bus_out``
     - ``core_clk``
     - 500
   * - ``desc_*``, ``rpt_*``
     - ``core_clk``
     - 380
   * - ``ring_rx_*``, ``ring_tx_*``
     - ``ring_clk``
     - 4,000
   * - ``scan_in[c]``, ``scan_out[c]``
     - the clock of chain c
     - 380 on ``core_clk``, 450 on ``pnl_clkN`` and 4,000 on ``ring_clk``, as the other ports of that clock

The partition's stream and ring ports carry the top's budgets, because they
reach the top's pins with only a short wire in between. The north-edge ports
on ``core_clk`` (``region_en``, ``cfg_*``, ``cfg_busy``, ``rd_*`` and
``pnl_reset``) connect to the top's own logic and get a budget derived from
the floorplan:

- Of the 941 ps period, 28 ps are uncertainty, which leaves 913 ps from
  register to register.
- A path from the sequencer on the north strip to a partition's north edge
  runs up to about 300 um. With clock-to-output (about 50 ps), repeated wire
  (about 0.7 ps/um, 210 ps) and its driver, it takes about 290 ps, and 450 ps
  leaves room for the top's port buffers.
- Inside the partition each of these ports meets a register next to the pin
  or leaves one, which needs about 100 ps of the remaining 463 ps.
- Outputs mirror this. ``rd_*`` reaches the capture writer directly above
  the partition, and ``cfg_busy`` and ``pnl_reset`` reach the sequencer, the
  longer of the two, so one figure of 450 ps covers both.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Clock
     - Input and output delay
   * - ``axis_*``, ``scan_in[0]``, ``scan_out[0]``
     - ``pnl_clk``
     - 450
   * - ``region_en``, ``cfg_*``, ``rd_*``, ``pnl_reset``, ``scan_in[1]``, ``scan_out[1]``
     - ``core_clk``
     - 450
   * - ``ring_rx_*``, ``ring_tx_*``, ``panel_index``, ``scan_in[2]``, ``scan_out[2]``
     - ``ring_clk``
     - 4,000

``panel_index`` is tied at the top and is timed against ``ring_clk``, the
clock of the ring node that reads it.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Where
     - Reason
   * - ``set_case_analysis`` on ``scan_en``
     - both levels
     - 0 in ``func``, as Lovebird-TDOA interface (section Ports) asks, and 1 in ``shift``
   * - ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` between ``pnl_clk`` and ``core_clk``, and between ``pnl_clk`` and ``ring_clk``, both ways
     - partition
     - The FIFO pointers and handshakes cross through ``tdoa_sync``. The
       bound is one period of the faster clock of the pair, so that a Gray
       pointer or a held handshake word settles within one destination
       cycle.
   * - The same between ``core_clk`` and ``ring_clk``, both ways
     - top
     - The ring node's handshakes, bounded to one ``core_clk`` period
   * - ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` from each raw reset pin
     - both levels
     - The resets are asynchronous and enter a ``tdoa_reset_sync`` in every
       domain that they reach. They are bounded to one ``core_clk`` period.

No clock groups and no full false paths are used. The partition has no path
between ``core_clk`` and ``ring_clk``, and the top has no path between a
``pnl_clkN`` and another clock outside the partitions, so these pairs have no
exception.

Hold margin
-----------

The 10 ps hold uncertainty of the constraints is the specification's margin,
and sign-off reads it in full. The repair stages of the flow keep a further
``hold_margin`` in hand (``flow/tdoa_panel.tcl``, ``flow/tdoa_top.tcl``),
which covers only what the flow's own reading can miss: sign-off extracts the
routed wires again and reads hold a little lower, and a partition timed flat
inside the top could read lower than alone. Both gaps were measured on this
design rather than taken from another block.

.. list-table::
   :header-rows: 1

   * - Reading (worst hold at FF, ps)
     - Partition, 1.0
     - Top, 1.0
     - Partition, 1.1
     - Top, 1.1
   * - Flow, after the ECO, own extraction
     - +10.1
     - +10.2
     - +8.2
     - +4.9
   * - Sign-off
     - +9.8
     - +7.8
     - +6.0
     - see below
   * - Gap, flow less sign-off
     - 0.3
     - 2.4
     - 2.2
     - see below
   * - Flat timing (``make flat-timing``), hold of the level's clocks
     - +10.1 (pnl_clk)
     - +10.1 (core_clk)
     - +8.4 (pnl_clk)
     - +4.9 (core_clk)

Flat timing reads no lower than the levels alone on this design, so the
margin needs to cover only the extraction gap. From the 1.0 figures the
partition keeps 2 ps and the top 4 ps, the gap rounded up with about 1.5 ps
for the next layout. In 1.1 the partition's gap grew to 2.2 ps, 0.2 ps over
its margin, so the next change of the partition's layout should keep 3 ps.
The 1.0 figures come from ``make signoff`` at commit 7eb36f9, the 1.1 figures
from the validation sign-off of the 1.1 layout, which the release run rebuilt
to the same GDS.
