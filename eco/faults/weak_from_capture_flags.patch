deliberate test bug: weak takes the error from the capture's own flags, missing a reset seen during the occasion
ECO 1 fault of the new logic, planted in the patched copy; the patched bench must fail.

--- a/build/eco1/src/rtl/top/tdoa_sequencer.sv
+++ b/build/eco1/src/rtl/top/tdoa_sequencer.sv
@@ -536,7 +536,7 @@
   // Build the report beats
   // A sounding report is weak when its panel has no error and its peak field
   // lies below the descriptor's floor.
-  assign report_weak = !panel_error[report_index[1:0]] && sounding_result[31:16] < floor;
+  assign report_weak = !(|capture_flags[report_index[1:0]]) && sounding_result[31:16] < floor;
 
   always_comb begin
     if (descriptor_bad) begin
