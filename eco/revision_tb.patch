--- a/tb/pyr_top_tb.sv
+++ b/tb/pyr_top_tb.sv
@@ -12,7 +12,10 @@
   localparam logic [11:0] DST_LO = 12'h020;
   localparam logic [11:0] DST_HI = 12'h024;
   localparam logic [11:0] TILES_DONE = 12'h028;
-  localparam logic [31:0] ID_VALUE = 32'h5059_5201;
+  localparam logic [23:0] ID_BLOCK = 24'h50_5952;
+  localparam logic [7:0] ID_REVISION = 8'h02;
+  localparam logic [31:0] ID_VALUE = {ID_BLOCK, ID_REVISION};
+  localparam logic [31:0] ID_REVISION_1 = 32'h5059_5201;
   localparam logic [31:0] BUSY = 32'h1;
   localparam logic [31:0] DONE = 32'h2;
   localparam logic [31:0] RD_ERR = 32'h4;
@@ -601,12 +604,27 @@
     bit          completed;
     realtime     release_at;
     int          accesses;
+    logic [31:0] enables [2] = '{ERR_IRQ_EN, IRQ_EN | ERR_IRQ_EN};
+
+    // ERR_IRQ_EN alone, then with IRQ_EN, cleared by a core reset of the minimum length
+    foreach (enables[e]) begin
+      $display("core reset of 32 cycles with CTRL at %h: ERR_IRQ_EN must read 0 after it", enables[e]);
+      write_register(CTRL, enables[e]);
+      expect_register(CTRL, enables[e], "CTRL before the core reset");
+      pulse_core_reset(32);
+      wait_pclk(4);
+      read_register(CTRL, data);
+      if (data & ERR_IRQ_EN) fail($sformatf("ERR_IRQ_EN survives a core reset: CTRL reads %h, set to %h", data, enables[e]));
+      else if (data !== 32'd0) fail($sformatf("CTRL reads %h after a core reset, set to %h", data, enables[e]));
+    end
+
     u_memory.read_latency = 30;
     set_back_pressure(60, 0, 0);
     prepare_frame("f256x96", 40'h00_1000_0000, 768, 40'h00_2000_0000);
     launch_frame(1'b1);
+    write_register(CTRL, IRQ_EN | ERR_IRQ_EN);
     wait_traffic(1'b1, 20000);
-    $display("core reset with reads outstanding, a write burst open and a read address waiting");
+    $display("core reset with reads outstanding, a write burst open, a read address waiting and both enables set");
     #0.37;
     rst_n = 1'b0;
     u_apb.access(1'b0, ID, 32'd0, 1'b1, data, error, completed);
@@ -813,6 +831,72 @@
     expect_register(STATUS, 32'd0, "STATUS after clearing DONE");
   endtask
 
+  task automatic check_id();
+    logic [31:0] data;
+    read_register(ID, data);
+    $display("ID reads %h: block code %h, revision %h", data, data[31:8], data[7:0]);
+    if (data[31:8] !== ID_BLOCK) fail($sformatf("ID block code %h, expected %h", data[31:8], ID_BLOCK));
+    if (data[7:0] !== ID_REVISION) fail($sformatf("ID revision %h, expected %h", data[7:0], ID_REVISION));
+  endtask
+
+  // Write values to ID, the previous revision's among them; each must complete without PSLVERR and leave ID
+  task automatic check_id_writes();
+    logic [31:0] values [5] = '{ID_REVISION_1, 32'hffff_ffff, ~ID_VALUE, 32'h5059_52ff, 32'h0000_0002};
+    foreach (values[v]) begin
+      $display("ID: write of %h, which must complete without PSLVERR and leave ID at %h", values[v], ID_VALUE);
+      write_register(ID, values[v]);
+      expect_register(ID, ID_VALUE, $sformatf("ID after a write of %h", values[v]));
+    end
+    expect_register(CTRL, 32'd0, "CTRL after writes to ID");
+    expect_register(STATUS, 32'd0, "STATUS after writes to ID");
+  endtask
+
+  // A driver's probe of ERR_IRQ_EN: with STATUS at 0 and no frame, write CTRL with bit 2 set and
+  // IRQ_EN as it is, read it back, write back the old value; irq_done must stay low throughout
+  task automatic probe_error_enable(bit interrupt);
+    logic [31:0] previous;
+    logic [31:0] probed;
+    logic [31:0] status;
+    bit          finished;
+    int          highs;
+    int          tail;
+    int          bursts;
+    previous = {30'd0, interrupt, 1'b0};
+    write_register(CTRL, previous);
+    expect_register(CTRL, previous, "CTRL before the probe");
+    expect_register(STATUS, 32'd0, "STATUS before the probe");
+    expect_irq(1'b0, $sformatf("irq_done high before the probe with IRQ_EN %b", interrupt));
+    $display("probe of ERR_IRQ_EN with IRQ_EN %b: CTRL %h written, read back, %h written back", interrupt,
+             previous | ERR_IRQ_EN, previous);
+    bursts = u_memory.read_bursts + u_memory.write_bursts;
+    finished = 1'b0;
+    highs = 0;
+    tail = 0;
+    fork
+      begin
+        write_register(CTRL, previous | ERR_IRQ_EN);
+        read_register(CTRL, probed);
+        write_register(CTRL, previous);
+        finished = 1'b1;
+      end
+      while (tail < 12) begin
+        @(negedge clk);
+        if (irq_done !== 1'b0) highs++;
+        if (finished) tail++;
+      end
+    join
+    if (probed !== (previous | ERR_IRQ_EN))
+      fail($sformatf("probe with IRQ_EN %b: CTRL reads back %h, expected %h", interrupt, probed, previous | ERR_IRQ_EN));
+    if (highs != 0) fail($sformatf("probe with IRQ_EN %b: irq_done high in %0d samples", interrupt, highs));
+    expect_register(CTRL, previous, $sformatf("CTRL after the probe with IRQ_EN %b", interrupt));
+    read_register(STATUS, status);
+    if (status !== 32'd0) fail($sformatf("probe with IRQ_EN %b: STATUS %h after it, expected 0", interrupt, status));
+    if (u_memory.read_bursts + u_memory.write_bursts != bursts) fail("AXI traffic during the probe");
+    $display("probe with IRQ_EN %b: CTRL read back %h, ends at %h, STATUS %h, irq_done high in %0d samples",
+             interrupt, probed, previous, status, highs);
+    write_register(CTRL, 32'd0);
+  endtask
+
   task automatic test_registers();
     logic [11:0] offsets [11] = '{ID, CTRL, STATUS, FRAME_W, FRAME_H, SRC_LO, SRC_HI, SRC_STRIDE, DST_LO, DST_HI, TILES_DONE};
     logic [11:0] unmapped [7] = '{12'h02c, 12'h030, 12'h03c, 12'h040, 12'h100, 12'h800, 12'hffc};
@@ -820,11 +904,17 @@
 
     // reset values
     for (int r = 0; r < 11; r++) expect_register(offsets[r], r == 0 ? ID_VALUE : 32'd0, "reset value");
+    check_id();
+
+    // the probe of ERR_IRQ_EN, before the first START
+    probe_error_enable(1'b0);
+    probe_error_enable(1'b1);
 
     // access types and reserved bits
     check_masks();
     write_register(ID, 32'h0);
     expect_register(ID, ID_VALUE, "ID after a write");
+    check_id_writes();
     write_register(TILES_DONE, 32'h3ffff);
     expect_register(TILES_DONE, 32'd0, "TILES_DONE after a write");
     write_register(STATUS, 32'hffff_ffff);
