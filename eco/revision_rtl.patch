--- a/rtl/top/pyr_registers.sv
+++ b/rtl/top/pyr_registers.sv
@@ -22,7 +22,7 @@
   output logic        irq_done
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5059_5201;
+  localparam logic [31:0] BLOCK_ID = 32'h5059_5202;
 
   localparam logic [9:0] INDEX_ID         = 10'd0;
   localparam logic [9:0] INDEX_CTRL       = 10'd1;
