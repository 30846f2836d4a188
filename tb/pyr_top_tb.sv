// Top-level bench
module pyr_top_tb;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] FRAME_W = 12'h00c;
  localparam logic [11:0] FRAME_H = 12'h010;
  localparam logic [11:0] SRC_LO = 12'h014;
  localparam logic [11:0] SRC_HI = 12'h018;
  localparam logic [11:0] SRC_STRIDE = 12'h01c;
  localparam logic [11:0] DST_LO = 12'h020;
  localparam logic [11:0] DST_HI = 12'h024;
  localparam logic [11:0] TILES_DONE = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h5059_5201;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] RD_ERR = 32'h4;
  localparam logic [31:0] WR_ERR = 32'h8;
  localparam int RECORD_BEATS = 340;
  localparam int STRIDE_BEATS = 352;
  localparam longint unsigned RECORD_STRIDE = 5632;

  // clocks and resets
  real  period_ns = 0.9434;
  real  pclk_period_ns = 5.0;
  real  pclk_phase_ns = 1.37;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // design ports
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq_done;
  logic [47:0]  scan_in = '0;
  logic [47:0]  scan_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  // run state
  string  test = "workload";
  string  case_folder = "tests/cases/top/";
  int     seed = 1;
  int     failures = 0;
  longint watchdog_ns = 60000;
  int     case_width [string];
  int     case_height [string];

  // current frame
  string           frame_name;
  int              frame_width;
  int              frame_height;
  int              frame_tiles;
  longint unsigned frame_source;
  longint unsigned frame_stride;
  longint unsigned frame_destination;
  logic [127:0]    expected [];

  pyr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq_done(irq_done),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  top_axi_memory u_memory (
    .clk(clk),
    .rst_n(rst_n),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .wdata(m_axi_wdata),
    .wlast(m_axi_wlast),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .bresp(m_axi_bresp),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready)
  );

  top_apb_driver u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  // core clock at the period given
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // APB clock, with a phase that keeps its edges off the core clock's
  initial begin
    #(pclk_phase_ns);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // watchdog
  initial begin
    #1;
    #(watchdog_ns * 1.0);
    fatal($sformatf("watchdog after %0d ns in test %s", watchdog_ns, test));
  end

  // Check that irq_done is known once the core reset has acted
  always @(negedge clk) begin
    if (u_memory.reset_sampled && u_memory.edges_since_release >= 3 && $isunknown(irq_done))
      fail("irq_done unknown");
  end

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL: %s (at %0.3f ns)", reason, $realtime);
    $error("%s", reason);
  endfunction

  function automatic void fatal(string reason);
    $display("BENCH FAIL: %s (at %0.3f ns)", reason, $realtime);
    $fatal(1, "%s", reason);
  endfunction

  function automatic int total_failures();
    return failures + u_memory.failures + u_apb.failures;
  endfunction

  // register access
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    bit completed;
    u_apb.access(write, address, data, 1'b1, read_data, error, completed);
    if (!completed) fail($sformatf("APB access to %h abandoned", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error) fail($sformatf("write of %h to %h gave PSLVERR", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error) fail($sformatf("read of %h gave PSLVERR", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic expect_unmapped(input logic [11:0] address);
    logic [31:0] data;
    bit error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (!error || data !== 32'd0) fail($sformatf("read of unmapped %h: PSLVERR %b data %h", address, error, data));
    apb_access(1'b1, address, 32'hffff_ffff, data, error);
    if (!error) fail($sformatf("write of unmapped %h completed without PSLVERR", address));
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic expect_irq(logic value, string what);
    wait_clk(2);
    @(negedge clk);
    if (irq_done !== value) fail(what);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // resets
  task automatic reset_both(int clk_cycles);
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_clk(clk_cycles);
    #0.31;
    presetn = 1'b1;
    rst_n = 1'b1;
    wait_pclk(4);
  endtask

  // Hold rst_n low for a number of sampling clk edges and release off the edge
  task automatic pulse_core_reset(int clk_edges);
    rst_n = 1'b0;
    wait_clk(clk_edges);
    #0.23;
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(int pclk_edges);
    presetn = 1'b0;
    wait_pclk(pclk_edges);
    #0.71;
    presetn = 1'b1;
  endtask

  // test cases
  task automatic read_cases();
    int    fd;
    string line;
    string name;
    int    width;
    int    height;
    fd = $fopen({case_folder, "cases.txt"}, "r");
    if (fd == 0) fatal({"missing ", case_folder, "cases.txt"});
    while ($fgets(line, fd) > 0) begin
      if (line.len() <= 1) continue;
      if ($sscanf(line, "%s %d %d", name, width, height) != 3) fatal({"unparsed line in cases.txt: ", line});
      case_width[name] = width;
      case_height[name] = height;
    end
    $fclose(fd);
  endtask

  task automatic read_beats(input string path, input int count, input longint unsigned base,
                            input longint unsigned stride, input int row_beats, input bit to_memory);
    int           fd;
    int           index;
    logic [127:0] beat;
    fd = $fopen(path, "r");
    if (fd == 0) fatal({"missing ", path});
    for (index = 0; index < count; index++) begin
      if ($fscanf(fd, "%h", beat) != 1) fatal($sformatf("%s ends after %0d of %0d beats", path, index, count));
      if (to_memory) u_memory.preload(base + (index / row_beats) * stride + (index % row_beats) * 16, beat);
      else expected[index] = beat;
    end
    if ($fscanf(fd, "%h", beat) == 1) fatal($sformatf("%s holds more than %0d beats", path, count));
    $fclose(fd);
  endtask

  // Load a case into memory and program its geometry and addresses
  task automatic prepare_frame(string name, longint unsigned source, longint unsigned stride,
                               longint unsigned destination);
    if (!case_width.exists(name)) fatal({"no case ", name, " in cases.txt"});
    frame_name = name;
    frame_width = case_width[name];
    frame_height = case_height[name];
    frame_tiles = (frame_width / 32) * (frame_height / 32);
    frame_source = source;
    frame_stride = stride;
    frame_destination = destination;
    $display("frame %s: %0dx%0d, %0d tiles, source %h stride %0d, records at %h",
             name, frame_width, frame_height, frame_tiles, source, stride, destination);
    expected = new[frame_tiles * RECORD_BEATS];
    read_beats({case_folder, name, ".frame.hex"}, frame_width / 8 * frame_height, source, stride,
               frame_width / 8, 1'b1);
    read_beats({case_folder, name, ".records.hex"}, frame_tiles * RECORD_BEATS, 0, 0, 1, 1'b0);
    u_memory.set_frame(source, stride, frame_width * 2, frame_height);
    write_register(FRAME_W, frame_width);
    write_register(FRAME_H, frame_height);
    write_register(SRC_LO, source[31:0]);
    write_register(SRC_HI, {24'd0, source[39:32]});
    write_register(SRC_STRIDE, stride[31:0]);
    write_register(DST_LO, destination[31:0]);
    write_register(DST_HI, {24'd0, destination[39:32]});
  endtask

  task automatic launch_frame(bit interrupt);
    u_memory.begin_frame(frame_destination, frame_tiles);
    write_register(CTRL, {30'd0, interrupt, 1'b1});
  endtask

  // Wait for irq_done, mid-cycle so that the memory's counters of the edge are settled
  task automatic wait_interrupt(int max_cycles);
    int     waited;
    longint delay;
    waited = 0;
    @(negedge clk);
    while (irq_done !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > max_cycles) fatal($sformatf("no irq_done %0d cycles into frame %s", waited, frame_name));
    end
    delay = u_memory.cycle - u_memory.last_response_cycle;
    $display("irq_done after %0d cycles, %0d edges after the last write response", waited, delay);
    if (u_memory.records_complete != frame_tiles)
      fail($sformatf("irq_done with %0d of %0d records answered", u_memory.records_complete, frame_tiles));
    else if (delay < 1 || delay > 3)
      fail($sformatf("irq_done %0d edges after the last write response", delay));
  endtask

  task automatic poll_done(int max_polls);
    logic [31:0] status;
    int          polls;
    polls = 0;
    forever begin
      read_register(STATUS, status);
      if (status & DONE) break;
      if (!(status & BUSY)) fail($sformatf("STATUS %h: neither BUSY nor DONE during frame %s", status, frame_name));
      polls++;
      if (polls > max_polls) fatal($sformatf("no DONE after %0d polls of frame %s", polls, frame_name));
      wait_pclk(20);
    end
    $display("DONE after %0d polls", polls);
    if (status & BUSY) fail($sformatf("STATUS %h: BUSY with DONE", status));
  endtask

  function automatic int row_beats_of_tile(int tx);
    int first;
    int last;
    first = 32 * tx - 16;
    last = 32 * tx + 47;
    if (first < 0) first = 0;
    if (last > frame_width - 1) last = frame_width - 1;
    return last / 8 - first / 8 + 1;
  endfunction

  // Compare the records segment by segment, the unwritten ends and the read traffic
  task automatic check_frame(logic [31:0] status_expected);
    string        names [4] = '{"L0", "L1", "L2", "residual"};
    int           first_beat [5] = '{0, 256, 320, 336, 340};
    int           differing [4];
    int           unwritten;
    int           gap_writes;
    int           segment;
    int           beats_expected;
    longint unsigned address;
    logic [127:0] beat;
    logic [31:0]  status;
    expect_register(TILES_DONE, frame_tiles, "TILES_DONE at the end of the frame");
    read_register(STATUS, status);
    if (status !== status_expected) fail($sformatf("STATUS %h at the end of frame %s, expected %h", status, frame_name, status_expected));
    beats_expected = 0;
    for (int tx = 0; tx < frame_width / 32; tx++) beats_expected += row_beats_of_tile(tx);
    beats_expected *= 64 * (frame_height / 32);
    if (u_memory.read_beats != beats_expected)
      fail($sformatf("frame %s read %0d beats, expected %0d", frame_name, u_memory.read_beats, beats_expected));
    unwritten = 0;
    gap_writes = 0;
    differing = '{0, 0, 0, 0};
    for (int tile = 0; tile < frame_tiles; tile++) begin
      segment = 0;
      for (int index = 0; index < STRIDE_BEATS; index++) begin
        address = frame_destination + tile * RECORD_STRIDE + index * 16;
        if (index >= RECORD_BEATS) begin
          if (u_memory.times_written(address) != 0) gap_writes++;
          continue;
        end
        if (index == first_beat[segment + 1]) segment++;
        beat = u_memory.peek(address);
        if (u_memory.times_written(address) == 0) begin
          if (unwritten == 0) $display("record %0d beat %0d (%s) never written", tile, index, names[segment]);
          unwritten++;
          differing[segment]++;
        end else if (beat !== expected[tile * RECORD_BEATS + index]) begin
          if (differing[segment] == 0)
            $display("record %0d beat %0d (%s): %h, expected %h", tile, index, names[segment], beat,
                     expected[tile * RECORD_BEATS + index]);
          differing[segment]++;
        end
      end
    end
    for (int s = 0; s < 4; s++)
      $display("%s: %0d of %0d beats differ", names[s], differing[s], frame_tiles * (first_beat[s + 1] - first_beat[s]));
    if (differing[0] + differing[1] + differing[2] + differing[3] != 0)
      fail($sformatf("frame %s: records differ (L0 %0d, L1 %0d, L2 %0d, residual %0d beats, %0d never written)",
                     frame_name, differing[0], differing[1], differing[2], differing[3], unwritten));
    if (gap_writes != 0) fail($sformatf("frame %s: %0d beats written past the end of a record", frame_name, gap_writes));
    if (u_memory.beats_written() != frame_tiles * RECORD_BEATS)
      fail($sformatf("frame %s: %0d beats written, records hold %0d", frame_name, u_memory.beats_written(),
                     frame_tiles * RECORD_BEATS));
    // A staging macro serves the write reader within three cycles, so inside a burst W waits at most
    // two cycles for its next line
    if (u_memory.longest_write_gap > 2)
      fail($sformatf("frame %s: W idle for %0d cycles inside a burst", frame_name, u_memory.longest_write_gap));
    $display("frame %s checked: %0d read beats, %0d write bursts, %0d read errors, %0d write errors sent, W idle for at most %0d cycles inside a burst",
             frame_name, u_memory.read_beats, u_memory.write_bursts, u_memory.read_error_beats,
             u_memory.write_error_bursts, u_memory.longest_write_gap);
  endtask

  // Mean cycles between one engine's record completions, its first record left out. Records do
  // not name their engine: the sequencer hands tiles in row-major order to the lowest-numbered
  // ready engine, and an engine's tile_in_ready stays low for the decimate 0 and band 0 passes
  // after its load (about 1,330 cycles), longer than the next two loads at one beat a cycle, so
  // in steady state engine e takes the tiles whose index is e modulo 4. Below about 0.77 beats a
  // cycle, as in the latency run, that rotation is assumed rather than implied.
  task automatic report_tile_cycles(output int worst);
    int     count;
    longint first;
    longint last;
    real    mean;
    worst = 0;
    for (int engine = 0; engine < 4; engine++) begin
      count = 0;
      for (int tile = engine; tile < frame_tiles; tile += 4) begin
        if (count == 0) first = u_memory.done_cycle(tile);
        last = u_memory.done_cycle(tile);
        count++;
      end
      if (count < 2) fatal($sformatf("engine %0d has %0d records, too few to time", engine, count));
      mean = real'(last - first) / real'(count - 1);
      $display("engine %0d: %0d records, %0.1f cycles a record", engine, count, mean);
      if (int'(mean) > worst) worst = int'(mean);
    end
    $display("FIGURE tile_cycles %0d", worst);
  endtask

  // Wait for reads in flight, and with_write for a write burst half sent and an address waiting
  task automatic wait_traffic(bit with_write, int max_cycles);
    int waited;
    waited = 0;
    while (!(u_memory.reads_in_flight()
             && (!with_write || (u_memory.write_burst_open() && m_axi_arvalid && !m_axi_arready)))) begin
      @(negedge clk);
      waited++;
      if (waited > max_cycles) fatal($sformatf("no read%s traffic within %0d cycles", with_write ? " and write" : "", max_cycles));
    end
  endtask

  task automatic expect_quiet(int cycles, string what);
    int bursts;
    bursts = u_memory.read_bursts + u_memory.write_bursts;
    wait_clk(cycles);
    if (u_memory.read_bursts + u_memory.write_bursts != bursts) fail($sformatf("AXI traffic %s", what));
  endtask

  task automatic run_frame(string name, longint unsigned source, longint unsigned stride,
                           longint unsigned destination, bit interrupt, logic [31:0] status_expected,
                           int max_cycles);
    prepare_frame(name, source, stride, destination);
    launch_frame(interrupt);
    if (interrupt) wait_interrupt(max_cycles);
    else poll_done(max_cycles / 100);
    check_frame(status_expected);
    write_register(STATUS, DONE | RD_ERR | WR_ERR);
    expect_register(STATUS, 32'd0, "STATUS after clearing");
    expect_irq(1'b0, "irq_done high after DONE cleared");
  endtask

  task automatic set_back_pressure(int percent, int permille, int longest);
    for (int channel = 0; channel < 5; channel++) u_memory.ready_percent[channel] = percent;
    u_memory.stall_permille = permille;
    u_memory.stall_max = longest;
  endtask

  // runs
  task automatic test_workload();
    int worst;
    u_memory.read_latency = 100;
    run_frame("f256x96", 40'h00_4000_0000, 512, 40'h00_8000_0000, 1'b1, DONE, 40000);
    report_tile_cycles(worst);
    if (worst > 3000) fail($sformatf("tile_cycles %0d above 3000", worst));

    // At this latency the spine sends a tile every 512 cycles and each of the four engines takes one
    // every 2,048. Three engines alone could not go faster than a tile every 620 cycles (1,861 / 3).
    if (worst > 2100) fail($sformatf("tile_cycles %0d above the spine's pace of 2,048 for four engines", worst));
  endtask

  task automatic test_latency();
    int worst;
    u_memory.read_latency = 340;
    u_memory.read_limit = 32;
    run_frame("f256x96", 40'h01_0000_0000, 512, 40'h02_0000_0000, 1'b1, DONE, 50000);
    report_tile_cycles(worst);
    if (worst > 3000) fail($sformatf("tile_cycles %0d above 3000 at the longest supported latency", worst));
  endtask

  // Rows start 32 bytes before a 4 KB line, so that every tile row read splits
  task automatic test_edges();
    u_memory.read_latency = 40;
    u_memory.read_exokay = 1'b1;
    set_back_pressure(80, 0, 0);
    run_frame("f32x32", 40'h00_1000_0fe0, 4096, 40'h00_2000_0000, 1'b1, DONE, 20000);
    run_frame("f96x64", 40'h00_3000_0f80, 12288, 40'h00_4000_1100, 1'b0, DONE, 30000);
  endtask

  task automatic test_errors();
    string channel_names [5] = '{"AR", "R", "AW", "W", "B"};
    u_memory.read_latency = 60;
    set_back_pressure(70, 4, 400);
    u_memory.read_error_every = 397;
    u_memory.read_error_phase = 11;
    u_memory.write_error_every = 5;
    u_memory.write_error_phase = 1;
    prepare_frame("f64x64", 40'h00_0500_0000, 256, 40'h00_0600_0000);
    launch_frame(1'b1);
    wait_interrupt(60000);
    check_frame(DONE | RD_ERR | WR_ERR);
    for (int channel = 0; channel < 5; channel++) begin
      $display("channel %s: %0d long stalls, the longest %0d cycles", channel_names[channel],
               u_memory.stalls_drawn[channel], u_memory.longest_stall[channel]);
      if (u_memory.longest_stall[channel] < 100) fail($sformatf("no long stall on channel %s", channel_names[channel]));
    end
    write_register(STATUS, RD_ERR);
    expect_register(STATUS, DONE | WR_ERR, "STATUS after clearing RD_ERR");
    write_register(STATUS, WR_ERR);
    expect_register(STATUS, DONE, "STATUS after clearing WR_ERR");
    write_register(STATUS, DONE);
    expect_register(STATUS, 32'd0, "STATUS after clearing DONE");
    set_back_pressure(90, 0, 0);
    u_memory.write_error_every = 0;
    u_memory.read_error_every = 50;
    run_frame("f32x32", 40'h00_0700_0000, 64, 40'h00_0800_0000, 1'b1, DONE | RD_ERR, 20000);
    u_memory.read_error_every = 0;
    u_memory.read_exokay = 1'b1;
    u_memory.write_error_every = 22;
    u_memory.write_error_phase = 21;
    run_frame("f32x32", 40'h00_0700_0000, 64, 40'h00_0900_0000, 1'b0, DONE | WR_ERR, 20000);
  endtask

  // A core reset in mid-traffic, APB accesses inside it, and the first accesses and frame after it
  task automatic test_core_reset();
    logic [31:0] data;
    bit          error;
    bit          completed;
    realtime     release_at;
    int          accesses;
    u_memory.read_latency = 30;
    set_back_pressure(60, 0, 0);
    prepare_frame("f256x96", 40'h00_1000_0000, 768, 40'h00_2000_0000);
    launch_frame(1'b1);
    wait_traffic(1'b1, 20000);
    $display("core reset with reads outstanding, a write burst open and a read address waiting");
    #0.37;
    rst_n = 1'b0;
    u_apb.access(1'b0, ID, 32'd0, 1'b1, data, error, completed);
    if (!completed || !(error ? data === 32'd0 : data === ID_VALUE))
      fail($sformatf("read of ID across the reset edge: completed %b PSLVERR %b data %h", completed, error, data));
    wait_pclk(3);
    accesses = 0;
    release_at = $realtime + 250.0;
    while ($realtime + 80.0 < release_at) begin
      logic [11:0] address;
      address = accesses % 3 == 0 ? ID : accesses % 3 == 1 ? STATUS : CTRL;
      u_apb.access(accesses % 3 == 2, address, 32'h3, 1'b1, data, error, completed);
      if (!completed || !error || data !== 32'd0)
        fail($sformatf("access %0d to %h in core reset: completed %b PSLVERR %b data %h",
                       accesses, address, completed, error, data));
      accesses++;
    end
    $display("%0d APB accesses in the core reset, all with PSLVERR", accesses);

    // release just after a pclk edge, with a write whose setup phase ends at the next edge
    @(posedge pclk);
    #0.3;
    rst_n = 1'b1;
    u_memory.set_frame(0, 1, 0, 0);
    u_memory.begin_frame(0, 0);
    u_apb.access(1'b1, FRAME_W, 32'h40, 1'b0, data, error, completed);
    if (!completed || !error) fail($sformatf("write with its setup phase at the release: completed %b PSLVERR %b", completed, error));
    expect_register(FRAME_W, 32'd0, "FRAME_W after the early write");
    expect_register(STATUS, 32'd0, "STATUS after the core reset");
    expect_register(TILES_DONE, 32'd0, "TILES_DONE after the core reset");
    expect_register(CTRL, 32'd0, "CTRL after the core reset");
    if (!u_memory.bus_idle()) fail("AXI transfers left after the core reset");
    expect_quiet(200, "after the core reset without START");
    run_frame("f64x64", 40'h00_3000_0000, 256, 40'h00_4000_0000, 1'b1, DONE, 30000);
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    logic [31:0] status;
    bit          error;
    bit          completed;
    int          abandoned;
    prepare_frame("f96x64", 40'h00_0100_0000, 256, 40'h00_0200_0000);
    launch_frame(1'b1);
    abandoned = 0;
    for (int delay = 0; delay < 10; delay++) begin
      fork
        begin
          u_apb.access(1'b0, STATUS, 32'd0, 1'b1, data, error, completed);
          if (completed && (error || (data & ~(BUSY | DONE)) != 0))
            fail($sformatf("STATUS read before presetn: PSLVERR %b data %h", error, data));
          if (!completed) abandoned++;
        end
        begin
          wait_pclk(delay);
          #0.9;
          pulse_apb_reset(4);
        end
      join
      u_apb.access(1'b0, ID, 32'd0, 1'b1, data, error, completed);
      if (!completed || error || data !== ID_VALUE)
        fail($sformatf("first access after presetn (sweep %0d): completed %b PSLVERR %b data %h", delay, completed, error, data));
    end
    $display("presetn swept over a transfer: %0d of 10 transfers abandoned", abandoned);
    read_register(STATUS, status);
    if (!(status & BUSY)) fail("frame no longer busy after the presetn sweep; the sweep missed it");
    expect_register(FRAME_W, frame_width, "FRAME_W after presetn");
    expect_register(DST_LO, frame_destination[31:0], "DST_LO after presetn");
    expect_register(CTRL, 32'h2, "CTRL after presetn");
    wait_interrupt(40000);
    check_frame(DONE);
  endtask

  // Sweep a reset over one read of SRC_LO; kind 0 is rst_n, 1 presetn, 2 both, 3 both with rst_n later
  task automatic reset_during_read(int kind, real offset_ns, logic [31:0] pattern, output int outcome);
    logic [31:0] data;
    bit          error;
    bit          completed;
    write_register(SRC_LO, pattern);
    fork
      u_apb.access(1'b0, SRC_LO, 32'd0, 1'b1, data, error, completed);
      begin
        @(posedge pclk);
        #(offset_ns);
        case (kind)
          0: pulse_core_reset(32);
          1: pulse_apb_reset(4);
          2: fork pulse_core_reset(32); pulse_apb_reset(4); join
          default: fork begin #1.7; pulse_core_reset(32); end pulse_apb_reset(4); join
        endcase
      end
    join
    if (!completed) outcome = 2;
    else if (!error && data === pattern) outcome = 0;
    else if (error && data === 32'd0) outcome = 1;
    else begin
      outcome = 3;
      fail($sformatf("reset kind %0d at %0.2f ns into a read: PSLVERR %b data %h, register holds %h",
                     kind, offset_ns, error, data, pattern));
    end
    if (kind == 0 && !completed) fail($sformatf("read abandoned by a core reset alone at %0.2f ns", offset_ns));
    if (kind == 1 && completed && error) fail($sformatf("read with PSLVERR under presetn alone at %0.2f ns", offset_ns));
    wait_pclk(4);
    expect_register(SRC_LO, kind == 1 ? pattern : 32'd0, $sformatf("SRC_LO after reset kind %0d", kind));
  endtask

  // In test mode both synchronizers and the register block's delay pass rst_n through, so a
  // short pulse resets every register and the AXI outputs follow the pin at once
  task automatic check_test_mode();
    $display("test mode: a pulse of rst_n resets the core without the synchronizer");
    write_register(SRC_LO, 32'h5a5a_a5a0);
    write_register(CTRL, 32'h2);
    @(negedge clk);
    test_mode = 1'b1;
    u_memory.release_edges = 1;
    wait_clk(4);
    @(negedge clk);
    if (m_axi_bready !== 1'b1) fail("BREADY low in test mode out of reset");
    rst_n = 1'b0;
    #0.1;
    if (m_axi_bready !== 1'b0) fail("BREADY high with rst_n low in test mode");
    wait_clk(4);
    #0.23;
    rst_n = 1'b1;
    #0.1;
    if (m_axi_bready !== 1'b0) fail("BREADY high before an edge has seen rst_n high in test mode");
    @(posedge clk);
    @(negedge clk);
    if (m_axi_bready !== 1'b1) fail("BREADY low one edge after rst_n rose in test mode");
    wait_pclk(4);
    expect_register(SRC_LO, 32'd0, "SRC_LO after a short reset in test mode");
    expect_register(CTRL, 32'd0, "CTRL after a short reset in test mode");

    // leave test mode out of reset and check a reset of the minimum length again
    test_mode = 1'b0;
    u_memory.release_edges = 3;
    wait_clk(4);
    write_register(SRC_LO, 32'h5a5a_a5a0);
    pulse_core_reset(4);
    wait_pclk(4);
    expect_register(SRC_LO, 32'h5a5a_a5a0, "SRC_LO after a short reset out of test mode");
    #0.37;
    pulse_core_reset(32);
    wait_pclk(4);
    expect_register(SRC_LO, 32'd0, "SRC_LO after a reset of the minimum length");
  endtask

  task automatic test_reset_min();
    int outcome;
    int counts [4];
    u_memory.read_latency = 20;
    for (int kind = 0; kind < 4; kind++) begin
      counts = '{0, 0, 0, 0};
      for (int step = 0; step < 48; step++) begin
        reset_during_read(kind, step * 1.13, 32'hc0de_0000 | (step << 4) | (kind << 12), outcome);
        counts[outcome]++;
      end
      $display("reset kind %0d over a read: %0d true data, %0d PSLVERR, %0d abandoned, %0d wrong",
               kind, counts[0], counts[1], counts[2], counts[3]);
    end
    check_test_mode();
    prepare_frame("f32x32", 40'h00_0a00_0000, 64, 40'h00_0b00_0000);
    launch_frame(1'b0);
    wait_traffic(1'b0, 5000);
    #0.41;
    pulse_core_reset(32);
    wait_pclk(4);
    run_frame("f32x32", 40'h00_0a00_0000, 64, 40'h00_0c00_0000, 1'b1, DONE, 20000);
    prepare_frame("f32x32", 40'h00_0a00_0000, 64, 40'h00_0d00_0000);
    launch_frame(1'b0);
    wait_traffic(1'b0, 5000);
    fork
      pulse_core_reset(32);
      begin
        #3.3;
        pulse_apb_reset(4);
      end
    join
    wait_pclk(4);
    run_frame("f32x32", 40'h00_0a00_0000, 64, 40'h00_0e00_0000, 1'b1, DONE, 20000);
  endtask

  task automatic check_masks();
    logic [11:0] addresses [8] = '{FRAME_W, FRAME_H, SRC_LO, SRC_HI, SRC_STRIDE, DST_LO, DST_HI, CTRL};
    logic [31:0] masks [8] = '{32'h3fff, 32'h3fff, 32'hffff_fff0, 32'hff, 32'h000f_ffc0, 32'hffff_ff00, 32'hff, 32'h2};
    for (int r = 0; r < 8; r++) begin
      write_register(addresses[r], 32'hffff_fffe);
      expect_register(addresses[r], 32'hffff_fffe & masks[r], "ones written");
      write_register(addresses[r], 32'ha5a5_5a5a);
      expect_register(addresses[r], 32'ha5a5_5a5a & masks[r], "pattern written");
      write_register(addresses[r], 32'h0);
      expect_register(addresses[r], 32'h0, "zero written");
    end
  endtask

  task automatic expect_bad_geometry(int width, int height);
    write_register(FRAME_W, width);
    write_register(FRAME_H, height);
    u_memory.begin_frame(0, 0);
    write_register(CTRL, 32'h1);
    expect_register(STATUS, DONE, $sformatf("STATUS after START with %0dx%0d", width, height));
    expect_quiet(100, $sformatf("after START with %0dx%0d", width, height));
    write_register(STATUS, DONE);
    expect_register(STATUS, 32'd0, "STATUS after clearing DONE");
  endtask

  task automatic test_registers();
    logic [11:0] offsets [11] = '{ID, CTRL, STATUS, FRAME_W, FRAME_H, SRC_LO, SRC_HI, SRC_STRIDE, DST_LO, DST_HI, TILES_DONE};
    logic [11:0] unmapped [7] = '{12'h02c, 12'h030, 12'h03c, 12'h040, 12'h100, 12'h800, 12'hffc};
    logic [31:0] status;

    // reset values
    for (int r = 0; r < 11; r++) expect_register(offsets[r], r == 0 ? ID_VALUE : 32'd0, "reset value");

    // access types and reserved bits
    check_masks();
    write_register(ID, 32'h0);
    expect_register(ID, ID_VALUE, "ID after a write");
    write_register(TILES_DONE, 32'h3ffff);
    expect_register(TILES_DONE, 32'd0, "TILES_DONE after a write");
    write_register(STATUS, 32'hffff_ffff);
    expect_register(STATUS, 32'd0, "STATUS after writing ones");

    // byte address bits 1:0 ignored
    expect_register(12'h001, ID_VALUE, "ID at offset 1");
    expect_register(12'h003, ID_VALUE, "ID at offset 3");
    write_register(12'h00e, 32'h60);
    expect_register(FRAME_W, 32'h60, "FRAME_W written at offset 0x0e");

    // unmapped offsets
    write_register(FRAME_H, 32'h20);
    for (int u = 0; u < 7; u++) expect_unmapped(unmapped[u]);
    expect_register(FRAME_W, 32'h60, "FRAME_W after unmapped writes");
    expect_register(FRAME_H, 32'h20, "FRAME_H after unmapped writes");
    expect_register(CTRL, 32'h0, "CTRL after unmapped writes");

    // bad geometry
    expect_bad_geometry(0, 32);
    expect_bad_geometry(48, 32);
    expect_bad_geometry(32, 0);
    expect_bad_geometry(32, 40);
    expect_bad_geometry(16, 16);
    expect_bad_geometry(8224, 32);
    expect_bad_geometry(32, 16352);

    // W1C and the interrupt
    write_register(FRAME_W, 32'd0);
    write_register(CTRL, 32'h1);
    write_register(STATUS, 32'h1);
    expect_register(STATUS, DONE, "STATUS after writing BUSY");
    expect_irq(1'b0, "irq_done with IRQ_EN clear");
    write_register(CTRL, 32'h2);
    expect_irq(1'b1, "irq_done low two cycles after IRQ_EN set with DONE");
    expect_register(CTRL, 32'h2, "CTRL with IRQ_EN");
    write_register(CTRL, 32'h0);
    expect_irq(1'b0, "irq_done high two cycles after IRQ_EN cleared");
    write_register(CTRL, 32'h2);
    expect_irq(1'b1, "irq_done low after IRQ_EN set again");
    write_register(STATUS, DONE);
    expect_irq(1'b0, "irq_done high two cycles after DONE cleared");
    write_register(CTRL, 32'h3);
    expect_irq(1'b1, "irq_done low after START with bad geometry and IRQ_EN");
    write_register(STATUS, DONE);
    write_register(CTRL, 32'h0);

    // START while BUSY is ignored, and registers written while BUSY wait for the next frame
    prepare_frame("f32x32", 40'h00_0300_0000, 128, 40'h00_0400_0000);
    launch_frame(1'b1);
    read_register(STATUS, status);
    if (status !== BUSY) fail($sformatf("STATUS %h just after START", status));
    write_register(FRAME_W, 32'd64);
    write_register(DST_LO, 32'h0500_0000);
    write_register(CTRL, 32'h3);
    wait_interrupt(20000);
    check_frame(DONE);
    expect_quiet(300, "after the frame with a second START");
    expect_register(FRAME_W, 32'd64, "FRAME_W written while BUSY");

    // An invalid START leaves DONE and TILES_DONE, and a valid one clears TILES_DONE but not DONE
    write_register(FRAME_W, 32'd8224);
    u_memory.begin_frame(0, 0);
    write_register(CTRL, 32'h1);
    expect_register(STATUS, DONE, "STATUS after an invalid START on a finished frame");
    expect_register(TILES_DONE, 32'd1, "TILES_DONE after an invalid START");
    expect_quiet(100, "after START with a width of 8224");
    prepare_frame("f32x32", 40'h00_0300_0000, 128, 40'h00_0600_0000);
    launch_frame(1'b0);
    expect_register(STATUS, BUSY | DONE, "STATUS just after START with DONE set");
    expect_register(TILES_DONE, 32'd0, "TILES_DONE just after a valid START");
    write_register(STATUS, DONE);
    poll_done(200);
    check_frame(DONE);
    write_register(STATUS, DONE);
    run_frame("f32x32", 40'h00_0300_0000, 128, 40'h00_0500_0000, 1'b0, DONE, 20000);
  endtask

  task automatic test_full();
    run_frame("f128x64full", 40'hff_ffff_c000, 256, 40'h80_0000_0000, 1'b1, DONE, 30000);
    u_memory.read_latency = 50;
    set_back_pressure(85, 0, 0);
    run_frame("f64x64", 40'h00_0000_0000, 128, 40'h00_0010_0000, 1'b1, DONE, 30000);
    run_frame("f64x64", 40'h00_0000_0000, 128, 40'h00_0020_0000, 1'b0, DONE, 30000);

    // Slow only the write channels, so that the engines fall behind the reads and both prefetch
    // slots wait for an engine
    u_memory.read_latency = 10;
    set_back_pressure(100, 0, 0);
    u_memory.ready_percent[2] = 40;
    u_memory.ready_percent[3] = 40;
    run_frame("f256x96", 40'h00_5000_0000, 512, 40'h00_6000_0000, 1'b1, DONE, 60000);

    // Shut the write channels until every engine has stalled on its first record, then open them
    // at once, so that both line writers of each staging macro meet the write reader
    u_memory.ready_percent[2] = 0;
    u_memory.ready_percent[3] = 0;
    prepare_frame("f256x96", 40'h00_5000_0000, 512, 40'h00_7000_0000);
    launch_frame(1'b1);
    wait_clk(6000);
    $display("write channels open after 6000 cycles");
    u_memory.ready_percent[2] = 100;
    u_memory.ready_percent[3] = 100;
    wait_interrupt(40000);
    check_frame(DONE);
  endtask

  // main sequence
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_folder));
    case (test)
      "workload": watchdog_ns = 40000;
      "latency": watchdog_ns = 60000;
      "errors": watchdog_ns = 120000;
      "full": watchdog_ns = 100000;
      default: watchdog_ns = 60000;
    endcase
    u_memory.random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ test.len();
    $display("test %s, seed %0d, clk period %0.4f ns, pclk period %0.1f ns", test, seed, period_ns, pclk_period_ns);
    read_cases();
    reset_both(40);
    $display("out of reset");
    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "edges": test_edges();
      "errors": test_errors();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reset_min": test_reset_min();
      "registers": test_registers();
      "full": test_full();
      default: fatal({"unknown test ", test});
    endcase
    wait_clk(10);
    $display("%0d APB transfers, the shortest %0d edges from setup to PREADY", u_apb.transfers, u_apb.shortest);
    if (total_failures() != 0) fatal($sformatf("%0d failures", total_failures()));
    $display("BENCH PASS");
    $finish;
  end

endmodule
