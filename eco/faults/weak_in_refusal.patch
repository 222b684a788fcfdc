deliberate test bug: the refused descriptor's report carries weak
ECO 1 fault of the new logic, planted in the patched copy; the patched bench must fail.

--- a/build/eco1/src/rtl/top/tdoa_sequencer.sv
+++ b/build/eco1/src/rtl/top/tdoa_sequencer.sv
@@ -550,7 +550,7 @@
 
   always_comb begin
     if (descriptor_bad) begin
-      report_beat = {44'd0, 1'b1, 3'd0, tag};
+      report_beat = {37'd0, report_weak, 6'd0, 1'b1, 3'd0, tag};
     end else if (calibration) begin
       report_beat = {calibration_result, 1'b0, report_index[1:0],
                      panel_flags[report_index[3:2]], panel_error[report_index[3:2]],
