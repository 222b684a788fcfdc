deliberate test bug: the top's ID keeps the 1.2 value
ECO 1 fault of the new logic, planted in the patched copy; the patched bench must fail.

--- a/build/eco1/src/rtl/top/tdoa_ring_node_top.sv
+++ b/build/eco1/src/rtl/top/tdoa_ring_node_top.sv
@@ -23,7 +23,7 @@
   input  logic [80:0] copy_data
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h7D0A0101;
+  localparam logic [31:0] IDENTIFIER = 32'h7D0A0100;
 
   logic [2:0]  position;
   logic        addressed;
