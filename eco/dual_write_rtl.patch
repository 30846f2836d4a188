--- a/rtl/top/pyr_axi_write.sv
+++ b/rtl/top/pyr_axi_write.sv
@@ -51,8 +51,10 @@
   logic              stage_taken;
   logic              address_valid;
   logic [36:0]       address_out;
-  logic              address_taken;
-  logic [3:0]        taken_burst;
+  logic              address_shown;
+  logic              address_new;
+  logic              address_entered;
+  logic [3:0]        entered_burst;
 
   // bursts from address to response
   logic [3:0]        burst [4];
@@ -176,20 +178,26 @@
   assign m_axi_awlen   = {4'd0, address_out[4], address_out[4], 2'b11};
   assign m_axi_awvalid = address_valid && bus_enable;
 
-  // Register each accepted address beside the pins
+  // Enter each burst for its data and its response in the first cycle that shows its address, registered beside
+  // the pins, so that its data follows AWVALID and never waits for AWREADY; AWVALID holds until taken, so a burst
+  // is new when no earlier cycle showed it untaken
+  assign address_new = m_axi_awvalid && !address_shown;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      address_taken <= 1'b0;
-      taken_burst   <= '0;
+      address_shown   <= 1'b0;
+      address_entered <= 1'b0;
+      entered_burst   <= '0;
     end else begin
-      address_taken <= m_axi_awvalid && m_axi_awready;
-      if (m_axi_awvalid && m_axi_awready) begin
-        taken_burst <= address_out[3:0];
+      address_shown   <= m_axi_awvalid && !m_axi_awready;
+      address_entered <= address_new;
+      if (address_new) begin
+        entered_burst <= address_out[3:0];
       end
     end
   end
 
-  // Keep accepted bursts in address order for the data and the responses
+  // Keep the bursts in address order for the data and the responses
   assign data_burst_valid = data_pointer != push_pointer;
   assign {data_engine, data_ring, data_last} = burst[data_pointer[1:0]];
 
@@ -201,8 +209,8 @@
         burst[entry] <= '0;
       end
     end else begin
-      if (address_taken) begin
-        burst[push_pointer[1:0]] <= taken_burst;
+      if (address_entered) begin
+        burst[push_pointer[1:0]] <= entered_burst;
         push_pointer             <= push_pointer + 3'd1;
       end
       if (response_taken) begin
