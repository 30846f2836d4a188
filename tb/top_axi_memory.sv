// AXI4 memory model
module top_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  localparam int CHANNEL_AR = 0;
  localparam int CHANNEL_R = 1;
  localparam int CHANNEL_AW = 2;
  localparam int CHANNEL_W = 3;
  localparam int CHANNEL_B = 4;
  localparam longint unsigned RECORD_STRIDE = 5632;
  localparam int RECORD_BURSTS = 22;
  localparam int WRITE_LIMIT = 4;

  typedef struct {
    longint unsigned address;
    int              beats;
    longint          due_cycle;
  } read_burst_t;

  typedef struct {
    longint unsigned address;
    int              beats;
    int              received;
    int              tile;
  } write_burst_t;

  typedef struct {
    int     tile;
    bit     error;
    longint due_cycle;
  } write_response_t;

  // settings, written by the bench between frames
  int read_latency = 20;
  int read_limit = 32;
  int ready_percent [5] = '{100, 100, 100, 100, 100};
  int stall_permille = 0;
  int stall_max = 0;
  int read_error_every = 0;
  int read_error_phase = 0;
  bit read_exokay = 1'b0;
  int write_error_every = 0;
  int write_error_phase = 0;
  int unsigned random_state = 32'h2545_f491;
  // the edge after rst_n rises at which BREADY rises, with every valid and ready output off before
  // it; test mode bypasses the core synchronizer and makes it the first
  int release_edges = 3;

  // regions
  longint unsigned frame_base = 0;
  longint unsigned frame_stride = 1;
  int              frame_row_bytes = 0;
  int              frame_rows = 0;
  longint unsigned record_base = 0;
  int              record_tiles = 0;

  // contents
  logic [127:0] contents [longint unsigned];
  int           write_counts [longint unsigned];

  // counters of the current frame
  longint cycle = 0;
  int     failures = 0;
  int     read_bursts = 0;
  int     read_beats = 0;
  int     read_error_beats = 0;
  int     write_bursts = 0;
  int     write_beats = 0;
  int     write_error_bursts = 0;
  int     write_outstanding = 0;
  int     next_chunk [int];
  int     responses_of_tile [int];
  longint record_done_cycle [int];
  int     records_complete = 0;
  longint last_response_cycle = 0;
  int     write_gap = 0;
  int     longest_write_gap = 0;

  // bus state
  read_burst_t     read_queue [$];
  int              read_beat = 0;
  bit              presented_error = 1'b0;
  write_burst_t    write_queue [$];
  logic [128:0]    early_beats [$];
  write_response_t response_queue [$];
  int              stall_left [5] = '{0, 0, 0, 0, 0};
  int              stalls_drawn [5] = '{0, 0, 0, 0, 0};
  int              longest_stall [5] = '{0, 0, 0, 0, 0};
  int              read_beat_serial = 0;
  int              write_burst_serial = 0;

  // previous cycle, for the stability checks
  bit              previous_in_reset = 1'b1;
  logic            previous_arvalid;
  logic            previous_arready;
  logic [39:0]     previous_araddr;
  logic [7:0]      previous_arlen;
  logic            previous_awvalid;
  logic            previous_awready;
  logic [39:0]     previous_awaddr;
  logic [7:0]      previous_awlen;
  logic            previous_wvalid;
  logic            previous_wready;
  logic [127:0]    previous_wdata;
  logic            previous_wlast;

  // reset gating state
  bit reset_sampled = 1'b0;
  bit released_once = 1'b0;
  int edges_since_release = 0;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = 2'd0;
    rlast = 1'b0;
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = 2'd0;
  end

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL: memory: %s (cycle %0d)", reason, cycle);
    $error("%s", reason);
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic logic [127:0] random_beat();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Decide whether a channel may move this cycle; a long stall, once drawn, holds the channel shut
  function automatic bit channel_open(int channel);
    if (stall_left[channel] > 0) begin
      stall_left[channel]--;
      return 1'b0;
    end
    if (stall_permille > 0 && random_below(1000) < stall_permille) begin
      stall_left[channel] = 1 + random_below(stall_max);
      stalls_drawn[channel]++;
      if (stall_left[channel] > longest_stall[channel]) longest_stall[channel] = stall_left[channel];
      return 1'b0;
    end
    return random_below(100) < ready_percent[channel];
  endfunction

  // bench interface
  function automatic void preload(longint unsigned address, logic [127:0] data);
    contents[address >> 4] = data;
  endfunction

  function automatic void set_frame(longint unsigned base, longint unsigned stride, int row_bytes, int rows);
    frame_base = base;
    frame_stride = stride;
    frame_row_bytes = row_bytes;
    frame_rows = rows;
  endfunction

  function automatic void begin_frame(longint unsigned base, int tiles);
    record_base = base;
    record_tiles = tiles;
    write_counts.delete();
    next_chunk.delete();
    responses_of_tile.delete();
    record_done_cycle.delete();
    records_complete = 0;
    read_bursts = 0;
    read_beats = 0;
    read_error_beats = 0;
    write_bursts = 0;
    write_beats = 0;
    write_error_bursts = 0;
    read_beat_serial = 0;
    write_burst_serial = 0;
    last_response_cycle = 0;
    write_gap = 0;
    longest_write_gap = 0;
  endfunction

  function automatic logic [127:0] peek(longint unsigned address);
    if (contents.exists(address >> 4)) return contents[address >> 4];
    return 'x;
  endfunction

  function automatic int times_written(longint unsigned address);
    if (write_counts.exists(address >> 4)) return write_counts[address >> 4];
    return 0;
  endfunction

  function automatic int beats_written();
    return write_counts.num();
  endfunction

  function automatic longint done_cycle(int tile);
    if (record_done_cycle.exists(tile)) return record_done_cycle[tile];
    return -1;
  endfunction

  function automatic bit reads_in_flight();
    return read_queue.size() > 0;
  endfunction

  function automatic bit write_burst_open();
    return write_queue.size() > 0 && write_queue[0].received > 0;
  endfunction

  function automatic bit bus_idle();
    return read_queue.size() == 0 && write_queue.size() == 0 && response_queue.size() == 0
           && early_beats.size() == 0;
  endfunction

  // Serve frame data; any other address is a failure already reported
  function automatic logic [127:0] read_contents(longint unsigned address);
    if (contents.exists(address >> 4)) return contents[address >> 4];
    return {4{address[35:4]}};
  endfunction

  // check a read burst against the frame
  function automatic void check_read(longint unsigned address, int beats);
    longint unsigned offset;
    longint unsigned row;
    longint unsigned column;
    if (address[3:0] != 4'd0) fail($sformatf("read address %h not 16-byte aligned", address));
    if (beats > 8) fail($sformatf("read burst of %0d beats at %h", beats, address));
    if (address[11:0] + beats * 16 > 4096) fail($sformatf("read burst at %h of %0d beats crosses 4 KB", address, beats));
    if (frame_rows == 0 || address < frame_base) begin
      fail($sformatf("read at %h before the frame", address));
      return;
    end
    offset = address - frame_base;
    row = offset / frame_stride;
    column = offset % frame_stride;
    if (row >= frame_rows || column + beats * 16 > frame_row_bytes)
      fail($sformatf("read burst at %h of %0d beats leaves the frame (row %0d, byte %0d)", address, beats, row, column));
  endfunction

  // check a write burst against the record areas and return its tile
  function automatic int check_write(longint unsigned address, int beats);
    longint unsigned offset;
    int tile;
    int record_offset;
    int chunk;
    if (record_tiles == 0 || address < record_base) begin
      fail($sformatf("write at %h outside the record areas", address));
      return -1;
    end
    offset = address - record_base;
    tile = int'(offset / RECORD_STRIDE);
    record_offset = int'(offset % RECORD_STRIDE);
    chunk = record_offset / 256;
    if (tile >= record_tiles) begin
      fail($sformatf("write at %h beyond the last record", address));
      return -1;
    end
    if (record_offset % 256 != 0) fail($sformatf("write at %h not at a 256-byte chunk", address));
    if (chunk >= RECORD_BURSTS) begin
      fail($sformatf("write at %h in the unwritten end of record %0d", address, tile));
      return -1;
    end
    if (beats != (chunk == RECORD_BURSTS - 1 ? 4 : 16))
      fail($sformatf("write burst of %0d beats at chunk %0d of record %0d", beats, chunk, tile));
    if (!next_chunk.exists(tile)) next_chunk[tile] = 0;
    if (chunk != next_chunk[tile])
      fail($sformatf("record %0d: chunk %0d written after chunk %0d", tile, chunk, next_chunk[tile] - 1));
    next_chunk[tile] = chunk + 1;
    return tile;
  endfunction

  function automatic void attach_beat(logic [127:0] data, logic last);
    longint unsigned address;
    address = write_queue[0].address + 16 * write_queue[0].received;
    if (last !== (write_queue[0].received == write_queue[0].beats - 1))
      fail($sformatf("WLAST %b on beat %0d of a %0d-beat burst at %h", last, write_queue[0].received,
                     write_queue[0].beats, write_queue[0].address));
    if (write_queue[0].tile >= 0) begin
      if (write_counts.exists(address >> 4)) begin
        write_counts[address >> 4]++;
        fail($sformatf("record beat at %h written twice", address));
      end else begin
        write_counts[address >> 4] = 1;
      end
      contents[address >> 4] = data;
    end
    write_beats++;
    write_queue[0].received++;
    if (write_queue[0].received == write_queue[0].beats) begin
      write_response_t response;
      response.tile = write_queue[0].tile;
      response.error = write_error_every > 0 && write_burst_serial % write_error_every == write_error_phase;
      response.due_cycle = cycle + 1;
      write_burst_serial++;
      response_queue.push_back(response);
      void'(write_queue.pop_front());
    end
  endfunction

  function automatic void check_stability();
    if (previous_in_reset) return;
    if (previous_arvalid && !previous_arready) begin
      if (!arvalid) fail("ARVALID fell before ARREADY");
      else if (araddr != previous_araddr || arlen != previous_arlen) fail("AR payload changed while waiting");
    end
    if (previous_awvalid && !previous_awready) begin
      if (!awvalid) fail("AWVALID fell before AWREADY");
      else if (awaddr != previous_awaddr || awlen != previous_awlen) fail("AW payload changed while waiting");
    end
    if (previous_wvalid && !previous_wready) begin
      if (!wvalid) fail("WVALID fell before WREADY");
      else if (wdata != previous_wdata || wlast != previous_wlast) fail("W payload changed while waiting");
    end
  endfunction

  // Count the cycles without WVALID inside a burst whose first beat has been sent
  function automatic void measure_write_gap();
    if (write_burst_open() && !wvalid) begin
      write_gap++;
      if (write_gap > longest_write_gap) longest_write_gap = write_gap;
    end else begin
      write_gap = 0;
    end
  endfunction

  function automatic void flush();
    read_queue.delete();
    write_queue.delete();
    early_beats.delete();
    response_queue.delete();
    read_beat = 0;
    write_outstanding = 0;
  endfunction

  // accept handshakes
  function automatic void accept_read();
    read_burst_t burst;
    if ($isunknown({araddr, arlen})) fail("AR payload unknown");
    burst.address = araddr;
    burst.beats = int'(arlen) + 1;
    burst.due_cycle = cycle + read_latency;
    check_read(burst.address, burst.beats);
    read_bursts++;
    read_queue.push_back(burst);
  endfunction

  function automatic void retire_read_beat();
    if (read_queue.size() == 0) return;
    read_beats++;
    read_beat_serial++;
    if (presented_error) read_error_beats++;
    read_beat++;
    if (read_beat == read_queue[0].beats) begin
      void'(read_queue.pop_front());
      read_beat = 0;
    end
  endfunction

  function automatic void accept_write();
    write_burst_t burst;
    if ($isunknown({awaddr, awlen})) fail("AW payload unknown");
    burst.address = awaddr;
    burst.beats = int'(awlen) + 1;
    burst.received = 0;
    burst.tile = check_write(burst.address, burst.beats);
    write_bursts++;
    write_outstanding++;
    if (write_outstanding > WRITE_LIMIT) fail($sformatf("%0d write bursts outstanding", write_outstanding));
    write_queue.push_back(burst);
    while (early_beats.size() > 0 && write_queue.size() > 0) begin
      logic [128:0] beat;
      beat = early_beats.pop_front();
      attach_beat(beat[127:0], beat[128]);
    end
  endfunction

  function automatic void take_write_beat();
    if ($isunknown({wdata, wlast})) fail("W payload unknown");
    if (write_queue.size() > 0) attach_beat(wdata, wlast);
    else if (awvalid) early_beats.push_back({wlast, wdata});
    else fail("W beat with no write address sent before or with it");
  endfunction

  function automatic void retire_response();
    write_response_t response;
    response = response_queue.pop_front();
    write_outstanding--;
    if (response.error) write_error_bursts++;
    last_response_cycle = cycle;
    if (response.tile < 0) return;
    if (!responses_of_tile.exists(response.tile)) responses_of_tile[response.tile] = 0;
    responses_of_tile[response.tile]++;
    if (responses_of_tile[response.tile] == RECORD_BURSTS) begin
      record_done_cycle[response.tile] = cycle;
      records_complete++;
    end
  endfunction

  // drive the slave outputs for the next cycle
  // Draw every channel's gate each cycle, so that stalls run in time whether or not a channel is busy
  function automatic void drive_outputs();
    bit open [5];
    for (int channel = 0; channel < 5; channel++) open[channel] = channel_open(channel);
    arready <= read_queue.size() < read_limit && open[CHANNEL_AR];
    if (!(rvalid && !rready)) begin
      if (read_queue.size() > 0 && cycle + 1 >= read_queue[0].due_cycle && open[CHANNEL_R]) begin
        presented_error = read_error_every > 0 && read_beat_serial % read_error_every == read_error_phase;
        rvalid <= 1'b1;
        rdata <= read_contents(read_queue[0].address + 16 * read_beat);
        rlast <= read_beat == read_queue[0].beats - 1;
        if (presented_error) rresp <= (read_beat_serial / read_error_every) % 2 == 0 ? 2'd2 : 2'd3;
        else rresp <= read_exokay ? 2'(random_below(2)) : 2'd0;
      end else begin
        presented_error = 1'b0;
        rvalid <= 1'b0;
        rdata <= random_beat();
        rlast <= 1'(random_below(2));
        rresp <= 2'(random_below(4));
      end
    end
    awready <= open[CHANNEL_AW];
    wready <= open[CHANNEL_W];
    if (!(bvalid && !bready)) begin
      if (response_queue.size() > 0 && cycle + 1 >= response_queue[0].due_cycle && open[CHANNEL_B]) begin
        bvalid <= 1'b1;
        bresp <= response_queue[0].error ? 2'd2 : 2'd0;
      end else begin
        bvalid <= 1'b0;
        bresp <= 2'(random_below(4));
      end
    end
  endfunction

  // bus cycle
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      flush();
      arready <= 1'b0;
      rvalid <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      previous_in_reset = 1'b1;
    end else begin
      check_stability();
      measure_write_gap();
      if (arvalid && arready) accept_read();
      if (rvalid && rready) retire_read_beat();
      if (awvalid && awready) accept_write();
      if (wvalid && wready) take_write_beat();
      if (bvalid && bready) retire_response();
      previous_in_reset = 1'b0;
      previous_arvalid = arvalid;
      previous_arready = arready;
      previous_araddr = araddr;
      previous_arlen = arlen;
      previous_awvalid = awvalid;
      previous_awready = awready;
      previous_awaddr = awaddr;
      previous_awlen = awlen;
      previous_wvalid = wvalid;
      previous_wready = wready;
      previous_wdata = wdata;
      previous_wlast = wlast;
      drive_outputs();
    end
  end

  // Count clk edges since the core reset was last sampled. After the first reset, the edge that
  // samples rst_n low must see every valid and ready output already off.
  always @(posedge clk) begin
    if (!rst_n) begin
      if (released_once && (arvalid !== 1'b0 || rready !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0 || bready !== 1'b0))
        fail($sformatf("AXI valid or ready high at the edge that samples rst_n low (arvalid %b rready %b awvalid %b wvalid %b bready %b)",
                       arvalid, rready, awvalid, wvalid, bready));
      reset_sampled = 1'b1;
      edges_since_release = 0;
    end else if (edges_since_release < 1000) begin
      edges_since_release++;
      if (edges_since_release >= 3 && reset_sampled) released_once = 1'b1;
    end
  end

  // Check the master's valid and ready outputs in mid-cycle: off from the cycle after rst_n is
  // sampled low until the third edge after release, known and with BREADY high from it
  always @(negedge clk) begin
    if (reset_sampled && edges_since_release < release_edges) begin
      if (arvalid !== 1'b0 || rready !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0 || bready !== 1'b0)
        fail($sformatf("AXI valid or ready high in reset (arvalid %b rready %b awvalid %b wvalid %b bready %b, %0d edges after release)",
                       arvalid, rready, awvalid, wvalid, bready, edges_since_release));
    end else if (reset_sampled) begin
      if ($isunknown({arvalid, rready, awvalid, wvalid, bready})) fail("AXI valid or ready unknown");
      if (rst_n && edges_since_release >= release_edges && bready !== 1'b1) fail("BREADY low out of reset");
    end
  end

endmodule
