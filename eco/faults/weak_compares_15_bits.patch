deliberate test bug: weak compares only the low 15 bits of peak and floor
ECO 1 fault of the new logic, planted in the patched copy; the patched bench must fail.

--- a/build/eco1/src/rtl/top/tdoa_sequencer.sv
+++ b/build/eco1/src/rtl/top/tdoa_sequencer.sv
@@ -536,7 +536,7 @@
   // Build the report beats
   // A sounding report is weak when its panel has no error and its peak field
   // lies below the descriptor's floor.
-  assign report_weak = !panel_error[report_index[1:0]] && sounding_result[31:16] < floor;
+  assign report_weak = !panel_error[report_index[1:0]] && sounding_result[30:16] < floor[14:0];
 
   always_comb begin
     if (descriptor_bad) begin
