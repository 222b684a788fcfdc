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
   * - 1.4
     - 2846b56
     - "Release 1.4"
     - Signed off. Spare cells at both levels, added as a
       base-layer ECO on the routed 1.3 databases, so that the next
       functional change can be made in the metal and via layers alone. The
       function, interface, pins, clock tree and timing are those of 1.3.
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

Integrate release 1.4. Its release run signed it off. It is the
block of release 1.3 with spare cells at both levels, and its function,
interface, pins, clock tree and timing are those of 1.3. A later functional
change can then reach you as a metal-only change (section Release 1.4).

Release 1.3 gives the same block as 1.2 with the
``weak`` flag and the new ``ID``; software that writes 0 to the reserved bits
sees no difference but the ``ID``. Its pins are where the 1.0 pin tables put
them, its outline and trunk are those of 1.2, and the bus stages' clock
latency stays within 10 ps of 1.0's range at each corner (SS 458.7 to 478.4
ps, FF 259.3 to 272.9 ps, late derate, trunk plan). Its power is 112.2 mW on
the workload (160.3 mA per rail at 0.70 V). Do not integrate release 1.1,
whose pins moved and whose flat timing misses setup.

Release 1.4
-----------

Release 1.4 adds spare cells to both levels, the partition ``tdoa_panel``
and the top ``tdoa_top``. They are added as a base-layer ECO on the routed
databases of release 1.3 (the 1.2 partition and the ECO'd top), so that the
next functional change can be made in the metal and via layers alone. The
spare plan, with the contents of a spare module and the grid that places the
modules, is derived in the floorplan guide, section Spare cells. Release 1.4
is commit 2846b56. Its figures come from ``make THREADS=8 signoff
SIGNOFF_RUN_FLAGS=--release`` run from a clean checkout of that commit, which
signs off the configurations
``tdoa_panel_spares`` and ``tdoa_top_spares`` (run record "Release 1.4").

The function, the interface, the pins, the clock tree and the timing of
release 1.4 are those of release 1.3. Every spare input is tied and every
spare output is left open, so the spares switch nothing. The hand-off gives
the spares of each level in ``tdoa_panel_spares.txt`` and
``tdoa_top_spares.txt``, beside that level's other views. The integration
notes, section Spare cells, give their names and connections.

A metal-only change on release 1.4 may touch only the metal and via layers.
It moves spare inputs from their tie nets to the logic, connects spare
outputs to the logic, and may cut existing wires. It may not add, move or
resize a cell, so the base layers of 1.4 stay as they are. A change inside
the partition reaches all four placed partitions, since they are instances of
one layout.

The figures of release 1.4 are below. A cell counts as within a spare's
reach when it lies within 30 um of a spare gate and of a spare flop.

.. list-table::
   :header-rows: 1

   * - Figure of release 1.4
     - ``tdoa_panel``
     - ``tdoa_top``
   * - Sign-off
     - SIGNOFF PASS, 29 checks, with the release bars
     - SIGNOFF PASS, 31 checks, with the release bars
   * - Spare modules
     - 13 on a 4 x 4 grid
     - 79, of which 22 added for channels and fences
   * - Spare and tie cells, share of the level's own standard cells
     - 221, 0.80% of 27,703
     - 1,343, 1.71% of 78,759
   * - Farthest own cell from a spare gate, a spare flop
     - 21.7 um, 24.4 um
     - 26.4 um, 29.5 um
   * - ``[frozen]`` against release 1.3
     - kept; 221 cells added, none removed, resized or moved; 26 nets
       routed, the tie nets
     - kept; 1,343 cells added, none removed, resized or moved; 158 nets
       routed, the tie nets
   * - Endpoint slack against release 1.3
     - every endpoint met; largest loss 2.3 ps setup, 0.1 ps hold
     - every endpoint met; largest loss 3.6 ps setup, 0.3 ps hold
   * - Setup at SS, hold at FF
     - +12.3 ps, +4.7 ps
     - +12.1 ps, +1.7 ps (flat +12.1 ps, +1.4 ps)
   * - Power on the workload at TT
     - 10.99 mW, spares 0.027 uW of leakage
     - 112.23 mW (1.3: 112.22 mW), spares 0.164 uW of leakage

Release 1.3
-----------

Release 1.3 is ECO 1 on release 1.2: the descriptor's ``floor``, the
sounding report's ``weak`` flag and a new ``ID`` (0x7D0A0101), made as a
functional ECO on the routed 1.2 top, with the 1.2 partition unchanged. The
sources in ``rtl/``, ``model/``, ``tb/`` and ``tests/`` stay those of 1.2; the
1.3 changes are patches in ``eco/`` that the build applies to a copy (the ECO
guide, "Functional ECOs"). Release 1.3 is commit 34db51f, and it was signed
off. ``make THREADS=8 signoff`` from a clean checkout of it rebuilt 1.2 from
the RTL to GDS, matched its views with the 1.2 manifest, applied the ECO, and
gave SIGNOFF PASS on ``tdoa_panel`` (28 checks), the 1.2 ``tdoa_top`` (30)
and the ECO'd ``tdoa_top_eco1`` (32, ``[frozen]`` against the 1.2 DEF and the
nine faults of the new logic included); every project check passed on both
tops, with setup +12.1 ps at SS, hold +1.6 ps at FF and 112.22 mW on the
ECO'd top. ``make handoff`` wrote and loaded every view with its manifest
(``runs/release-1.3.MANIFEST``), ``signoff lock`` passed in that clone, and
``signoff run --release`` passed on all three configurations
(``runs/release_1.3_signoff.txt``). The run record is "ECO 1 (release
1.3)".

Figures of 1.3 come from ``make THREADS=8 signoff`` run from a clean checkout
of commit 34db51f (run record "ECO 1 (release 1.3)", section Release run);
the validation build before it gave the same layout and figures.

.. list-table::
   :header-rows: 1

   * - Target of release 1.3
     - Aim
     - Release 1.3 (34db51f)
   * - Sign-off of ``tdoa_panel``, the 1.2 top and the ECO'd top, both modes
     - SIGNOFF PASS in one clean-checkout ``make signoff``
     - PASS, 28, 30 and 32 checks
   * - ``[frozen]`` against the 1.2 top
     - ports, pins, pin order, outline, placement and clock tree kept
     - kept; 171 cells added, 8 removed, 28 resized, 2 moved (both listed),
       537 nets rerouted
   * - Setup at SS, ECO'd top and flat
     - at least +10 ps
     - +12.1 ps and +12.1 ps
   * - Hold at FF, ECO'd top and flat
     - not negative
     - +1.6 ps; flat +1.4 ps (ring_clk; core_clk +2.1 ps)
   * - Equivalence of the final netlist
     - all points proved against the patched RTL; fails against 1.2's
     - 2,729 of 2,729 proved; disproved against the 1.2 RTL
   * - Bus stage latency
     - SS 455.7 to 481.3 ps, FF 256.3 to 275.9 ps
     - SS 458.7 to 478.4 ps, FF 259.3 to 272.9 ps
   * - Trunk limits, gated share
     - as specified, at least 85%
     - insertion 420.2 to 487.3 ps, skew 67.1 ps, 96.1%
   * - Pin order
     - the released tables
     - equal
   * - Power on the workload at TT
     - within 1% of 112.2 mW
     - 112.22 mW
   * - Testbench
     - locked bench unchanged; patched bench 90% coverage, mutants at 1.2's
       catch, every fault of the new logic caught
     - 99.1% and 98.0%; 29 of 30 and 18 of 20; 9 of 9 faults; the locked
       bench on the 1.3 RTL fails only its ``ID`` read
   * - Scan
     - chains of one clock within one flop, at most 2,600, flushed
     - five core_clk chains of 2,164; all 26 chains flushed
   * - Release 1.2
     - rebuilds from the frozen sources, views equal to its manifest
     - 37 of 37 views equal (SPEF without the extractor's date line)

Release 1.3 closed ECO 1 with its patches, its sign-off and every project
check of the ECO'd top, in one clean-checkout ``make signoff``. These stay
open in release 1.3, each written in the run record "ECO 1 (release 1.3)":

- The DRC deck checked 52 of the 60 windows that the ECO's cells and nets
  touch (the sign-off draw and two more seeds on the release GDS), and 378 of
  the ECO'd top's 1,058 windows (35.7%, against the release target of 95%,
  ``signoff/pending``), with no violation; the other eight were not checked.
- A FIFO overflow with a nonzero ``floor`` cannot be made at the top within
  the interface's clock ranges, so a ``weak`` gate that dropped only the
  overflow flag would pass the patched bench.
- The random simulation that finds the netlist patch's changed pins is not a
  proof; the equivalence of the ECO'd final netlist with the patched RTL is.
- The shift mode's hold is not repaired in the ECO round; sign-off and flat
  timing read it (at FF +1.6 ps, and flat +1.4 ps).

Release 1.2
-----------

Release 1.2 is commit ac8361a, and it was signed off. ``make THREADS=8
signoff`` from a clean checkout of it rebuilt both levels from the RTL to GDS
and gave SIGNOFF PASS on ``tdoa_panel`` (28 checks) and ``tdoa_top`` (30
checks), every project check passed, ``make handoff`` wrote and loaded every
view with its manifest, and the release bars (``--release``) passed at both
levels on a build with the same GDS and DEF. It keeps the RTL, the
constraints, the outlines and the hand-off interface of 1.0, and signs off
what 1.1 recovered in power and threshold. The floorplan places every pin
from the released pin tables, the flow extracts the routed wires with the
extractor that sign-off runs, hold buffers that the routed design no longer
needs are trimmed after routing, each partition's core_clk leaf shares a
trunk driver with its capture region, and flat timing reads the partitions as
sign-off does. The run record is "Release 1.2" in ``runs/``.

Release 1.2 closed the pin order, flat timing and the flow's reading of the
routed wires, and every release target but one. That one stayed open: the
top's DRC windows, 34.5% covered against the release target of 95%
(``signoff/pending``).

The table gives release 1.2 against the specification, with releases 1.1
and 1.0 beside it. Figures of 1.2 come from ``make THREADS=8 signoff`` run
from a clean checkout of commit ac8361a, or, where the record says so, from a
build of the same flow with the same GDS and DEF (run record "Release 1.2").
Those of 1.1 and 1.0 come from the same run of commits dcd70dc and 7eb36f9.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.2
     - Release 1.1 (not signed off)
     - Release 1.0
   * - Sign-off, both levels, both modes
     - SIGNOFF PASS
     - PASS (28 and 30 checks), every project check passed
     - PASS (28 and 30 checks); three project checks fail
     - PASS (28 and 30 checks), every project check passed
   * - Outline, frozen at RTL freeze
     - at most 9,000 um2 (partition), 102,400 um2 (top)
     - 8,999.7 and 102,386.6 um2
     - the same
     - the same
   * - Pin order against the 1.0 tables
     - the released interface
     - equal at both levels
     - 708 and 3,448 differences
     - equal
   * - Setup slack at SS, 5% OCV, extracted
     - not negative (release target +10 ps)
     - +12.3 ps (partition), +12.1 ps (top); flat +12.1 ps
     - +19.2 ps, +5.3 ps; flat -25.1 ps
     - +123.2 ps, +21.5 ps; flat +40.2 ps
   * - Hold slack at FF
     - not negative
     - +4.7 ps, +1.9 ps; flat +1.2 ps
     - +6.0 ps, +4.8 ps; flat +2.9 ps
     - +9.8 ps, +7.8 ps; flat +10.1 ps
   * - Occasion length
     - at most 18,000 core cycles
     - 8,214 (workload)
     - 8,214
     - 8,214 (workload), 9,774 at most (a run with a time-out)
   * - core_clk insertion, pin to any sink, flat
     - at most 595 ps
     - 420.2 to 487.3 ps
     - 430.1 to 479.9 ps
     - 435.3 to 481.3 ps
   * - core_clk skew, block-wide and per region
     - at most 100 ps and 80 ps
     - 67.1 ps and at most 49.3 ps
     - 49.8 ps and at most 35.0 ps
     - 46.0 ps and at most 29.0 ps
   * - Flops behind a regional gate, bus stages aside
     - at least 85%
     - 96.3%
     - 96.3%
     - 96.3%
   * - pnl_clk insertion and skew, flat
     - at most 350 ps and 80 ps (release target 25 ps)
     - 193.0 to 210.2 ps and 17.1 ps
     - 177.3 to 240.6 ps and 63.3 ps
     - 154.9 to 167.3 ps and 12.4 ps
   * - Static drop per rail, both levels added
     - at most 3% (0.75% partition, 2.25% top)
     - VDD 1.68%, VSS 1.47%
     - VDD 1.70%, VSS 1.41%
     - VDD 1.72%, VSS 1.45%
   * - Scan chains
     - at most 2,600 flops, one clock each, balanced
     - 26 chains at the top, longest 2,161 flops
     - the same
     - the same
   * - Hold buffers, partition and top
     - none (release target 200 and 3,440)
     - 143 and 2,191
     - 410 and 5,278
     - 407 and 6,883
   * - SLVT share of the finished netlist
     - at most 35% of cells (release target 5%)
     - 2.2% (partition), 3.6% (top)
     - 2.4%, 4.4%
     - 12.0%, 14.9%
   * - Leakage of each level's own cells, TT and SS
     - none (release target 30% under 1.0)
     - partition -58% and -47%, top -77% and -72%
     - -56% and -44%, -72% and -68%
     - 0.0383 and 0.272 mW, 0.215 and 1.438 mW
   * - Power on the workload at TT
     - none (release target 118.2 mW)
     - 112.2 mW (partition 10.99 mW)
     - 112.1 mW (partition 10.94 mW)
     - 124.4 mW (partition 13.82 mW)
   * - DRC windows covered by all draws
     - none (release target 95%)
     - 97% (partition), 34.5% (top, missed)
     - 90%, 20%
     - about 90%, 43%
   * - Partition cells
     - about 26,000
     - 25,684 after synthesis
     - 25,684
     - 27,769
   * - Top's own cells
     - about 18,000 planned, 54,000 allowed
     - 49,893 after synthesis
     - 50,144
     - 49,590
   * - Testbench coverage, top
     - 90% of lines and branches
     - 99.1% and 98.0%
     - the same
     - 99.1% and 98.0%
   * - Mutants caught by the top-level testbench alone
     - 85% of 30 and 70% of 20
     - 29 and 18
     - the same
     - 29 and 18
   * - Floorplan
     - about 2:1, channels at most 12 um, upright memories
     - as 1.0
     - as 1.0
     - 1.99:1, channels 10.8 um, all memories R0 or MY

Release 1.1
-----------

Release 1.1, commit dcd70dc, is not signed off. ``make signoff`` passed both
levels but failed the pin order, flat timing and floorplan checks (run record
"Release 1.1"). Its figures stand beside those of 1.2 in the table of section
Release 1.2.

Release 1.0
-----------

Release 1.0, commit 7eb36f9, was signed off with every check passed (run
record "Release 1.0"). It was not rebuilt for 1.1 or 1.2. Its figures stand
beside those of 1.2 in the table of section Release 1.2.

Release 1.0 closed the specification, the reference model, the RTL (frozen at
commit da78494, with the scan ports widened later for balanced chains), the
top-level testbench and the partition's own testbench, both levels to GDS and
their sign-off in both modes, the clock trunk, the scan chains, the project's
own checks, the hand-off views and ``make signoff`` from a clean checkout.

What the hand-off holds
-----------------------

``make THREADS=8 signoff`` followed by ``make THREADS=8 handoff`` writes the
views of release 1.4 of both levels into ``build/handoff/``, with the spare
lists and a manifest. ``make signoff`` itself rebuilds releases 1.2 and 1.3
and compares their views with their manifests (``runs/release-1.2.MANIFEST``
and ``runs/release-1.3.MANIFEST``). ``make THREADS=8 release-1.2-views``
writes those of 1.2 into ``build/handoff-1.2`` and compares them with the 1.2
manifest. For each level you get:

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
   * - Spare cells (from 1.4)
     - ``LEVEL_spares.txt``
   * - Trunk plan (top)
     - ``tdoa_top_trunk_plan.txt``

``build/handoff/MANIFEST`` lists the sha256 of every file and the commit that
built them; the release runs' manifests are kept as
``runs/release-1.3.MANIFEST`` and ``runs/release-1.2.MANIFEST`` and ``runs/release-1.4.MANIFEST``.
The target loads each level's netlist, SPEF, Liberty and SDC in a fresh
timing session in every mode and corner, and fails on an unmatched object or
an unconstrained endpoint. That shows that the views load. It is not a second
sign-off. The integration notes tell you how to place, clock, power, test and
time the block.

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
- In release 1.4, the spare coverage and share of each level, ``[frozen]``
  against release 1.3 and the endpoint slack against release 1.3, in the
  release run of 2846b56.

Known limits
------------

- The memories have typical-only timing and power views, so every figure on a
  memory path is an estimate. When characterized views arrive, time the
  memory paths again at SS and FF and read the power again.
- LVS traces the GDS's metal and vias to every cell pin and extracts no
  device, because the kit has no LVS deck.
- DRC runs on a sample of windows of at most 10 um (36 of the partition's
  100, 212 of the top's 1,058 a run), because the deck is slow on the whole
  die. On the 1.2 GDS ten draws of the partition covered 97 of its windows
  and three draws of the top 365 (34.5%), with no violation (run record
  "Release 1.2"). The draw favours windows with many top-level cells, so the
  top's windows without any, most of them over the partitions, are seldom
  drawn. Release 1.3 gives the coverage of the ECO'd top.
- Sign-off's own rtl check of the top rests 962 of 35,711 compare points
  (release 1.2 validation run), in the fit unit's multiplier, CORDIC and
  conversion, on 20,000 random cycles. The project's equivalence step proves
  the top's final netlist against the RTL at all 2,729 of its compare points,
  with the partitions and memories compared at their pins.
- Antennas are not checked, because the kit has no antenna rules.
- Power comes from activity of a run without cell delays, so glitch power is
  left out. The synchronizers are simulated without metastability.
- Crossings inside the partition are seen only in the partition's own run,
  because the top takes it as a block.
- The shift mode is not searched for crossings, since in it every chain holds
  one clock's flops and only shifts.
- There is no scan compression: the 26 chains come straight to the top's
  ports, the longest of 2,164 flops in 1.3 (2,161 in 1.2). There is no memory
  self-test.
- The scan flush does not pulse the clocks one at a time, so a chain wired to
  another clock's port of the same length would pass it.
- Five mutants survive every test, three of the top and two of the partition,
  each with its reason in "Lovebird-TDOA verification" (sections Checking the
  checks and Results).
