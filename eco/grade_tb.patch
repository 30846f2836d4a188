--- a/tb/pyr_top_tb.sv
+++ b/tb/pyr_top_tb.sv
@@ -92,10 +92,20 @@
 
   // timing of a W1C clear against an error response, measured for reads (0) and writes (1)
   realtime clk_rise_at = 0.0;
+  realtime clk_period_seen = 0.0;
+  realtime clk_high_seen = 0.0;
   real     meet_phase [2];
   int      clear_fall [2];
   int      set_latency [2];
 
+  // clk edges at each pclk edge of a timed clear, counted from the last clk rise before it
+  int      clk_edges = 0;
+  bit      aligning = 1'b0;
+  realtime aligning_from = 0.0;
+  int      aligning_edges = 0;
+  int      alignment_seen [$];
+  int      meet_alignment [2][$];
+
   pyr_top dut (
     .clk(clk),
     .rst_n(rst_n),
@@ -193,8 +203,18 @@
     fatal($sformatf("watchdog after %0d ns in test %s", watchdog_ns, test));
   end
 
-  // the time of the last rising clk edge, for the clk phase at a pclk edge
-  always @(posedge clk) clk_rise_at = $realtime;
+  // the time of the last rising clk edge, the clk period and its high time, for the clk phase at a pclk edge
+  always @(posedge clk) begin
+    if (clk_rise_at > 0.0) clk_period_seen = $realtime - clk_rise_at;
+    clk_rise_at = $realtime;
+  end
+
+  always @(negedge clk) clk_high_seen = $realtime - clk_rise_at;
+
+  // the clk edges at each pclk edge of a timed clear
+  always @(clk) clk_edges++;
+
+  always @(pclk) if (aligning && $realtime > aligning_from) alignment_seen.push_back(clk_edges - aligning_edges);
 
   // Check that irq_done is known once the core reset has acted
   always @(negedge clk) begin
@@ -1087,24 +1107,72 @@
     set_latency[write] = latency;
   endtask
 
+  // Count the clk edges from a clk rise to offset ns after it, or give -1 within 0.5 ps of an edge
+  function automatic int clk_edges_from_rise(real offset);
+    real periods;
+    real past_rise;
+    periods = $floor(offset / clk_period_seen);
+    past_rise = offset - periods * clk_period_seen;
+    if (past_rise < 0.0005 || past_rise > clk_period_seen - 0.0005) return -1;
+    if (past_rise > clk_high_seen - 0.0005 && past_rise < clk_high_seen + 0.0005) return -1;
+    return 2 * int'(periods) + (past_rise > clk_high_seen ? 1 : 0);
+  endfunction
+
+  // Compare the clk edges that a clear begun at phase would meet at each of its pclk edges with an
+  // alignment: 1 if the same, 0 if not, -1 if one of its pclk edges is within 0.5 ps of a clk edge
+  function automatic int alignment_at(real phase, int alignment [$]);
+    int edges;
+    bit same;
+    if (alignment.size() == 0) return 0;
+    same = 1'b1;
+    foreach (alignment[k]) begin
+      edges = clk_edges_from_rise(phase + k * pclk_period_ns / 2.0);
+      if (edges < 0) return -1;
+      if (edges != alignment[k]) same = 1'b0;
+    end
+    return same;
+  endfunction
+
+  // Compare the clk edges seen at the pclk edges of a clear with those wanted. The pclk edge just
+  // after the clear can fall either side of its last clk edge, so either list may have one more.
+  function automatic bit same_alignment(int seen [$], int wanted [$]);
+    if (seen.size() > wanted.size() + 1 || wanted.size() > seen.size() + 1) return 1'b0;
+    for (int k = 0; k < seen.size() && k < wanted.size(); k++) if (seen[k] != wanted[k]) return 1'b0;
+    return 1'b1;
+  endfunction
+
   // Write bits to STATUS from the first pclk falling edge at the clk phase wanted (any if negative),
   // and count the low samples of irq_done in mid-cycle from that edge until 12 cycles after the
   // write; first_low is the first low sample's edge count from that edge, -1 if none. With an
   // error, a held channel sends an error response for the edge error_edge after that edge.
+  // An edge at another phase is taken too when each pclk edge of the clear would fall between the
+  // same two clk edges as in the measured clear of that kind, because the design then sees the
+  // same order of edges. Edges lie on the 1 ps grid, so the phase itself comes back within as
+  // many pclk cycles as the clk period has picoseconds, and the search stops there.
   task automatic timed_clear(logic [31:0] bits, real phase_wanted, bit with_error, bit write, int error_edge,
-                             output real phase, output longint start, output int lows, output int first_low);
+                             output real phase, output longint start, output int lows, output int first_low,
+                             output int tries);
     bit finished;
-    int tries;
+    int tries_allowed;
     int tail;
     tries = 0;
+    tries_allowed = int'($ceil(clk_period_seen / 0.001)) + 1;
     forever begin
       @(negedge pclk);
       phase = $realtime - clk_rise_at;
       if (phase_wanted < 0.0 || (phase > phase_wanted - 0.0005 && phase < phase_wanted + 0.0005)) break;
+      if (alignment_at(phase, meet_alignment[write]) == 1) break;
       tries++;
-      if (tries > 400) fatal($sformatf("no pclk edge at %0.3f ns after a clk edge", phase_wanted));
+      if (tries > tries_allowed)
+        fatal($sformatf("no pclk edge at %0.3f ns after a clk edge, nor in its clk alignment, within %0d cycles",
+                        phase_wanted, tries_allowed));
     end
     start = u_memory.cycle;
+    aligning_from = $realtime;
+    aligning_edges = clk_edges - (clk ? 0 : 1);
+    alignment_seen.delete();
+    alignment_seen.push_back(clk_edges - aligning_edges);
+    aligning = 1'b1;
     if (with_error) release_error(write, start + error_edge);
     finished = 1'b0;
     lows = 0;
@@ -1124,7 +1192,11 @@
         if (finished) tail++;
       end
     join
+    aligning = 1'b0;
     if (with_error) expect_error_at(write, start + error_edge);
+    if (phase_wanted >= 0.0 && !same_alignment(alignment_seen, meet_alignment[write]))
+      fail($sformatf("W1C of %s begun %0.3f ns after a clk edge met other clk edges than the measured one at %0.3f ns",
+                     flag_name(write), phase, phase_wanted));
   endtask
 
   // With the flag of one kind alone set and ERR_IRQ_EN set: measure how far irq_done falls after a
@@ -1135,13 +1207,24 @@
     longint      start;
     int          lows;
     int          first_low;
+    int          tries;
     flag = write ? WR_ERR : RD_ERR;
-    timed_clear(flag, -1.0, 1'b0, write, 0, phase, start, lows, first_low);
+    timed_clear(flag, -1.0, 1'b0, write, 0, phase, start, lows, first_low, tries);
     if (first_low < 1 || lows < 12)
       fail($sformatf("irq_done after clearing %s alone: %0d low samples from edge %0d", flag_name(write), lows, first_low));
     expect_register(STATUS, BUSY, "STATUS after the timed clear");
     meet_phase[write] = phase;
     clear_fall[write] = first_low;
+    meet_alignment[write] = alignment_seen;
+
+    // check the clk edges seen against those of the clk period
+    case (alignment_at(phase, meet_alignment[write]))
+      0: fail($sformatf("W1C of %s: the clk edges at its pclk edges are not those of a %0.4f ns clk period",
+                        flag_name(write), clk_period_seen));
+      -1: $display("%s: a pclk edge of the measured W1C is within 0.5 ps of a clk edge, so only its own phase meets it",
+                   flag_name(write));
+      default: ;
+    endcase
     raise_error(write);
     $display("%s: irq_done falls %0d edges after a W1C begun %0.3f ns after a clk edge, rises %0d edges after an error response",
              flag_name(write), clear_fall[write], phase, set_latency[write]);
@@ -1158,13 +1241,16 @@
     int          lows;
     int          first_low;
     string       what;
+    int          tries;
     flag = write ? WR_ERR : RD_ERR;
     what = $sformatf("%s cleared with a %s error response %0d edges from the meeting", flag_name(write),
                      kind_name(write), shift);
     wait_held(write, 20000);
-    timed_clear(flag, meet_phase[write], 1'b1, write, clear_fall[write] - set_latency[write] + shift, phase, start, lows, first_low);
+    timed_clear(flag, meet_phase[write], 1'b1, write, clear_fall[write] - set_latency[write] + shift, phase, start, lows,
+                first_low, tries);
     read_register(STATUS, status);
-    $display("%s: %0d low samples of irq_done from edge %0d, STATUS %h", what, lows, first_low, status);
+    $display("%s: begun %0.3f ns after a clk edge, %0d pclk cycles passed over, %0d low samples of irq_done from edge %0d, STATUS %h",
+             what, phase, tries, lows, first_low, status);
     if (shift < 0) begin
       if (status !== BUSY || lows < 12 || first_low != clear_fall[write])
         fail($sformatf("%s: STATUS %h, irq_done low %0d times from edge %0d", what, status, lows, first_low));
@@ -1179,7 +1265,8 @@
     longint start;
     int     lows;
     int     first_low;
-    timed_clear(bits, -1.0, 1'b0, 1'b0, 0, phase, start, lows, first_low);
+    int     tries;
+    timed_clear(bits, -1.0, 1'b0, 1'b0, 0, phase, start, lows, first_low, tries);
     if (stays && lows != 0) fail($sformatf("%s: irq_done low %0d times", what, lows));
     if (!stays && (lows < 12 || first_low < 1)) fail($sformatf("%s: irq_done low %0d times from edge %0d", what, lows, first_low));
   endtask
