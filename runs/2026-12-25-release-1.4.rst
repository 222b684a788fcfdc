Release 1.4
===========

Release 1.4 adds spare modules to both levels as a base-layer ECO on the
routed databases of release 1.3: the 1.2 partition and the ECO'd 1.3 top.
The plan is in the floorplan guide, section Spare cells. Figures below come
from the validation build, which is the build of the 1.3 release run (clean
clone of 34db51f) with the spare stages of commit dabf883 run on it by ``make
THREADS=8 spares`` and both levels signed off by ``signoff run --record``.
The release run of commit 2846b56 gave the same layouts, byte for byte (section
Release run).

Start point
-----------

The 1.3 manifest holds only the dated sum of the top's SPEF. The sums of both
SPEF files without the extractor's date line were written from the hand-off
views of the 1.3 release run, which still existed and equal the manifest in
all 37 views, into ``runs/release-1.3-spef.sha256``. ``make release-1.3-views``
compares a fresh 1.3 hand-off with the manifest and those sums, as ``make
release-1.2-views`` does for 1.2.

Spares
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tdoa_panel``
     - ``tdoa_top``
   * - Grid
     - 4 x 4 pitches of 23.54 x 22.82 um
     - 18 x 9 pitches of 24.96 x 24.96 um, 38 points dropped as blocked
   * - Modules
     - 13, all on the grid
     - 79, of which 22 added for channels and fences
   * - Spare and tie cells
     - 221 (0.80% of 27,703 own cells)
     - 1,343 (1.71% of 78,759 own cells)
   * - Spare flops
     - 26
     - 158
   * - Farthest own cell from a spare gate, a spare flop
     - 21.7 um, 24.4 um
     - 26.4 um, 29.5 um
   * - Farthest spare from its module point
     - 8.0 um
     - 21.2 um (module 68)
   * - Tie nets, router violations
     - 26, 0
     - 158, 0
   * - Nets held as special wiring in the routing session
     - 30,981 (450,060 shapes)
     - 84,827 (1,416,482 shapes)

Module 68 stands at (175.1, 99.6) um, in the channel between the partition
row and the memory band. Its rows carry the partitions' north wires on M2
from end to end, so its cells found free M2 only 12 to 21 um away. The spare
check measures the reach and the share again on each final DEF and passed
on both levels; on a copy of the partition's DEF with each of seven faults it
failed every time (``make spare-check-faults``: "7 of 7 faults caught").

What failed on the way
----------------------

- The first layout run placed the spares with the detailed placer, every
  start cell locked. The held wiring then shorted the flops' M2 shapes and
  blocked pin access, and the tie route of the partition stopped with 17
  violations (9 shorts, 6 end-of-line keep-outs, 2 spacing), all between a
  tie net or a spare flop and a held net. The script now finds each spare's
  sites itself, clear of the held M2 in the band that the cell needs.
- The first version of that search read whole rows for every cell and had
  not placed the top's modules after several minutes. It now reads only the
  stretch of each row near the target.
- Module 12 and then module 68 of the top found no free place within 6 and
  then 12 um, because the M2 over their rows is full; the search now widens
  to 18 um, and the reach check after placement holds the result.
- At 20 cells a module, the independent review found that the top's share
  would reach about 2.6% (finding P1), so the module was cut to 17 cells
  before the first layout run.
- The first sign-off runs of both 1.4 configurations failed ``record``,
  because ``runs/signoff.csv`` had no rows for them, and the release run of
  dabf883 was stopped for the same reason. Both levels were then signed off
  with ``--record``.

Sign-off
--------

The release run's lines (``runs/release_1.4_signoff.txt``), both runs with
the release bars::

    SIGNOFF PASS tdoa_panel_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tdoa_top_spares: 31 passed; not applicable: antenna, rebuilt, faults

``[frozen]`` kept ports, pins, pin order, outline, placement, clock tree and
logic at both levels, against the routed 1.2 partition and the routed 1.3
top:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tdoa_panel_spares``
     - ``tdoa_top_spares``
   * - ``cells_added``
     - 221
     - 1,343
   * - ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0, 0, 0
     - 0, 0, 0
   * - ``nets_rerouted``
     - 26, the tie nets
     - 158, the tie nets
   * - Changes that ``except`` allowed
     - 26 (the spare flops, in ``clock_tree`` and ``logic``)
     - 158 (the same)

No repair cell was added or resized, and no net but the tie nets was routed
again.

Before and after
----------------

Every endpoint was read with the flow's extraction before and after the
change, in both modes, setup at SS and hold at FF (``make spares-endpoints``;
the top is read with the partition view of its own release):

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Endpoints (setup, hold)
     - Worst setup at SS, before and after
     - Worst hold at FF, before and after
     - Largest loss (setup, hold)
     - Changed by more than 0.5 ps (setup, hold)
   * - ``tdoa_panel``, func
     - 15,216, 14,747
     - 12.08, 12.07 ps
     - 4.63, 4.63 ps
     - 2.27 ps, 0.07 ps
     - 31, 1
   * - ``tdoa_panel``, shift
     - 15,216, 14,747
     - 5,319.3, 5,319.3 ps
     - 4.63, 4.63 ps
     - 2.26 ps, 0.07 ps
     - 30, 1
   * - ``tdoa_top``, func
     - 24,722, 24,702
     - 12.00, 11.98 ps
     - 2.44, 2.44 ps (``u_bus_stages.stage1[69]``)
     - 3.62 ps, 0.29 ps
     - 119, 15
   * - ``tdoa_top``, shift
     - 24,722, 24,702
     - 4,951.3, 4,951.0 ps
     - 2.44, 2.44 ps
     - 3.62 ps, 0.29 ps
     - 118, 15

Every endpoint of 1.3 is still there, and none went under 10 ps of setup or
0 ps of hold. The wiring of every held net is unchanged, so the changes come
from the coupling of the new tie wires to their neighbours in the
extraction, and at the top also from the 1.4 partition's timing view. The
largest setup loss at the top is at the partition input ``u_panel0/cfg_wdata[6]``
(161.6 to 158.0 ps), whose required time follows the partition's view. The
lists of changed endpoints are in each level's ``endpoints_MODE.txt``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.3
     - Release 1.4
   * - Partition setup at SS, hold at FF
     - +12.314 ps, +4.698 ps
     - +12.314 ps, +4.698 ps
   * - Top setup at SS, hold at FF
     - +12.111 ps, +1.622 ps
     - +12.110 ps, +1.659 ps
   * - Flat setup at SS; hold at FF, core_clk and ring_clk
     - +12.1 ps; +2.1 ps and +1.4 ps
     - +12.1 ps; +1.8 ps and +1.4 ps
   * - Bus stage latency, SS and FF
     - 458.7 to 478.4 ps, 259.3 to 272.9 ps
     - 458.7 to 478.4 ps, 259.3 to 272.9 ps
   * - core_clk insertion and skew, flat
     - 420.2 to 487.3 ps, 67.1 ps
     - 420.2 to 487.3 ps, 67.1 ps
   * - Power on the workload at TT, top and partition
     - 112.22 mW, 10.99 mW
     - 112.23 mW (+0.004%), 10.99 mW
   * - Static drop, both levels added
     - VDD 1.684%, VSS 1.469%
     - VDD 1.684%, VSS 1.469% (top 1.570% and 1.366%, partition 0.113% and 0.103%)
   * - Cell area, partition and top
     - 4,972.2 um2, 10,717.2 um2
     - 4,999.9 um2, 10,885.4 um2
   * - Wire length, partition and top
     - 92,805 um, 840,479 um
     - 93,020 um, 841,860 um
   * - Equivalence with the RTL, partition and top
     - 158 of 158 (1.2), 2,729 of 2,729
     - 158 of 158, 2,729 of 2,729
   * - Scan chains
     - 26 at the top and 5 in the partition, 2,164 flops at most
     - the same, flushed; 158 and 26 spare flops on none

The flat hold of core_clk fell by 0.3 ps, to +1.8 ps. The flat reading
gives only each clock's worst slack, and its endpoint was not looked up. The
flow's reading of each level found no hold endpoint that moved by more than
0.3 ps at the top or 0.1 ps in the partition; the wiring of every held net is
unchanged, so the change comes from the tie wires' coupling in the
extraction. Setup, the trunk and the bus stages are unchanged to the tenth of
a picosecond.

DRC
---

All draws on the 1.4 GDS passed with 0 violations that sign-off judges. The
draws ran on the validation build, whose GDS files equal the release run's.

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Windows checked
   * - ``tdoa_panel``
     - the sign-off draw and seeds 1 to 9
     - 97 of 100 (97.0%)
   * - ``tdoa_top``, every window
     - the sign-off draw and seeds 1 to 6
     - 505 of 1,058 (47.7%)
   * - ``tdoa_top``, windows that a spare or ECO 1 touches
     - the same
     - 140 of 175 (80.0%)

``make spares-drc-windows`` counts a window as touched when it holds a spare,
a cell of ECO 1, or a routed segment of a net that reaches one (1,542 cells
in 136 windows, 522 nets in 174). Six further draws are the most that the
release allows at the top, and the draw favours windows with many top-level
cells, so 35 touched windows stay unchecked. They are listed in
``signoff/pending`` (``release-1.4-drc-touched-top``), by column and row of
the 10 um grid: 1 14, 1 19, 2 19, 2 22, 3 11, 3 16, 4 16, 5 10, 7 12, 7 22, 10 10, 10 15, 11 1, 12 12, 17 9, 18 9, 22 1, 22 2, 23 2, 23 7, 24 21, 25 21, 27 17, 27 18, 33 1, 33 2, 33 7, 38 12, 38 17, 40 10, 40 15, 40 20, 41 11, 43 22, 45 0.

Release run
-----------

A fresh clone of 2846b56, with ``build`` linked to an empty folder and an
empty ``HOME``, ran ``make THREADS=8 signoff SIGNOFF_RUN_FLAGS=--release``:
exit 0 in 6,472 s, "signoff: every level and check passed". It rebuilt
release 1.2 from the RTL and release 1.3 by ECO 1, and their hand-off views
equalled their manifests ("37 views of runs/release-1.2.MANIFEST, 0 failed:
PASS", the same for 1.3). It then added the spares to both levels, signed off
both 1.4 configurations with the release bars (lines above, both reports
marked as release runs) and passed every project check of the 1.4 levels:
floorplan (23 and 32 checks), four-state run, scan flush through all chains
with 26 and 158 spare flops counted apart, trunk report and plan, pin order,
flat timing in both modes at SS and FF, the added drop (VDD 1.684%, VSS
1.469%), equivalence of both final netlists with their RTL (158 and 2,729
points proved), the spare check of both levels and its seven faults, and the
endpoint comparison. Its final DEF and GDS of both levels have the sha256 of
the validation build's. ``make THREADS=8 handoff`` then wrote and loaded the
1.4 views with the spare lists (exit 0, 67 s, twelve load sessions PASS), and
its manifest is kept as ``runs/release-1.4.MANIFEST``, with the undated SPEF
sums in ``runs/release-1.4-spef.sha256``. ``signoff lock`` gave LOCK PASS.

Earlier release runs that did not give the record:

- The run of dabf883 was stopped in its 1.2 rebuild, once the first sign-off
  runs showed that ``runs/signoff.csv`` had no rows for the 1.4
  configurations.
- The run of bd1b37d was stopped once its 1.3 views had failed the manifest
  on one line: the trunk plan's second line named the partition's folder
  through the ECO's link (``build/eco1/tdoa_panel``) where the 1.3 hand-off
  named ``build/tdoa_panel``. 2846b56 names it again; its 1.2 views and the
  1.4 layouts of that run already equalled the final ones.

The power groups of both 1.4 levels (``make spares-power-groups``, on the
validation build with each level's workload) give the spares' own leakage:
0.027 uW at TT and 0.369 uW at SS in each partition, and 0.164 uW and
2.243 uW at the top, 0.27 uW and 3.7 uW for the block with its four
partitions.
