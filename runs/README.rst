Runs
====

Each row is one run of the flow that decided something. Slack is the worst
setup slack at SS (0.63 V, 100 C) with 5% OCV; hold is the worst hold slack
at FF. A dash means that the stage was not reached. DRC counts markers that
sign-off judges (rules that stock blocks also break are left out), and cells
are after synthesis.

RTL freeze: the RTL is frozen at commit da78494. From then on an RTL change
needs a reason from a report, a review or a failing test. Figures that rest on the
memories' typical-only timing views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `First synthesis <2026-12-22-first-synthesis.rst>`_
     - b69575a
     - tdoa_top
     - synthesis
     - +19 (estimate)
     - 0
     - -
     - -
     - -
     - 50,396
     - -
   * - `First synthesis <2026-12-22-first-synthesis.rst>`_
     - 63adad0
     - tdoa_panel
     - synthesis
     - -45 (estimate)
     - -
     - -
     - -
     - -
     - 27,660
     - -
   * - `First placement <2026-12-22-first-placement.rst>`_
     - 1c01816
     - tdoa_panel
     - placement
     - +27.3 (pnl_clk)
     - 0
     - -
     - -
     - -
     - 32,850
     - 5,594
   * - `Partition first pass <2026-12-23-panel-first-pass.rst>`_ (run D)
     - 95302c6
     - tdoa_panel
     - GDS, sign-off
     - +29.1
     - 0
     - +10.5
     - 0
     - 0
     - 28,419
     - 5,223
   * - `Top first pass <2026-12-23-top-first-pass.rst>`_
     - 52e91cc
     - tdoa_top
     - GDS, sign-off
     - +40.0
     - 0
     - +8.0
     - 0
     - 0
     - 49,590
     - 11,046
   * - `Sign-off of both levels <2026-12-23-signoff.rst>`_
     - da78494
     - tdoa_panel
     - SIGNOFF PASS
     - +35.0
     - 0
     - +9.5
     - 0
     - 0
     - 27,769
     - 5,165
   * - `Sign-off of both levels <2026-12-23-signoff.rst>`_
     - da78494, 52e91cc
     - tdoa_top
     - SIGNOFF PASS
     - +44.3
     - 0
     - +8.9
     - 0
     - 0
     - 49,590
     - 11,204
   * - `Make signoff from a clean checkout <2026-12-23-make-signoff.rst>`_ (4,091 s)
     - dbce42f
     - tdoa_panel
     - SIGNOFF PASS
     - +35.0
     - 0
     - +9.5
     - 0
     - 0
     - 27,769
     - 5,165
   * - `Make signoff from a clean checkout <2026-12-23-make-signoff.rst>`_ (4,091 s)
     - dbce42f
     - tdoa_top
     - SIGNOFF PASS
     - +44.3
     - 0
     - +8.9
     - 0
     - 0
     - 49,590
     - 11,204
   * - `Make signoff from a clean checkout <2026-12-23-make-signoff.rst>`_ (4,384 s)
     - 3a71902
     - tdoa_panel
     - SIGNOFF PASS
     - +35.0
     - 0
     - +9.5
     - 0
     - 0
     - 27,769
     - 5,165
   * - `Make signoff from a clean checkout <2026-12-23-make-signoff.rst>`_ (4,384 s)
     - 3a71902
     - tdoa_top
     - SIGNOFF PASS
     - +44.3
     - 0
     - +8.9
     - 0
     - 0
     - 49,590
     - 11,204
   * - `Make signoff from a clean checkout <2026-12-23-make-signoff.rst>`_ (3,962 s)
     - 25170ca
     - tdoa_panel
     - SIGNOFF PASS
     - +35.0
     - 0
     - +9.5
     - 0
     - 0
     - 27,769
     - 5,165
   * - `Make signoff from a clean checkout <2026-12-23-make-signoff.rst>`_ (3,962 s)
     - 25170ca
     - tdoa_top
     - SIGNOFF PASS
     - +44.3
     - 0
     - +8.9
     - 0
     - 0
     - 49,590
     - 11,204
   * - `Closure of the release candidate <2026-12-23-closure.rst>`_, validation run
     - 376f356
     - tdoa_panel
     - SIGNOFF FAIL (record only)
     - +123.2
     - 0
     - +9.8
     - 0
     - 0
     - 27,817
     - 5,193
   * - `Closure of the release candidate <2026-12-23-closure.rst>`_, validation run
     - 376f356
     - tdoa_top
     - SIGNOFF FAIL (record and levels only)
     - +21.5
     - 0
     - +7.8
     - 0
     - 0
     - 50,070
     - 11,095
   * - `Release 1.0 <2026-12-23-release.rst>`_ (3,812 s)
     - 7eb36f9
     - tdoa_panel
     - SIGNOFF PASS
     - +123.2
     - 0
     - +9.8
     - 0
     - 0
     - 27,817
     - 5,193
   * - `Release 1.0 <2026-12-23-release.rst>`_ (3,812 s)
     - 7eb36f9
     - tdoa_top
     - SIGNOFF PASS
     - +21.5
     - 0
     - +7.8
     - 0
     - 0
     - 50,070
     - 11,095
   * - `Release 1.1 <2026-12-23-release-1.1.rst>`_, validation run
     - 81727fb
     - tdoa_panel
     - SIGNOFF PASS (record written, not compared)
     - +19.2
     - 0
     - +6.0
     - 0
     - 0
     - 25,684
     - 4,989
   * - `Release 1.1 <2026-12-23-release-1.1.rst>`_, validation run
     - 81727fb
     - tdoa_top
     - SIGNOFF FAIL (levels only: the partition's run had not finished)
     - +5.3
     - 0
     - +4.8
     - 0
     - 0
     - 50,144
     - 10,838
   * - `Release 1.1 <2026-12-23-release-1.1.rst>`_
     - dcd70dc
     - tdoa_panel
     - SIGNOFF PASS
     - +19.2
     - 0
     - +6.0
     - 0
     - 0
     - 25,684
     - 4,989
   * - `Release 1.1 <2026-12-23-release-1.1.rst>`_
     - dcd70dc
     - tdoa_top
     - SIGNOFF PASS; make signoff FAIL in three project checks (4,817 s)
     - +5.3
     - 0
     - +4.8
     - 0
     - 0
     - 50,144
     - 10,838
   * - `Release 1.2 <2026-12-24-release-1.2.rst>`_, first release run
     - ed1cfb5
     - tdoa_panel
     - SIGNOFF FAIL in record only (wire length 3.2% over the 1.1 record); run stopped
     - +12.3
     - 0
     - +4.7
     - 0
     - 0
     - 25,684
     - 4,972
   * - `Release 1.2 <2026-12-24-release-1.2.rst>`_, validation build
     - ed1cfb5
     - tdoa_panel
     - SIGNOFF PASS (record written, not compared)
     - +12.3
     - 0
     - +4.7
     - 0
     - 0
     - 25,684
     - 4,972
   * - `Release 1.2 <2026-12-24-release-1.2.rst>`_, validation build
     - ed1cfb5
     - tdoa_top
     - SIGNOFF PASS (record written, not compared)
     - +12.1
     - 0
     - +1.9
     - 0
     - 0
     - 49,893
     - 10,696
   * - `Release 1.2 <2026-12-24-release-1.2.rst>`_
     - ac8361a
     - tdoa_panel
     - SIGNOFF PASS
     - +12.3
     - 0
     - +4.7
     - 0
     - 0
     - 25,684
     - 4,972
   * - `Release 1.2 <2026-12-24-release-1.2.rst>`_
     - ac8361a
     - tdoa_top
     - SIGNOFF PASS; make signoff passed every check (4,888 s)
     - +12.1
     - 0
     - +1.9
     - 0
     - 0
     - 49,893
     - 10,696
   * - `ECO 1 (release 1.3) <2026-12-24-eco1.rst>`_
     - d773a21
     - tdoa_top_eco1 (validation build)
     - SIGNOFF PASS; every project check of the ECO'd top passed
     - +12.1
     - 0
     - +1.6
     - 0
     - 0
     - 49,883
     - 10,717
   * - `ECO 1 (release 1.3) <2026-12-24-eco1.rst>`_, first release run
     - 5edb5d4
     - tdoa_top
     - SIGNOFF FAIL in levels and record (68.2 mW, the partitions' power
       missing), its run started before the partition's had ended; led to
       34db51f; its build and figures were not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
   * - `ECO 1 (release 1.3) <2026-12-24-eco1.rst>`_, release run
     - 34db51f
     - tdoa_top_eco1
     - SIGNOFF PASS at all three configurations; make signoff passed every
       check (7,411 s)
     - +12.1
     - 0
     - +1.6
     - 0
     - 0
     - 49,883
     - 10,717
   * - `Release 1.4 <2026-12-25-release-1.4.rst>`_, first layout run
     - 96ef22f
     - tdoa_panel
     - tie route stopped with 17 violations between held wiring and spares
       placed by the detailed placer; led to b0f24d7
     - \-
     - \-
     - \-
     - 0
     - 17
     - 25,684
     - \-
   * - `Release 1.4 <2026-12-25-release-1.4.rst>`_, validation
     - dabf883
     - tdoa_panel_spares, tdoa_top_spares
     - SIGNOFF PASS (partition, with ``--record``); top FAIL in levels only,
       its run started while the partition's was redone
     - +12.3, +12.1
     - 0
     - +4.7, +1.7
     - 0
     - 0
     - 25,684, 49,883
     - 5,000, 10,885
   * - `Release 1.4 <2026-12-25-release-1.4.rst>`_, release runs of dabf883 and bd1b37d
     - bd1b37d
     - all
     - stopped: no ``record`` rows (dabf883), then the 1.3 trunk plan's
       header line (bd1b37d); figures not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
   * - `Release 1.4 <2026-12-25-release-1.4.rst>`_, release run
     - 2846b56
     - tdoa_panel_spares, tdoa_top_spares
     - SIGNOFF PASS at both, release bars; make signoff passed every check
       (6,472 s)
     - +12.3, +12.1
     - 0
     - +4.7, +1.7
     - 0
     - 0
     - 25,684, 49,883
     - 5,000, 10,885
