--- a/tb/pyr_top_tb.sv
+++ b/tb/pyr_top_tb.sv
@@ -12,8 +12,9 @@
   localparam logic [11:0] DST_LO = 12'h020;
   localparam logic [11:0] DST_HI = 12'h024;
   localparam logic [11:0] TILES_DONE = 12'h028;
+  localparam logic [11:0] ENGINES = 12'h02c;
   localparam logic [23:0] ID_BLOCK = 24'h50_5952;
-  localparam logic [7:0] ID_REVISION = 8'h02;
+  localparam logic [7:0] ID_REVISION = 8'h03;
   localparam logic [31:0] ID_VALUE = {ID_BLOCK, ID_REVISION};
   localparam logic [31:0] ID_REVISION_1 = 32'h5059_5201;
   localparam logic [31:0] BUSY = 32'h1;
@@ -26,6 +27,7 @@
   localparam int RECORD_BEATS = 340;
   localparam int STRIDE_BEATS = 352;
   localparam longint unsigned RECORD_STRIDE = 5632;
+  localparam int ENGINE_COUNT = 2;
 
   // clocks and resets
   real  period_ns = 0.9434;
@@ -74,11 +76,13 @@
   // run state
   string  test = "workload";
   string  case_folder = "tests/cases/top/";
+  string  dual_case_folder = "tests/dual/cases/";
   int     seed = 1;
   int     failures = 0;
   longint watchdog_ns = 60000;
   int     case_width [string];
   int     case_height [string];
+  string  case_path [string];
 
   // current frame
   string           frame_name;
@@ -314,19 +318,25 @@
   endtask
 
   // test cases
-  task automatic read_cases();
+  function automatic bit comment_line(string line, string mark);
+    return line.len() >= mark.len() && line.substr(0, mark.len() - 1) == mark;
+  endfunction
+
+  task automatic read_cases(string folder);
     int    fd;
     string line;
     string name;
     int    width;
     int    height;
-    fd = $fopen({case_folder, "cases.txt"}, "r");
-    if (fd == 0) fatal({"missing ", case_folder, "cases.txt"});
+    fd = $fopen({folder, "cases.txt"}, "r");
+    if (fd == 0) fatal({"missing ", folder, "cases.txt"});
     while ($fgets(line, fd) > 0) begin
-      if (line.len() <= 1) continue;
-      if ($sscanf(line, "%s %d %d", name, width, height) != 3) fatal({"unparsed line in cases.txt: ", line});
+      if (line.len() <= 1 || comment_line(line, "#")) continue;
+      if ($sscanf(line, "%s %d %d", name, width, height) != 3) fatal({"unparsed line in ", folder, "cases.txt: ", line});
+      if (case_width.exists(name)) fatal({"case ", name, " listed twice"});
       case_width[name] = width;
       case_height[name] = height;
+      case_path[name] = {folder, name};
     end
     $fclose(fd);
   endtask
@@ -335,18 +345,27 @@
                             input longint unsigned stride, input int row_beats, input bit to_memory);
     int           fd;
     int           index;
+    string        line;
     logic [127:0] beat;
     fd = $fopen(path, "r");
     if (fd == 0) fatal({"missing ", path});
-    for (index = 0; index < count; index++) begin
-      if ($fscanf(fd, "%h", beat) != 1) fatal($sformatf("%s ends after %0d of %0d beats", path, index, count));
+    index = 0;
+    while ($fgets(line, fd) > 0) begin
+      if (comment_line(line, "//")) continue;
+      if ($sscanf(line, "%h", beat) != 1) fatal($sformatf("%s: unparsed line after %0d beats", path, index));
+      if (index >= count) fatal($sformatf("%s holds more than %0d beats", path, count));
       if (to_memory) u_memory.preload(base + (index / row_beats) * stride + (index % row_beats) * 16, beat);
       else expected[index] = beat;
+      index++;
     end
-    if ($fscanf(fd, "%h", beat) == 1) fatal($sformatf("%s holds more than %0d beats", path, count));
+    if (index != count) fatal($sformatf("%s ends after %0d of %0d beats", path, index, count));
     $fclose(fd);
   endtask
 
+  function automatic int tile_rows(int height);
+    return (height + 31) / 32;
+  endfunction
+
   // Load a case into memory and program its geometry and addresses
   task automatic prepare_frame(string name, longint unsigned source, longint unsigned stride,
                                longint unsigned destination);
@@ -354,16 +373,16 @@
     frame_name = name;
     frame_width = case_width[name];
     frame_height = case_height[name];
-    frame_tiles = (frame_width / 32) * (frame_height / 32);
+    frame_tiles = (frame_width / 32) * tile_rows(frame_height);
     frame_source = source;
     frame_stride = stride;
     frame_destination = destination;
     $display("frame %s: %0dx%0d, %0d tiles, source %h stride %0d, records at %h",
              name, frame_width, frame_height, frame_tiles, source, stride, destination);
     expected = new[frame_tiles * RECORD_BEATS];
-    read_beats({case_folder, name, ".frame.hex"}, frame_width / 8 * frame_height, source, stride,
+    read_beats({case_path[name], ".frame.hex"}, frame_width / 8 * frame_height, source, stride,
                frame_width / 8, 1'b1);
-    read_beats({case_folder, name, ".records.hex"}, frame_tiles * RECORD_BEATS, 0, 0, 1, 1'b0);
+    read_beats({case_path[name], ".records.hex"}, frame_tiles * RECORD_BEATS, 0, 0, 1, 1'b0);
     u_memory.set_frame(source, stride, frame_width * 2, frame_height);
     write_register(FRAME_W, frame_width);
     write_register(FRAME_H, frame_height);
@@ -441,7 +460,8 @@
     if (status !== status_expected) fail($sformatf("STATUS %h at the end of frame %s, expected %h", status, frame_name, status_expected));
     beats_expected = 0;
     for (int tx = 0; tx < frame_width / 32; tx++) beats_expected += row_beats_of_tile(tx);
-    beats_expected *= 64 * (frame_height / 32);
+    // Each tile reads its 64 rows, a row below the frame as a read of row H-1
+    beats_expected *= 64 * tile_rows(frame_height);
     if (u_memory.read_beats != beats_expected)
       fail($sformatf("frame %s read %0d beats, expected %0d", frame_name, u_memory.read_beats, beats_expected));
     unwritten = 0;
@@ -491,7 +511,7 @@
   // not name their engine: the sequencer hands tiles in row-major order to the lowest-numbered
   // ready engine, and an engine's tile_in_ready stays low for the decimate 0 and band 0 passes
   // after its load (about 1,330 cycles), longer than the next two loads at one beat a cycle, so
-  // in steady state engine e takes the tiles whose index is e modulo 4. Below about 0.77 beats a
+  // in steady state engine e takes the tiles whose index is e modulo 2. Below about 0.77 beats a
   // cycle, as in the latency run, that rotation is assumed rather than implied.
   task automatic report_tile_cycles(output int worst);
     int     count;
@@ -499,9 +519,9 @@
     longint last;
     real    mean;
     worst = 0;
-    for (int engine = 0; engine < 4; engine++) begin
+    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
       count = 0;
-      for (int tile = engine; tile < frame_tiles; tile += 4) begin
+      for (int tile = engine; tile < frame_tiles; tile += ENGINE_COUNT) begin
         if (count == 0) first = u_memory.done_cycle(tile);
         last = u_memory.done_cycle(tile);
         count++;
@@ -560,9 +580,21 @@
     report_tile_cycles(worst);
     if (worst > 3000) fail($sformatf("tile_cycles %0d above 3000", worst));
 
-    // At this latency the spine sends a tile every 512 cycles and each of the four engines takes one
-    // every 2,048. Three engines alone could not go faster than a tile every 620 cycles (1,861 / 3).
-    if (worst > 2100) fail($sformatf("tile_cycles %0d above the spine's pace of 2,048 for four engines", worst));
+    // At this latency the spine could send a tile every 512 cycles, twice as often as two engines take
+    // one, so each engine is its own limit (1,861 cycles a tile while its output is never held). Each
+    // must still keep the pace of 2,048 that an engine of the four-engine block held.
+    if (worst > 2100) fail($sformatf("tile_cycles %0d above the four-engine block's pace of 2,048 an engine", worst));
+  endtask
+
+  // A frame given by +frame=NAME, at the workload's latency, such as a 3840 x 2160 frame generated into the build folder
+  task automatic test_frame();
+    string name;
+    int    worst;
+    if (!$value$plusargs("frame=%s", name)) fatal("test frame needs +frame=NAME");
+    u_memory.read_latency = 100;
+    run_frame(name, 40'h00_4000_0000, 8192, 40'h01_0000_0000, 1'b1, DONE, 12_000_000);
+    report_tile_cycles(worst);
+    if (worst > 3000) fail($sformatf("tile_cycles %0d above 3000", worst));
   endtask
 
   task automatic test_latency();
@@ -581,6 +613,11 @@
     set_back_pressure(80, 0, 0);
     run_frame("f32x32", 40'h00_1000_0fe0, 4096, 40'h00_2000_0000, 1'b1, DONE, 20000);
     run_frame("f96x64", 40'h00_3000_0f80, 12288, 40'h00_4000_1100, 1'b0, DONE, 30000);
+
+    // heights of 16 rows past a tile row, whose last tile row repeats row H-1 below the frame
+    run_frame("f64x48", 40'h00_5000_0fe0, 4096, 40'h00_6000_0000, 1'b1, DONE, 20000);
+    run_frame("f96x80", 40'h00_7000_0f80, 8192, 40'h00_8000_1100, 1'b0, DONE, 30000);
+    run_frame("f32x48", 40'h00_9000_0fe0, 4096, 40'h00_a000_0000, 1'b1, DONE, 20000);
   endtask
 
   task automatic test_errors();
@@ -917,14 +954,40 @@
     write_register(CTRL, 32'd0);
   endtask
 
+  // ENGINES reads the engine count in bits 3:0 and 0 above; a write completes without PSLVERR and changes nothing
+  task automatic check_engines();
+    logic [31:0] values [4] = '{32'hffff_ffff, 32'h0000_0000, 32'h0000_0004, 32'ha5a5_5a5a};
+    logic [31:0] data;
+    read_register(ENGINES, data);
+    $display("ENGINES reads %h: %0d engines", data, data[3:0]);
+    if (data !== ENGINE_COUNT) fail($sformatf("ENGINES reads %h, expected %h", data, ENGINE_COUNT));
+    write_register(FRAME_W, 32'h40);
+    write_register(FRAME_H, 32'h30);
+    foreach (values[v]) begin
+      write_register(ENGINES, values[v]);
+      expect_register(ENGINES, ENGINE_COUNT, $sformatf("ENGINES after a write of %h", values[v]));
+    end
+    expect_register(12'h02f, ENGINE_COUNT, "ENGINES at offset 0x2f");
+    expect_register(FRAME_W, 32'h40, "FRAME_W after writes to ENGINES");
+    expect_register(FRAME_H, 32'h30, "FRAME_H after writes to ENGINES");
+    expect_register(CTRL, 32'd0, "CTRL after writes to ENGINES");
+    expect_register(STATUS, 32'd0, "STATUS after writes to ENGINES");
+    expect_register(TILES_DONE, 32'd0, "TILES_DONE after writes to ENGINES");
+    write_register(FRAME_W, 32'd0);
+    write_register(FRAME_H, 32'd0);
+  endtask
+
   task automatic test_registers();
-    logic [11:0] offsets [11] = '{ID, CTRL, STATUS, FRAME_W, FRAME_H, SRC_LO, SRC_HI, SRC_STRIDE, DST_LO, DST_HI, TILES_DONE};
-    logic [11:0] unmapped [7] = '{12'h02c, 12'h030, 12'h03c, 12'h040, 12'h100, 12'h800, 12'hffc};
+    logic [11:0] offsets [12] = '{ID, CTRL, STATUS, FRAME_W, FRAME_H, SRC_LO, SRC_HI, SRC_STRIDE, DST_LO, DST_HI, TILES_DONE,
+                                  ENGINES};
+    logic [31:0] reset_values [12] = '{ID_VALUE, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, ENGINE_COUNT};
+    logic [11:0] unmapped [6] = '{12'h030, 12'h03c, 12'h040, 12'h100, 12'h800, 12'hffc};
     logic [31:0] status;
 
     // reset values
-    for (int r = 0; r < 11; r++) expect_register(offsets[r], r == 0 ? ID_VALUE : 32'd0, "reset value");
+    for (int r = 0; r < 12; r++) expect_register(offsets[r], reset_values[r], "reset value");
     check_id();
+    check_engines();
 
     // the probe of ERR_IRQ_EN, before the first START
     probe_error_enable(1'b0);
@@ -948,7 +1011,7 @@
 
     // unmapped offsets
     write_register(FRAME_H, 32'h20);
-    for (int u = 0; u < 7; u++) expect_unmapped(unmapped[u]);
+    for (int u = 0; u < 6; u++) expect_unmapped(unmapped[u]);
     expect_register(FRAME_W, 32'h60, "FRAME_W after unmapped writes");
     expect_register(FRAME_H, 32'h20, "FRAME_H after unmapped writes");
     expect_register(CTRL, 32'h0, "CTRL after unmapped writes");
@@ -961,6 +1024,11 @@
     expect_bad_geometry(16, 16);
     expect_bad_geometry(8224, 32);
     expect_bad_geometry(32, 16352);
+    expect_bad_geometry(32, 16);
+    expect_bad_geometry(32, 24);
+    expect_bad_geometry(32, 72);
+    expect_bad_geometry(32, 8208);
+    expect_bad_geometry(48, 48);
 
     // W1C and the interrupt
     write_register(FRAME_W, 32'd0);
@@ -1498,17 +1566,20 @@
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("cases=%s", case_folder));
+    void'($value$plusargs("dual_cases=%s", dual_case_folder));
     case (test)
       "workload": watchdog_ns = 40000;
       "latency": watchdog_ns = 60000;
       "errors": watchdog_ns = 120000;
       "full": watchdog_ns = 100000;
       "error_irq": watchdog_ns = 100000;
+      "frame": watchdog_ns = 12_000_000;
       default: watchdog_ns = 60000;
     endcase
     u_memory.random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ test.len();
     $display("test %s, seed %0d, clk period %0.4f ns, pclk period %0.1f ns", test, seed, period_ns, pclk_period_ns);
-    read_cases();
+    read_cases(case_folder);
+    read_cases(dual_case_folder);
     reset_both(40);
     $display("out of reset");
     case (test)
@@ -1526,6 +1597,7 @@
         test_error_handler();
       end
       "error_handler": test_error_handler();
+      "frame": test_frame();
       default: fatal({"unknown test ", test});
     endcase
     wait_clk(10);
