--- a/tb/pyr_top_tb.sv
+++ b/tb/pyr_top_tb.sv
@@ -27,6 +27,9 @@
   localparam int RECORD_BEATS = 340;
   localparam int STRIDE_BEATS = 352;
   localparam longint unsigned RECORD_STRIDE = 5632;
+  // Keep a shut write channel shut this long after the count awaited, about two chunks of one engine (a
+  // record of 22 chunks takes about 2,000 cycles), so that the master has the next bursts staged
+  localparam int WRITE_HOLD_CYCLES = 200;
   localparam int ENGINE_COUNT = 2;
 
   // clocks and resets
@@ -1110,6 +1113,110 @@
     check_frame(DONE);
   endtask
 
+  // Wait for irq_done and name the write traffic if the frame hangs
+  task automatic wait_frame_written(int max_cycles);
+    int     waited;
+    longint delay;
+    waited = 0;
+    @(negedge clk);
+    while (irq_done !== 1'b1) begin
+      @(negedge clk);
+      waited++;
+      if (waited > max_cycles)
+        fatal($sformatf("frame %s not complete after %0d cycles (write addresses shown %0d, the first at %h with AWLEN %0d, taken %0d, W bursts begun %0d, W beats %0d, records %0d of %0d)",
+                        frame_name, max_cycles, u_memory.addresses_shown, u_memory.first_awaddr, u_memory.first_awlen, u_memory.write_bursts,
+                        u_memory.data_bursts_begun, u_memory.write_beats, u_memory.records_complete, frame_tiles));
+    end
+    delay = u_memory.cycle - u_memory.last_response_cycle;
+    $display("irq_done after %0d cycles, %0d edges after the last write response", waited, delay);
+    if (u_memory.records_complete != frame_tiles)
+      fail($sformatf("irq_done with %0d of %0d records answered", u_memory.records_complete, frame_tiles));
+    else if (delay < 1 || delay > 3)
+      fail($sformatf("irq_done %0d edges after the last write response", delay));
+  endtask
+
+  // Start a frame with every flag clear
+  task automatic start_written_frame(string name, longint unsigned source, longint unsigned stride,
+                                     longint unsigned destination);
+    prepare_frame(name, source, stride, destination);
+    write_register(STATUS, DONE | RD_ERR | WR_ERR);
+    expect_register(STATUS, 32'd0, "STATUS before the frame");
+    launch_frame(1'b1);
+  endtask
+
+  // Finish a frame and check that the slave saw the address and the data of every burst
+  task automatic finish_written_frame(int max_cycles);
+    int bursts;
+    wait_frame_written(max_cycles);
+    check_frame(DONE);
+    bursts = frame_tiles * u_memory.RECORD_BURSTS;
+    if (u_memory.write_bursts != bursts || u_memory.addresses_shown != bursts || u_memory.data_bursts_begun != bursts)
+      fail($sformatf("frame %s: write addresses shown %0d, taken %0d, W bursts begun %0d, expected %0d",
+                     frame_name, u_memory.addresses_shown, u_memory.write_bursts, u_memory.data_bursts_begun, bursts));
+    $display("frame %s: %0d write bursts, each address taken after its first WVALID, at most %0d bursts between AWVALID and response",
+             frame_name, u_memory.write_bursts, u_memory.most_writes_open);
+    write_register(STATUS, DONE | RD_ERR | WR_ERR);
+    expect_register(STATUS, 32'd0, "STATUS after clearing");
+    expect_irq(1'b0, "irq_done high after DONE cleared");
+  endtask
+
+  // Wait in mid-cycle until the memory has seen the WLAST of count bursts, or with open, until count
+  // bursts are between AWVALID and their response
+  task automatic wait_write_count(bit open, int count, int max_cycles);
+    int waited;
+    waited = 0;
+    @(negedge clk);
+    while ((open ? u_memory.writes_open : u_memory.data_bursts_sent) < count) begin
+      @(negedge clk);
+      waited++;
+      if (waited > max_cycles)
+        fatal($sformatf("frame %s: %0d write bursts %s after %0d cycles, %0d awaited", frame_name,
+                        open ? u_memory.writes_open : u_memory.data_bursts_sent, open ? "open" : "sent",
+                        max_cycles, count));
+    end
+  endtask
+
+  // Run frames on a slave whose AWREADY waits for the burst's first WVALID
+  task automatic test_write_waits_address();
+    set_back_pressure(100, 0, 0);
+    u_memory.address_waits_data = 1'b1;
+    u_memory.read_latency = 8;
+    u_memory.read_limit = 1000;
+    start_written_frame("f32x32", 40'h00_0004_0000, 64, 40'h00_0010_0000);
+    finish_written_frame(10000);
+
+    // Shut AW until the first burst's data has gone out. Once AW is open the slave takes each address with
+    // its burst's first beat, so only here can the data of a later burst run ahead of its AWVALID.
+    u_memory.read_latency = 30;
+    set_back_pressure(70, 0, 0);
+    u_memory.ready_percent[u_memory.CHANNEL_AW] = 0;
+    u_memory.ready_percent[u_memory.CHANNEL_B] = 0;
+    start_written_frame("f64x64", 40'h00_0020_0000, 256, 40'h00_0030_0000);
+    wait_write_count(1'b0, 1, 5000);
+    wait_clk(WRITE_HOLD_CYCLES);
+    $display("frame %s with AW shut: write addresses shown %0d, W bursts begun %0d, W bursts sent %0d",
+             frame_name, u_memory.addresses_shown, u_memory.data_bursts_begun, u_memory.data_bursts_sent);
+    u_memory.ready_percent[u_memory.CHANNEL_AW] = 70;
+
+    // Keep B shut until the master holds its bound of 4 bursts open, and then long enough for a fifth to
+    // show. A fifth stops the test, since the records behind a broken bound would only repeat the failure.
+    wait_write_count(1'b1, u_memory.WRITE_LIMIT, 5000);
+    wait_clk(WRITE_HOLD_CYCLES);
+    $display("frame %s with B shut: %0d write bursts between AWVALID and response", frame_name,
+             u_memory.writes_open);
+    if (u_memory.most_writes_open > u_memory.WRITE_LIMIT)
+      fatal($sformatf("frame %s: %0d write bursts open with B shut, above the bound of %0d", frame_name,
+                      u_memory.most_writes_open, u_memory.WRITE_LIMIT));
+    u_memory.ready_percent[u_memory.CHANNEL_B] = 20;
+    finish_written_frame(20000);
+
+    // restore the memory's defaults
+    u_memory.address_waits_data = 1'b0;
+    u_memory.read_latency = 20;
+    u_memory.read_limit = 32;
+    set_back_pressure(100, 0, 0);
+  endtask
+
   // Wait, in mid-cycle, for a read beat (write, a write response) that a held channel can send
   task automatic wait_held(bit write, int max_cycles);
     int waited;
@@ -1571,8 +1678,9 @@
       "workload": watchdog_ns = 40000;
       "latency": watchdog_ns = 60000;
       "errors": watchdog_ns = 120000;
-      "full": watchdog_ns = 100000;
+      "full": watchdog_ns = 120000;
       "error_irq": watchdog_ns = 100000;
+      "write_waits_address": watchdog_ns = 40000;
       "frame": watchdog_ns = 12_000_000;
       default: watchdog_ns = 60000;
     endcase
@@ -1591,13 +1699,17 @@
       "apb_reset": test_apb_reset();
       "reset_min": test_reset_min();
       "registers": test_registers();
-      "full": test_full();
+      "full": begin
+        test_full();
+        test_write_waits_address();
+      end
       "error_irq": begin
         test_error_irq();
         test_error_handler();
       end
       "error_handler": test_error_handler();
       "frame": test_frame();
+      "write_waits_address": test_write_waits_address();
       default: fatal({"unknown test ", test});
     endcase
     wait_clk(10);
--- a/tb/top_axi_memory.sv
+++ b/tb/top_axi_memory.sv
@@ -74,6 +74,9 @@
   longint read_release_cycle = -1;
   bit     response_held = 1'b0;
   longint response_release_cycle = -1;
+  // Raise AWREADY only once WVALID of the address's burst has been seen, as AXI lets a slave do. The
+  // master must then send the data ahead of the address handshake.
+  bit     address_waits_data = 1'b0;
 
   // regions
   longint unsigned frame_base = 0;
@@ -106,6 +109,12 @@
   longint write_error_cycle = -1;
   int     write_gap = 0;
   int     longest_write_gap = 0;
+  int     addresses_shown = 0;
+  int     data_bursts_begun = 0;
+  int     data_bursts_sent = 0;
+  int     most_writes_open = 0;
+  logic [39:0] first_awaddr = 'x;
+  logic [7:0]  first_awlen = 'x;
 
   // bus state
   read_burst_t     read_queue [$];
@@ -121,6 +130,14 @@
   int              read_beat_serial = 0;
   int              write_burst_serial = 0;
 
+  // write order since reset, counted from AWVALID and from the first WVALID of each burst
+  bit              address_pending = 1'b0;
+  bit              data_pending = 1'b0;
+  int              shown_serial = 0;
+  int              begun_serial = 0;
+  int              taken_serial = 0;
+  int              writes_open = 0;
+
   // previous cycle, for the stability checks
   bit              previous_in_reset = 1'b1;
   logic            previous_arvalid;
@@ -223,6 +240,12 @@
     write_error_cycle = -1;
     write_gap = 0;
     longest_write_gap = 0;
+    addresses_shown = 0;
+    data_bursts_begun = 0;
+    data_bursts_sent = 0;
+    most_writes_open = 0;
+    first_awaddr = 'x;
+    first_awlen = 'x;
   endfunction
 
   function automatic logic [127:0] peek(longint unsigned address);
@@ -377,6 +400,37 @@
     end
   endfunction
 
+  // Check that AWVALID of each burst rises no later than its first WVALID, and bound the bursts
+  // between AWVALID and their response handshake. A burst's data is counted from its first WVALID
+  // to the handshake of WLAST, and the WLAST check of the beats keeps that count in step.
+  function automatic void watch_write_order();
+    if (awvalid && !address_pending) begin
+      if (addresses_shown == 0) begin
+        first_awaddr = awaddr;
+        first_awlen = awlen;
+      end
+      shown_serial++;
+      addresses_shown++;
+      writes_open++;
+      if (writes_open > most_writes_open) most_writes_open = writes_open;
+      if (writes_open > WRITE_LIMIT)
+        fail($sformatf("%0d write bursts between AWVALID and their response", writes_open));
+    end
+    address_pending = awvalid && !awready;
+    if (wvalid && !data_pending) begin
+      begun_serial++;
+      data_bursts_begun++;
+      data_pending = 1'b1;
+      if (begun_serial > shown_serial)
+        fail($sformatf("WVALID of write burst %0d of the frame before its AWVALID (write addresses shown %0d)",
+                       data_bursts_begun, addresses_shown));
+    end
+    if (wvalid && wready && wlast === 1'b1 && data_pending) begin
+      data_bursts_sent++;
+      data_pending = 1'b0;
+    end
+  endfunction
+
   function automatic void flush();
     read_queue.delete();
     write_queue.delete();
@@ -384,6 +438,12 @@
     response_queue.delete();
     read_beat = 0;
     write_outstanding = 0;
+    address_pending = 1'b0;
+    data_pending = 1'b0;
+    shown_serial = 0;
+    begun_serial = 0;
+    taken_serial = 0;
+    writes_open = 0;
   endfunction
 
   // accept handshakes
@@ -422,6 +482,7 @@
     burst.tile = check_write(burst.address, burst.beats);
     write_bursts++;
     write_outstanding++;
+    taken_serial++;
     if (write_outstanding > WRITE_LIMIT) fail($sformatf("%0d write bursts outstanding", write_outstanding));
     write_queue.push_back(burst);
     while (early_beats.size() > 0 && write_queue.size() > 0) begin
@@ -442,6 +503,7 @@
     write_response_t response;
     response = response_queue.pop_front();
     write_outstanding--;
+    writes_open--;
     if (presented_response_error) begin
       write_error_bursts++;
       write_error_cycle = cycle;
@@ -480,7 +542,7 @@
         rresp <= 2'(random_below(4));
       end
     end
-    awready <= open[CHANNEL_AW];
+    awready <= open[CHANNEL_AW] && (!address_waits_data || begun_serial > taken_serial);
     wready <= open[CHANNEL_W];
     if (!(bvalid && !bready)) begin
       if (response_queue.size() > 0 && cycle + 1 >= response_queue[0].due_cycle && open[CHANNEL_B]
@@ -510,6 +572,7 @@
     end else begin
       check_stability();
       measure_write_gap();
+      watch_write_order();
       if (arvalid && arready) accept_read();
       if (rvalid && rready) retire_read_beat();
       if (awvalid && awready) accept_write();
