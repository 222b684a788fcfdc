Release 1.0
===========

Release 1.0 is commit 7eb36f9. It was cloned fresh and built as the README
tells a new user to: ``build`` linked to an empty folder, then
``make THREADS=8 signoff`` and ``make THREADS=8 handoff``. Every level was
rebuilt from the RTL to GDS.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Sign-off of ``tdoa_panel``
     - SIGNOFF PASS, 28 checks
   * - Sign-off of ``tdoa_top``
     - SIGNOFF PASS, 30 checks, ``levels`` and the die-area goals included
   * - Floorplan check
     - 23 and 32 checks passed
   * - Four-state reset run
     - passed
   * - Scan flush and scan enable
     - 5 and 26 chains returned the pattern; ``scan_en`` at most 737.6 ps
       (partition) and 1,056.1 ps (top) with setup, against 10,000 ps
   * - Trunk report
     - passed: insertion 435.3 to 481.3 ps, skew 46.0 ps, at most 29.0 ps
       in a region, 96.3% gated
   * - Pin order against the layout
     - passed at both levels
   * - Flat timing, both modes, SS and FF
     - passed: setup +40.2 ps (core_clk), hold +10.1 ps
   * - Static drop of both levels added
     - VDD 1.72%, VSS 1.45%, against 3%
   * - Equivalence of the top's final netlist
     - all 2,729 compare points proved
   * - Whole ``make signoff``
     - passed in 3,812 s
   * - ``make handoff``
     - every view written; all 12 load sessions (2 levels, 2 modes, 3
       corners) found no unmatched object and no unconstrained endpoint;
       MANIFEST names commit 7eb36f9

Excerpts of the two sign-off runs are in ``tdoa_panel_signoff.txt`` and
``tdoa_top_signoff.txt``, and the trunk report and added drop in
``trunk_report.txt`` and ``ir_total.txt``. The command's ``record`` check found
every recorded figure unchanged. The GDS of both levels equals the GDS of the
validation run of the record "Closure of the release candidate" (sha256
``4c33a7f9...`` for the partition, ``f05f48b8...`` for the top), so the DRC
draws, worst paths, hold buffer counts, pin order, trunk plan and pictures of
that run hold for the release.

.. code-block:: text

   SIGNOFF PASS tdoa_panel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdoa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   equivalence: PASS, all 2729 compare points proved
   signoff: every level and check passed
   handoff: views of every level in build/handoff, MANIFEST of commit 7eb36f9154b368a5006f46148e6636e951dddf6c

Release bars
------------

``signoff run signoff/NAME.toml --release`` was run on the validation build,
whose GDS, DEF and netlists are byte-identical to the release build's, because
the release build's own folder was still in use by ``make signoff``. Beyond a
whole run, a release run holds coverage and mutants to their limits by the
top-level testbench alone (the partition's own testbench does not count
there), and fails on any open item in ``signoff/pending``, which is empty.

Both gave SIGNOFF PASS: ``tdoa_panel`` with 28 checks and ``tdoa_top`` with
30, the top's ``levels`` check reading the partition's release verdict. By the
top-level testbench alone the partition's coverage was 100% of lines and 99.1%
of branches and its mutants 96.7% and 95.0%; the top's mutants were 96.7% and
90.0%.

.. code-block:: text

   SIGNOFF PASS tdoa_panel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdoa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

CI (``.ci/run``) on a clean clone of 7eb36f9 passed 12 of 12 steps in 959 s.
