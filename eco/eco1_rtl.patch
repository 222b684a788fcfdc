--- a/rtl/top/tdoa_ring_node_top.sv
+++ b/rtl/top/tdoa_ring_node_top.sv
@@ -23,7 +23,7 @@
   input  logic [80:0] copy_data
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h7D0A0100;
+  localparam logic [31:0] IDENTIFIER = 32'h7D0A0101;
 
   logic [2:0]  position;
   logic        addressed;
--- a/rtl/top/tdoa_sequencer.sv
+++ b/rtl/top/tdoa_sequencer.sv
@@ -121,6 +121,8 @@
   logic        descriptor_bad;
   logic [7:0]  symbol;
   logic [15:0] tag;
+  logic [15:0] floor;
+  logic        report_weak;
 
   logic [1:0]  ifft_panel_next;
   logic        search_pending;
@@ -433,6 +435,7 @@
       comb_minus1   <= beat[21:20];
       threshold     <= beat[29:22];
       tag           <= beat[47:32];
+      floor         <= beat[63:48];
     end
   end
 
@@ -531,6 +534,10 @@
   end
 
   // Build the report beats
+  // A sounding report is weak when its panel has no error and its peak field
+  // lies below the descriptor's floor.
+  assign report_weak = !panel_error[report_index[1:0]] && sounding_result[31:16] < floor;
+
   always_comb begin
     if (descriptor_bad) begin
       last_index = 4'd0;
@@ -549,7 +556,7 @@
                      panel_flags[report_index[3:2]], panel_error[report_index[3:2]],
                      1'b1, report_index[3:2], tag};
     end else begin
-      report_beat = {sounding_result, 6'd0, conv_span[report_index[1:0]],
+      report_beat = {sounding_result, 5'd0, report_weak, conv_span[report_index[1:0]],
                      panel_flags[report_index[1:0]], panel_error[report_index[1:0]],
                      1'b0, report_index[1:0], tag};
     end
