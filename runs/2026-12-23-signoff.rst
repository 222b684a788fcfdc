Sign-off of both levels
=======================

After the RTL fixes of da78494 both levels were rebuilt from synthesis with
``make THREADS=8`` and given whole runs of the sign-off command with
``--record``, the partition first, since the top's ``levels`` check needs its
verdict on the same GDS and RTL.

Partition
---------

The whole run gave SIGNOFF PASS with 26 checks passed (excerpt in
``tdoa_panel_signoff.txt``). Coverage reached 100% of lines and 99.1% of
branches. The mutation check caught 28 of 30 (93%) and 15 of 20 (75%) in
control logic with both benches; before the partition's own testbench and the
new sweep cases the same check had caught 23 of 30 and 9 of 20.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (run D, 95302c6)
     - This run (da78494)
   * - Setup at SS (ps)
     - +29.1
     - +35.0
   * - Hold at FF (ps)
     - +10.5
     - +9.5
   * - Cells after synthesis
     - 28,419
     - 27,769
   * - Static drop, VDD (%)
     - 0.16
     - 0.18
   * - Verdict
     - FAIL (design, mutants, crossings, record)
     - PASS

Top
---

The first whole run on the rebuilt top (02:02) gave SIGNOFF PASS with 29 checks
passed: setup +38.7 ps at SS, hold +8.2 ps at FF, 122.7 mW. The floorplan
check then failed one item on the same layout:

.. code-block:: text

   check_floorplan: channels: FAIL ([10.8, 12.53, 12.53] um, at most 12.0)

Each partition's position had been snapped to the 1.728 um pin grid on its
own, so the channels alternated. The floorplan now snaps the pitch, and all
three channels are 10.8 um. The partition's database was rebuilt with the
same GDS (sha256 46c5b2da...), so its verdict still holds. The top was
rebuilt (setup +34.8 ps at SS, hold +10.1 ps at FF in the flow) and signed off
again at 03:01: SIGNOFF PASS with 29 checks passed, setup +44.3 ps at SS,
hold +8.9 ps at FF, 123.0 mW. ``tdoa_top_signoff.txt`` holds that run's
lines.

Project checks
--------------

The trunk report and flat timing below were read before the top was
rebuilt after the channel fix, not on the rebuilt top, although they were
first given here as its figures. The run record "Make signoff from a clean
checkout" gives both on the signed-off layout. On the top before the fix:
the trunk report passed (insertion 423.7 to 469.6 ps,
46.0 ps block-wide skew, at most 40.6 ps in a region, enable slack at least
451 ps, 96.3% gated); flat timing passed in both modes at SS and FF; the scan
flush returned the pattern through all 3 partition chains and all 17 top
chains of the final netlists; the floorplan check passed 17 of 17 items on
the partition and 28 of 28 on the top; the four-state reset run passed. The
static drop of the two levels added per rail is 1.75% on VDD and 1.46% on
VSS against 3% (``ir_total.txt``).

Not checked: the memories have typical-only views, so memory paths and the
memories' power are estimates. ASAP7 has no LVS deck, so LVS traced metal to
pins and extracted no device.
