--- a/rtl/top/pyr_registers.sv
+++ b/rtl/top/pyr_registers.sv
@@ -37,6 +37,7 @@
   localparam logic [9:0] INDEX_TILES_DONE = 10'd10;
 
   logic        irq_enable;
+  logic        error_irq_enable;
   logic        busy;
   logic        done;
   logic        read_failed;
@@ -69,7 +70,8 @@
   // Write the configuration
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      irq_enable     <= 1'b0;
+      irq_enable       <= 1'b0;
+      error_irq_enable <= 1'b0;
       frame_width    <= '0;
       frame_height   <= '0;
       source_address <= '0;
@@ -77,7 +79,10 @@
       record_address <= '0;
     end else if (write_strobe) begin
       case (access_index)
-        INDEX_CTRL:       irq_enable            <= access_wdata[1];
+        INDEX_CTRL: begin
+          irq_enable       <= access_wdata[1];
+          error_irq_enable <= access_wdata[2];
+        end
         INDEX_FRAME_W:    frame_width           <= access_wdata[13:0];
         INDEX_FRAME_H:    frame_height          <= access_wdata[13:0];
         INDEX_SRC_LO:     source_address[31:4]  <= access_wdata[31:4];
@@ -110,7 +115,7 @@
       write_failed  <= write_error_event || (write_failed && !(status_clear && access_wdata[3]));
       done          <= frame_finished || (start_request && !geometry_valid)
                     || (done && !(status_clear && access_wdata[1]));
-      irq_done      <= done && irq_enable;
+      irq_done      <= (done && irq_enable) || ((read_failed || write_failed) && error_irq_enable);
       if (start_request && geometry_valid) begin
         busy       <= 1'b1;
         tiles_done <= '0;
@@ -131,7 +136,7 @@
     read_error = 1'b0;
     case (access_index)
       INDEX_ID:         read_data = BLOCK_ID;
-      INDEX_CTRL:       read_data[1] = irq_enable;
+      INDEX_CTRL:       read_data[2:1] = {error_irq_enable, irq_enable};
       INDEX_STATUS:     read_data[3:0] = {write_failed, read_failed, done, busy};
       INDEX_FRAME_W:    read_data[13:0] = frame_width;
       INDEX_FRAME_H:    read_data[13:0] = frame_height;
