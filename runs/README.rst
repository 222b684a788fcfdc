Runs
====

Each row is one run of the flow that decided something. Slack is the worst
setup slack at SS (0.63 V, 100 C) with 5% OCV; hold is the worst hold slack
at FF. A dash means that the stage was not reached. Figures that rest on the
memories' typical-only timing views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `First synthesis <2026-12-22-first-synthesis.rst>`_
     - b69575a
     - tdoa_top
     - synthesis
     - +19 (estimate)
     - 0
     - -
     - -
     - -
     - 50,396
     - -
   * - `First synthesis <2026-12-22-first-synthesis.rst>`_
     - 63adad0
     - tdoa_panel
     - synthesis
     - -45 (estimate)
     - -
     - -
     - -
     - -
     - 27,660
     - -
   * - `First placement <2026-12-22-first-placement.rst>`_
     - 1c01816
     - tdoa_panel
     - placement
     - +27.3 (pnl_clk)
     - 0
     - -
     - -
     - -
     - 32,850
     - 5,594
