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
   * - ``axis_*``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - ``pnl_clk``
     - 450
   * - ``region_en``, ``cfg_*``, ``rd_*``, ``pnl_reset``, ``scan_in[3]``, ``scan_out[3]``
     - ``core_clk``
     - 450
   * - ``ring_rx_*``, ``ring_tx_*``, ``panel_index``, ``scan_in[4]``, ``scan_out[4]``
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

Setup margin
------------

The 10 ps hold uncertainty and the setup uncertainty of the constraints are
the specification's margins, and sign-off reads them in full. The repair
stages of the flow keep a little more in hand (``flow/settings.tcl``), which
covers only what the flow's own reading can miss against sign-off's. Since
release 1.2 the flow extracts every routed stage with the extractor that
sign-off runs, with the same rules and via resistances, so the flow's final
SPEF of either level equals sign-off's byte for byte apart from its date
line. What is left between the two readings is the timer.

The table gives the slack that the flow's last reading (the finish stage,
the router's timer with the SS and FF scenes) has over sign-off's, on sign-off's
100 worst endpoints of each level in ``func`` mode. A positive figure is
slack that the flow reads and sign-off does not.

.. list-table::
   :header-rows: 1

   * - Flow less sign-off (ps), min / median / max
     - Partition, setup at SS
     - Partition, hold at FF
     - Top, setup at SS
     - Top, hold at FF
   * - 1.1 layout, the flow's former extraction
     - -6.8 / -4.2 / -2.9
     - -1.1 / +0.6 / +1.1
     - -8.6 / -4.8 / +24.0
     - -3.3 / +0.1 / +1.2
   * - 1.1 layout, sign-off's extraction in the flow
     - -4.6 / -0.4 / +0.1
     - -0.3 / +0.5 / +0.6
     - at most +1.4
     - -4.8 / 0.0 / 0.0
   * - 1.2 flow, layout of the build before the last margin change
     - -6.0 / -0.4 / +0.1
     - -0.2 / 0.0 / +0.1
     - -1.6 / -0.2 / +0.2
     - -0.4 / 0.0 / +0.8

The former extraction read 7 to 14% more capacitance than sign-off's, most
of it on M2, and 5 to 7% less on M6 and M7. The top's long bus crossing from
``u_bus_stages.stage1[172]`` to ``bus_out[172]``, which runs on M6, read
+29.3 ps in the flow and +5.3 ps at sign-off. The largest positive gap left
on the 1.2 flow is 0.8 ps of hold at an IFFT bank's write data: the router's timer takes
21.9 fF of effective load on the bank's clock pin where sign-off takes
25.2 fF, and so reads the memory's clock 0.7 ps early. The negative gaps come
mostly from the router's delay for gate inputs that switch together, which
sign-off's timer does not model, and which only costs the flow some slack.

Setup at SS keeps 12 ps after routing (``routed_setup_margin``): the
release's aim of +10 ps at sign-off and 2 ps for the timer, whose largest
positive setup gap was 1.4 ps. The ECO repairs setup up to it, and the
threshold recovery keeps it. The repairs before routing aim at 12 ps as well
(``setup_margin``), since the top's global-route estimates read its worst path
1.2 ps better than the routed wires. Release 1.1 kept 15 ps in the recovery
for its extraction gap.

Hold margin
-----------

Each level keeps 2 ps of hold margin (``hold_margin``), the largest positive
hold gap of the table in the section above (0.8 ps) rounded up, with 1.2 ps to
spare for the next layout. The 1.1 margins were 2 ps in the partition and
4 ps at the top, set from the extraction gap of 1.0 (0.3 and 2.4 ps).

The 1.1 rows come from the 1.1 layout rebuilt by make and read in
sessions of both tools, and the 1.2 row from a build of the 1.2 flow with 10 ps
of setup margin before routing, whose layout differs from the release's.

Flat timing reads the partitions as they read alone, because the flat
readings turn off the router's delay for gate inputs that switch together
(``tools/timer.tcl``), so the margins need not cover a flat gap.
