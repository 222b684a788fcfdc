Functional ECOs
===============

Release 1.2 is frozen. Its RTL, constraints and layout scripts stay as they
are, and ``make`` rebuilds it exactly. A later change to the function is made
the way a block owner changes a frozen design: as an ECO on the routed 1.2 top.
ECO 1 (release 1.3) adds the descriptor's ``floor`` and the sounding report's
``weak`` flag, and sets a new ``ID`` (interface guide, sections Occasion
descriptor, Reports and Register ring). The partition is not touched: its
database, GDS, LEF and timing views are those of 1.2.

Sources
-------

The RTL, model, testbench and case changes are patches in ``eco/``, applied
in order by ``make eco1-sources`` to a copy of ``rtl/``, ``model/``, ``tb/``
and ``tests/`` under ``build/eco1/src``. The checkout keeps the 1.2 files,
which equal their locked copies, so ``signoff lock`` still passes and the 1.2
bench still runs on the 1.2 RTL.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``eco/eco1_rtl.patch``
     - The sequencer's ``floor`` register and ``report_weak``, and the new
       ``ID`` of the top's ring node
   * - ``eco/eco1_model.patch``
     - The reference model's ``floor``, ``weak`` and ``ID``
   * - ``eco/eco1_tests.patch``
     - The bench's new ``ID`` and case folder, the case generator's floors
       and the regenerated cases
   * - ``eco/faults/*.patch``
     - Deliberate test bugs of the new logic, each a ``[[fault]]`` of the
       ECO's sign-off configuration that the patched bench must catch
   * - ``designs/tdoa_top_eco1.json``
     - The design file of the patched copy

The patched bench reads its cases from ``build/eco1/src/tests/cases``, so the
ECO's checks and its sign-off configuration need the default build folder.

Netlist change
--------------

No tool computes the functional patch. ``make eco1-synth`` synthesizes the
patched RTL with the frozen synthesis script and settings. ``make eco1-edits``
then runs ``eco/netlist_patch.py``, which:

1. Simulates the 1.2 and the patched synthesized netlists on the same 65,536
   random values of every register output and input, and takes each register
   and memory pin whose function differs, and each new register, as changed.
2. Copies the cone of every changed pin from the patched netlist into the
   routed 1.2 netlist. A net of the cone whose function and support equal
   those of a routed net is taken from the routed netlist, so only the new
   logic is added.
3. Connects each changed pin at the head of its own chain of buffers, so
   that its hold buffers stay, and sweeps the cells that drive nothing after
   that.
4. Clocks each new flop from the clock net of the register named beside it
   (``floor[n]`` beside ``tag[n]``, on the ungated ``ctrl2`` leaf, where the
   sequencer takes the descriptor in its idle state), and stitches it into
   the shortest chain of its clock, between two flops of its own or an
   ungated leaf where the chain has them.

The random simulation finds changes, it does not prove them. The proof is the
equivalence of the ECO'd final netlist with the patched RTL, with every point
proved, and of the same netlist with the 1.2 RTL, which must be disproved.

Layout change
-------------

The layout stages are plain OpenROAD scripts in ``eco/``, each saving its
database under ``build/eco1/tdoa_top``:

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
   * - ``start``
     - Reads the finished 1.2 top with sign-off's parasitics, records the
       endpoints already under the hold margin and removes the fill
   * - ``route``
     - One session: starts incremental routing, makes the netlist edits,
       legalizes with every unchanged cell locked, removes the wires of each
       net whose pins changed, ends incremental routing, routes in detail,
       fills and extracts
   * - ``repair``
     - Repairs only the paths through the change: the new cells, the logic on
       their paths and the worst paths of endpoints that the change took
       under the setup margin are free, every other cell and net is held.
       Hold is repaired to the flow's margin at the endpoints that the change
       took under it. Resized start cells that had to move are reported.
   * - ``finish``
     - Writes the final database, DEF, netlists and GDS, extracts and reports
       timing

The incremental router records only the edits made between its start and its
end, so the route stage must stay one session. ``make eco1`` runs every stage
and writes the ECO'd top's abstract and timing views.

Sign-off and checks
-------------------

``signoff/tdoa_top_eco1.toml`` includes the top's locked limits, names the
patched netlist as ``files.synth`` and the 1.2 DEF as the ``[frozen]`` start,
and keeps the ports, pins, pin order, outline, placement and clock tree.
Its ``except`` list names the new flops, the swept cells and the resized cells
that moved, each with its reason. ``make eco1-checks`` runs the project's own
checks on the ECO'd top: the locked 1.2 bench on the patched RTL (only the
``ID`` read may fail), the floorplan check, the four-state run, the scan flush,
the trunk report, the trunk plan with the bus stage window, the pin order,
flat timing, the added static drop and both equivalence runs.

``make signoff`` rebuilds 1.2, compares its views with the 1.2 manifest,
applies the ECO and signs off every configuration. ``make handoff`` writes
the views of release 1.3, the ECO'd top beside the 1.2 partition.

The sign-off command checks DRC on a draw of windows, which may miss the few
windows that the ECO changed. ``make eco1-drc-windows`` lists the windows that
hold one of the ECO's cells or a routed segment of a net that reaches one
(``build/eco1/tdoa_top/eco_windows.txt``) and counts how many of them the ECO'd
top's sign-off run and its further draws checked; ``make drc-draws
DRC_LEVELS=tdoa_top_eco1 DRC_SEEDS="1 2 3"`` runs such draws, and
``ECO1_DRC_REQUIRE=100`` makes full coverage of the changed windows a bar.
