First pass of the partition to GDS
==================================

The partition was taken from synthesis to GDS for the first time with
``make THREADS=8 tdoa_panel-finish``, which now runs the clock tree, routing,
ECO and finish stages after placement and writes the LEF and the SS, TT and FF
timing views from the routed database. Each flow run was followed by the
sign-off command. The RTL moved twice during the pass (12 rotator stages at
63adad0, the ring's register copies at 95302c6), so the flow ran four times
from synthesis. The runs are named A to D below. Run E is a second sign-off
of run D's layout, after the testbench and the partition's design file had
changed.

Stage times
-----------

Run D, 8 threads, 28,419 cells after synthesis.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Synthesis
     - 45
   * - Floorplan, power grid, scan swap
     - 3
   * - Placement
     - 11
   * - Clock tree, with repair at SS and FF
     - 12
   * - Global and detailed routing, with repair
     - 11
   * - ECO
     - 6
   * - Fill, final database, GDS merge
     - 29
   * - LEF and three timing views
     - 19

Clock trees
-----------

Every clock gets a tree from the tree builder with LVT buffers (BUFx4 to
BUFx12, a BUFx16f root) and a skew bound of 30 ps. The ``region_enable``
register and its output inverter are moved beside ``u_region_gate`` before
the tree is built, and are then balanced like any other leaf. The gate clocks
977 of the 982 ``core_clk`` flops, and its enable meets setup with 555 ps to
spare. The figures below are run D's, from the pin to the register clock
pins. Each range runs from the earliest early arrival to the latest late
arrival, so it holds the 5% derates as well as the skew.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS insertion (ps)
     - FF insertion (ps)
     - Sign-off mean at SS (ps)
     - Limit
   * - ``pnl_clk``
     - 132 to 165
     - 77 to 99
     - 147
     - 350 insertion, 80 skew
   * - ``core_clk``
     - 149 to 182
     - 85 to 105
     - 165
     - about 200 (partition's share of 595)
   * - ``ring_clk``
     - 51 to 62
     - 30 to 37
     - 56
     -

Sign-off reads 7 ps of skew over the partition, 4.4 ps of port-register
skew against 47 ps allowed on ``core_clk``, and a clock slew of 25 ps at TT.

Port buffers
------------

Run A passed slack, clocks and constraints, and failed one electrical item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 67 s
           fail port_buffers: 37 ports meet logic with no buffer or pad between:
           axis_tvalid, cfg_addr[0], cfg_addr[1], cfg_addr[2], cfg_addr[3] and 32 more

Placement buffers no port, and these inputs fed gates directly. The clock
tree stage now runs ``buffer_ports`` on inputs and outputs before the tree
is built (194 input and 158 output buffers in run B). The item passed from
run B on.

Failures outside the layout
---------------------------

In run B the workload of the testbench failed on the RTL itself, with report
beats a few counts off the model, so coverage, mutants, gate simulation,
power and IR drop could not run. The rtl check found 4,076 registers
different because the RTL moved to 12 rotator stages while the run was
going. Run C was made from 63adad0. Its rtl check failed on
``u_status.copy_loaded`` only, and 95302c6 changed that register during the
run. Run D, built from 95302c6, passes rtl.

Four checks fail in run D, and none of them comes from the layout:

- design: the partition's design file named none of the three memory macros
  whose wrappers stand among its RTL files. It passes in run E.
- crossings: the sign-off configuration has no ``[[crossing]]`` entries yet.
  The command's draft groups the 1,606 crossings into the three raw resets,
  the synchronized pointers and handshake requests, and the held words of
  the FIFO and of the three handshakes.
- mutants: 23 of 30 caught (at least 85%), and 9 of 20 control mutants
  (at least 70%). The survivors sit in the resets, the handshakes and the
  picker.
- record: no run with ``--record`` has been committed.

In run E the testbench has a new sweep run that starts from a random state.
It fails on the RTL at 184 ns with no report beat, so bench fails, coverage
and mutants cannot run, and gate simulation fails the same way on the
synthesized and the final netlist. Crossings and record fail as in run D.
These rows stand in ``signoff/pending``. Sign-off refuses to run while both
``tb/pending`` and ``signoff/pending`` exist, so run E was made with the
partition's rows set aside, and the two lists must become one.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cells (synthesis)
     - Setup SS (ps)
     - Hold FF (ps)
     - Overflow
     - Router violations
     - DRC
     - Sign-off
   * - A
     - partition RTL before its commit, 14 stages
     - 31,629
     - +27.7
     - +10.0
     - 0
     - 0
     - not run
     - slack, clocks, sdc, constrained and exceptions pass; electrical fails
   * - B
     - partition RTL before its commit, 14 stages
     - 30,814
     - +32.6
     - +9.9
     - 0
     - 0
     - 0
     - 18 pass; design, coverage, mutants, gatesim, rtl, crossings, power, ir and record fail
   * - C
     - 63adad0, 12 stages
     - 27,677
     - +39.4
     - +10.1
     - 0
     - 0
     - 0
     - 22 pass; design, mutants, rtl, crossings and record fail
   * - D
     - 95302c6, 12 stages
     - 28,419
     - +29.1
     - +10.5
     - 0
     - 0
     - 0
     - 23 pass; design, mutants, crossings and record fail
   * - E
     - 95302c6, layout of run D
     - 28,419
     - +29.1
     - +10.5
     - 0
     - 0
     - 0
     - 21 pass; bench, coverage, mutants, gatesim, crossings and record fail

Run D used 11.6% of the routing capacity at global route, 60.8% of the core
(30,976 placed cells, 5,223 um2), 13.5 mW at the workload and 0.16% static
drop against the 0.75% share. Its worst setup path runs through rotator
stage 8 to 9, and its worst hold path at FF ends on a scan input of the
rotator, 10.5 ps against the 10 ps margin that the flow keeps for flat
timing. The ECO stage found FF hold at +8.0 ps on the extracted route and
added four hold buffers.

Not checked
-----------

Flat timing of the partition inside the top was not run, because the top has
not been routed. The partition's views have not been read by a top yet. The
flow's own timer warns that the RVT fast-corner library lacks the A-to-Y arcs
of XNOR2x1, XNOR2x2, XOR2x1 and XOR2x2 (STA-1122), so the flow's hold figures
at FF pass over those arcs. Sign-off's figures above are its own.
