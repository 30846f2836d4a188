// Tile engine testbench
`timescale 1ns/1ps

module pyr_engine_tb;

  localparam int CASES = 7;
  localparam int TILE_BEATS = 512;
  localparam int RECORD_BEATS = 340;
  localparam int RESET_CYCLES = 32;
  localparam int TILE_CYCLE_LIMIT = 3000;
  localparam int ERROR_LIMIT = 40;
  localparam int START_WAIT_LIMIT = 20000;
  localparam int RECORD_WAIT_LIMIT = 60000;
  localparam int IDLE_CYCLES = 1500;
  // Pass timing of the specification's table for the 128x64 shape, seen at the pins: decimate 0
  // takes 1,057 cycles and the first L0 beat leaves 34 cycles later, at 1,091 after the 512th
  // load beat; the last record beat leaves 1,860 cycles after it, one before the passes end
  localparam int FIRST_BEAT_CYCLES = 1091;
  localparam int PASS_LAST_BEAT_CYCLES = 1860;
  localparam int PASS_TILE_CYCLES = 1861;

  // The 256x32 shape stalls the G2 stream for each G3 access of the last two passes, 15 cycles a
  // tile by the specification's bank-to-macro map. The stalls come after band 0, so on an idle
  // engine only the last beat moves. The next tile's load still starts when band 0 is done and
  // ends at the same cycle, but its decimate 0 waits for the stalled passes, so a tile loaded
  // behind a busy engine sends both beats 15 cycles later.
`ifdef ENGINE_BANK_SHAPE
  localparam BANK_SHAPE = `ENGINE_BANK_SHAPE;
`else
  localparam BANK_SHAPE = "128x64";
`endif
  localparam int SHARED_BANK_STALL_CYCLES = BANK_SHAPE == "256x32" ? 15 : 0;
  localparam int LAST_BEAT_CYCLES = PASS_LAST_BEAT_CYCLES + SHARED_BANK_STALL_CYCLES;
  localparam int STEADY_TILE_CYCLES = PASS_TILE_CYCLES + SHARED_BANK_STALL_CYCLES;

  string case_names [CASES] = '{"random", "ramp", "zero", "full", "checker", "noise", "corner"};

  logic [127:0] tile_data [CASES][TILE_BEATS];
  logic [127:0] record_data [CASES][RECORD_BEATS];

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tile_in_valid = 1'b0;
  logic [127:0] tile_in_data = '0;
  logic         band_out_ready = 1'b0;
  logic         tile_in_ready;
  logic         band_out_valid;
  logic [127:0] band_out_data;
  logic         band_out_last;
  logic [9:0]   scan_out;

  string       test_name;
  string       cases_dir;
  int unsigned seed;
  int unsigned load_random;
  int unsigned ready_random;
  real         period_ns;
  int          cycle = 0;
  int          cycle_limit = 400000;
  int          bench_errors = 0;
  int          total_errors;
  int          current_case = 0;
  int          completions [$];
  bit          stall_enabled = 1'b0;
  bit          ready_level = 1'b1;
  bit          ended = 1'b0;

  logic start_permitted;
  logic beat_counted;
  logic tile_loaded;
  int   beats_loaded;
  int   tiles_loaded;
  int   ignored_beats;
  int   records_done;
  int   records_pending;
  int   records_abandoned;
  int   record_beat;
  int   load_errors;
  int   output_errors;
  int   record_errors;

  // The bench never overrides the engine's parameters; the other bank shape comes as a design of its own
`ifdef ENGINE_DESIGN
  `ENGINE_DESIGN dut (
`else
  pyr_engine dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .tile_in_ready(tile_in_ready),
    .tile_in_valid(tile_in_valid),
    .tile_in_data(tile_in_data),
    .band_out_valid(band_out_valid),
    .band_out_ready(band_out_ready),
    .band_out_data(band_out_data),
    .band_out_last(band_out_last),
    .scan_in(10'h000),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  engine_load_checker #(.TILE_BEATS(TILE_BEATS)) u_load (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .tile_in_ready(tile_in_ready),
    .tile_in_valid(tile_in_valid),
    .start_permitted(start_permitted),
    .beat_counted(beat_counted),
    .tile_loaded(tile_loaded),
    .beats_loaded(beats_loaded),
    .tiles_loaded(tiles_loaded),
    .ignored_beats(ignored_beats),
    .errors(load_errors)
  );

  engine_output_checker u_output (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .tile_in_ready(tile_in_ready),
    .band_out_valid(band_out_valid),
    .band_out_ready(band_out_ready),
    .band_out_last(band_out_last),
    .errors(output_errors)
  );

  engine_record_checker #(.CASES(CASES), .RECORD_BEATS(RECORD_BEATS)) u_record (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .records(record_data),
    .tile_loaded(tile_loaded),
    .tile_case(current_case),
    .tile_in_ready(tile_in_ready),
    .band_out_valid(band_out_valid),
    .band_out_data(band_out_data),
    .band_out_last(band_out_last),
    .records_done(records_done),
    .records_pending(records_pending),
    .records_abandoned(records_abandoned),
    .record_beat(record_beat),
    .errors(record_errors)
  );

  assign total_errors = bench_errors + load_errors + output_errors + record_errors;

  // Drive the clock at the requested period
  initial begin : clock
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9434;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string reason);
    bench_errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, reason);
  endtask

  // End the run with its verdict
  task automatic end_run();
    if (ended) begin
      return;
    end
    ended = 1'b1;
    $display("summary: %0d tiles loaded, %0d records, %0d abandoned, %0d load beats ignored, %0d cycles",
             tiles_loaded, records_done, records_abandoned, ignored_beats, cycle);
    if (total_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", total_errors);
      $error("BENCH FAIL: %0d checks failed", total_errors);
    end
    $finish;
  endtask

  // Stop on the watchdog or too many failures
  always @(posedge clk) begin
    if (cycle >= cycle_limit && !ended) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      end_run();
    end
    if (total_errors >= ERROR_LIMIT && !ended) begin
      $display("run: stopping after %0d failures", total_errors);
      end_run();
    end
  end

  // Note each record completion
  always @(negedge clk) begin
    if (records_done > completions.size()) begin
      completions.push_back(cycle);
    end
  end

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_range(inout int unsigned state, input int low, input int high);
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

  function automatic logic [127:0] random_beat(inout int unsigned state);
    return {next_random(state), next_random(state), next_random(state), next_random(state)};
  endfunction

  // Check a case file's shape, then read it
  task automatic read_case_file(input string path, input int lines, output logic [127:0] beats [$]);
    int    fd;
    int    count;
    string line;
    logic [127:0] buffer [RECORD_BEATS > TILE_BEATS ? RECORD_BEATS : TILE_BEATS];
    beats.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open case file %s", path));
      return;
    end
    count = 0;
    while ($fgets(line, fd) > 0) begin
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r")) begin
        line = line.substr(0, line.len() - 2);
      end
      count++;
      if (line.len() != 32) begin
        fail($sformatf("%s line %0d: %0d characters, expected 32 hex digits", path, count, line.len()));
      end
      for (int i = 0; i < line.len(); i++) begin
        if (!((line[i] >= "0" && line[i] <= "9") || (line[i] >= "a" && line[i] <= "f")
              || (line[i] >= "A" && line[i] <= "F"))) begin
          fail($sformatf("%s line %0d: not a hex digit at column %0d", path, count, i + 1));
          break;
        end
      end
    end
    $fclose(fd);
    if (count != lines) begin
      fail($sformatf("%s has %0d lines, expected %0d", path, count, lines));
      return;
    end
    $readmemh(path, buffer, 0, lines - 1);
    for (int i = 0; i < lines; i++) begin
      beats.push_back(buffer[i]);
    end
  endtask

  task automatic read_cases();
    logic [127:0] beats [$];
    for (int c = 0; c < CASES; c++) begin
      read_case_file({cases_dir, "/", case_names[c], ".tile.hex"}, TILE_BEATS, beats);
      for (int i = 0; i < TILE_BEATS; i++) begin
        tile_data[c][i] = i < beats.size() ? beats[i] : 'x;
      end
      read_case_file({cases_dir, "/", case_names[c], ".record.hex"}, RECORD_BEATS, beats);
      for (int i = 0; i < RECORD_BEATS; i++) begin
        record_data[c][i] = i < beats.size() ? beats[i] : 'x;
      end
      $display("cases: case %0d is %s", c, case_names[c]);
    end
  endtask

  task automatic idle_cycle();
    tile_in_valid = 1'b0;
    tile_in_data = random_beat(load_random);
    @(negedge clk);
  endtask

  function automatic int load_gap(input int gap_percent);
    if (random_range(load_random, 0, 99) >= gap_percent) begin
      return 0;
    end
    return random_range(load_random, 0, 9) == 0 ? random_range(load_random, 10, 80) : random_range(load_random, 1, 3);
  endfunction

  // Load a tile once the rule permits and the delay has passed
  task automatic load_tile(input int case_index, input int start_delay = 0, input int gap_percent = 0,
                           input int beats = TILE_BEATS, input bit junk_before = 1'b0);
    int waited;
    int permitted_for;
    waited = 0;
    permitted_for = 0;
    while (!(start_permitted && permitted_for >= start_delay)) begin
      if (start_permitted) begin
        permitted_for++;
      end
      if (junk_before && !start_permitted) begin
        tile_in_valid = 1'b1;
        tile_in_data = random_beat(load_random);
        @(negedge clk);
      end else begin
        idle_cycle();
      end
      waited++;
      if (waited > START_WAIT_LIMIT + start_delay) begin
        fail($sformatf("no load start permitted within %0d cycles", START_WAIT_LIMIT));
        return;
      end
    end
    current_case = case_index;
    $display("load: tile %0d (%s) starts at cycle %0d", tiles_loaded, case_names[case_index], cycle);
    for (int beat = 0; beat < beats; beat++) begin
      if (beat > 0) begin
        repeat (load_gap(gap_percent)) idle_cycle();
      end
      tile_in_valid = 1'b1;
      tile_in_data = tile_data[case_index][beat];
      @(negedge clk);
    end
    if (beats < TILE_BEATS) begin
      $display("load: tile stopped after %0d beats at cycle %0d", beats, cycle);
    end
    tile_in_valid = 1'b0;
    tile_in_data = random_beat(load_random);
  endtask

  // Hold rst_n low, optionally offering beats meanwhile
  task automatic apply_reset(input int length, input bit junk = 1'b0);
    $display("reset: rst_n low for %0d cycles from cycle %0d", length, cycle);
    rst_n = 1'b0;
    repeat (length) begin
      tile_in_valid = junk;
      tile_in_data = random_beat(load_random);
      @(negedge clk);
    end
    rst_n = 1'b1;
    tile_in_valid = 1'b0;
  endtask

  // Wait for a beat of the current record, or with no beat for every pending record
  task automatic wait_records(input int beat = -1);
    int start;
    start = cycle;
    while (beat < 0 ? records_pending > 0 : record_beat < beat) begin
      @(negedge clk);
      if (cycle - start > RECORD_WAIT_LIMIT) begin
        fail($sformatf("records stalled for %0d cycles (%0d pending, at beat %0d)", RECORD_WAIT_LIMIT,
                       records_pending, record_beat));
        return;
      end
    end
  endtask

  // Drive band_out_ready, with stalls of many lengths when enabled
  initial begin : ready_driver
    int pattern;
    int left;
    bit stalled_ready;
    pattern = 0;
    left = 0;
    stalled_ready = 1'b1;
    forever begin
      @(negedge clk);
      // draw every cycle so that the pattern does not depend on when stalls are enabled
      if (left == 0) begin
        pattern = random_range(ready_random, 0, 9);
        case (pattern)
          0, 1, 2: left = random_range(ready_random, 1, 400);
          3, 4:    left = random_range(ready_random, 1, 6);
          5:       left = random_range(ready_random, 300, 2500);
          6, 7:    left = random_range(ready_random, 10, 200);
          default: left = random_range(ready_random, 20, 300);
        endcase
      end
      case (pattern)
        0, 1, 2: stalled_ready = 1'b1;
        3, 4, 5: stalled_ready = 1'b0;
        6, 7:    stalled_ready = !stalled_ready;
        default: stalled_ready = random_range(ready_random, 0, 2) == 0;
      endcase
      left--;
      band_out_ready = stall_enabled ? stalled_ready : ready_level;
    end
  end

  // Check every record against the pass timing while band_out_ready stays 1
  task automatic check_record_timing();
    int late;
    int busy;
    int wait_cycles;
    late = 0;
    busy = 0;
    for (int r = 0; r < u_record.first_latency.size(); r++) begin
      wait_cycles = u_record.loaded_busy[r] ? SHARED_BANK_STALL_CYCLES : 0;
      busy += u_record.loaded_busy[r];
      if (u_record.first_latency[r] != FIRST_BEAT_CYCLES + wait_cycles
          || u_record.last_latency[r] != LAST_BEAT_CYCLES + wait_cycles) begin
        fail($sformatf("record %0d: first beat %0d and last beat %0d cycles after its load, expected %0d and %0d",
                       r, u_record.first_latency[r], u_record.last_latency[r], FIRST_BEAT_CYCLES + wait_cycles,
                       LAST_BEAT_CYCLES + wait_cycles));
        late++;
      end
    end
    $display("timing: %0d of %0d records on time in the bank shape %s: %0d and %0d cycles after an idle load, %0d more behind a busy engine (%0d records)",
             u_record.first_latency.size() - late, u_record.first_latency.size(), BANK_SHAPE, FIRST_BEAT_CYCLES,
             LAST_BEAT_CYCLES, SHARED_BANK_STALL_CYCLES, busy);
  endtask

  // Steady throughput with loads overlapping the previous tile
  task automatic run_workload();
    int tiles;
    int mean;
    if (!$value$plusargs("tiles=%d", tiles)) begin
      tiles = 8;
    end
    cycle_limit = 4000 * tiles + 10000;
    for (int t = 0; t < tiles; t++) begin
      load_tile(t % CASES);
    end
    wait_records();
    if (completions.size() < 2) begin
      fail("too few records to measure the tile time");
      return;
    end
    mean = (completions[completions.size() - 1] - completions[0]) / (completions.size() - 1);
    $display("FIGURE tile_cycles %0d", mean);
    if (mean > TILE_CYCLE_LIMIT) begin
      fail($sformatf("mean tile time %0d cycles exceeds %0d", mean, TILE_CYCLE_LIMIT));
    end
    $display("timing: mean tile time %0d cycles in the bank shape %s, %0d expected", mean, BANK_SHAPE,
             STEADY_TILE_CYCLES);
    if (mean != STEADY_TILE_CYCLES) begin
      fail($sformatf("mean tile time %0d cycles, the schedule gives %0d", mean, STEADY_TILE_CYCLES));
    end
    check_record_timing();
  endtask

  // Every case once, each on an idle engine
  task automatic run_cases();
    cycle_limit = 6000 * CASES + 10000;
    for (int c = 0; c < CASES; c++) begin
      load_tile(c, 37 * c);
      wait_records();
    end
    check_record_timing();
  endtask

  // Random back-pressure and load gaps
  task automatic run_stall();
    int tiles;
    if (!$value$plusargs("tiles=%d", tiles)) begin
      tiles = 6;
    end
    cycle_limit = 12000 * tiles + 20000;
    stall_enabled = 1'b1;
    for (int t = 0; t < tiles; t++) begin
      load_tile(random_range(load_random, 0, CASES - 1),
                random_range(load_random, 0, 3) == 0 ? random_range(load_random, 1, 600) : 0,
                random_range(load_random, 0, 60));
    end
    wait_records();
    stall_enabled = 1'b0;
  endtask

  // Resets in a load, in a record, in a stall and while decimating
  task automatic run_reset();
    cycle_limit = 60000;

    // reset in the middle of a load
    load_tile(0, 0, 0, 200);
    apply_reset(RESET_CYCLES, 1'b1);

    // reset in the middle of a record
    load_tile(1);
    wait_records();
    load_tile(2);
    wait_records(100);
    apply_reset(RESET_CYCLES);

    // reset with a record stalled and the next tile half loaded
    load_tile(3);
    wait_records();
    load_tile(4);
    load_tile(5, 0, 0, 300);
    ready_level = 1'b0;
    repeat (200) idle_cycle();
    apply_reset(RESET_CYCLES);
    ready_level = 1'b1;

    // reset while the first pass runs
    load_tile(6);
    wait_records();
    load_tile(0);
    repeat (300) idle_cycle();
    apply_reset(RESET_CYCLES);

    // a longer reset on an idle engine
    load_tile(1);
    wait_records();
    apply_reset(3 * RESET_CYCLES);
    load_tile(2);
  endtask

  // Beats against the start rule must be ignored
  task automatic run_ignore();
    cycle_limit = 4000 * CASES + 10000;
    for (int c = 0; c < CASES; c++) begin
      load_tile(c, 0, 0, TILE_BEATS, 1'b1);
    end
    idle_cycle();
    wait_records();
    if (ignored_beats == 0) begin
      fail("no beat was offered against the start rule");
    end
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases_dir=%s", cases_dir)) begin
      cases_dir = "tests/cases/engine";
    end
    load_random = 32'h9e37_79b9 ^ seed;
    ready_random = 32'h7f4a_7c15 ^ (seed * 32'd2654435761);
    void'(next_random(load_random));
    void'(next_random(ready_random));
    @(negedge clk);
    $display("run: test %s, seed %0d, period %0.4f ns", test_name, seed, period_ns);
    $display("run: bank shape %s", BANK_SHAPE);
    read_cases();
    if (total_errors > 0) begin
      end_run();
    end

    apply_reset(RESET_CYCLES, test_name == "ignore");
    case (test_name)
      "workload": run_workload();
      "cases":    run_cases();
      "stall":    run_stall();
      "reset":    run_reset();
      "ignore":   run_ignore();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    // Let the engine fall idle and check it stays quiet
    wait_records();
    repeat (IDLE_CYCLES) idle_cycle();
    if (tile_in_ready !== 1'b1) begin
      fail("tile_in_ready is not 1 on an idle engine");
    end
    if (records_done + records_abandoned != tiles_loaded) begin
      fail($sformatf("%0d tiles loaded, but %0d records and %0d abandoned by reset", tiles_loaded,
                     records_done, records_abandoned));
    end
    end_run();
  end

endmodule
