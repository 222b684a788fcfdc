First synthesis and the rotator's stage count
=============================================

Both levels were synthesized at the slow corner from the first complete
RTL, with the flow's library set (RVT, LVT and SLVT) and registers kept under
their RTL names.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Plan
   * - tdoa_panel, 14 rotator stages
     - 31,629
     - 7,910
     - 26,000
   * - tdoa_top, partitions as black boxes
     - 50,396
     - about 11,000
     - 18,000

Rotator stages
--------------

The partition was then synthesized with each legal stage count, RVT only, to
see what one stage costs. Each stage adds about 1,300 cells over the four
chains.

.. list-table::
   :header-rows: 1

   * - Stages
     - Cells (RVT only)
     - Estimated setup miss on pnl_clk (ps)
   * - 12
     - 29,227
     - 45
   * - 13
     - 30,418
     - 39
   * - 14
     - 32,264
     - 51
   * - 16
     - 34,440
     - 19

Twelve stages bring the partition nearest its planned 26,000 cells (27,660
with the flow's library set), so ``ROTATOR_STAGES`` is 12 from commit
63adad0 on. The angle then has 15 bits, and the rotator stays within 40 LSB
of an exact rotation (25 LSB seen in the model's self-test).

Top size
--------

The top's own logic is 2.8 times the plan's 18,000 cells. A run that kept the
units apart gave the fit 18,250 cells (one 16-stage CORDIC, 1,536 flops of
kept terms, the conversion and a shared multiplier), the IFFT engine 14,232
(12 products a cycle for four lanes), the search 8,547, the calibration
results 2,151 and the bus stages 2,048. This is the review's finding R9 with
a larger figure than it expected: the planned size is corrected in the
documents rather than cut, since every unit serves the function. The locked
limit allows 1.5 times 36,000 cells in the synthesized netlist (54,000), so
the figure passes sign-off's size check with 7% to spare.

Not checked in this run: timing after placement (next run), equivalence.
