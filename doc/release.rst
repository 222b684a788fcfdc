Lovebird-TDOA releases
======================

Lovebird-TDOA is the hard block ``tdoa_top`` in ASAP7 at a 1.0625 GHz core
clock, with its four ``tdoa_panel`` partitions and ten memories. Each release
names its commit, and its run record in ``runs/`` gives the sign-off run of
that commit and its figures.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run record
     - What it changes
   * - 1.3
     - 34db51f
     - "ECO 1 (release 1.3)"
     - Signed off. ECO 1 on the routed 1.2 top: the descriptor's ``floor``,
       the sounding report's ``weak`` flag and ``ID`` 0x7D0A0101. The
       partition and every 1.2 port, pin, outline, placement and clock tree
       cell are kept; 171 cells added, 8 removed, 28 resized. SIGNOFF PASS on
       the partition, the 1.2 top and the ECO'd top in one clean-checkout
       ``make signoff``; ECO'd top setup +12.1 ps, hold +1.6 ps, 112.22 mW.
   * - 1.2
     - ac8361a
     - "Release 1.2"
     - Signed off. Same RTL, constraints and interface as 1.0. The pins come from the 1.0 pin tables, the flow
       extracts as sign-off does, hold buffers that the routed design does
       not need are trimmed (top 2,191, partition 143), and each partition's
       core_clk leaf shares a trunk driver with its capture region. Setup at
       SS +12.3 ps (partition) and +12.1 ps (top), power 112.2 mW.
   * - 1.1
     - dcd70dc
     - "Release 1.1"
     - Not signed off. Same RTL and constraints as 1.0, with clock gates in
       the partition, hold margins measured per level and threshold
       recovery after routing: top power 124.4 to 112.1 mW, partition 13.8
       to 10.9 mW. The sign-off command passed both levels, but the pin
       order no longer matches 1.0's and flat timing misses setup inside
       the partitions; ``signoff/pending`` lists these and the missed
       release targets.
   * - 1.0
     - 7eb36f9
     - "Release 1.0"
     - First release.

Which release to integrate
--------------------------

Integrate release 1.3. It gives the same block as 1.2 with the ``weak`` flag
and the new ``ID``; software that writes 0 to the reserved bits sees no
difference but the ``ID``. Its pins are where the 1.0 pin tables put them,
its outline and trunk are those of 1.2, and the bus stages' clock latency
stays within 10 ps of 1.0's range at each corner (SS 458.7 to 478.4 ps, FF
259.3 to 272.9 ps, late derate, trunk plan). Its power is 112.2 mW on the
workload (160.3 mA per rail at 0.70 V). Do not integrate release 1.1, whose
pins moved and whose flat timing misses setup.

What the hand-off holds
-----------------------

``make THREADS=8 signoff`` followed by ``make THREADS=8 handoff`` writes the
views of release 1.3 into ``build/handoff/``: the ECO'd top from
``build/eco1`` and the 1.2 partition. ``make THREADS=8 release-1.2-views``
writes those of 1.2 into ``build/handoff-1.2`` and compares them with the 1.2
manifest (``runs/release-1.2.MANIFEST``). For each level you get:

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Database and DEF
     - ``LEVEL.odb``, ``LEVEL.def``
   * - Layout
     - ``LEVEL.gds`` (the top with the partitions merged and the memories as
       empty cells), ``LEVEL.lef``
   * - Timing views
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
   * - Netlists
     - ``LEVEL.v``, and ``LEVEL_pg.v`` with supplies
   * - Parasitics
     - ``LEVEL.spef``
   * - Constraints
     - ``LEVEL.MODE.CORNER.sdc`` for the ``func`` and ``shift`` modes at SS,
       TT and FF, written from the final database and standing alone
   * - Pin order
     - ``LEVEL_pins.csv``
   * - Scan chains
     - ``LEVEL_scan_chains.txt``
   * - Trunk plan (top)
     - ``tdoa_top_trunk_plan.txt``

``build/handoff/MANIFEST`` lists the sha256 of every file and the commit that
built them; the release runs' manifests are kept as
``runs/release-1.3.MANIFEST`` and ``runs/release-1.2.MANIFEST``. The target
loads each level's netlist, SPEF, Liberty and SDC in a fresh timing session
in every mode and corner, and fails on an unmatched object or an
unconstrained endpoint. That shows that the views load. It is not
a second sign-off. The integration notes tell you how to place, clock, power,
test and time the block.

What was checked
----------------

- The sign-off command's whole run on both levels, in both modes, at SS and
  FF for timing, with extracted parasitics and 5% OCV: testbench on the RTL
  and the netlists, coverage, mutants, equivalence, crossings, timing, port
  budgets, electrical rules, placement, routing, the power grid and static
  drop, DRC and LVS, and the release bars (``--release``).
- The project's own checks: floorplan and scan targets, four-state reset
  simulation, scan shift through all 26 chains of the top and all 5 of the
  partition with the scan enable's arrival and transition, the trunk report,
  the pin order against the layout, flat timing across the hierarchy in both
  modes, the static drop of both levels added, and equivalence of the top's
  final netlist with the RTL.

What was not checked, and known limits
--------------------------------------

- The memories have typical-only timing and power views, so every figure on a
  memory path is an estimate. When characterized views arrive, time the
  memory paths again at SS and FF and read the power again.
- LVS traces metal and vias to the cell pins and extracts no device, because
  the kit has no LVS deck.
- DRC ran on samples of windows of at most 10 um. On the 1.2 GDS the draws
  covered 97% of the partition's windows and 34.5% of the top's, with no
  violation; the top's windows without top-level cells are seldom drawn.
- Antennas are not checked, because the kit has no antenna rules.
- Glitch power is left out, and the synchronizers are simulated without
  metastability.
- There is no scan compression: the 26 chains come straight to the top's
  ports, the longest of 2,164 flops in 1.3 (2,161 in 1.2).
- In 1.3, a FIFO overflow with a nonzero ``floor`` is not tested at the top,
  because the interface's clock ranges never make one. The DRC deck checked
  52 of the 60 windows that the ECO's cells and nets touch, and 378 of the
  ECO'd top's 1,058 windows, with no violation. There is no memory
  self-test.
- Five mutants survive every test, each with its reason in the verification
  plan.
