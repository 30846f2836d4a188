// Engine load checker
`timescale 1ns/1ps

module engine_load_checker #(
  parameter int TILE_BEATS = 512,
  parameter int LOW_CYCLES = 1000
) (
  input  logic clk,
  input  logic rst_n,
  input  int   cycle,
  input  logic tile_in_ready,
  input  logic tile_in_valid,
  output logic start_permitted,
  output logic beat_counted,
  output logic tile_loaded,
  output int   beats_loaded,
  output int   tiles_loaded,
  output int   ignored_beats,
  output int   errors
);

  logic       loading;
  logic       seen_low;
  logic       ready_before;
  logic [1:0] rst_history;
  logic       in_low_window;
  int         low_cycles;
  int         since_loaded;

  initial begin
    errors = 0;
    beats_loaded = 0;
    tiles_loaded = 0;
    ignored_beats = 0;
    loading = 1'b0;
    seen_low = 1'b1;
    ready_before = 1'b0;
    rst_history = 2'b00;
    in_low_window = 1'b0;
    low_cycles = 0;
    since_loaded = -1;
  end

  // Apply the start rule of the load handshake
  assign start_permitted = tile_in_ready === 1'b1 && seen_low && !loading;
  assign beat_counted = rst_n && tile_in_valid && (loading || start_permitted);
  assign tile_loaded = beat_counted && beats_loaded == TILE_BEATS - 1;

  task automatic fail(input string reason);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, reason);
  endtask

  always @(posedge clk) begin
    // Count beats by the rule
    if (tile_in_valid && !beat_counted) begin
      ignored_beats++;
    end
    if (!rst_n) begin
      loading <= 1'b0;
      beats_loaded <= 0;
      seen_low <= 1'b1;
    end else if (tile_loaded) begin
      loading <= 1'b0;
      beats_loaded <= 0;
      seen_low <= 1'b0;
      tiles_loaded <= tiles_loaded + 1;
    end else begin
      if (beat_counted) begin
        loading <= 1'b1;
        beats_loaded <= beats_loaded + 1;
      end
      if (tile_in_ready === 1'b0) begin
        seen_low <= 1'b1;
      end
    end

    // Check the fall within two cycles of the 512th beat
    if (since_loaded == 2 && tile_in_ready !== 1'b0) begin
      fail("tile_in_ready still 1 two cycles after the 512th load beat");
    end

    // Allow a fall only after a 512th beat or under reset
    if (ready_before === 1'b1 && tile_in_ready === 1'b0 && !(since_loaded == 1 || since_loaded == 2)
        && rst_history == 2'b11) begin
      fail("tile_in_ready fell with no 512th load beat and no reset");
    end

    // Check the low time after a tile
    if ((since_loaded == 1 || since_loaded == 2) && tile_in_ready === 1'b0 && !in_low_window) begin
      in_low_window <= 1'b1;
      low_cycles <= 1;
    end else if (in_low_window && tile_in_ready === 1'b0) begin
      low_cycles <= low_cycles + 1;
    end else if (in_low_window) begin
      in_low_window <= 1'b0;
      if (low_cycles < LOW_CYCLES) begin
        fail($sformatf("tile_in_ready rose after %0d low cycles, fewer than %0d", low_cycles, LOW_CYCLES));
      end
    end

    // Cancel the timing checks under reset
    if (!rst_n || rst_history != 2'b11) begin
      in_low_window <= 1'b0;
    end
    if (tile_loaded) begin
      since_loaded <= 1;
    end else if (since_loaded >= 0 && since_loaded < 3) begin
      since_loaded <= since_loaded + 1;
    end else begin
      since_loaded <= -1;
    end

    ready_before <= tile_in_ready;
    rst_history <= {rst_history[0], rst_n};
  end

endmodule
