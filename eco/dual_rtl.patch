--- a/rtl/top/pyr_axi_write.sv
+++ b/rtl/top/pyr_axi_write.sv
@@ -5,13 +5,13 @@
   input  logic              bus_enable,
   input  logic              scan_en,
   // chunks
-  input  logic [3:0]        chunk_done,
-  output logic [3:0]        chunk_free,
-  input  logic [3:0][31:0]  record_base,
-  output logic [3:0]        record_pop,
+  input  logic [1:0]        chunk_done,
+  output logic [1:0]        chunk_free,
+  input  logic [1:0][31:0]  record_base,
+  output logic [1:0]        record_pop,
   // staging reads
   output logic [1:0]        read_request,
-  output logic [1:0][5:0]   read_address,
+  output logic [1:0][4:0]   read_address,
   input  logic [1:0]        read_grant,
   input  logic [1:0][255:0] read_data,
   // frame events
@@ -34,33 +34,33 @@
   localparam logic [4:0] LAST_CHUNK = 5'd21;
 
   // address issue
-  logic [3:0]        issue_request;
-  logic [3:0]        issue_grant;
-  logic [1:0]        issue_engine;
+  logic [1:0]        issue_request;
+  logic [1:0]        issue_grant;
+  logic              issue_engine;
   logic              issue;
   logic [2:0]        outstanding;
-  logic [3:0][2:0]   chunks_ready;
-  logic [3:0][4:0]   chunk_number;
-  logic [3:0][1:0]   address_ring;
+  logic [1:0][2:0]   chunks_ready;
+  logic [1:0][4:0]   chunk_number;
+  logic [1:0][1:0]   address_ring;
   logic              stage_valid;
-  logic [1:0]        stage_engine;
+  logic              stage_engine;
   logic [31:0]       stage_base;
   logic [4:0]        stage_chunk;
   logic [1:0]        stage_ring;
   logic              stage_last;
   logic              stage_taken;
   logic              address_valid;
-  logic [37:0]       address_out;
+  logic [36:0]       address_out;
   logic              address_taken;
-  logic [4:0]        taken_burst;
+  logic [3:0]        taken_burst;
 
   // bursts from address to response
-  logic [4:0]        burst [4];
+  logic [3:0]        burst [4];
   logic [2:0]        push_pointer;
   logic [2:0]        data_pointer;
   logic [2:0]        response_pointer;
   logic              data_burst_valid;
-  logic [1:0]        data_engine;
+  logic              data_engine;
   logic [1:0]        data_ring;
   logic              data_last;
 
@@ -94,13 +94,13 @@
 
   // Offer each engine with a full chunk to the address arbiter
   generate
-    for (genvar engine = 0; engine < 4; engine++) begin : g_request
+    for (genvar engine = 0; engine < 2; engine++) begin : g_request
       assign issue_request[engine] = chunks_ready[engine] != '0 && !stage_valid && outstanding != 3'd4;
     end
   endgenerate
 
   pyr_arbiter #(
-    .REQUESTERS(4)
+    .REQUESTERS(2)
   ) u_address_arbiter (
     .clk(clk),
     .rst_n(rst_n),
@@ -110,7 +110,7 @@
   );
 
   assign issue        = issue_grant != '0;
-  assign issue_engine = {issue_grant[3] || issue_grant[2], issue_grant[3] || issue_grant[1]};
+  assign issue_engine = issue_grant[1];
 
   // Count chunks, record chunk numbers and ring places per engine
   always_ff @(posedge clk) begin
@@ -119,7 +119,7 @@
       chunk_number <= '0;
       address_ring <= '0;
     end else begin
-      for (int engine = 0; engine < 4; engine++) begin
+      for (int engine = 0; engine < 2; engine++) begin
         chunks_ready[engine] <= chunks_ready[engine] + {2'd0, chunk_done[engine]}
                               - {2'd0, issue_grant[engine]};
         if (issue_grant[engine]) begin
@@ -131,7 +131,7 @@
   end
 
   generate
-    for (genvar engine = 0; engine < 4; engine++) begin : g_pop
+    for (genvar engine = 0; engine < 2; engine++) begin : g_pop
       assign record_pop[engine] = issue_grant[engine] && chunk_number[engine] == LAST_CHUNK;
     end
   endgenerate
@@ -158,7 +158,7 @@
   end
 
   pyr_register_slice #(
-    .WIDTH(38)
+    .WIDTH(37)
   ) u_address_slice (
     .clk(clk),
     .rst_n(rst_n),
@@ -172,8 +172,8 @@
   );
 
   // Drive the address pins; valid falls with the core reset at once
-  assign m_axi_awaddr  = {address_out[37:6], 8'd0};
-  assign m_axi_awlen   = {4'd0, address_out[5], address_out[5], 2'b11};
+  assign m_axi_awaddr  = {address_out[36:5], 8'd0};
+  assign m_axi_awlen   = {4'd0, address_out[4], address_out[4], 2'b11};
   assign m_axi_awvalid = address_valid && bus_enable;
 
   // Register each accepted address beside the pins
@@ -184,7 +184,7 @@
     end else begin
       address_taken <= m_axi_awvalid && m_axi_awready;
       if (m_axi_awvalid && m_axi_awready) begin
-        taken_burst <= address_out[4:0];
+        taken_burst <= address_out[3:0];
       end
     end
   end
@@ -217,12 +217,12 @@
 
   generate
     for (genvar macro = 0; macro < 2; macro++) begin : g_read
-      assign read_request[macro] = data_burst_valid && !line_busy[fill_line] && data_engine[0] == 1'(macro);
-      assign read_address[macro] = {data_engine[1], data_ring, read_line};
+      assign read_request[macro] = data_burst_valid && !line_busy[fill_line] && data_engine == 1'(macro);
+      assign read_address[macro] = {data_ring, read_line};
     end
   endgenerate
 
-  assign chunk_free = (read_granted && read_closing) ? (4'b0001 << data_engine) : 4'b0000;
+  assign chunk_free = (read_granted && read_closing) ? (2'b01 << data_engine) : 2'b00;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -238,7 +238,7 @@
       if (read_granted) begin
         fill_line     <= !fill_line;
         capture_line  <= fill_line;
-        capture_macro <= data_engine[0];
+        capture_macro <= data_engine;
         capture_end   <= read_closing;
         read_line     <= read_closing ? 3'd0 : read_line + 3'd1;
         if (read_closing) begin
--- a/rtl/top/pyr_prefetch.sv
+++ b/rtl/top/pyr_prefetch.sv
@@ -21,12 +21,12 @@
   output logic             read_error_event,
   // slots
   input  logic [1:0]       slot_assigned,
-  input  logic [1:0][1:0]  slot_engine,
+  input  logic [1:0]       slot_engine,
   output logic             slot_sent,
   output logic             slot_sent_index,
   // spine
   output logic             read_valid,
-  output logic [1:0]       read_engine,
+  output logic             read_engine,
   output logic [127:0]     read_data
 );
 
@@ -79,7 +79,7 @@
   // spine reader
   logic                   send_slot;
   logic [8:0]             send_beat;
-  logic [1:0]             send_engine;
+  logic                   send_engine;
   logic                   reader_active;
   logic                   row_ready;
   logic [8:0]             next_beat;
--- a/rtl/top/pyr_registers.sv
+++ b/rtl/top/pyr_registers.sv
@@ -22,7 +22,8 @@
   output logic        irq_done
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5059_5202;
+  localparam logic [31:0] BLOCK_ID = 32'h5059_5203;
+  localparam logic [3:0]  ENGINE_COUNT = 4'd2;
 
   localparam logic [9:0] INDEX_ID         = 10'd0;
   localparam logic [9:0] INDEX_CTRL       = 10'd1;
@@ -35,6 +36,7 @@
   localparam logic [9:0] INDEX_DST_LO     = 10'd8;
   localparam logic [9:0] INDEX_DST_HI     = 10'd9;
   localparam logic [9:0] INDEX_TILES_DONE = 10'd10;
+  localparam logic [9:0] INDEX_ENGINES    = 10'd11;
 
   logic        irq_enable;
   logic        error_irq_enable;
@@ -57,10 +59,10 @@
   assign start_request = write_strobe && (access_index == INDEX_CTRL) && access_wdata[0] && !busy;
   assign status_clear  = write_strobe && (access_index == INDEX_STATUS);
 
-  // Accept multiples of 32 from 32 to 8192
+  // Accept widths in multiples of 32 and heights in multiples of 16, each from 32 to 8192
   assign width_valid  = (frame_width != '0) && (frame_width[4:0] == '0)
                      && !(frame_width[13] && (frame_width[12:0] != '0));
-  assign height_valid = (frame_height != '0) && (frame_height[4:0] == '0)
+  assign height_valid = (frame_height[13:5] != '0) && (frame_height[3:0] == '0)
                      && !(frame_height[13] && (frame_height[12:0] != '0));
   assign geometry_valid = width_valid && height_valid;
 
@@ -146,6 +148,7 @@
       INDEX_DST_LO:     read_data[31:8] = record_address[31:8];
       INDEX_DST_HI:     read_data[7:0] = record_address[39:32];
       INDEX_TILES_DONE: read_data[17:0] = tiles_done;
+      INDEX_ENGINES:    read_data[3:0] = ENGINE_COUNT;
       default:          read_error = 1'b1;
     endcase
   end
--- a/rtl/top/pyr_spine.sv
+++ b/rtl/top/pyr_spine.sv
@@ -4,9 +4,9 @@
   input  logic         rst_n,
   input  logic         scan_en,
   input  logic         read_valid,
-  input  logic [1:0]   read_engine,
+  input  logic         read_engine,
   input  logic [127:0] read_data,
-  output logic [3:0]   tile_valid,
+  output logic [1:0]   tile_valid,
   output logic [127:0] tile_data
 );
 
@@ -15,7 +15,7 @@
     if (!rst_n) begin
       tile_valid <= '0;
     end else begin
-      tile_valid <= read_valid ? (4'b0001 << read_engine) : 4'b0000;
+      tile_valid <= read_valid ? (2'b01 << read_engine) : 2'b00;
     end
   end
 
--- a/rtl/top/pyr_staging.sv
+++ b/rtl/top/pyr_staging.sv
@@ -4,27 +4,27 @@
   input  logic             rst_n,
   input  logic             scan_en,
   // engine records
-  input  logic [3:0]       band_valid,
-  input  logic [3:0][127:0] band_data,
-  input  logic [3:0]       band_last,
-  output logic [3:0]       band_ready,
+  input  logic [1:0]       band_valid,
+  input  logic [1:0][127:0] band_data,
+  input  logic [1:0]       band_last,
+  output logic [1:0]       band_ready,
   // chunks
-  output logic [3:0]       chunk_done,
-  input  logic [3:0]       chunk_free,
+  output logic [1:0]       chunk_done,
+  input  logic [1:0]       chunk_free,
   // write reader
   input  logic [1:0]       read_request,
-  input  logic [1:0][5:0]  read_address,
+  input  logic [1:0][4:0]  read_address,
   output logic [1:0]       read_grant,
   output logic [1:0][255:0] read_data
 );
 
-  logic [3:0]        line_request;
-  logic [3:0]        line_grant;
-  logic [3:0][4:0]   line_address;
-  logic [3:0][255:0] line_data;
+  logic [1:0]        line_request;
+  logic [1:0]        line_grant;
+  logic [1:0][4:0]   line_address;
+  logic [1:0][255:0] line_data;
 
   generate
-    for (genvar engine = 0; engine < 4; engine++) begin : g_engine
+    for (genvar engine = 0; engine < 2; engine++) begin : g_engine
       pyr_line_assembler u_assembler (
         .clk(clk),
         .rst_n(rst_n),
@@ -42,49 +42,31 @@
       );
     end
 
-    // Share macro m between engines m and m+2 and the write reader
+    // Share macro m between engine m's line writer and the write reader
     for (genvar macro = 0; macro < 2; macro++) begin : g_macro
-      logic [2:0]   grant;
-      logic [2:0]   eligible;
-      logic         upper_data;
+      logic [1:0]   grant;
       logic         ram_enable;
       logic         ram_write;
       logic [5:0]   ram_address;
-      logic [255:0] ram_data;
 
       pyr_arbiter #(
-        .REQUESTERS(3)
+        .REQUESTERS(2)
       ) u_arbiter (
         .clk(clk),
         .rst_n(rst_n),
-        .request({read_request[macro], line_request[macro + 2], line_request[macro]}),
+        .request({read_request[macro], line_request[macro]}),
         .grant(grant),
-        .eligible(eligible)
+        .eligible()
       );
 
-      assign line_grant[macro]     = grant[0];
-      assign line_grant[macro + 2] = grant[1];
-      assign read_grant[macro]     = grant[2];
-      assign ram_enable            = grant != 3'b000;
-      assign ram_write             = grant[0] || grant[1];
-      // Pick the write data from the two line writers alone, as the arbiter ranks them, so that
-      // the wide select does not wait for the reader's request
-      assign upper_data = line_request[macro + 2] && (!line_request[macro] || (eligible[1] && !eligible[0]));
-      assign ram_data   = upper_data ? line_data[macro + 2] : line_data[macro];
-
-      always_comb begin
-        case (grant)
-          3'b001:  ram_address = {1'b0, line_address[macro]};
-          3'b010:  ram_address = {1'b1, line_address[macro + 2]};
-          default: ram_address = read_address[macro];
-        endcase
-      end
-
-      // check the wide data select agrees with every granted line write
-      property data_follows_grant;
-        @(posedge clk) disable iff (rst_n !== 1'b1) grant[1:0] != '0 |-> upper_data == grant[1];
-      endproperty
-      assert property (data_follows_grant);
+      assign line_grant[macro] = grant[0];
+      assign read_grant[macro] = grant[1];
+      assign ram_enable        = grant != 2'b00;
+      assign ram_write         = grant[0];
+
+      // Keep the engine's ring in the lower 32 lines, where the four-engine block had engine m's ring, and
+      // leave the upper half unused
+      assign ram_address = {1'b0, grant[0] ? line_address[macro] : read_address[macro]};
 
       pyr_staging_ram u_ram (
         .clk(clk),
@@ -93,7 +75,7 @@
         .enable(ram_enable),
         .write(ram_write),
         .address(ram_address),
-        .write_data(ram_data),
+        .write_data(line_data[macro]),
         .read_data(read_data[macro])
       );
     end
--- a/rtl/top/pyr_tile_sequencer.sv
+++ b/rtl/top/pyr_tile_sequencer.sv
@@ -22,13 +22,13 @@
   output logic            row_fill_right,
   // slots
   output logic [1:0]      slot_assigned,
-  output logic [1:0][1:0] slot_engine,
+  output logic [1:0]      slot_engine,
   input  logic            slot_sent,
   input  logic            slot_sent_index,
   // engines
-  input  logic [3:0]      tile_in_ready,
-  output logic [3:0][31:0] record_base,
-  input  logic [3:0]      record_pop
+  input  logic [1:0]      tile_in_ready,
+  output logic [1:0][31:0] record_base,
+  input  logic [1:0]      record_pop
 );
 
   typedef enum logic [1:0] {
@@ -73,15 +73,16 @@
   logic [1:0]      slot_busy;
   logic [31:0]     slot_base [2];
   logic            assign_slot;
-  logic [3:0]      engine_ready;
-  engine_state_t   engine_state [4];
-  logic [3:0]      engine_free;
-  logic [3:0]      chosen;
-  logic [1:0]      chosen_index;
+  logic [1:0]      engine_ready;
+  engine_state_t   engine_state [2];
+  logic [1:0]      engine_free;
+  logic [1:0]      chosen;
+  logic            chosen_index;
   logic            assign_now;
-  logic [3:0]      queue_write;
+  logic [1:0]      queue_write;
 
-  // Take the frame geometry when the frame starts
+  // Take the frame geometry when the frame starts. A height that is an odd multiple of 16 adds a tile row,
+  // in which the rows from H on repeat row H-1 as the bottom halo does.
   pyr_gated_register #(
     .WIDTH(43)
   ) u_frame (
@@ -89,7 +90,7 @@
     .rst_n(rst_n),
     .scan_en(scan_en),
     .load(frame_start),
-    .load_data({8'(frame_width - 9'd1), 8'(frame_height[13:5] - 9'd1), 13'(frame_height - 14'd1), source_stride}),
+    .load_data({8'(frame_width - 9'd1), 8'((frame_height - 14'd1) >> 5), 13'(frame_height - 14'd1), source_stride}),
     .stored({tiles_x_last, tiles_y_last, height_last, stride_units})
   );
 
@@ -195,10 +196,9 @@
   end
 
   // Hand each slot in turn to the lowest free engine that is ready
-  assign engine_free  = {engine_state[3] == ENGINE_FREE, engine_state[2] == ENGINE_FREE,
-                         engine_state[1] == ENGINE_FREE, engine_state[0] == ENGINE_FREE} & engine_ready;
-  assign chosen       = engine_free & (~engine_free + 4'd1);
-  assign chosen_index = {chosen[3] || chosen[2], chosen[3] || chosen[1]};
+  assign engine_free  = {engine_state[1] == ENGINE_FREE, engine_state[0] == ENGINE_FREE} & engine_ready;
+  assign chosen       = engine_free & (~engine_free + 2'd1);
+  assign chosen_index = chosen[1];
   assign assign_now   = slot_busy[assign_slot] && !slot_assigned[assign_slot] && engine_free != '0;
 
   always_ff @(posedge clk) begin
@@ -210,7 +210,7 @@
       slot_base[1]  <= '0;
       assign_slot   <= 1'b0;
       engine_ready  <= '0;
-      for (int engine = 0; engine < 4; engine++) begin
+      for (int engine = 0; engine < 2; engine++) begin
         engine_state[engine] <= ENGINE_FREE;
       end
     end else begin
@@ -230,7 +230,7 @@
         slot_assigned[slot_sent_index]              <= 1'b0;
         engine_state[slot_engine[slot_sent_index]]  <= ENGINE_SETTLING;
       end
-      for (int engine = 0; engine < 4; engine++) begin
+      for (int engine = 0; engine < 2; engine++) begin
         if (engine_state[engine] == ENGINE_SETTLING && !engine_ready[engine]) begin
           engine_state[engine] <= ENGINE_FREE;
         end
@@ -239,10 +239,10 @@
   end
 
   // Keep the record address of each engine's tiles in load order
-  assign queue_write = assign_now ? chosen : 4'b0000;
+  assign queue_write = assign_now ? chosen : 2'b00;
 
   generate
-    for (genvar engine = 0; engine < 4; engine++) begin : g_record
+    for (genvar engine = 0; engine < 2; engine++) begin : g_record
       logic [31:0] entry [2];
       logic        read_side;
       logic [1:0]  queued;
--- a/rtl/top/pyr_top.sv
+++ b/rtl/top/pyr_top.sv
@@ -53,7 +53,7 @@
   logic              write_rst_n;
   logic              apb_rst_n;
   logic              register_rst_n;
-  logic [3:0]        engine_rst_n;
+  logic [1:0]        engine_rst_n;
 
   // registers and bridge
   logic              access_valid;
@@ -96,29 +96,29 @@
   logic              beat_last;
   logic              beat_pop;
   logic [1:0]        slot_assigned;
-  logic [1:0][1:0]   slot_engine;
+  logic [1:0]        slot_engine;
   logic              slot_sent;
   logic              slot_sent_index;
   logic              read_valid;
-  logic [1:0]        read_engine;
+  logic              read_engine;
   logic [127:0]      read_data;
 
   // engines
-  logic [3:0]        tile_ready;
-  logic [3:0]        tile_valid;
+  logic [1:0]        tile_ready;
+  logic [1:0]        tile_valid;
   logic [127:0]      tile_data;
-  logic [3:0]        band_valid;
-  logic [3:0]        band_ready;
-  logic [3:0][127:0] band_data;
-  logic [3:0]        band_last;
+  logic [1:0]        band_valid;
+  logic [1:0]        band_ready;
+  logic [1:0][127:0] band_data;
+  logic [1:0]        band_last;
 
   // write-back
-  logic [3:0]        chunk_done;
-  logic [3:0]        chunk_free;
-  logic [3:0][31:0]  record_base;
-  logic [3:0]        record_pop;
+  logic [1:0]        chunk_done;
+  logic [1:0]        chunk_free;
+  logic [1:0][31:0]  record_base;
+  logic [1:0]        record_pop;
   logic [1:0]        staging_request;
-  logic [1:0][5:0]   staging_address;
+  logic [1:0][4:0]   staging_address;
   logic [1:0]        staging_grant;
   logic [1:0][255:0] staging_data;
 
@@ -153,7 +153,7 @@
     prefetch_rst_n  <= core_rst_n;
     staging_rst_n   <= core_rst_n;
     write_rst_n     <= core_rst_n;
-    engine_rst_n    <= {4{core_rst_n}};
+    engine_rst_n    <= {2{core_rst_n}};
   end
 
   pyr_apb_bridge u_apb_bridge (
@@ -336,40 +336,8 @@
     .test_mode(test_mode)
   );
 
-  pyr_engine u_engine2 (
-    .clk(clk),
-    .rst_n(engine_rst_n[2]),
-    .tile_in_ready(tile_ready[2]),
-    .tile_in_valid(tile_valid[2]),
-    .tile_in_data(tile_data),
-    .band_out_valid(band_valid[2]),
-    .band_out_ready(band_ready[2]),
-    .band_out_data(band_data[2]),
-    .band_out_last(band_last[2]),
-    .scan_in(scan_in[29:20]),
-    .scan_out(scan_out[29:20]),
-    .scan_en(scan_en),
-    .test_mode(test_mode)
-  );
-
-  pyr_engine u_engine3 (
-    .clk(clk),
-    .rst_n(engine_rst_n[3]),
-    .tile_in_ready(tile_ready[3]),
-    .tile_in_valid(tile_valid[3]),
-    .tile_in_data(tile_data),
-    .band_out_valid(band_valid[3]),
-    .band_out_ready(band_ready[3]),
-    .band_out_data(band_data[3]),
-    .band_out_last(band_last[3]),
-    .scan_in(scan_in[39:30]),
-    .scan_out(scan_out[39:30]),
-    .scan_en(scan_en),
-    .test_mode(test_mode)
-  );
-
-  // Leave the top's own chains 32 to 39 to the stitching after placement
-  assign scan_out[47:40] = '0;
+  // Tie off the chains that no engine carries. The stitching after placement connects the top's own chains.
+  assign scan_out[47:20] = '0;
 
   pyr_staging u_staging (
     .clk(clk),
