Lovebird-TDOA verification
==========================

The top-level testbench ``tdoa_tb`` (``tb/tdoa_tb.sv``) drives ``tdoa_top``
at its ports only and checks it against the reference model in ``model/``.
It was written from the specification and the interface guide, not from the
RTL. Each run is selected with ``+test=NAME`` and reads its case file
``tests/cases/NAME.hex``, which ``tests/generate.py`` writes from the model.
A case file holds, for every occasion, the descriptor, the scenario of each
panel, the 256 kept elements of each panel and the expected report beats
with a mask of their defined bits.

Running the bench
-----------------

Build the bench once with the simulator and run it from the repository root::

    python3 tests/generate.py
    verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
        --top-module tdoa_tb -Mdir build/tb/obj \
        rtl/common/*.sv rtl/models/*.sv rtl/panel/*.sv rtl/top/*.sv \
        tb/models/ICGx1_ASAP7_75t_R.sv tb/tdoa_tb.sv
    build/tb/obj/Vtdoa_tb +test=workload +period_ns=0.941176

``+period_ns`` sets the ``core_clk`` period. The panel clocks run at
1017.252 ps with offsets of -40, +25, -10 and +50 ppm and phases of their
own, and ``ring_clk`` runs at 10 ns. Every input changes 50 ps after the
edge of its clock, to avoid a race in the simulator with flops that see
their edge a delta later behind a clock gate. Every run starts with all
resets held low together from time 0 for the minimum length of 100 ns. A reset
reaches its domain two or three edges after the pin falls, and until then
a random start state can show any output high. The bench therefore offers
nothing on the ports and holds ``rpt_tready`` and ``desc_tvalid`` low until the
fourth edge of each clock, and it takes and judges no output before that
edge. The last line of a run is ``BENCH PASS`` or ``BENCH FAIL``. A run prints
``FIGURE occasion_cycles N`` once, with the largest occasion of the run,
counted from the first element of the armed symbol on the earliest panel to
the acceptance of the last report beat. The ``stalls`` run prints no figure,
because its occasions overlap. A watchdog ends a run after 1 ms of simulated
time.

You regenerate the case files with ``python3 tests/generate.py`` (or with the
names of some runs as arguments) whenever the model changes. The descriptor
of a run, its panel scenarios and the element data are chosen in that script,
with fixed seeds, so every run repeats exactly.

Checks in every run
-------------------

* Every report beat is compared with the model under the mask of defined
  fields (``delay`` and ``peak`` of a sounding report with ``error`` set, and
  the fit fields of a calibration report with ``error`` set, are masked).
  A beat with nothing expected, or an expected beat that never comes, fails.
* ``bus_out`` equals ``bus_in`` of two ``core_clk`` cycles earlier in every
  cycle from the third edge on, across every reset. The bus stages have no
  reset, so ``bus_out`` is defined only after two edges. ``bus_in`` is random
  in every cycle.
* ``rpt_tdata``, ``rpt_tlast`` and ``rpt_tvalid`` hold while a beat is
  stalled, except when ``core_rst_n`` ends the occasion.
* From the fourth edge after a reset pin falls to the second edge after it
  rises, ``desc_tready`` and ``rpt_tvalid`` (``core_rst_n``),
  ``pnlN_axis_tready`` (``pnl_rst_nN``) and ``ring_tx_frame`` (``ring_rst_n``)
  must be low. The synchronizers take two or three edges each way, so this
  is the window in which the domain is in reset for certain.
* ``pnlN_axis_tready`` must be high from the fourth panel clock edge after
  ``pnl_rst_nN`` rises, whatever the other resets do.
* An occasion whose streams are valid in every cycle, with ``rpt_tready``
  high and no reset, must end within 18,000 core cycles.
* At the end of a run, ``OCCASIONS`` and the calibration bits of ``STATUS``
  are read over the ring and compared with the model, and ``LAST_CYCLES``
  with the bench's own count for the last occasion.
* Every ring access checks the six-cycle latency, the answer bit, and that a
  write or an unanswered frame comes back unchanged.

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - What it does
     - Findings
   * - ``+test=workload``
     - Calibration at start 0, comb 1, then soundings at (1,023, 4), (37, 2)
       and (0, 1), with every stream valid in every cycle and ``rpt_tready``
       high. Its activity is the one for power.
     - R6, R7
   * - ``+test=stalls +seed=2``
     - Random ``rpt_tready``, gaps between descriptor beats, and each
       descriptor offered while the previous occasion runs, so that it must
       wait. Refused descriptors of kind 2 and 3 and a two-beat descriptor
       each give one error report.
     - R12
   * - ``+test=span``
     - Calibration at start 0, comb 1, sounding at start 1,023, comb 4, then
       calibration at 1,023, comb 4 and sounding at 0, comb 1. Every chain has
       its own delay (up to 0.004 turn per subcarrier) and curvature.
     - R3
   * - ``+test=faults``
     - One occasion with a short symbol on panel 1 (1,272 beats at start
       1,023, comb 4), ``pnl_rst_n2`` asserted at the 100th kept element and
       a symbol that never comes on panel 3 (``TIMEOUT`` 4,000), then a clean
       occasion.
     - R4
   * - ``+test=late``
     - The armed symbol begins on panel 0 before the descriptor is sent. Panel
       0 answers late, the others report within 18,000 cycles, then a clean
       occasion. Then every panel answers late for a single-beat symbol that
       began after a long panel reset, and ten occasions begin their symbols
       as the arm arrives.
     - R6
   * - ``+test=calfail``
     - Calibration at start 0, comb 2, then a calibration at start 8, comb 1
       whose panel 1 symbol ends short, then a sounding at start 16, comb 1.
       Panel 1 must keep its first terms and span, which shows in the
       ``span`` flags of the sounding. Four chains have slopes or curvatures
       beyond the report fields, which must saturate. Two more calibrations
       follow at start 300, comb 3 and at start 20, comb 4, with
       curvatures of 3.1e-7 to 4.6e-7 turn per subcarrier squared, of either
       sign, on every chain of panels 0 and 1. The fit then divides large values
       of ``gamma`` by 9 and 16 and of ``beta`` by 3 and 4, and the
       curvature fields stay below their limit, so the rounded quotients
       are compared with the model.
     - R3
   * - ``+test=abandon``
     - The stream of panel 2 stops after element 250 until the capture times
       out (``TIMEOUT`` 3,000) and then sends the rest of the symbol. The next
       occasion uses the same symbol number and must be correct. Then a
       sounding at comb 1 with ``TIMEOUT`` 350, which cuts every panel's
       capture while its kept elements still arrive, and a clean sounding
       with ``TIMEOUT`` back at 0x10000, which must carry no ``overflow``
       flag. ``PANEL_COUNTS`` must show no dropped element at the end.
     - R4, R11
   * - ``+test=range``
     - Every chain at (32767, 32767) in every element, a full-scale tone at
       bin 64, and a first path at bin -9.4 that is reported with a negative
       delay.
     - R5
   * - ``+test=combfast``
     - Comb 1 from start 0 with all panel clocks 200 to 260 ppm fast, a
       sounding and a calibration. No report may carry ``overflow`` and
       ``PANEL_COUNTS`` must show no dropped elements.
     - R11
   * - ``+test=resets +verilator+rand+reset+2 +verilator+seed+7``
     - From a random start: a calibration, ``core_rst_n`` in the IFFT phase
       (no report, and the kept terms are gone) with the next descriptor beat
       offered before ``desc_tready`` rises, ``core_rst_n`` inside a
       descriptor, ``core_rst_n`` while a report beat is offered, a
       calibration, ``pnl_rst_n1`` alone between occasions (the terms stay,
       and the beat offered during the reset must start a symbol, read back
       in ``PANEL_SYMBOL``), and all resets together in mid-traffic. Each is
       followed by an occasion checked against the model.
     - R1, R7, R12
   * - ``+test=ring``
     - ``ID`` of every node, reset values, registers that do not exist,
       nodes 5 to 7, a four-byte frame, ``TIMEOUT`` write and read-back,
       ``CONTROL.enable`` at 0 refusing descriptors, ``ring_rst_n`` and
       ``core_rst_n`` at each of 12 cycles across a ``TIMEOUT`` write (old or
       new value only), ``pnl_rst_n2`` across a ``PANEL_CTRL`` write,
       ``CONTROL`` and ``TIMEOUT`` kept through ``ring_rst_n`` (read in the
       first cycle after it) and cleared by ``core_rst_n``. Two occasions
       with late and short answers on every panel then give known
       ``PANEL_COUNTS``, ``STATUS`` is read during an occasion, a clear in a
       three-byte frame must do nothing, and ``PANEL_CTRL.clear`` must clear
       only its own panel.
     - R12
   * - ``+test=sweep +verilator+rand+reset+2 +verilator+seed+3``
     - ``core_rst_n`` asserted in each of the 200 cycles after the
       descriptor is taken, which spans the arm and the configuration commit,
       then again at 24 points of the twiddle reload that follows, then one
       panel reset at a time at 64 offsets from 0 to 189 cycles (each panel
       every 12 cycles) in calibration occasions whose other three panels are
       checked. Then all four panel resets together, 100 ns long, at every
       offset from 8 to 28 and from 122 to 142 cycles, with ``TIMEOUT``
       4,000. The arm commit of these occasions reaches the partitions about
       130 cycles after the descriptor is taken, so the first range moves
       the release of the reset, and the second its assertion, across every
       cycle of the last holding-register writes, the commit and its
       acknowledge. Every report must carry ``reset`` and no other flag, and
       a clean sounding ends the run.
     - R1, R4, R12

A frame of another length than six bytes is passed with its bytes 1 onward
unchanged and must have no effect, but the answer bit in byte 0 is allowed,
because a node that delays the ring by one cycle sets that bit before it can
see the length of the frame.

Findings R2, R8, R9 and R10 are physical and are covered by the trunk report,
the global route, the cell counts and the static IR drop, not by this bench.

What is not covered
-------------------

* The synchronizers are simulated without metastability, so the third-edge
  case of every crossing is not exercised.
* The interface guide allows each ``pnl_clkN`` up to the ``core_clk``
  frequency and ``ring_clk`` from 100 MHz. The bench uses panel clock
  offsets of up to 260 ppm, and the FIFO overflow path (``overflow`` flag
  and counter) is never reached with legal clocks.
* A ``PANEL_CTRL.clear`` that meets a counted event is not checked.
  ``LAST_CYCLES`` is checked only to within two cycles either side of the
  span between the first and the last descriptor beat, not to the exact
  count from the last beat that the interface guide gives.
* Scan shift and the four-state reset simulation are separate scripts.

Open misses are listed in ``signoff/pending``. In the top's sign-off of the
run record "Make signoff from a clean checkout" the twelve runs took 31 s
together on the RTL, of which ``sweep`` took 19.5 s, with other jobs sharing
the machine.

Checking the checks
-------------------

The report comparison was seen to fail on a copy of a case file with one
expected report bit inverted (bit 3 of the first calibration report of
``workload``), and to pass when the inverted bit lay in a masked field. The
bus and reset-window checks were seen to fail on a stand-in top with a third
bus stage and with a panel ``tready`` that ignores its reset. The
``PANEL_COUNTS`` checks of the ``ring`` run were seen to fail on copies of the
partition RTL with bit 0 of the short count forced to 1 and with the counter
clear condition inverted. These copies stay in the build folder.

The new cases of ``sweep`` and ``abandon`` failed on the RTL before the arm
and disarm were corrected. At an offset of 20 cycles, panels 0 to 2 were armed
with the previous occasion's symbol and tag and reported ``timeout`` with
``reset`` (``7f7fff2590cc100c`` against ``00000000004c100c`` under the mask
``000000000fffffff``). After the cut captures, every panel reported
``overflow`` in the clean occasion (``0e9e05d403080703`` against
``0e9e05d402000703``) and ``PANEL_COUNTS`` showed 7 or 8 dropped elements.

The ``late`` run also checks the partition's symbol tracking and its arm.
Before the third occasion, the stream of each panel pauses in the middle of an
idle symbol and ``pnl_rst_nN`` is held low for 600 ns. ``PANEL_SYMBOL`` and
``PANEL_COUNTS`` must read 0 during the reset, and ``PANEL_SYMBOL`` must still
read 0 after the release while no beat is offered. The stream then sends one
single-beat symbol with the armed symbol number and pauses again.
``PANEL_SYMBOL`` must show that number, and the occasion that arms it must
answer late on every panel. In the ten occasions that follow, the streams
start 126 to 135 core cycles after the descriptor is accepted, each panel one
panel cycle after the one before, and the start element alternates between 20
and 40. The arm then meets the first beat of the armed symbol, so the case file
gives each report beat as the model's capture with the model's late answer as
an alternate, and the testbench accepts either. It fails the run unless every
panel gives both outcomes in that window, and it adds the error flags of the
accepted late answers to the expected ``OCCASIONS`` count. The window is set
for the present arm latency of about 130 core cycles. If the sequencer's arm
timing changes, the run fails on that check and the window in
``tests/generate.py`` must be moved.

The mutation check of the sign-off command was run with these twelve runs
and caught 29 of 30 mutants in the general draw and 18 of 20 in control
logic, hung runs included. The mutant that keeps the panel reset of
partition 3 from the panel side of its configuration handshake is caught by
``sweep``. With all panel resets asserted a few cycles before the arm
commit, panel 3 is left with stale entries, the final clean sounding reports
``overflow`` on panel 3 and ``OCCASIONS`` counts one more error report. The
mutants that survived every run are listed below with the reason.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason it survives
   * - The loading flag seen by the twiddle loader's write index is stuck
       at 1
     - No input can show it. The write index is cleared by the core reset
       that precedes every load and returns to 0 after the 64 writes of a
       load, so the clear at the start of a load never changes it. ``sweep``
       resets the core domain at 24 points of the load.
   * - The pending flag of the fit moments is stuck at 1 as the condition of
       the second moment's update
     - No input can show it. The second moment is formed from two partial
       sums that change only in a combine step, which is always followed by
       the pending cycle, so an update in every cycle holds the same value
       whenever the solver takes it.
   * - Bit 3 of the fit divider's count is inverted
     - No input can show it. The count then runs 8, 1, 10, 3 and so on,
       still reaches 43 on the 44th step and is used for nothing else, so
       the divider ends in the same cycle with the same quotient. The
       calibrations of ``calfail`` at comb 3 and 4 pass with it.

The region enable of partition 1 stuck at 1, a survivor of an earlier draw,
is no longer drawn. It changed a port only through the disarm fault above,
because a partition whose region stayed open drained its cut capture. Now
that a disarm flushes the rotators, every run passed on a copy of the RTL with
that region always clocked, so the gate changes no port that the bench sees.

Four-state reset simulation
---------------------------

``tests/fourstate/tdoa_fourstate_tb.sv`` runs ``tdoa_top`` in the simulator in
four states from an all-X start and drives only the ports. ``core_clk`` runs at
941.176 ps, ``pnl_clk0`` to ``pnl_clk3`` at 1017.252 ps with phases of their
own, and ``ring_clk`` at 10 ns. Every panel stream is valid in every cycle
with known data in symbols of 64 beats, ``bus_in`` changes in every cycle,
``rpt_tready`` is high, and the descriptor, ring and scan inputs are held at 0.
Run it from the repository root::

    scripts/fourstate.sh

The script prints ``FOURSTATE PASS`` only when the simulator exits without an
error and the testbench reports that its checks passed. ``RTL_ROOT`` selects
another copy of ``rtl/`` and ``BUILD_ROOT`` the build folder.

The run holds every reset low for 100 ns from time 0 and releases them
together. It then asserts ``core_rst_n`` alone, each of ``pnl_rst_n0`` to
``pnl_rst_n3`` alone and ``ring_rst_n`` alone, each for 100 ns and at least 200 core
cycles apart. Each of the outputs below is sampled on the falling edge
of its own clock, and from the first release to the end of the run a sample
that is X or Z fails. The window opens at the release itself (0 cycles after
it). A reset lands within five ``ring_clk`` edges (50 ns) of its pin falling:
two synchronizer edges, the enable register and two gated edges. This is well
inside the 100 ns minimum length, so no control output may still be unknown
when a reset ends. ``desc_tready`` must also rise within 2,000 core cycles of
every release of ``core_rst_n``, which needs the twiddle loader's region to
have been reset. ``pnlN_axis_tready`` must be high 8 panel cycles after its
reset is released.

.. list-table:: Power-up result (clean RTL)
   :header-rows: 1

   * - Output
     - Clock
     - Known from
   * - ``desc_tready``
     - ``core_clk``
     - the first sample
   * - ``rpt_tvalid``
     - ``core_clk``
     - cycle 2 of reset, 104 cycles before the release
   * - ``rpt_tlast``
     - ``core_clk``
     - cycle 3 of reset, 103 cycles before the release
   * - ``pnl0_axis_tready`` to ``pnl3_axis_tready``
     - ``pnl_clkN``
     - cycle 2 of reset, 95 or 96 cycles before the release
   * - ``ring_tx_frame``
     - ``ring_clk``
     - cycle 3 of reset, 6 cycles before the release
   * - ``scan_out[25:0]``
     - chain's clock
     - the first sample (tied low in the RTL)

``desc_tready`` rose 87 core cycles after each release of ``core_rst_n``. No
output was unknown in any sample after the first release, including the
single resets.

The check failed, as it should, on a copy of the RTL in which ``rpt_last``
(the register behind ``rpt_tlast``) was given no reset. ``rpt_tlast`` was X in
the first sample after the release (100.706 ns) and in 2,453 samples in all.

Note that this run cannot show an enable register that resets to 0 (design
review R1). In four states the enable register is X before the reset reaches
it, so the gated clock has X edges. The simulator counts a rise from 0 to X as
an edge, and the region's reset lands anyway. A copy of the RTL with
``fit_enable`` reset to 0 passed this run. R1 is covered by the ``resets`` and
``sweep`` runs of the bench, which start from random two-state values.

Scan shift simulation
---------------------

``make scan-flush`` checks the stitched chains of both levels in two steps,
and ``make signoff`` runs it among the project's own checks. The first step,
``scripts/scan_flush.py``, flushes a pattern through every scan chain. By
default it reads the latest of ``final.v``, ``route.v``, ``cts.v`` and
``place.v`` in ``build/LEVEL/``, and ``--netlist LEVEL=FILE`` names another
one. You can run it alone from the repository root after the netlists are
written::

    python3 scripts/scan_flush.py tdoa_panel tdoa_top

The script traces each chain from ``scan_in[N]`` through buffers and
inverters to the ``SI`` pin of the next scan flop, follows its ``QN`` output
and stops at ``scan_out[N]``. At the top, a chain that enters a partition's
``scan_in[k]`` continues through that partition's chain k, traced in the
partition's netlist. The length and the inversions of every chain come from
this trace. Every ``SDFH`` flop inverts because it has only ``QN``, and so does
every inverter on the path. The clock of every flop is traced back through
buffers and clock gates to a port. A chain fails before simulation if it holds
flops of more than one clock, ends anywhere but on its own ``scan_out``, or
ends on the first stage of a synchronizer (a flop named ``*.stage1``). The
level's own chains of each clock must also be at most 2,600 flops long and
within 4 flops of each other, or the level fails.

The traced chains are then simulated without cell timing, with the kit's cell
models of every threshold voltage and the memory models in ``rtl/models/``.
``scan_en`` is held at 1, every clock runs at 10 ns with a phase of its own,
and every other input is 0. Each chain receives 64 bits (the marker 1101, then
0011 repeated). After exactly as many edges of its own clock as it has flops,
the 64 bits must come out on ``scan_out[N]``, inverted when the chain has an
odd number of inversions. A wrong or unknown bit fails the chain. The
testbench and logs are written to ``build/scan_flush/LEVEL/``.

The second step, ``scripts/scan_enable.tcl``, times ``scan_en`` on each
finished level at SS in the shift mode. The shift constraints hold
``scan_en`` at 1, so the script removes that case analysis and launches the
port from a virtual clock with no input delay. It walks the ``scan_en`` tree
through buffers and inverters, and the level fails if the tree reaches any
load other than a scan flop, a clock gate's test enable or a partition pin, or
misses an enable pin of the level. At every enable pin the arrival plus the
setup time must be under the shift period (10 ns, or ``SHIFT_PERIOD`` in ns),
and at every enable and partition pin the transition must be under the pin's
``max_transition`` in its Liberty file. A partition is seen at the top through
its timing view, which ends ``scan_en`` at its pin, so the tree inside is
timed by the partition's own run. The log of each level is
``build/LEVEL/scan_enable.log``.

.. list-table:: Chains of the validation run of commit 376f356 (final netlists)
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Flops
     - Inverting
     - Result
   * - ``tdoa_panel``
     - 0
     - ``pnl_clk``
     - 2,107
     - yes (2,109 inversions)
     - returned
   * - ``tdoa_panel``
     - 1 and 2
     - ``pnl_clk``
     - 2,106 each
     - no
     - returned
   * - ``tdoa_panel``
     - 3
     - ``core_clk``
     - 982
     - no
     - returned
   * - ``tdoa_panel``
     - 4
     - ``ring_clk``
     - 102
     - no
     - returned
   * - ``tdoa_top``
     - 0 to 3
     - ``core_clk``
     - 2,161 each
     - yes
     - returned
   * - ``tdoa_top``
     - 4
     - ``core_clk``
     - 2,160
     - no
     - returned
   * - ``tdoa_top``
     - 5
     - ``ring_clk``
     - 197
     - yes
     - returned
   * - ``tdoa_top``
     - 6 + 5n to 10 + 5n
     - partition n's clocks (``pnl_clkN``, ``core_clk``, ``ring_clk``)
     - as in the partition
     - as in the partition
     - returned, all 20

All 5 chains of the partition and all 26 chains of the top returned the
pattern, every clock passed the length and balance rules, and no chain ends
on a synchronizer's first stage. The longest chain (2,161 flops) takes
21.6 us to load at 100 MHz.

.. list-table:: ``scan_en`` in the validation run of commit 376f356 (SS, 10 ns)
   :header-rows: 1

   * - Level
     - Enable pins
     - Worst arrival plus setup
     - Worst transition (limit)
     - Result
   * - ``tdoa_panel``
     - 7,404 (7,403 scan flops, 1 clock gate)
     - 737.6 ps
     - 188.0 ps (320.0 ps)
     - pass
   * - ``tdoa_top``
     - 11,008 (11,001 scan flops, 7 clock gates) and 4 partition pins
     - 1,056.1 ps, at a ``bus_out`` stage flop
     - 301.0 ps (320.0 ps), in IFFT lane 3
     - pass

At the top the partition pins see ``scan_en`` arrive at 453.7 to 925.9 ps
with a transition of 35.0 to 120.6 ps, against a limit of 308.2 ps. Note
that the top's slowest ``scan_en`` transition is only 19 ps inside its limit.

The checks were seen to fail on bad inputs:

* The length rule failed on the final partition netlist of commit eb6a5a4,
  whose single ``pnl_clk`` chain of 6,319 flops still returned the pattern.
* The synchronizer rule failed on a copy of the validation run's partition
  netlist in which the last flop of chain 3 was renamed as a first stage.
* The ``scan_en`` timing failed on the validation run's partition with the
  shift period cut to 700 ps (``SHIFT_PERIOD=0.7``), at 61 enable pins.
* On two copies of an earlier partition netlist, in which chain 1 was the
  ``core_clk`` chain, tying the ``SI`` pin of the second flop of chain 1 low
  made the trace report chain 1 broken after one flop, and tying that flop's
  ``SE`` pin low made chain 1 return 64 wrong bits out of 64.

The balance rule within one clock (chains at most 4 flops apart) has not been
seen to fail on its own, because no netlist with such chains was tried.

Release 1.3 bench
-----------------

Release 1.3 (ECO 1) keeps the committed bench and cases for 1.2. Its own
bench is the committed one with ``eco/eco1_tests.patch`` applied in the
patched copy (``make eco1-sources``), and it runs the same twelve runs from
``designs/tdoa_top_eco1.json`` on the patched RTL, reading its cases from
``build/eco1/src/tests/cases``. The patched model computes ``weak`` and the new
``ID``, and the patched case generator gives each occasion a ``floor``.

.. list-table::
   :header-rows: 1

   * - Case
     - Where
   * - ``floor`` 0 and 0xFFFF
     - every run; 0 wherever 1.2 wrote 0
   * - ``floor`` equal to a panel's ``peak`` (not weak), and one above it
     - ``workload``
   * - ``late``, ``short``, ``reset`` and ``timeout`` under ``floor`` 0xFFFF
       (``weak`` clear)
     - ``late``, ``faults``, ``stalls``
   * - A panel reset across the arm, so that the panel never captures, and
       one during the IFFT after its capture ended
     - ``faults`` (tags 0x0402 and 0x0403)
   * - Peak fields of 0x7FFF, 0x8000, 0x4000 and 0xFFFD against floors 0x8000,
       0x7FFF and 0xFFFE, on which a 15-bit comparison differs
     - ``range``
   * - A calibration with a nonzero ``floor`` (report unchanged)
     - ``workload``, ``stalls``, ``calfail``, ``sweep``
   * - A refused descriptor with a nonzero ``floor``
     - ``stalls`` (kinds 2 and 3)
   * - A core reset during an occasion with ``floor`` 0xFFFF, then a sounding
       with ``floor`` 0
     - ``resets``, ``sweep``
   * - The workload with floors that mark some panels and not others
     - ``workload``
   * - The new ``ID``
     - ``ring``

``make eco1-locked-bench`` runs the locked 1.2 bench and cases on the patched
RTL. It passes only when every run passes but ``ring``, whose single error is
the ``ID`` read of 0x7D0A0101; on the 1.2 RTL it fails because that read
passes. The faults of the new logic are patches in ``eco/faults`` and
``[[fault]]`` entries of the ECO's configuration: ``<`` turned into ``<=``,
the error gate dropped, the error taken from the capture's flags alone, a
15-bit comparison, the delay field compared in place of the peak, ``floor``
taken from beat 1, ``weak`` in a calibration report and in a refusal, and the
old ``ID``. Each must fail the patched bench.

A FIFO overflow cannot be made at the top within the interface's clock
ranges, so a ``weak`` gate that dropped only the ``overflow`` flag would pass
the 1.3 bench. The case folder is fixed, so the ECO's bench and checks need
the default build folder.

Partition testbench
-------------------

The partition testbench ``tdoa_panel_tb`` (``tb/tdoa_panel_tb.sv``) drives one
``tdoa_panel`` at its ports and checks it against the reference model in
``model/``. It was written from the specification (Data flow, Arithmetic and
Partition boundary) and the interface guide (Clocks and resets, Register
ring), not from the RTL. It is signed off with the partition as an extra
bench, beside the top-level testbench in which the partition stands as
``u_panel0``.

Each run is selected with ``+test=NAME`` and reads
``tests/cases/panel_NAME.hex``, which ``tests/generate_panel.py`` writes with
fixed seeds. A case file holds a list of captures. Each capture carries the
set for the four chains (``P``, ``S`` and ``D``), the symbol number, start,
comb and tag, the length of the symbol in beats, the kept elements and the
entries that the model expects. The generator builds the whole symbol, picks
it with ``model.pick`` and rotates every kept element with
``model.phase_accumulator`` and ``model.rotate_element`` at 12 rotator stages.
A beat that is not kept carries its own offset in the symbol, so a wrong pick
shows in the data.

Running the bench
~~~~~~~~~~~~~~~~~

Build the bench once with the simulator and run it from the repository root::

    python3 tests/generate_panel.py
    verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal \
        --top-module tdoa_panel_tb -Mdir build/panel_tb/obj \
        rtl/common/tdoa_clock_gate.sv rtl/common/tdoa_handshake.sv \
        rtl/common/tdoa_reset_sync.sv rtl/common/tdoa_sync.sv rtl/panel/*.sv \
        tb/models/ICGx1_ASAP7_75t_R.sv tb/tdoa_panel_tb.sv
    build/panel_tb/obj/Vtdoa_panel_tb +test=capture +period_ns=0.941176

``+period_ns`` sets the ``core_clk`` period. ``pnl_clk`` runs at 1017.252 ps
with a phase of 0.37 ns and ``ring_clk`` at 10 ns. ``+panel=N`` sets
``panel_index`` (the ring node is N + 1) and ``+gaps`` drops ``axis_tvalid``
in about one cycle in four. Every input changes 50 ps after the edge of its
clock, and every output is sampled on the falling edge of its clock. Each run
starts with the three resets held together for the minimum length of 100 ns.
The last line is ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog ends a run
after 400 us of simulated time.

Checks in every run
~~~~~~~~~~~~~~~~~~~

* Every entry on the read side is compared with the model. A kept element
  must carry its index, the rotated data of all four chains and the tag of
  its arm, with ``rd_last`` on index 255 only. A short or late entry is
  judged on its flags and tag, because it carries no element. An entry that
  nothing expects, or an expected entry that never comes, fails.
* ``rd_overflow`` must be set on exactly the first entry written after a
  push found the FIFO full, and clear on every other entry.
* ``rd_valid`` must be low from the third ``core_clk`` edge after
  ``core_rst_n`` or ``pnl_rst_n`` falls to the first edge after it rises.
* ``axis_tready`` must be low over the same window of ``pnl_clk`` edges for
  ``pnl_rst_n``, and high from the third edge after it rises, whatever the
  other resets do.
* ``pnl_reset`` must still be low one ``core_clk`` edge after ``pnl_rst_n``
  falls and high from the third edge, then still high one edge after the pin
  rises and low from the third edge. It is judged only while ``core_rst_n``
  has been high for eight cycles.
* ``cfg_busy`` must be high in the cycle after every commit and low again
  within 40 cycles, and low whenever no commit is outstanding.
* Every byte on ``ring_tx_*`` is compared with the byte that entered one
  ``ring_clk`` cycle before. A frame to this node must come back with the
  answer bit set in byte 0 and bytes 1 onward unchanged, except bytes 2 to 5
  of a read, which carry the register. A frame to any other node must come
  back unchanged. ``ring_tx_frame`` must be low while the ring domain is in
  reset.
* ``PANEL_COUNTS`` is read after each event that changes it and compared
  with the count that the bench keeps, saturating at 255, 255 and 65,535.
  ``PANEL_SYMBOL`` is read with the stream idle.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Plusargs
     - What it does
   * - ``+test=capture``
     - Captures at (start, comb) of (0, 1), (1,023, 4), (37, 2), (500, 3)
       and a full-scale capture at (5, 1), each with its own terms and tag.
       Holding registers are written without a commit before two symbols
       and during them, which must not change the captures. Reads ``ID``,
       ``PANEL_SYMBOL`` armed and idle, and ``PANEL_COUNTS``.
   * - ``+test=capture +panel=3 +gaps +seed=4``
     - The same captures at ring node 4, with ``axis_tvalid`` dropped in
       random cycles.
   * - ``+test=late``
     - Three arms during the armed symbol, each answered late and counted.
       A short symbol, and one that ends before its start element. A re-arm
       at element 60 (entries of the old tag may remain, then the new
       capture), a disarm at element 60 (no further entry, and the same
       symbol later captures nothing), a disarm before the symbol, and two
       arms before either symbol. Then the first beat of the armed symbol
       is sent 0 to 16 panel cycles after the commit, with the start and
       symbol changing each time, and every outcome must be either a late
       answer or the whole capture. ``PANEL_CTRL.clear`` at the end.
   * - ``+test=overflow``
     - ``region_en`` low for a whole capture (eight entries held, 248
       dropped and counted), then low until element 100 of a capture at
       comb 2 (the first entry carries ``overflow`` from the drops before,
       and the first entry after the new drops carries it too), then a
       clean capture.
   * - ``+test=saturate``
     - 258 late answers, 257 short captures and 266 captures with the region
       closed, which saturate all three counts, with reads on both sides of
       the drop limit. Then a clear and a capture whose first entry carries
       ``overflow``.
   * - ``+test=resets +verilator+rand+reset+2 +verilator+seed+5``
     - From a random start: each reset alone and all together at element 100
       of a capture (the panel is disarmed, except by ``ring_rst_n``, and the
       counts are kept, except by ``pnl_rst_n``), a beat offered in
       ``pnl_rst_n``, a late answer to an arm that follows only the first
       beat of a symbol after ``pnl_rst_n``, symbol 0 armed after
       ``pnl_rst_n`` with no beat seen, ``PANEL_COUNTS`` and ``PANEL_SYMBOL``
       read during a 400 ns ``pnl_rst_n``, a ring read in the first cycle
       after ``ring_rst_n``, and ``pnl_rst_n`` and ``core_rst_n`` each moved
       across one commit. Asserted from 4 cycles before to 16 cycles after
       the commit, the panel must end disarmed. With the commit from 3 cycles
       before to 6 cycles after the release, a commit taken on the second
       edge after the rise or earlier must be lost, and one on the fourth or
       later must arm.
   * - ``+test=ring +panel=3``
     - Reset values, registers that do not exist, a write to ``ID``, reads
       and writes to every other node, writes that must not clear
       (``PANEL_CTRL`` to other nodes, other registers with bit 0 set,
       ``PANEL_CTRL`` with bit 0 clear, frames of 2 to 8 bytes), reads of
       4 and 8 bytes, counts kept through ``ring_rst_n``, ``ring_rst_n``
       and ``pnl_rst_n`` at each byte of a clear, and a clear between
       counted captures.

A frame of another length that reaches this node must still come back with
the answer bit, because the node cannot know the length when it passes
byte 0.

Results
~~~~~~~

All seven runs pass on the RTL. They took 0.9 s together on one thread.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Entries checked
   * - ``capture``
     - 6 us
     - 1,280
   * - ``capture +panel=3 +gaps``
     - 8 us
     - 1,280
   * - ``late``
     - 14 us
     - 1,250
   * - ``overflow``
     - 2 us
     - 434
   * - ``saturate``
     - 115 us
     - 3,156
   * - ``resets``
     - 37 us
     - 3,105
   * - ``ring``
     - 22 us
     - 567

The mutation check of the sign-off command was run on a copy of the
partition's configuration with this bench added. It caught 29 of 30 mutants
in the general draw and 19 of 20 in control logic. In the same draw the
top-level testbench alone catches 29 of 30 and 19 of 20 since the ``late``
run was extended, and this bench alone 28 of 30 and 19 of 20. Only the
top-level testbench counts at a release. The mutant that this bench misses and the top-level testbench
catches leaves the valid bits of the partition's sideband delay line set
through a reset or a disarm. No run here shows it, because no entry of a cut
capture came out after any reset with the mutant either, and the interface
guide allows entries of a re-armed or disarmed capture to remain. The two
survivors of both benches are below.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no test shows it
   * - The panel reset no longer reaches the panel side of the ring's
       register handshakes (``panel_reset`` stuck at 0 in
       ``panel_reset | ring_reset_panel``)
     - Not shown. The counters are cleared by the same reset, so a clear or
       copy that the reset cuts off, or repeats, leaves the same values at
       the ring. ``pnl_rst_n`` at each byte of a clear and during a long
       reset gives the same reads with the mutant.
   * - The clear handshake's panel side takes its data while idle rather
       than on the transfer (``request_synced`` inverted in
       ``request_synced != acknowledge``)
     - Not shown. The panel side takes the request about 3 ns after the
       ring side raises it, and the ring side can change the data only at
       its next edge, 10 ns later, so the data is the same either way.

What is not covered
~~~~~~~~~~~~~~~~~~~

* The synchronizers are simulated without metastability, so the third-edge
  case of every crossing is reached only where the clock phases give it.
* Arms less than the rotator's latency apart during one symbol were seen to
  count every late answer in ``PANEL_COUNTS`` while only the first late entry
  reached the read side (258 counted, 1 entry). The specification does not
  say whether a re-arm discards an entry in flight, so the ``saturate`` run
  waits for each late entry before it arms again.
* A clear that meets a counted event is not checked, because either order
  may win.
* ``scan_en`` is held at 0. Scan shift is covered by the scan flush script.

The entry comparison was seen to fail on a copy of ``panel_capture.hex`` with
bit 40 of the expected data of element 7 of the first capture inverted.
