deliberate test bug: floor is taken from bits 63:48 of beat 1 instead of beat 0
ECO 1 fault of the new logic, planted in the patched copy; the patched bench must fail.

--- a/build/eco1/src/rtl/top/tdoa_sequencer.sv
+++ b/build/eco1/src/rtl/top/tdoa_sequencer.sv
@@ -435,7 +435,6 @@
       comb_minus1   <= beat[21:20];
       threshold     <= beat[29:22];
       tag           <= beat[47:32];
-      floor         <= beat[63:48];
     end
   end
 
@@ -447,6 +446,9 @@
       beat_count     <= 2'd1;
       descriptor_bad <= beat_last;
     end else if (state == DESC_BODY && beat_valid) begin
+      if (beat_count == 2'd1) begin
+        floor <= beat[63:48];
+      end
       if (beat_count != 2'd3) begin
         beat_count <= beat_count + 2'd1;
       end
