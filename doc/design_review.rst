Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. Each row below is a fault
that was shown with a failing case, the fix that the design carries, and the
test or run that covers it. Rows R13 to R17 come from a second reading of the
plan and the requirements. Row R18 is a finding of the release candidate's
reading for test, and rows R19 to R22 come from a review of its change by a
reviewer who worked from the requirements and the changed plan alone. Rows
R23 to R29 come from a review of release 1.2's change to the clock trunk, the
pair drivers, by a reviewer who worked from the specification and the change
alone. Rows E1 to E7 come from the review of the plan of ECO 1 (release 1.3),
before the ECO was made, and rows F1 to F10 from a review of the ECO's patch
and scripts by a reviewer who worked from the specification's change, the
patch and the ECO's logs alone. Rows L20 to L22 come from a reading of
release 1.3, rows S1 to S5 from the review of the plan of release 1.4 (spare
cells), and rows P1 to P8 from a review of the spare plan in the floorplan
guide and of the spare scripts, before the first layout run, by a reviewer who
worked from the specification, the floorplan guide and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Enable registers that reset to 0 give a gated region no clock during
       ``core_rst_n``, so its synchronous reset never lands and a partition's
       FIFO read pointer keeps a power-up value.
     - Every enable register resets to 1. A partition's region is forced
       open while either of its resets is asserted. The sequencer closes idle
       regions after reset. The minimum reset length (100 ns) covers the
       synchronizer, the enable register and two gated edges.
     - Testbench reset and sweep runs from a random start. The four-state reset
       simulation cannot show this fault, because an unknown enable passes
       unknown clock edges that the simulator counts as edges.
   * - R2
     - high
     - An enable register clocked at its trunk tap is about 200 ps early,
       against 100 ps of skew block-wide and 80 ps per region.
     - Enable registers are ordinary balanced leaves beside their gates. The
       enable path pays the gate's early clock.
     - Trunk report on the flat top (enable slack at least 424 ps, skew
       43 ps block-wide) and sign-off's clock checks at both levels
   * - R3
     - high
     - A fit kept in the calibration's own element units is wrong for a
       sounding at another start or comb (2.3 bins at comb 4 for a 100 ns
       delay).
     - The fit is referred to subcarrier 0 and unit spacing with the
       calibration's start and comb. The terms are converted at each arm. A
       sounding outside the calibrated span is flagged.
     - Model self-test; testbench calibration then sounding at start 1,023
       comb 4 and the reverse
   * - R4
     - medium
     - A short symbol, a panel reset or a symbol that never comes leaves the
       capture writer waiting for ever.
     - FIFO entries carry last, short and late flags, the panel reset is
       carried into ``core_clk`` and the sequencer has a time-out.
     - Testbench short, reset and missing-symbol runs
   * - R5
     - medium
     - A full-scale element rotated by 45 degrees does not fit 16 bits, and
       four full-scale lanes overflow a 32-bit bin.
     - The rotator's gain constant folds in 1/sqrt(2), and every IFFT stage
       scales by 1/2 with rounding and saturation.
     - Model self-test; testbench full-scale case
   * - R6
     - medium
     - A descriptor accepted after its symbol began makes that panel wait a
       slot, and the wait is not in the cycle budget.
     - A partition whose armed symbol has begun answers late at once. The
       occasion is counted from the armed symbol's first element. The
       descriptor's lead time is 256 core cycles.
     - Testbench late-descriptor run; ``occasion_cycles`` figure
   * - R7
     - medium
     - A reset on the bus flops puts logic in the bus stages and drives
       ``bus_out`` low during a reset of this block alone.
     - Data registers, FIFO storage and the bus stages have no reset.
     - Bus check in every cycle of every testbench run
   * - R8
     - medium
     - Upright memories under the bus need 788 to 906 M6 tracks against
       about 840.
     - The bus passes beside the memory band, and the floorplan keeps every
       vertical cut under 70% of M4 and M6 tracks.
     - Floorplan derivation; global route of the top with no overflow
   * - R9
     - medium
     - The top's own 18,000 cells do not cover the bus, 16 multipliers, the
       vectoring CORDIC and memory hold buffers.
     - The floorplan carries the top at up to 30,000 cells. The first
       synthesis sets the figure.
     - Cell counts in the run table
   * - R10
     - medium
     - Point feeds 50 um apart give the top about 3% of static drop, above a
       2% share.
     - The 3% is shared as 0.75% in a partition and 2.25% at the top. Feeds
       are pad areas.
     - Static drop at the floorplan and in sign-off at both levels, added
       per rail by the project's drop script
   * - R11
     - medium
     - One boundary register in the pop loop fills all eight FIFO entries at
       comb 1, and the picker drops elements.
     - The read side pops into its own output register and the top takes
       every entry when offered.
     - Testbench comb-1 run with a fast panel clock
   * - R12
     - high
     - A reset that falls just before an edge lets a port accept a beat that
       the reset then clears.
     - Ready and valid outputs are gated by the same registered reset that
       clears the logic behind them (see R15).
     - Testbench reset-in-transfer run
   * - R13
     - high
     - ASAP7 fins run one way, so a memory placed R90 cannot be built. Upright
       capture memories over the partitions leave no room for the banks in
       the planned band.
     - Macros are placed R0, R180, MX or MY only. The capture memories stand
       upright above their partitions, and the banks and logic sit between
       them.
     - Floorplan check script
   * - R14
     - high
     - A capture abandoned by time-out, or by ``core_rst_n`` alone, stays
       armed, and its last entries are taken as the next occasion's.
     - A timed-out panel is disarmed by a commit, ``core_rst_n`` disarms
       every picker, and each FIFO entry carries the tag of its arm, so the
       capture writer drops entries of an older arm.
     - Testbench abandoned-capture run
   * - R15
     - high
     - A reset asserted asynchronously into running synchronous logic and
       ports can leave state and the neighbour disagreeing.
     - Assertion is synchronized too, in every destination domain. The same
       registered reset clears the logic and gates the port's ready and
       valid. Its latency is in the minimum reset length.
     - Testbench reset-in-transfer run
   * - R16
     - medium
     - A calibration with one failed panel replaces that panel's good terms,
       and later soundings are not flagged.
     - A panel keeps new terms only when its calibration capture ended
       without a flag.
     - Testbench failed-calibration run
   * - R17
     - medium
     - The first path just before the window's zero wraps to bin 255, and the
       search reports the next echo.
     - The search window is signed, from bin -32 to bin +223, neighbours are
       taken modulo 256, and the delay is signed.
     - Model self-test; testbench negative-delay case
   * - R18
     - high
     - One ``pnl_clk`` chain of 6,319 flops in each partition sets the load
       time of every pattern: 63.2 us at 100 MHz, three times the top's
       ``core_clk`` chains.
     - Every clock's flops are split into balanced chains of at most 2,600
       flops. The partition has five chains (three ``pnl_clk``), the top five
       ``core_clk`` chains of its own and 26 scan ports each way. After the
       clock tree the chains are stitched again by region and leaf driver, so
       that most scan hops stay under one leaf buffer.
     - Scan flush on the final netlists (length limit, balance, one clock,
       no end on a synchronizer's first stage), floorplan check at placement
   * - R19
     - must fix
     - With ``scan_en`` held constant in both modes, a report of its arrival
       can find no timed pin and read as a pass. It must also cover the clock
       gates' test enables and compare transition with the library's limit.
     - ``scripts/scan_enable.tcl`` lifts the case analysis, launches
       ``scan_en`` from a 10 ns virtual clock and times every scan flop's
       ``SE`` and every clock gate's ``SE`` at SS. It fails when it finds no
       pin, on arrival plus setup over the period, and on a transition over the
       pin's Liberty limit. Hold on ``SE`` is not timed, because the tester
       changes ``scan_en`` at least one shift period away from any edge.
     - Scan flush target in ``make signoff``, seen to fail with a shortened
       period and with a weak cell in the enable tree
   * - R20
     - must fix
     - A flush that only watches the pattern come out misses a chain of the
       wrong length, and one run on an earlier netlist misses the hops that
       hold repair changed after the restitch.
     - The flush reads the final netlists and expects the pattern after
       exactly as many edges as the traced chain has flops. The clocks are
       not pulsed one at a time, so a chain wired to another clock's port of
       the same length would pass. That weakness is listed in the
       verification plan.
     - Scan flush
   * - R21
     - must fix
     - After the restitch a chain can end far from its ``scan_out`` port, and
       the functional mode times that path against the port's budget.
     - The ports keep their budgets in both modes. Flat timing and sign-off
       time the new chain ends in ``func`` and ``shift``, and they pass
       without an exception.
     - Sign-off timing and flat timing of both modes
   * - R22
     - must fix
     - The chain rules were checked only on the chains stitched after
       placement, not on the chains that are signed off.
     - The scan flush checks the length limit, the balance, one clock per
       chain and the synchronizer rule on the final netlists, and the
       floorplan check keeps checking them after placement.
     - Scan flush, seen to fail on the earlier single-chain partition
   * - R23
     - must fix
     - The figures of the floorplan guide's clock trunk section (pad count,
       insertion split, aim and the measured table) were measured before the
       pair drivers and do not describe the changed trunk.
     - The section's figures are taken again from the release 1.2 run, with a
       row for the pair driver in the table of cells.
     - Trunk plan and trunk report of the release 1.2 run
   * - R24
     - should fix
     - Pads were shared round by round as the smaller of the two leaves'
       counts, so a leaf that needed pads in a later round, when the other
       leaf had pads of its own from an earlier one, gave both leaves pads
       that they both needed on unshared clock path.
     - A leaf that needs pads takes over the other leaf's own pads: each
       moves ahead of the pair driver, which leaves the other leaf's path as
       it was. The clock tree log tells how many pads each pair took over.
     - Clock tree stage log (pair 3 took one pad over in the 1.2 layout) and
       trunk plan
   * - R25
     - should fix
     - The guide said that on-chip variation is paid on one leaf driver and
       at most one pad a side, which the pad counts do not bound and which
       leaves out the wires from the pair driver and all below the leaf
       drivers.
     - The guide describes only the trunk part that the pair shares and names
       what stays unshared.
     - Floorplan guide, clock trunk section
   * - R26
     - should fix
     - The pair driver stands halfway between a partition's leaf driver and
       its capture gate near the die's centre, so the pairs of partitions 0
       and 3 hang on the second and fourth taps, not on the tap over their
       partition.
     - Kept: the pair joins the tap nearest to it, as every leaf does, and
       either choice leaves one of the two leaves a long wire. The guide
       states the rule and the taps of the 1.2 layout. The first tap still
       drives the west bus column's leaf.
     - Trunk plan of the release 1.2 run
   * - R27
     - should fix
     - The trunk plan took the pairs from the clock tree log unchecked, so a
       pair of a partition's leaf with another capture region's leaf would
       be built and accepted.
     - The trunk plan fails unless each pair is ``panelN`` with ``capN`` as
       ``pairN``, and unless every partition and capture leaf of the plan has
       its pair.
     - Trunk plan, seen to fail on a clock tree log that pairs ``panel0`` with
       ``cap1`` and on one without ``pair3``
   * - R28
     - should fix
     - None of the trunk plan's new checks had been seen to fail.
     - Each was run on a bad input: the two logs above, and a final netlist
       in which ``cap0``'s leaf driver hangs on the second tap, which fails
       as a pair driver that drives only ``panel0``.
     - Trunk plan on the three bad inputs
   * - R29
     - should fix
     - The trunk plan's leaf table counted only a leaf's own pads, so a pad
       ahead of a pair driver was in no leaf's count, and the clock tree log
       mixed own and shared pads.
     - The leaf table has a column of the pads in the leaf's path from the
       tap, a pair table gives each pair's shared pads, and the clock tree log
       gives own and shared pads apart.
     - Trunk plan and clock tree stage log
   * - E1
     - high
     - The sequencer loads ``threshold`` and ``tag`` in its idle state, where
       every regional ``core_clk`` gate is closed. ``floor`` registers on a
       gated leaf would never load, and ``weak`` would compare against an
       unknown value. The scan flush opens every gate and would not show it.
     - Each ``floor`` flop is clocked from the clock net of the ``tag`` flop
       of its bit, on the ungated ``ctrl2`` leaf, and is counted in the
       trunk report's gated share.
     - The patched bench on the ECO'd netlist (sign-off's gate simulation),
       the trunk report of the ECO'd top and the equivalence of its final
       netlist with the patched RTL
   * - E2
     - high
     - Host software writes ``floor`` to a 1.2 part, which ignores it and
       always reports ``weak`` as 0. A blocked panel then looks good, and no
       register tells the two parts apart.
     - ``ID`` is 0x7D0A0101 from 1.3. The locked bench's ``ID`` read is the
       one expected difference, and the patched bench expects the new value.
     - The patched bench's ``ID`` read, the fault ``old_identifier``, and
       ``make eco1-locked-bench``, which passes only when the ``ID`` read is
       the locked bench's single failure
   * - E3
     - high
     - ``global_route -start_incremental`` placed after the edits records
       nothing. New and changed nets then have no guides once their wires are
       destroyed, and a rerun from a database saved inside the round has
       nothing to route.
     - The routing round is one session: start incremental routing, make the
       edits and the placement, destroy the wires, end incremental routing,
       then route in detail. The database is saved before the round (stage
       start) and after it (stage route).
     - The ECO's run record: nets rerouted, and 0 routing violations in the
       route and repair stages and at sign-off
   * - E4
     - medium
     - Stitching 16 new flops into the nearest ``core_clk`` chain makes it
       2,177 flops long against 2,160 in the others, which the interface,
       the scan flush and the floorplan check do not allow.
     - The netlist patch gives each new flop to the shortest chain of its
       clock, so the five ``core_clk`` chains of the top hold 2,164 flops
       each.
     - Scan flush and floorplan check of the ECO'd top
   * - E5
     - medium
     - The sign-off command draws its own mutants over the whole RTL, and a
       configuration cannot add named ones, so mutants of the new logic would
       go unmeasured.
     - Each mutant of the new logic is a ``[[fault]]`` of the ECO's
       configuration with ``fails = "bench"``, a patch on the patched copy
       whose first line says that it is a deliberate test bug.
     - The ECO configuration's ``faults`` check (seven faults)
   * - E6
     - low
     - A resized start cell that is locked can overlap its neighbour. Left
       free, it moves, and the placement keep fails.
     - Only unchanged start cells are locked. The two inverters that the
       repair resized and that moved are listed by name under ``except``,
       with the reason.
     - The ``[frozen]`` figures of the ECO's sign-off
   * - E7
     - low
     - "Within 10 ps of 1.2", next to 1.2's own range, can be read two ways.
     - The window is given as numbers: 1.2's range widened by 3 ps, 455.7 to
       481.3 ps at SS and 256.3 to 275.9 ps at FF, over both bus stages.
     - The trunk plan of the ECO'd top, which fails outside the window
       (``make eco1-trunk-plan``)
   * - F1
     - medium
     - A ``weak`` gate that took the error from the capture's own flags alone,
       missing a panel reset that the sequencer records, passed every case:
       no sounding had a nonzero ``floor`` and a panel reset outside its
       capture.
     - Two soundings with ``floor`` 0xFFFF: a panel held in reset across the
       arm, so that it never captures, and a panel reset during the IFFT.
       The bug is the fault ``weak_from_capture_flags``.
     - ``faults`` run of the patched bench; the ECO's ``faults`` check
   * - F2
     - medium
     - A 15-bit comparison gave the same flags on every clean sounding of the
       cases.
     - Peak fields of 0x7FFF, 0x8000, 0x4000 and 0xFFFD against floors
       0x8000, 0x7FFF and 0xFFFE in the ``range`` run, on which a 15-bit
       comparison differs; the bug is the fault ``weak_compares_15_bits``.
     - ``range`` run; the ECO's ``faults`` check
   * - F3
     - medium
     - New flops were stitched between flops of gated leaves up to 70 um
       away, and shift mode was not timed in the ECO round.
     - The stitch prefers places between flops of the new flop's own or an
       ungated leaf; chains 0, 2, 3 and 4 hold no ungated flop, so their new
       hops join a gated leaf, as balance requires. Shift hold is read by
       sign-off and flat timing.
     - Sign-off's shift mode (hold at FF +1.6 ps) and flat timing in shift
       mode at FF (core_clk +2.1 ps, ring_clk +1.4 ps); scan flush
   * - F4
     - medium
     - The changed pins and the reused nets rest on random patterns, which
       can miss a change seen in very few states.
     - Kept as the method; the equivalence of the final netlist with the
       patched RTL proves every point, and that with the 1.2 RTL must be
       disproved. Both run after the layout round, so a missed change costs
       a layout round, not a wrong release. Listed as a limit in the ECO
       guide.
     - ``make eco1-equivalence``, ``eco1-equivalence-unpatched``; sign-off's
       ``equiv``
   * - F5
     - low
     - A new flop is clocked from its neighbour without a check that both
       have the same clock in the patched netlist.
     - The netlist patch fails unless they share their clock there.
     - The netlist patch's run on ECO 1
   * - F6
     - low
     - Hold was repaired to 1 ps, under the flow's 2 ps margin.
     - Hold is repaired to the flow's 2 ps at the endpoints that the change
       took under it (four); the one endpoint under it at the start is left.
     - Sign-off hold at FF (+1.6 ps, the start's own endpoint at sign-off)
   * - F7
     - should fix
     - Two resized start cells move, and the ``except`` list names them from
       one build.
     - Kept: the issue allows a resized cell that must move when it is
       listed with its reason. The release build gave the same DEF byte for
       byte, so the names hold for it.
     - ``[frozen]`` in the release run's sign-off of the ECO'd top
   * - F8
     - low
     - The ``overflow`` flag's place in the ``weak`` gate is never exercised
       at the top.
     - An overflow cannot be made within the interface's clock ranges; the
       gap is listed in the verification plan.
     - none
   * - F9
     - low
     - ``ID`` bits 15:8 were called the node, which the ring numbers
       otherwise (top 0, partitions 1 to 4).
     - The interface calls them the kind of register node (0x01 top, 0x02
       partition).
     - Interface guide, section Register ring
   * - F10
     - should fix
     - The patched bench reads its cases from a fixed folder under
       ``build/``.
     - Kept; the ECO guide and the verification plan state that the ECO's
       bench and checks need the default build folder.
     - ``make eco1-locked-bench`` and sign-off's ``bench`` in the default
       folder
   * - L20
     - medium
     - The block has no spare cells, so any later fix changes the base
       layers and needs a full mask set.
     - Release 1.4 adds spare modules to both levels as a base-layer ECO on
       the routed databases (floorplan guide, section Spare cells), with
       ``[frozen]`` keeping placement, clock tree and logic.
     - The spare check and the ``[frozen]`` figures of both 1.4
       configurations (run record "Release 1.4")
   * - L21
     - low
     - Three draws on the 1.3 GDS checked 52 of the 60 DRC windows that
       ECO 1 touched.
     - The 1.4 top's draws count every window that a spare or ECO 1 touched,
       and the windows still unchecked are listed in ``signoff/pending``.
     - The DRC section of the run record "Release 1.4"
   * - L22
     - low
     - The README ran to 370 lines, and the block's state was spread over two
       tables.
     - The README opens with the design, one picture and one table of the
       specification's targets against the current release; the history moved
       to the release note.
     - The README of release 1.4
   * - S1
     - high
     - A plain detailed route moves neighbouring wires and clock trunks, and
       the margins of 1.3 are a few picoseconds.
     - The tie nets are routed alone in a session read from the DEF, with
       every other net held as special wiring, and their wiring is spliced
       into the placed DEF. Every endpoint is compared with 1.3 after the
       route.
     - ``nets_rerouted`` of both 1.4 configurations and ``make
       spares-endpoints``
   * - S2
     - medium
     - The scan enable check requires ``scan_en`` at every SE pin, so the
       tied spare flops fail it.
     - The spares' SE pins are counted apart and each must be on its own
       module's tie-low net. The scan scripts that ECO 1's build reads are
       unchanged; ``scripts/scan_flush_spares.py`` wraps the flush.
     - ``make spares-scan-flush`` and the 1.3 views against their manifest
   * - S3
     - medium
     - The 1.3 manifest holds only the dated sum of the top's SPEF, so the
       rebuilt 1.3 views could never match.
     - ``runs/release-1.3-spef.sha256`` holds the undated sums, written from
       the hand-off of the 1.3 release run.
     - ``make release-1.3-views`` in the 1.4 release run
   * - S4
     - low
     - The added static drop and the power groups read the partition's run
       from a fixed folder.
     - Both take the partition's run or build as a parameter and fail when it
       is missing.
     - The added static drop in ``make spares-checks``
   * - S5
     - low
     - An ``except`` entry for spare gates or ties matches no change and
       fails the ``frozen`` check.
     - Only the spare flops are listed.
     - The ``frozen`` check of both 1.4 configurations
   * - P1
     - high
     - At 20 cells a module the top's spares came to about 2.6% of its own
       cells.
     - The module has 17 cells, the grid has edge points and added modules
       are chosen by the cells that they reach; the placement script stops
       on a share outside 0.5% to 2%.
     - The placement logs and the spare check of both levels
   * - P2
     - medium
     - The guide claimed that no point was farther than one pitch from a
       module, which fails at the core's edges, and its estimates were wrong.
     - Grid points stand on the edges too, and the guide's table gives the
       built figures.
     - Floorplan guide, section Spare cells
   * - P3
     - high
     - Nothing held the 30 um reach after legalization, and module points on
       segment ends put cells into fences and keep-outs.
     - Spares take free sites found by the script inside free segments, and
       the script stops if any own cell is beyond 30 um of a placed spare
       gate or flop.
     - The placement logs and the spare check
   * - P4
     - high
     - The tie route's violations, opens and congestion were never read.
     - The routing session stops on any violation in the router's report or
       on a tie net without wiring, and routes on M2 and M3 only.
     - The route logs of both levels
   * - P5
     - medium
     - The splice would keep a via of the new wiring that the placed DEF does
       not define.
     - The splice fails on any via that neither the placed DEF nor the
       technology LEF defines.
     - The route stage of both levels
   * - P6
     - medium
     - The floorplan and scan checks count every SDFH as a chain flop.
     - Spare flops are counted apart, only when named by the plan and tied.
     - The floorplan check and ``make spares-scan-flush``
   * - P7
     - low
     - Some of the guide's counts were wrong (buffers without the BUFx*f
       cells, AO32 said to be the most used complex gate).
     - Corrected from the 1.3 netlists.
     - Floorplan guide, section Spare cells
   * - P8
     - low
     - No check compared the start cells' places before and after, and a
       tie master that the library lacks went unnoticed.
     - The placement script stops if any start cell moved, or if a master is
       missing.
     - The placement logs of both levels
