deliberate test bug: a calibration report carries weak in bit 26
ECO 1 fault of the new logic, planted in the patched copy; the patched bench must fail.

--- a/build/eco1/src/rtl/top/tdoa_sequencer.sv
+++ b/build/eco1/src/rtl/top/tdoa_sequencer.sv
@@ -552,7 +552,7 @@
     if (descriptor_bad) begin
       report_beat = {44'd0, 1'b1, 3'd0, tag};
     end else if (calibration) begin
-      report_beat = {calibration_result, 1'b0, report_index[1:0],
+      report_beat = {calibration_result, 1'b0, report_index[1] | report_weak, report_index[0],
                      panel_flags[report_index[3:2]], panel_error[report_index[3:2]],
                      1'b1, report_index[3:2], tag};
     end else begin
