ECO 1 (release 1.3)
===================

ECO 1 adds the descriptor's ``floor`` (beat 0, bits 63:48), the sounding
report's ``weak`` flag (bit 26) and the top's ``ID`` 0x7D0A0101, as a
functional ECO on the routed top of release 1.2. The partition is the 1.2 one.
Figures below come from the validation build: the 1.2 build of the release 1.2
run, copied, with the ECO of commit d773a21 applied by ``make THREADS=8 eco1``
and signed off by ``signoff run --record`` (SIGNOFF PASS, 31 checks). The
ECO's flow files are the same in the release commit 34db51f, whose release
run gave the same layout and figures (section Release run).

Start point
-----------

A clean clone of b9e0a1c rebuilt 1.2 with ``make THREADS=8 tdoa_top-finish``
and ``make THREADS=8 handoff``. Its 37 views equal the sha256 sums of the 1.2
manifest (``runs/release-1.2.MANIFEST``) but the two SPEF files, which differ
only in the extractor's ``*DATE`` line::

    3c3
    < *DATE "04:03:47 Thursday December 24, 2026"
    ---
    > *DATE "06:22:43 Thursday December 24, 2026"

``runs/release-1.2-spef.sha256`` holds the sums of both SPEF files without that
line, and ``make release-1.2-views`` (part of ``make signoff``) compares a
fresh 1.2 hand-off with both: "37 views of runs/release-1.2.MANIFEST, 0
failed: PASS" on the validation build.

The cone that was copied
------------------------

The patched RTL gave 49,883 cells in synthesis (1.2: 49,893). The netlist
patch compared both synthesized netlists on 65,536 random values and found 16
new registers, ``u_sequencer.floor[0]`` to ``[15]``, and two pins with a
changed function, ``u_sequencer.rpt_tdata[26]/D`` (the weak flag, its
comparator and the panel select) and ``u_ring_node.read_value[0]/D`` (bit 0 of
the ``ID``). Their cones took 41 nets from the routed netlist and added 111
cells (28 INV, 25 AO32, 19 OA22, 17 OA331, the rest AND, OR, OA332 and AO332).
The two old cones left eight cells driving nothing, which were swept (six
gates and two buffers). Each ``floor`` flop is an SDFHx1 clocked from the net
of the ``tag`` flop of its bit on the ungated ``ctrl2`` leaf; three, three,
three, three and four of them went into chains 0 to 4, which then hold 2,164
flops each (before: 2,161, 2,161, 2,161, 2,161 and 2,160).

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - route
     - 127 cells added and 8 swept in one incremental session; wires of 308
       nets removed and routed again, 8 nets left without pins removed; 0
       routing violations after the second pass; SS setup -280.0 ps (the new
       comparator) and FF hold -3.6 ps
   * - repair
     - 38 endpoints under 11.5 ps; 465 cells and 1,005 nets free, the rest
       held; 42 buffers on 42 free nets and 24 resized for slew and load, 31
       resized for setup (4 up, 27 threshold); 4 endpoints that the change
       took under the 2 ps hold margin, 2 hold buffers; 2 start cells moved
       after upsizing; SS setup +12.0 ps, FF hold +2.4 ps (flow reading)
   * - finish
     - final database, GDS and views; SS setup +12.0 ps, FF hold +2.4 ps

``[frozen]`` against the 1.2 DEF: ports, pins, pin order, outline, placement
and clock tree kept, with ``except`` naming the 16 flops, the 8 swept cells and
the two inverters ``_062126_`` (INVx1 to INVx2 SLVT) and ``_062128_`` (INVx1 to
INVx2 LVT) of the report's panel select, which drive the new comparator as
well and moved to fit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - What it holds
   * - ``cells_added``
     - 171
     - 16 flops and 111 cells of the patch, 42 repair buffers, 2 hold buffers
   * - ``cells_removed``
     - 8
     - the swept cells of the two replaced cones
   * - ``cells_resized``
     - 28
     - start cells on the paths through the change, 26 of them threshold
       swaps
   * - ``cells_moved``
     - 2
     - the two upsized inverters
   * - ``nets_rerouted``
     - 537
     - the new nets, the clock leaves, scan enable and scan nets of the new
       flops, the nets of the reconnected and swept cells, and the repair's
       buffered nets

The 42 buffers are more than the change needs for its logic alone. The new
comparator sits between the sequencer and the result registers near the
profile memory, and its nets cross the fit and search regions; the router's
repair buffers such nets into and over blocks by its own rule. They are all
on the paths through the change, and none of them on a start net.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off of the top)
     - 1.2
     - 1.3 (ECO 1)
   * - Setup at SS
     - +12.1 ps
     - +12.1 ps
   * - Hold at FF
     - +1.9 ps
     - +1.6 ps
   * - Flat timing, setup at SS and hold at FF (core_clk)
     - +12.1 ps, +1.6 ps
     - +12.1 ps, +2.1 ps
   * - Power on the workload at TT
     - 112.20 mW
     - 112.22 mW (+0.02%)
   * - Static drop, both levels
     - VDD 1.68%, VSS 1.47%
     - VDD 1.684%, VSS 1.469%
   * - Cell area
     - 10,696.5 um2
     - 10,717.2 um2
   * - Wire length
     - 835,084 um
     - 840,479 um
   * - Cells after synthesis
     - 49,893
     - 49,883
   * - core_clk insertion, skew, gated share
     - 420.2 to 487.3 ps, 67.1 ps, 96.3%
     - 420.2 to 487.3 ps, 67.1 ps, 96.1% (16 more ungated flops)
   * - Bus stages, SS and FF
     - 458.7 to 478.3 ps, 259.3 to 272.9 ps
     - 458.7 to 478.4 ps, 259.3 to 272.9 ps
   * - Longest scan chain
     - 2,161 flops
     - 2,164 flops
   * - Coverage, mutants
     - 99.1% and 98.0%, 29 of 30 and 18 of 20
     - 99.065% and 97.977%, 29 of 30 and 18 of 20
   * - Faults of the new logic
     - none
     - 9 of 9 caught by the patched bench

Sign-off lines of the ECO'd top (``runs/tdoa_top_eco1_signoff_1.3.txt``)::

    PASS  frozen       7 of 7 items passed, 422 s
    PASS  slack        36 of 36 items passed, 1536 s
    PASS  drc          3 of 3 items passed, 2316 s
    PASS  faults       9 of 9 items passed, 381 s
    SIGNOFF PASS tdoa_top_eco1: 31 passed; not applicable: antenna, rebuilt, record

Project checks of the ECO'd top (``make THREADS=8 eco1-checks`` on the
validation build): floorplan check 32 of 32; the locked 1.2 bench on the
patched RTL, 12 runs, the ``ID`` read alone failing on 7d0a0101; four-state run
passed; scan flush of all 26 chains passed, ``scan_en`` at most 997.5 ps with
setup; trunk report passed; trunk plan with the bus window passed (SS 455.7 to
481.3 ps, FF 256.3 to 275.9 ps); pin order equal; flat timing passed in both
modes at SS and FF; equivalence with the patched RTL, all 2,729 points proved;
equivalence with the 1.2 RTL disproved at ``u_panel0.ring_rx_data[0]`` (the
``ID`` bit on the ring), as it must be.

What failed on the way
----------------------

- ``weak`` is a SystemVerilog keyword: the first RTL patch did not compile in
  the bench; the signal is ``report_weak``.
- A structural comparison of the two synthesized netlists took 35,811 cells as
  changed, because synthesis restructures logic far from the change. The
  random simulation found the three changes.
- The first repair ran on the whole design: it buffered 90 nets into and over
  the partitions and resized about 100 hold buffers that the change does not
  reach. The repair now holds every cell and net off the paths through the
  change. Without buffering, setup stayed at -117 ps.
- New flops were created with plain brackets while the database escapes them,
  so sign-off's extraction left 58 of their nets partly unconnected and its
  drop analysis stopped; the ID's cone took five ``ring_rx_data`` port nets
  before their buffers. Both were mended in the netlist patch.
- The floorplan check counted fill in the final DEF (93.2% utilization), and
  the trunk plan needed the 1.2 clock tree log; both were mended.
- A dry run of ``make signoff`` executed its recursive lines and emptied the
  scratch build's partition sign-off folder, which was copied back from the
  1.2 release build.

What was not checked
--------------------

- A FIFO overflow with a nonzero ``floor`` cannot be made at the top within
  the interface's clock ranges, so a ``weak`` gate that dropped only the
  overflow flag would pass the bench.
- The random simulation of the netlist patch is not a proof; the equivalence
  of the final netlist is, and it runs after the layout round.
- The ECO's DRC ran on the command's draws of windows; section DRC windows
  of the ECO gives how many of the windows that the ECO touched they checked.
- The timing of shift mode is not repaired in the ECO round; sign-off and flat
  timing read it (hold at FF +1.6 ps, and flat +1.4 ps on ring_clk and +2.1
  ps on core_clk).

Release run
-----------

Release 1.3 is commit 34db51f. A fresh clone of it, with ``build`` linked to
an empty folder and an empty ``HOME``, ran ``make THREADS=8 signoff``: exit
0 in 7,411 s, "signoff: every level and check passed". Its sign-off lines::

    SIGNOFF PASS tdoa_panel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tdoa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tdoa_top_eco1: 32 passed; not applicable: antenna, rebuilt

The ECO'd top's figures equal the validation build's (setup +12.111 ps,
hold +1.622 ps, 112.22 mW; flat setup +12.1 ps at SS and hold at FF +2.1 ps
on core_clk and +1.4 ps on ring_clk; static drop VDD 1.684%, VSS 1.469%).
Every project check passed on the 1.2 levels and on the ECO'd top, with the
figures given above; the rebuilt 1.2 views matched the 1.2 manifest ("37 views of runs/release-1.2.MANIFEST, 0
failed: PASS"), and the equivalence of the ECO'd netlist with the 1.2 RTL was
"disproved, as it must be". ``make THREADS=8 handoff`` then wrote and loaded
the views of 1.3 (exit 0, 72 s; twelve load sessions PASS) with a manifest
for 34db51f, kept as ``runs/release-1.3.MANIFEST``. Its 18 partition views
have the sums of the 1.2 manifest but the partition's SPEF, whose extractor
date line differs; the SPEF sums of both levels change from run to run for
the same reason. In the same clone ``signoff lock`` gave LOCK PASS, and
``signoff run --release``, each configuration in a folder of its own at
four threads, gave::

    SIGNOFF PASS tdoa_panel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tdoa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tdoa_top_eco1: 32 passed; not applicable: antenna, rebuilt

with ``record`` 16 of 16, ``goals`` and ``levels`` passed at each top, and
each report marked as a release run.

``runs/release_1.3_signoff.txt`` holds these lines.

Earlier attempts that did not give the record:

- The release run of 5edb5d4 started the 1.2 top's sign-off while the
  partition's was still running. That run failed ``levels`` ("no run of its
  own has judged this GDS") and ``record``, at 68.2 mW against 112.2, since
  its power had no figure for the partitions. The ECO'd top, whose run started
  later, passed. Commit 34db51f starts both tops' runs when the partition's
  has ended.
- A run of 34db51f in an emptied environment stopped in the partition's finish
  stage, because ``PYTHON_EXE``, under which the GDS merge runs, was unset
  (the README now says so); a second attempt stopped when the disk filled
  with old build folders. Neither reached a sign-off verdict.
- A third clone of 34db51f passed ``make THREADS=8 signoff`` (7,422 s, the
  same three sign-off lines and figures), ``make handoff`` and ``signoff
  lock``, and its partition passed ``--release``; the machine was shut down
  while the two tops' ``--release`` runs were under way, and its build folder
  was lost with them.
- The run before the record ran two DRC draws and the partition's
  ``--release`` run beside the tops' sign-off runs. The machine ran out of
  memory and stopped the 1.2 top's sign-off, and later that top's
  ``--release`` run (each top's run holds up to about 18 GB), so that run was
  stopped and the record's run started from an empty folder, with nothing
  beside the tops' runs. The two DRC draws, whose inputs
  have the same sha256 sums as the record's, are kept (next section).

DRC windows of the ECO
----------------------

``scripts/eco_windows.py``, run as ``make eco1-drc-windows`` runs it, lists
60 windows that hold one of the ECO's 199 cells (25 windows) or a routed
segment of one of the 364 nets that reach them. On the release run's ECO'd top, the sign-off run's draw checked 34 of them.
Two further draws (``signoff run --only drc --seed 1`` and ``--seed 2``, as
``make drc-draws DRC_LEVELS=tdoa_top_eco1 DRC_SEEDS="1 2"`` runs them) on a
GDS, DEF and partition GDS with the same sha256 sums passed, 3 of 3 items
each, and ``scripts/drc_coverage.py --changed`` then gave::

    drc coverage: 3 runs cover 378 of 1058 windows (35.7%) of the 451.440 x 226.800 um die, placed by the box of each window's vias
    drc coverage: the runs cover 52 of the 60 changed windows (86.7%)

Eight of the windows that the ECO touched were not checked by the deck; no
further draw was run.
