// Level control pass drains
`timescale 1ns/1ps

module pyr_level_drain_tb;

  localparam int TILES        = 3;
  localparam int RESET_CYCLES = 8;
  localparam int MAX_CYCLES   = 200000;
  localparam int FILL_ROWS    = 24;
  localparam int MAX_REPORTS  = 10;

  // Each gap from a pass's last read token to the next pass's outputs is its drain and three cycles more, in which
  // the streams go idle, the drain starts and the pass outputs are registered
  localparam int GAP_DECIMATE = 14 + 3;
  localparam int GAP_BAND     = 8 + 3;

  logic       clk = 1'b0;
  logic       reset = 1'b1;
  logic       load_valid = 1'b0;
  logic       tile_ready = 1'b0;
  logic       queue_room = 1'b1;
  logic       row_filled;

  logic       tile_ready_next;
  logic       load_write;
  logic [8:0] load_index;
  logic       load_last;
  logic       pass_start;
  logic       pass_decimate;
  logic       pass_band;
  logic [1:0] pass_level;
  logic       fine_issue;
  logic       fine_read;
  logic [1:0] fine_level;
  logic [5:0] fine_row;
  logic [3:0] fine_column;
  logic [4:0] fine_tag;
  logic       coarse_issue;
  logic [1:0] coarse_level;
  logic [4:0] coarse_row;
  logic [2:0] coarse_column;
  logic [2:0] coarse_tag;
  logic       beat_reserve;

  pyr_level_control dut (
    .clk(clk),
    .reset(reset),
    .load_valid(load_valid),
    .tile_ready(tile_ready),
    .tile_ready_next(tile_ready_next),
    .load_write(load_write),
    .load_index(load_index),
    .load_last(load_last),
    .pass_start(pass_start),
    .pass_decimate(pass_decimate),
    .pass_band(pass_band),
    .pass_level(pass_level),
    .fine_issue(fine_issue),
    .fine_read(fine_read),
    .fine_level(fine_level),
    .fine_row(fine_row),
    .fine_column(fine_column),
    .fine_tag(fine_tag),
    .coarse_issue(coarse_issue),
    .coarse_level(coarse_level),
    .coarse_row(coarse_row),
    .coarse_column(coarse_column),
    .coarse_tag(coarse_tag),
    .level_write(1'b0),
    .row_filled(row_filled),
    .queue_room(queue_room),
    .beat_reserve(beat_reserve)
  );

  always #0.4717 clk = !clk;

  // Give each pass its line buffer rows at random, counted from its start
  int rows_given = 0;
  logic row_offer = 1'b0;
  assign row_filled = row_offer && ((pass_start ? 0 : rows_given) < FILL_ROWS);

  // Load the tiles at random with the ready flag registered, as the engine does
  int tiles_loaded = 0;

  always @(posedge clk) begin
    if (reset) begin
      tile_ready <= 1'b0;
      rows_given <= 0;
    end else begin
      tile_ready <= tile_ready_next;
      rows_given <= (pass_start ? 0 : rows_given) + int'(row_filled);
      if (load_last) tiles_loaded <= tiles_loaded + 1;
    end
  end

  always @(negedge clk) begin
    load_valid <= (tiles_loaded < TILES) && ($urandom_range(9) != 0);
    row_offer  <= ($urandom_range(3) != 0);
    queue_room <= ($urandom_range(9) > 2);
  end

  // Expected kind and level of the six passes of a tile
  function automatic logic [3:0] pass_kind(input int index);
    logic [3:0] kinds [6] = '{4'b10_00, 4'b01_00, 4'b10_01, 4'b01_01, 4'b10_10, 4'b01_10};
    return kinds[index % 6];
  endfunction

  // Time each drain from the last read token to the next pass's outputs
  int cycle = 0;
  int last_issue = -1;
  int passes = 0;
  int drains [2] = '{0, 0};
  int errors = 0;
  logic was_decimate = 1'b0;
  logic was_band = 1'b0;

  task automatic report(input string message);
    errors++;
    if (errors <= MAX_REPORTS) $error("%s", message);
  endtask

  always @(posedge clk) begin
    if (!reset) begin
      cycle++;
      if (pass_start || ((was_decimate || was_band) && !pass_decimate && !pass_band)) begin
        if (was_decimate || was_band) begin
          int expected;
          expected = was_band ? GAP_BAND : GAP_DECIMATE;
          drains[was_band]++;
          if ((drains[0] + drains[1]) % 6 == 0)
            $display("drain: tile %0d done at cycle %0d, %0d errors so far", (drains[0] + drains[1]) / 6, cycle, errors);
          if (cycle - last_issue != expected)
            report($sformatf("pass %0d (%s, level %0d): next pass outputs %0d cycles after its last read, expected %0d",
                             passes - 1, was_band ? "band" : "decimate", int'(pass_kind(passes - 1) & 4'b0011),
                             cycle - last_issue, expected));
        end
        if (pass_start) begin
          if ({pass_decimate, pass_band, pass_level} != pass_kind(passes))
            report($sformatf("pass %0d began as decimate %b, band %b, level %0d", passes, pass_decimate, pass_band,
                             pass_level));
          passes++;
        end
      end
      if (fine_issue || coarse_issue) last_issue = cycle;
      was_decimate = pass_decimate;
      was_band     = pass_band;
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    reset = 1'b0;

    // Wait for every tile's last drain
    while (drains[0] + drains[1] < 6 * TILES && cycle < MAX_CYCLES) @(posedge clk);
    repeat (40) @(posedge clk);

    $display("drain: %0d passes in %0d tiles, %0d decimate and %0d band drains timed in %0d cycles", passes, TILES,
             drains[0], drains[1], cycle);
    if (drains[0] != 3 * TILES || drains[1] != 3 * TILES || passes != 6 * TILES)
      report($sformatf("%0d passes and %0d drains seen, expected %0d of each", passes, drains[0] + drains[1], 6 * TILES));
    $display("drain: %0d errors", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
