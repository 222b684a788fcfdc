Make signoff from a clean checkout
==================================

``make THREADS=8 signoff`` was run as one command in a fresh clone, with
``build`` linked to an empty folder, so that every level was rebuilt from the
RTL to GDS, the sign-off command ran on each, and the project's own checks
followed. It was run three times, on commits dbce42f, 3a71902 and 25170ca.
Every run passed every step.

.. list-table::
   :header-rows: 1

   * - Commit
     - Time
     - tdoa_panel
     - tdoa_top
     - Project checks
   * - dbce42f
     - 4,091 s
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 30 checks
     - all passed
   * - 3a71902
     - 4,384 s
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 30 checks
     - all passed
   * - 25170ca
     - 3,962 s
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 30 checks
     - all passed

Between the first two commits the flow's clock gate and cell helpers were
moved into one shared script and the top-level testbench's ``late`` run was
extended. The third adds the panel and ring clocks to the trunk report. All
three builds gave the same GDS of each level (sha256 ``46c5b2da...`` for the
partition and ``eecd9590...`` for the top), and the same DEF, netlists, SPEF
and timing views, so the layout pictures in this folder still hold. The
command's ``record`` check found every recorded figure unchanged in every run.

Where the time went in the run on 3a71902:

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - Partition, synthesis to GDS and timing views
     - 1
   * - Partition sign-off
     - 15
   * - Top, synthesis to GDS and timing views
     - 4
   * - Top sign-off
     - 51
   * - Floorplan check, four-state run, scan flush, trunk report, flat
       timing, added static drop
     - 2

The top's sign-off, of which DRC, the constraint checks and routing take most,
sets the length. The sign-off logs are excerpted in ``tdoa_panel_signoff.txt``
and ``tdoa_top_signoff.txt``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - tdoa_panel
     - tdoa_top
   * - Setup slack at SS
     - +35.0 ps
     - +44.3 ps
   * - Hold slack at FF
     - +9.5 ps
     - +8.9 ps
   * - Power at TT, workload run
     - 13.46 mW
     - 123.0 mW
   * - Static drop, VDD and VSS
     - 0.18% and 0.17%
     - 1.57% and 1.29%
   * - Coverage, lines and branches
     - 100% and 100% (99.1% branches by the design bench alone)
     - 99.1% and 98.0%
   * - Mutants, general and control, by the design bench alone
     - 29 of 30 and 19 of 20
     - 29 of 30 and 18 of 20

Flat timing of the top with the partitions' netlists and parasitics passed in
both modes. Its worst setup slack in ``func`` mode at SS was +12.5 ps
(``pnl_clk1``) and +34.8 ps on ``core_clk``. Its worst hold slack was +10.1 ps
at FF. The trunk report read an insertion of 418.0 to 460.7 ps, 42.8 ps of
skew block-wide, at most 25.8 ps in a region (``ctrl``), enable slack of at
least 424.2 ps (``search``) and 96.3% of 13,708 registers behind a regional
gate. The scan flush returned its pattern through all 3 partition chains and
all 17 top chains, and the floorplan check passed 17 of 17 items on the
partition and 28 of 28 on the top. The two levels' static drop added per rail
was 1.75% on VDD and 1.46% on VSS against 3%.

The panel and ring clock rows of the trunk report came in with commit 587c9a1,
so only the run on 25170ca has them. Every panel clock reaches
its 6,319 registers 156.1 to 167.0 ps after its pin, with 10.9 ps of skew,
against 350 ps and 80 ps. ``ring_clk`` reaches 605 registers in 233.8 to
247.3 ps. The full table is in ``trunk_report.txt``.

Corrected figures
-----------------

The record "Sign-off of both levels" gave the trunk report (insertion 423.7
to 469.6 ps, 46.0 ps of skew) and flat timing (setup +8.7 ps, hold +10.0 ps)
for the rebuilt top. Those logs were written at 02:40, before the top was
rebuilt at 02:56 after the channel fix, so they belong to the top before the
fix. This run measured the signed-off layout, and its figures above replace
them.

What was not checked
--------------------

The memories have typical-only timing views, so paths through them and their
power are estimates. ASAP7 has no LVS deck, so LVS traced the metal to the
cells' pins and extracted no device. The synchronizers are simulated without
metastability.
