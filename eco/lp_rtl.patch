--- a/rtl/engine/pyr_bank.sv
+++ b/rtl/engine/pyr_bank.sv
@@ -81,6 +81,20 @@
     end
   end
 
+  // Macro clocks, each gated by its macro's registered chip enable, so that a macro sees only the edges at which
+  // its chip enable is 1; open in reset and while shifting, as every gate is
+  logic [1:0] macro_clk;
+
+  for (genvar macro = 0; macro < 2; macro++) begin : macro_gates
+    pyr_clock_gate u_macro_gate (
+      .clk(clk),
+      .enable(macro_enable[macro]),
+      .reset_active(reset),
+      .scan_en(scan_en),
+      .gated_clk(macro_clk[macro])
+    );
+  end
+
   // Macros and the bank mux
   logic [63:0] a_bank_word;
   logic [63:0] b_bank_word;
@@ -96,7 +110,7 @@
       .addr_in(macro_address[0][6:0]),
       .we_in(macro_write[0]),
       .wd_in(write_data),
-      .clk(clk),
+      .clk(macro_clk[0]),
       .ce_in(macro_enable[0])
     );
 
@@ -105,7 +119,7 @@
       .addr_in(macro_address[1][6:0]),
       .we_in(macro_write[1]),
       .wd_in(write_data),
-      .clk(clk),
+      .clk(macro_clk[1]),
       .ce_in(macro_enable[1])
     );
 
@@ -120,7 +134,7 @@
       .addr_in(macro_address[0]),
       .we_in(macro_write[0]),
       .wd_in(write_data[31:0]),
-      .clk(clk),
+      .clk(macro_clk[0]),
       .ce_in(macro_enable[0])
     );
 
@@ -129,7 +143,7 @@
       .addr_in(macro_address[1]),
       .we_in(macro_write[1]),
       .wd_in(write_data[63:32]),
-      .clk(clk),
+      .clk(macro_clk[1]),
       .ce_in(macro_enable[1])
     );
 
@@ -235,4 +249,26 @@
     assert property (read_data_two_cycles);
   end
 
+  // Check that each macro's clock pulses in every cycle in which its chip enable is 1, and in no other cycle
+  // outside reset and shift: each gated edge flips a marker, and the next clock edge compares the flip with the
+  // chip enable that the gate took
+  for (genvar macro = 0; macro < 2; macro++) begin : macro_clock_checks
+    logic pulse_marker = 1'b0;
+    logic pulse_marker_seen = 1'b0;
+
+    always_ff @(posedge macro_clk[macro]) begin
+      pulse_marker <= !pulse_marker;
+    end
+
+    always_ff @(posedge clk) begin
+      pulse_marker_seen <= pulse_marker;
+    end
+
+    property macro_clock_follows_enable;
+      @(posedge clk) disable iff (checks_live !== 1'b1)
+        $past(!reset && !scan_en) |-> ((pulse_marker != pulse_marker_seen) == $past(macro_enable[macro]));
+    endproperty
+    assert property (macro_clock_follows_enable);
+  end
+
 endmodule
--- a/rtl/top/pyr_prefetch.sv
+++ b/rtl/top/pyr_prefetch.sv
@@ -2,6 +2,7 @@
 module pyr_prefetch (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
   // burst queue
   input  logic             burst_push,
   input  logic             burst_slot,
@@ -274,6 +275,8 @@
 
       pyr_prefetch_ram u_ram (
         .clk(clk),
+        .reset_active(!rst_n),
+        .scan_en(scan_en),
         .enable(ram_enable),
         .write(ram_write),
         .address(ram_address),
--- a/rtl/top/pyr_prefetch_ram.sv
+++ b/rtl/top/pyr_prefetch_ram.sv
@@ -1,6 +1,8 @@
 // Prefetch slot macro
 module pyr_prefetch_ram (
   input  logic         clk,
+  input  logic         reset_active,
+  input  logic         scan_en,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   address,
@@ -8,12 +10,24 @@
   output logic [127:0] read_data
 );
 
+  // The macro's clock, gated by its chip enable (the arbiter's grant), so that the macro sees only the edges at
+  // which the chip enable is 1; open in reset and while shifting, as every gate is
+  logic macro_clk;
+
+  pyr_clock_gate u_macro_gate (
+    .clk(clk),
+    .enable(enable),
+    .reset_active(reset_active),
+    .scan_en(scan_en),
+    .gated_clk(macro_clk)
+  );
+
   fakeram_256x128 u_macro (
     .rd_out(read_data),
     .addr_in(address),
     .we_in(write),
     .wd_in(write_data),
-    .clk(clk),
+    .clk(macro_clk),
     .ce_in(enable)
   );
 
@@ -23,4 +37,24 @@
   endproperty
   assert property (write_enabled);
 
+  // check that the macro's clock pulses in every cycle in which its chip enable is 1, and in no other cycle outside
+  // reset and shift: each gated edge flips a marker, and the next clock edge compares the flip with the chip enable
+  // that the gate took
+  logic pulse_marker = 1'b0;
+  logic pulse_marker_seen = 1'b0;
+
+  always_ff @(posedge macro_clk) begin
+    pulse_marker <= !pulse_marker;
+  end
+
+  always_ff @(posedge clk) begin
+    pulse_marker_seen <= pulse_marker;
+  end
+
+  property macro_clock_follows_enable;
+    @(posedge clk) disable iff (reset_active !== 1'b0)
+      $past(reset_active === 1'b0 && scan_en === 1'b0) |-> ((pulse_marker != pulse_marker_seen) == $past(enable));
+  endproperty
+  assert property (macro_clock_follows_enable);
+
 endmodule
--- a/rtl/top/pyr_staging.sv
+++ b/rtl/top/pyr_staging.sv
@@ -88,6 +88,8 @@
 
       pyr_staging_ram u_ram (
         .clk(clk),
+        .reset_active(!rst_n),
+        .scan_en(scan_en),
         .enable(ram_enable),
         .write(ram_write),
         .address(ram_address),
--- a/rtl/top/pyr_staging_ram.sv
+++ b/rtl/top/pyr_staging_ram.sv
@@ -1,6 +1,8 @@
 // Staging macro
 module pyr_staging_ram (
   input  logic         clk,
+  input  logic         reset_active,
+  input  logic         scan_en,
   input  logic         enable,
   input  logic         write,
   input  logic [5:0]   address,
@@ -8,12 +10,24 @@
   output logic [255:0] read_data
 );
 
+  // The macro's clock, gated by its chip enable (the arbiter's grant), so that the macro sees only the edges at
+  // which the chip enable is 1; open in reset and while shifting, as every gate is
+  logic macro_clk;
+
+  pyr_clock_gate u_macro_gate (
+    .clk(clk),
+    .enable(enable),
+    .reset_active(reset_active),
+    .scan_en(scan_en),
+    .gated_clk(macro_clk)
+  );
+
   fakeram7_64x256 u_macro (
     .rd_out(read_data),
     .addr_in(address),
     .we_in(write),
     .wd_in(write_data),
-    .clk(clk),
+    .clk(macro_clk),
     .ce_in(enable)
   );
 
@@ -23,4 +37,24 @@
   endproperty
   assert property (write_enabled);
 
+  // check that the macro's clock pulses in every cycle in which its chip enable is 1, and in no other cycle outside
+  // reset and shift: each gated edge flips a marker, and the next clock edge compares the flip with the chip enable
+  // that the gate took
+  logic pulse_marker = 1'b0;
+  logic pulse_marker_seen = 1'b0;
+
+  always_ff @(posedge macro_clk) begin
+    pulse_marker <= !pulse_marker;
+  end
+
+  always_ff @(posedge clk) begin
+    pulse_marker_seen <= pulse_marker;
+  end
+
+  property macro_clock_follows_enable;
+    @(posedge clk) disable iff (reset_active !== 1'b0)
+      $past(reset_active === 1'b0 && scan_en === 1'b0) |-> ((pulse_marker != pulse_marker_seen) == $past(enable));
+  endproperty
+  assert property (macro_clock_follows_enable);
+
 endmodule
--- a/rtl/top/pyr_top.sv
+++ b/rtl/top/pyr_top.sv
@@ -269,6 +269,7 @@
   pyr_prefetch u_prefetch (
     .clk(clk),
     .rst_n(prefetch_rst_n),
+    .scan_en(scan_en),
     .burst_push(burst_push),
     .burst_slot(burst_slot),
     .burst_row(burst_row),
