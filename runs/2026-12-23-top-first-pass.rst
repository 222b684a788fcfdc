Top, first pass to GDS
======================

The top was taken from synthesis to GDS with the planned ``core_clk`` trunk,
first in scratch builds and then in ``build/tdoa_top`` against the partition's
routed views. Each stage ran the flow's own script, except that from the
clock tree on the fast scene also read the partition's fast view (see "Not
checked"). The scratch builds were for diagnosis only and are not handed
off.

.. list-table:: Stage times of the last run (8 threads)
   :header-rows: 1

   * - Stage
     - Wall time (s)
   * - Synthesis
     - 7
   * - Floorplan, power grid, scan swap
     - 4
   * - Placement
     - 21
   * - Trunk, leaf trees, repair
     - 35
   * - Global and detailed routing, repair
     - 94
   * - ECO
     - 10
   * - Fill, GDS merge, extraction
     - 120

Pads chased a moving aim
------------------------

The first trunk measured every leaf, padded each one to the slowest, and
measured again. The aim was taken afresh in each round, and one
``BUFx2_ASAP7_75t_R`` pad was counted as 15 ps where it gives 25 to 27 ps.
Every overshoot raised the aim for the next round::

    trunk: round 3 fit driver at ... sinks 688.4 to 698.1 ps, gap 0.0 ps, 7 pads
    trunk: round 3 cap0 driver at ... sinks 548.5 to 781.9 ps, gap 28.0 ps, 7 pads
    trunk: 195 trunk cells, of which 172 pads

The aim is now fixed at the slowest leaf of the first measure, and the pad
delay is measured from the leaves that were padded in the round before. The
same database then took 52 pads, and every leaf ended within 13 ps of the aim.

Memories late on the leaf nets
------------------------------

The memory clock pins were held off the gated nets while the tree was built
and then hung on the nearest leaf net. Each memory pin loaded a leaf buffer
that already drove its registers, and the IFFT banks arrived 50 to 60 ps
after the registers (``ifft`` 481 to 560 ps, a region skew of 79 ps). Each
such memory now gets its own copy of the nearest leaf buffer on that
buffer's input net, and the region read 506 to 523 ps. The capture memories
lie far from their six gated registers and stay sinks of the tree builder,
which spread them by 5 ps or less.

Partition view from placement
-----------------------------

The first top used a partition view written from the placed partition. Its
``pnl_clk`` pin carried the whole unbuffered clock net (3,058 fF), so the
arrival at the pin read 1.0 to 2.8 ns, and hold repair on the stream ports
stopped at its buffer limit::

    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 14330 buffers

With views written from the partition's built tree (pin 7.5 fF, ``core_clk``
insertion 151 to 167 ps) the repair finished within its limit, and the trunk
reads the partition's insertion from the view. Hold repair after the tree
still takes about 6,600 buffers on some 2,200 endpoints. Most are input
ports, whose minimum delay of 0 counts from the mean arrival while the
capturing register sees 5% OCV on about 450 ps of insertion, and scan hops
between leaves. Routing repair adds about 1,400 and the ECO 10.

Router stopped at the IFFT bank
-------------------------------

One placement left 303 violations after four rounds of detailed routing,
packed at x 180 to 190 um and y 100 to 135 um, which is the west edge of
IFFT bank 0 and the north pins of partition 1 under it::

    [WARNING DRT-9910] 303 violations are left after 4 rounds; this call does not close the route.
    [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move. ... (most over u_ifft.g_lane\[0\].u_lane.u_bank.u_macro)

They were 110 end-of-line keep-outs, 95 shorts and 48 end-of-line spacings,
mostly on M6 and M4, and extraction then refused the layout (RCX-0577, 160
faults). Between the partition row and the memory band only 6 um were left
for the partition's north pins to escape sideways, because M4 is blocked
over the banks. The gap was raised to 10 um (``band_gap`` in the top's
settings). The next two placements routed with no violation, and the
tightest global-route cell stayed at 120 to 123% of what the detailed router
can fill.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed scratch run
     - Last run (``build/tdoa_top``)
   * - Cells after placement
     - 61,391
     - 61,766
   * - Utilization after routing and ECO
     - not measured
     - 55%
   * - Global route overflow
     - 0
     - 0
   * - Router violations
     - 303
     - 0
   * - Setup at SS, flow (ps)
     - 28.2 (before the band change)
     - 31.9
   * - Hold at SS and FF after the ECO (ps)
     - 20.2 and 8.8
     - 15.8 and 10.0
   * - Trunk cells (pads)
     - 195 (172)
     - 95 (65)
   * - Insertion, flat, SS (ps)
     - not measured
     - 424.0 to 482.9
   * - Skew, flat, block-wide (ps)
     - not measured
     - 58.9
   * - Gated share
     - 95.0% of the top's own
     - 96.3% of 13,705 with the partitions

Flat timing (``make flat-timing``) passed every mode and corner on the last
run. On the run before it, against the partition built at 23:33, shift mode
at FF missed hold by 7.6 ps on a scan path inside each partition
(``g_chain[3].u_rotator.residual[7][8]`` to ``residual[6][6]``); the
partition built after it holds that path at 10.7 ps.

Sign-off
--------

Sign-off ran first on the timing groups alone (slack, electrical, clocks,
sdc, constrained and exceptions), on the layout of the last run with the
partition's views. All six passed. ``runs/tdoa_top_signoff.txt`` holds the
excerpt.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - func, SS
     - 40.0
     - 16.3
   * - func, TT
     - 186.1
     - 14.9
   * - func, FF
     - 249.4
     - 8.0
   * - shift, SS
     - 4,932
     - 16.3
   * - shift, FF
     - 5,313
     - 8.0

Sign-off's own clock figures agree with the trunk report: a mean
``core_clk`` arrival of 422 ps at SS over the top's registers, 49.8 ps of
skew among them, and the registers on port paths within 28 ps of the mean,
against a bar of 47 ps. These count the top's own registers only; the trunk
report and flat timing cover the registers inside the partitions.

The whole run followed on the same layout and ended in SIGNOFF FAIL, so the
top is not signed off. Every layout and timing check passed: placement,
grid, routing (no violation, no open or short), DRC, LVS (traced to the
cells' and macros' pins, since ASAP7 has no device deck), macros, static IR
drop (1.53% on VDD and 1.29% on VSS against 2.25%, worst at IFFT bank 2),
power (123 mW), parasitics, corners, slack, clocks, electrical, sdc,
constrained, exceptions, equiv, rtl, design, size and goals. Seven checks
failed, none of them in the layout:

.. list-table::
   :header-rows: 1

   * - Check
     - What failed
   * - bench
     - the sweep run from a random start state, at 184 ns (occasion 0, no
       report beat), as in the partition's own run
   * - coverage, mutants
     - could not run while the sweep run fails
   * - gatesim
     - 0 of 24: on both netlists some random start states give a report beat
       at 1.412 ns, before any reset has landed, and sweep fails as above
   * - crossings
     - 122 crossings of the raw resets and of the ring node's handshakes have
       no entry in the top's configuration
   * - levels
     - the partition's own run says FAIL, and its RTL changed after it
   * - record
     - no row in ``runs/signoff.csv`` until a run with ``--record`` is
       committed

Each stands in ``signoff/pending``. The whole run was started from a copy of
the tree, because the tree then held two lists of open items, which sign-off
refuses. The copy held the partition's rows alone, and it had no lock to
compare, so the lock check was not run.

Not checked
-----------

The trunk report reads SS only; the skew limits were not measured at FF,
although sign-off's port skew at FF (8.9 ps) and its hold checks cover that
corner. The layout was built by running the stage scripts directly, not by
``make``, because the top's clock tree stage stops in the flow as it stands
(the fast scene does not read the partition's fast view, STA-1112). The
memories have typical views only, so every timing figure on a memory path
is an estimate.
