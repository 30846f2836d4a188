--- a/tb/pyr_top_tb.sv
+++ b/tb/pyr_top_tb.sv
@@ -17,6 +17,9 @@
   localparam logic [31:0] DONE = 32'h2;
   localparam logic [31:0] RD_ERR = 32'h4;
   localparam logic [31:0] WR_ERR = 32'h8;
+  localparam logic [31:0] START = 32'h1;
+  localparam logic [31:0] IRQ_EN = 32'h2;
+  localparam logic [31:0] ERR_IRQ_EN = 32'h4;
   localparam int RECORD_BEATS = 340;
   localparam int STRIDE_BEATS = 352;
   localparam longint unsigned RECORD_STRIDE = 5632;
@@ -84,6 +87,12 @@
   longint unsigned frame_destination;
   logic [127:0]    expected [];
 
+  // timing of a W1C clear against an error response, measured for reads (0) and writes (1)
+  realtime clk_rise_at = 0.0;
+  real     meet_phase [2];
+  int      clear_fall [2];
+  int      set_latency [2];
+
   pyr_top dut (
     .clk(clk),
     .rst_n(rst_n),
@@ -181,6 +190,9 @@
     fatal($sformatf("watchdog after %0d ns in test %s", watchdog_ns, test));
   end
 
+  // the time of the last rising clk edge, for the clk phase at a pclk edge
+  always @(posedge clk) clk_rise_at = $realtime;
+
   // Check that irq_done is known once the core reset has acted
   always @(negedge clk) begin
     if (u_memory.reset_sampled && u_memory.edges_since_release >= 3 && $isunknown(irq_done))
@@ -779,7 +791,7 @@
 
   task automatic check_masks();
     logic [11:0] addresses [8] = '{FRAME_W, FRAME_H, SRC_LO, SRC_HI, SRC_STRIDE, DST_LO, DST_HI, CTRL};
-    logic [31:0] masks [8] = '{32'h3fff, 32'h3fff, 32'hffff_fff0, 32'hff, 32'h000f_ffc0, 32'hffff_ff00, 32'hff, 32'h2};
+    logic [31:0] masks [8] = '{32'h3fff, 32'h3fff, 32'hffff_fff0, 32'hff, 32'h000f_ffc0, 32'hffff_ff00, 32'hff, 32'h6};
     for (int r = 0; r < 8; r++) begin
       write_register(addresses[r], 32'hffff_fffe);
       expect_register(addresses[r], 32'hffff_fffe & masks[r], "ones written");
@@ -920,6 +932,390 @@
     check_frame(DONE);
   endtask
 
+  // Wait, in mid-cycle, for a read beat (write, a write response) that a held channel can send
+  task automatic wait_held(bit write, int max_cycles);
+    int waited;
+    waited = 0;
+    @(negedge clk);
+    while (!(write ? u_memory.response_waiting() : u_memory.read_waiting())) begin
+      @(negedge clk);
+      waited++;
+      if (waited > max_cycles) fatal($sformatf("no %s waiting within %0d cycles", write ? "write response" : "read beat", max_cycles));
+    end
+  endtask
+
+  function automatic string kind_name(bit write);
+    if (write) return "write";
+    return "read";
+  endfunction
+
+  function automatic string flag_name(bit write);
+    if (write) return "WR_ERR";
+    return "RD_ERR";
+  endfunction
+
+  function automatic void release_error(bit write, longint at);
+    if (write) u_memory.response_release_cycle = at;
+    else u_memory.read_release_cycle = at;
+  endfunction
+
+  function automatic void expect_error_at(bit write, longint at);
+    longint taken;
+    taken = write ? u_memory.write_error_cycle : u_memory.read_error_cycle;
+    if (taken != at) fail($sformatf("%s error response taken at edge %0d, sent for edge %0d", kind_name(write), taken, at));
+  endfunction
+
+  // Send one error response on a held channel, three edges ahead, and watch irq_done for window
+  // cycles; latency is the edges from its handshake to irq_done high, -1 if it stays low, and
+  // irq_done must not rise before the handshake
+  task automatic send_error(bit write, int window, output int latency);
+    longint at;
+    logic   irq_before;
+    wait_held(write, 20000);
+    irq_before = irq_done;
+    at = u_memory.cycle + 3;
+    release_error(write, at);
+    latency = -1;
+    for (int k = 0; k < window; k++) begin
+      @(negedge clk);
+      if (latency < 0 && irq_done === 1'b1) latency = int'(u_memory.cycle - at);
+      if (u_memory.cycle < at && irq_done !== irq_before) fail("irq_done moved before the error response");
+    end
+    expect_error_at(write, at);
+  endtask
+
+  // Send an error that must raise irq_done, as ERR_IRQ_EN is set, no flag is, and neither is DONE
+  task automatic raise_error(bit write);
+    int latency;
+    send_error(write, 12, latency);
+    if (latency < 1 || latency > 4)
+      fail($sformatf("irq_done %0d edges after a %s error response with ERR_IRQ_EN set, expected 1 to 4",
+                     latency, kind_name(write)));
+    if (set_latency[write] > 0 && latency != set_latency[write])
+      fail($sformatf("irq_done %0d edges after a %s error response, before %0d", latency, kind_name(write),
+                     set_latency[write]));
+    set_latency[write] = latency;
+  endtask
+
+  // Write bits to STATUS from the first pclk falling edge at the clk phase wanted (any if negative),
+  // and count the low samples of irq_done in mid-cycle from that edge until 12 cycles after the
+  // write; first_low is the first low sample's edge count from that edge, -1 if none. With an
+  // error, a held channel sends an error response for the edge error_edge after that edge.
+  task automatic timed_clear(logic [31:0] bits, real phase_wanted, bit with_error, bit write, int error_edge,
+                             output real phase, output longint start, output int lows, output int first_low);
+    bit finished;
+    int tries;
+    int tail;
+    tries = 0;
+    forever begin
+      @(negedge pclk);
+      phase = $realtime - clk_rise_at;
+      if (phase_wanted < 0.0 || (phase > phase_wanted - 0.0005 && phase < phase_wanted + 0.0005)) break;
+      tries++;
+      if (tries > 400) fatal($sformatf("no pclk edge at %0.3f ns after a clk edge", phase_wanted));
+    end
+    start = u_memory.cycle;
+    if (with_error) release_error(write, start + error_edge);
+    finished = 1'b0;
+    lows = 0;
+    first_low = -1;
+    tail = 0;
+    fork
+      begin
+        write_register(STATUS, bits);
+        finished = 1'b1;
+      end
+      while (tail < 12) begin
+        @(negedge clk);
+        if (irq_done !== 1'b1) begin
+          lows++;
+          if (first_low < 0) first_low = int'(u_memory.cycle - start);
+        end
+        if (finished) tail++;
+      end
+    join
+    if (with_error) expect_error_at(write, start + error_edge);
+  endtask
+
+  // With the flag of one kind alone set and ERR_IRQ_EN set: measure how far irq_done falls after a
+  // W1C begun at a pclk edge, and how far it rises after an error response
+  task automatic measure_meeting(bit write);
+    logic [31:0] flag;
+    real         phase;
+    longint      start;
+    int          lows;
+    int          first_low;
+    flag = write ? WR_ERR : RD_ERR;
+    timed_clear(flag, -1.0, 1'b0, write, 0, phase, start, lows, first_low);
+    if (first_low < 1 || lows < 12)
+      fail($sformatf("irq_done after clearing %s alone: %0d low samples from edge %0d", flag_name(write), lows, first_low));
+    expect_register(STATUS, BUSY, "STATUS after the timed clear");
+    meet_phase[write] = phase;
+    clear_fall[write] = first_low;
+    raise_error(write);
+    $display("%s: irq_done falls %0d edges after a W1C begun %0.3f ns after a clk edge, rises %0d edges after an error response",
+             flag_name(write), clear_fall[write], phase, set_latency[write]);
+  endtask
+
+  // A W1C of the flag that raised irq_done, begun at the measured phase, with a new error response of
+  // the same kind shift edges after the one that would meet the clear: before (shift -1) the clear
+  // wins, at the meeting the set wins and irq_done stays high, after it irq_done is low for shift cycles
+  task automatic meet_clear(bit write, int shift);
+    logic [31:0] flag;
+    logic [31:0] status;
+    real         phase;
+    longint      start;
+    int          lows;
+    int          first_low;
+    string       what;
+    flag = write ? WR_ERR : RD_ERR;
+    what = $sformatf("%s cleared with a %s error response %0d edges from the meeting", flag_name(write),
+                     kind_name(write), shift);
+    wait_held(write, 20000);
+    timed_clear(flag, meet_phase[write], 1'b1, write, clear_fall[write] - set_latency[write] + shift, phase, start, lows, first_low);
+    read_register(STATUS, status);
+    $display("%s: %0d low samples of irq_done from edge %0d, STATUS %h", what, lows, first_low, status);
+    if (shift < 0) begin
+      if (status !== BUSY || lows < 12 || first_low != clear_fall[write])
+        fail($sformatf("%s: STATUS %h, irq_done low %0d times from edge %0d", what, status, lows, first_low));
+    end else if (status !== (BUSY | flag) || lows != shift || (shift > 0 && first_low != clear_fall[write])) begin
+      fail($sformatf("%s: STATUS %h, irq_done low %0d times from edge %0d", what, status, lows, first_low));
+    end
+  endtask
+
+  // Clear flags with irq_done watched: it must stay high all along, or fall and stay low
+  task automatic clear_watched(logic [31:0] bits, bit stays, string what);
+    real    phase;
+    longint start;
+    int     lows;
+    int     first_low;
+    timed_clear(bits, -1.0, 1'b0, 1'b0, 0, phase, start, lows, first_low);
+    if (stays && lows != 0) fail($sformatf("%s: irq_done low %0d times", what, lows));
+    if (!stays && (lows < 12 || first_low < 1)) fail($sformatf("%s: irq_done low %0d times from edge %0d", what, lows, first_low));
+  endtask
+
+  // The error interrupt: ERR_IRQ_EN's reset value and bits, the interrupt from each kind of error,
+  // its enable, its W1C, and the set winning over a W1C in the same cycle
+  task automatic test_error_irq();
+    int latency;
+    set_latency = '{0, 0};
+
+    // reset value, read-back, and reserved bits of CTRL
+    expect_register(CTRL, 32'd0, "CTRL at reset");
+    write_register(CTRL, ERR_IRQ_EN);
+    expect_register(CTRL, ERR_IRQ_EN, "CTRL with ERR_IRQ_EN written");
+    expect_register(STATUS, 32'd0, "STATUS after ERR_IRQ_EN written");
+    expect_irq(1'b0, "irq_done high with ERR_IRQ_EN set and no flag");
+    write_register(CTRL, 32'hffff_fffa);
+    expect_register(CTRL, IRQ_EN, "CTRL after ones but to START and ERR_IRQ_EN");
+    write_register(CTRL, 32'hffff_fffe);
+    expect_register(CTRL, IRQ_EN | ERR_IRQ_EN, "CTRL after ones but to START");
+    write_register(CTRL, 32'hffff_fff8);
+    expect_register(CTRL, 32'd0, "CTRL after ones to its reserved bits");
+
+    // DONE alone raises no error interrupt
+    write_register(FRAME_W, 32'd0);
+    u_memory.begin_frame(0, 0);
+    write_register(CTRL, START | ERR_IRQ_EN);
+    expect_register(STATUS, DONE, "STATUS after START with a width of 0");
+    expect_irq(1'b0, "irq_done high with DONE and ERR_IRQ_EN alone");
+    expect_register(CTRL, ERR_IRQ_EN, "CTRL after START with ERR_IRQ_EN");
+    write_register(CTRL, IRQ_EN | ERR_IRQ_EN);
+    expect_irq(1'b1, "irq_done low with DONE and both enables");
+    write_register(STATUS, DONE);
+    expect_irq(1'b0, "irq_done high after DONE cleared with ERR_IRQ_EN set");
+    write_register(CTRL, 32'd0);
+
+    // a frame with both error channels held, so that each error response comes at a chosen edge
+    u_memory.read_latency = 20;
+    u_memory.read_held = 1'b1;
+    u_memory.response_held = 1'b1;
+    prepare_frame("f32x32", 40'h00_0a00_0000, 64, 40'h00_0b00_0000);
+    u_memory.begin_frame(frame_destination, frame_tiles);
+    write_register(CTRL, START);
+
+    // a read error with ERR_IRQ_EN clear raises no interrupt, with IRQ_EN clear or set
+    send_error(1'b0, 30, latency);
+    if (latency >= 0) fail("irq_done from a read error with IRQ_EN and ERR_IRQ_EN clear");
+    expect_register(STATUS, BUSY | RD_ERR, "STATUS after a read error");
+    write_register(CTRL, IRQ_EN);
+    expect_irq(1'b0, "irq_done high with RD_ERR and IRQ_EN alone");
+    send_error(1'b0, 30, latency);
+    if (latency >= 0) fail("irq_done from a read error with IRQ_EN alone");
+
+    // ERR_IRQ_EN raises it on the flag; clearing ERR_IRQ_EN drops it and leaves the flag
+    write_register(CTRL, IRQ_EN | ERR_IRQ_EN);
+    expect_irq(1'b1, "irq_done low with RD_ERR once ERR_IRQ_EN is set");
+    expect_register(CTRL, IRQ_EN | ERR_IRQ_EN, "CTRL with both enables in a frame");
+    write_register(CTRL, IRQ_EN);
+    expect_irq(1'b0, "irq_done high after ERR_IRQ_EN cleared with RD_ERR set");
+    expect_register(STATUS, BUSY | RD_ERR, "STATUS after ERR_IRQ_EN cleared");
+    write_register(CTRL, ERR_IRQ_EN);
+    expect_irq(1'b1, "irq_done low after ERR_IRQ_EN set again");
+
+    // only the W1C of RD_ERR drops it
+    write_register(STATUS, BUSY | DONE | WR_ERR);
+    expect_irq(1'b1, "irq_done low after a W1C of BUSY, DONE and WR_ERR with RD_ERR set");
+    expect_register(STATUS, BUSY | RD_ERR, "STATUS after a W1C of the other bits");
+    clear_watched(RD_ERR, 1'b0, "RD_ERR cleared alone");
+    expect_register(STATUS, BUSY, "STATUS after RD_ERR cleared");
+
+    // a read error raises irq_done in mid-frame, and the set wins over a W1C in its cycle
+    raise_error(1'b0);
+    expect_register(STATUS, BUSY | RD_ERR, "STATUS after a read error with ERR_IRQ_EN");
+    measure_meeting(1'b0);
+    meet_clear(1'b0, 2);
+    meet_clear(1'b0, 1);
+    meet_clear(1'b0, 0);
+    meet_clear(1'b0, -1);
+    raise_error(1'b0);
+
+    // the reads go on without error, and RD_ERR stays set while the records are written
+    u_memory.read_held = 1'b0;
+
+    // a write error with ERR_IRQ_EN clear raises no interrupt, with IRQ_EN clear or set
+    write_register(CTRL, 32'd0);
+    expect_irq(1'b0, "irq_done high with RD_ERR after both enables cleared");
+    send_error(1'b1, 30, latency);
+    if (latency >= 0) fail("irq_done from a write error with IRQ_EN and ERR_IRQ_EN clear");
+    expect_register(STATUS, BUSY | RD_ERR | WR_ERR, "STATUS after a write error");
+    write_register(CTRL, IRQ_EN);
+    expect_irq(1'b0, "irq_done high with both error flags and IRQ_EN alone");
+
+    // with both flags set, clearing either keeps irq_done high
+    write_register(CTRL, ERR_IRQ_EN);
+    expect_irq(1'b1, "irq_done low with both error flags once ERR_IRQ_EN is set");
+    clear_watched(WR_ERR, 1'b1, "WR_ERR cleared with RD_ERR set");
+    expect_register(STATUS, BUSY | RD_ERR, "STATUS after WR_ERR cleared with RD_ERR set");
+    send_error(1'b1, 8, latency);
+    expect_register(STATUS, BUSY | RD_ERR | WR_ERR, "STATUS with both error flags again");
+    clear_watched(RD_ERR, 1'b1, "RD_ERR cleared with WR_ERR set");
+    expect_register(STATUS, BUSY | WR_ERR, "STATUS after RD_ERR cleared with WR_ERR set");
+
+    // clearing ERR_IRQ_EN drops it and leaves WR_ERR; only the W1C of WR_ERR drops it
+    write_register(CTRL, IRQ_EN);
+    expect_irq(1'b0, "irq_done high after ERR_IRQ_EN cleared with WR_ERR set");
+    expect_register(STATUS, BUSY | WR_ERR, "STATUS after ERR_IRQ_EN cleared with WR_ERR");
+    write_register(CTRL, IRQ_EN | ERR_IRQ_EN);
+    expect_irq(1'b1, "irq_done low after ERR_IRQ_EN set again with WR_ERR");
+    write_register(STATUS, BUSY | DONE | RD_ERR);
+    expect_irq(1'b1, "irq_done low after a W1C of BUSY, DONE and RD_ERR with WR_ERR set");
+    clear_watched(WR_ERR, 1'b0, "WR_ERR cleared alone");
+    expect_register(STATUS, BUSY, "STATUS after WR_ERR cleared");
+
+    // a write error raises irq_done in mid-frame, and the set wins over a W1C in its cycle
+    raise_error(1'b1);
+    expect_register(STATUS, BUSY | WR_ERR, "STATUS after a write error with ERR_IRQ_EN");
+    measure_meeting(1'b1);
+    meet_clear(1'b1, 2);
+    meet_clear(1'b1, 1);
+    meet_clear(1'b1, 0);
+    meet_clear(1'b1, -1);
+    raise_error(1'b1);
+
+    // DONE's interrupt with an error flag set and ERR_IRQ_EN clear, as in release 1.1
+    write_register(CTRL, IRQ_EN);
+    expect_irq(1'b0, "irq_done high with WR_ERR and IRQ_EN alone");
+    u_memory.response_held = 1'b0;
+    wait_interrupt(20000);
+    check_frame(DONE | WR_ERR);
+    write_register(STATUS, DONE);
+    expect_irq(1'b0, "irq_done high after DONE cleared, with WR_ERR set and ERR_IRQ_EN clear");
+    expect_register(STATUS, WR_ERR, "STATUS after DONE cleared");
+    write_register(CTRL, ERR_IRQ_EN);
+    expect_irq(1'b1, "irq_done low with WR_ERR after the frame");
+    write_register(STATUS, WR_ERR);
+    expect_irq(1'b0, "irq_done high after WR_ERR cleared after the frame");
+    expect_register(STATUS, 32'd0, "STATUS after the frame's flags cleared");
+
+    // a core reset clears ERR_IRQ_EN
+    write_register(CTRL, IRQ_EN | ERR_IRQ_EN);
+    pulse_core_reset(32);
+    wait_pclk(4);
+    expect_register(CTRL, 32'd0, "CTRL after a core reset with both enables set");
+  endtask
+
+  // The integration notes' handler: read STATUS and write back every flag that reads 1
+  task automatic handle_interrupt(output logic [31:0] status);
+    read_register(STATUS, status);
+    write_register(STATUS, status & (DONE | RD_ERR | WR_ERR));
+  endtask
+
+  // Wait for irq_done in mid-frame, which only an error can raise
+  task automatic wait_error_interrupt(int max_cycles);
+    int waited;
+    waited = 0;
+    @(negedge clk);
+    while (irq_done !== 1'b1) begin
+      @(negedge clk);
+      waited++;
+      if (waited > max_cycles) fatal($sformatf("no error interrupt %0d cycles into frame %s", waited, frame_name));
+    end
+    if (u_memory.records_complete == frame_tiles) fail("irq_done for an error only once every record is answered");
+  endtask
+
+  // Errors in mid-frame with both interrupts enabled, served by the notes' handler, then by one
+  // that writes DONE alone
+  task automatic test_error_handler();
+    logic [31:0] status;
+    int          waited;
+    u_memory.read_latency = 30;
+    set_back_pressure(90, 0, 0);
+    // one read error early in the frame and one write error in mid-frame
+    u_memory.read_error_every = 1_000_000;
+    u_memory.read_error_phase = 40;
+    u_memory.write_error_every = 1_000_000;
+    u_memory.write_error_phase = 5;
+    prepare_frame("f32x32", 40'h00_0c00_0000, 128, 40'h00_0d00_0000);
+    u_memory.begin_frame(frame_destination, frame_tiles);
+    write_register(CTRL, START | IRQ_EN | ERR_IRQ_EN);
+    wait_error_interrupt(5000);
+    handle_interrupt(status);
+    if (status !== (BUSY | RD_ERR)) fail($sformatf("STATUS %h at the read error's interrupt, expected %h", status, BUSY | RD_ERR));
+    expect_irq(1'b0, "irq_done high after the handler cleared RD_ERR");
+    expect_register(STATUS, BUSY, "STATUS after the handler of the read error");
+    wait_error_interrupt(20000);
+    handle_interrupt(status);
+    if (status !== (BUSY | WR_ERR)) fail($sformatf("STATUS %h at the write error's interrupt, expected %h", status, BUSY | WR_ERR));
+    expect_irq(1'b0, "irq_done high after the handler cleared WR_ERR");
+    expect_register(STATUS, BUSY, "STATUS after the handler of the write error");
+    wait_interrupt(20000);
+    handle_interrupt(status);
+    if (status !== DONE) fail($sformatf("STATUS %h at the frame's end, expected %h", status, DONE));
+    expect_irq(1'b0, "irq_done high after the handler cleared DONE");
+    check_frame(32'd0);
+    if (u_memory.read_error_beats != 1 || u_memory.write_error_bursts != 1)
+      fail($sformatf("%0d read and %0d write errors sent, expected one of each", u_memory.read_error_beats, u_memory.write_error_bursts));
+
+    // a handler that writes DONE alone leaves the error flag and the interrupt until the frame's end, and after it
+    u_memory.write_error_every = 0;
+    prepare_frame("f32x32", 40'h00_0c00_0000, 128, 40'h00_0e00_0000);
+    u_memory.begin_frame(frame_destination, frame_tiles);
+    write_register(CTRL, START | IRQ_EN | ERR_IRQ_EN);
+    wait_error_interrupt(5000);
+    read_register(STATUS, status);
+    if (status !== (BUSY | RD_ERR)) fail($sformatf("STATUS %h at the read error's interrupt, expected %h", status, BUSY | RD_ERR));
+    write_register(STATUS, DONE);
+    expect_irq(1'b1, "irq_done low after a handler that writes DONE alone in mid-frame");
+    expect_register(STATUS, BUSY | RD_ERR, "STATUS after a handler that writes DONE alone");
+    waited = 0;
+    while (u_memory.records_complete != frame_tiles) begin
+      @(negedge clk);
+      if (irq_done !== 1'b1) fail("irq_done fell before the frame's end with RD_ERR set");
+      waited++;
+      if (waited > 20000) fatal($sformatf("frame %s not done within %0d cycles", frame_name, waited));
+    end
+    wait_clk(20);
+    check_frame(DONE | RD_ERR);
+    write_register(STATUS, DONE);
+    expect_irq(1'b1, "irq_done low after a handler that writes DONE alone at the frame's end");
+    expect_register(STATUS, RD_ERR, "STATUS after DONE alone cleared at the frame's end");
+    handle_interrupt(status);
+    if (status !== RD_ERR) fail($sformatf("STATUS %h for the notes' handler, expected %h", status, RD_ERR));
+    expect_irq(1'b0, "irq_done high after the notes' handler cleared RD_ERR");
+    expect_register(STATUS, 32'd0, "STATUS after the notes' handler");
+  endtask
+
   // main sequence
   initial begin
     void'($value$plusargs("test=%s", test));
@@ -930,6 +1326,7 @@
       "latency": watchdog_ns = 60000;
       "errors": watchdog_ns = 120000;
       "full": watchdog_ns = 100000;
+      "error_irq": watchdog_ns = 100000;
       default: watchdog_ns = 60000;
     endcase
     u_memory.random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ test.len();
@@ -947,6 +1344,11 @@
       "reset_min": test_reset_min();
       "registers": test_registers();
       "full": test_full();
+      "error_irq": begin
+        test_error_irq();
+        test_error_handler();
+      end
+      "error_handler": test_error_handler();
       default: fatal({"unknown test ", test});
     endcase
     wait_clk(10);
--- a/tb/top_axi_memory.sv
+++ b/tb/top_axi_memory.sv
@@ -67,6 +67,13 @@
   // the edge after rst_n rises at which BREADY rises, with every valid and ready output off before
   // it; test mode bypasses the core synchronizer and makes it the first
   int release_edges = 3;
+  // Held channels, to time an error response to the cycle: while read_held (response_held) is set,
+  // channel R (B) presents nothing but the one beat (write response) whose handshake falls on the
+  // edge that brings cycle to read_release_cycle (response_release_cycle), and that one with an error
+  bit     read_held = 1'b0;
+  longint read_release_cycle = -1;
+  bit     response_held = 1'b0;
+  longint response_release_cycle = -1;
 
   // regions
   longint unsigned frame_base = 0;
@@ -95,6 +102,8 @@
   longint record_done_cycle [int];
   int     records_complete = 0;
   longint last_response_cycle = 0;
+  longint read_error_cycle = -1;
+  longint write_error_cycle = -1;
   int     write_gap = 0;
   int     longest_write_gap = 0;
 
@@ -102,6 +111,7 @@
   read_burst_t     read_queue [$];
   int              read_beat = 0;
   bit              presented_error = 1'b0;
+  bit              presented_response_error = 1'b0;
   write_burst_t    write_queue [$];
   logic [128:0]    early_beats [$];
   write_response_t response_queue [$];
@@ -209,6 +219,8 @@
     read_beat_serial = 0;
     write_burst_serial = 0;
     last_response_cycle = 0;
+    read_error_cycle = -1;
+    write_error_cycle = -1;
     write_gap = 0;
     longest_write_gap = 0;
   endfunction
@@ -240,6 +252,15 @@
     return write_queue.size() > 0 && write_queue[0].received > 0;
   endfunction
 
+  // A read beat or a write response that a held channel can present at the next edge
+  function automatic bit read_waiting();
+    return read_queue.size() > 0 && cycle + 1 >= read_queue[0].due_cycle && !(rvalid && !rready);
+  endfunction
+
+  function automatic bit response_waiting();
+    return response_queue.size() > 0 && cycle + 1 >= response_queue[0].due_cycle && !bvalid;
+  endfunction
+
   function automatic bit bus_idle();
     return read_queue.size() == 0 && write_queue.size() == 0 && response_queue.size() == 0
            && early_beats.size() == 0;
@@ -381,7 +402,10 @@
     if (read_queue.size() == 0) return;
     read_beats++;
     read_beat_serial++;
-    if (presented_error) read_error_beats++;
+    if (presented_error) begin
+      read_error_beats++;
+      read_error_cycle = cycle;
+    end
     read_beat++;
     if (read_beat == read_queue[0].beats) begin
       void'(read_queue.pop_front());
@@ -418,7 +442,10 @@
     write_response_t response;
     response = response_queue.pop_front();
     write_outstanding--;
-    if (response.error) write_error_bursts++;
+    if (presented_response_error) begin
+      write_error_bursts++;
+      write_error_cycle = cycle;
+    end
     last_response_cycle = cycle;
     if (response.tile < 0) return;
     if (!responses_of_tile.exists(response.tile)) responses_of_tile[response.tile] = 0;
@@ -436,12 +463,14 @@
     for (int channel = 0; channel < 5; channel++) open[channel] = channel_open(channel);
     arready <= read_queue.size() < read_limit && open[CHANNEL_AR];
     if (!(rvalid && !rready)) begin
-      if (read_queue.size() > 0 && cycle + 1 >= read_queue[0].due_cycle && open[CHANNEL_R]) begin
-        presented_error = read_error_every > 0 && read_beat_serial % read_error_every == read_error_phase;
+      if (read_queue.size() > 0 && cycle + 1 >= read_queue[0].due_cycle && open[CHANNEL_R]
+          && (!read_held || cycle + 1 == read_release_cycle)) begin
+        presented_error = read_held || (read_error_every > 0 && read_beat_serial % read_error_every == read_error_phase);
         rvalid <= 1'b1;
         rdata <= read_contents(read_queue[0].address + 16 * read_beat);
         rlast <= read_beat == read_queue[0].beats - 1;
-        if (presented_error) rresp <= (read_beat_serial / read_error_every) % 2 == 0 ? 2'd2 : 2'd3;
+        if (read_held) rresp <= 2'd2;
+        else if (presented_error) rresp <= (read_beat_serial / read_error_every) % 2 == 0 ? 2'd2 : 2'd3;
         else rresp <= read_exokay ? 2'(random_below(2)) : 2'd0;
       end else begin
         presented_error = 1'b0;
@@ -454,10 +483,13 @@
     awready <= open[CHANNEL_AW];
     wready <= open[CHANNEL_W];
     if (!(bvalid && !bready)) begin
-      if (response_queue.size() > 0 && cycle + 1 >= response_queue[0].due_cycle && open[CHANNEL_B]) begin
+      if (response_queue.size() > 0 && cycle + 1 >= response_queue[0].due_cycle && open[CHANNEL_B]
+          && (!response_held || cycle + 1 == response_release_cycle)) begin
+        presented_response_error = response_held || response_queue[0].error;
         bvalid <= 1'b1;
-        bresp <= response_queue[0].error ? 2'd2 : 2'd0;
+        bresp <= presented_response_error ? 2'd2 : 2'd0;
       end else begin
+        presented_response_error = 1'b0;
         bvalid <= 1'b0;
         bresp <= 2'(random_below(4));
       end
--- a/tb/top_runs.txt
+++ b/tb/top_runs.txt
@@ -9,3 +9,4 @@
 +test=reset_min
 +test=registers
 +test=full
++test=error_irq
