// Tile engine
module pyr_engine #(
  parameter int FILTER_COLUMNS = 4,
  parameter     BANK_SHAPE     = "128x64"
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         tile_in_ready,
  input  logic         tile_in_valid,
  input  logic [127:0] tile_in_data,
  output logic         band_out_valid,
  input  logic         band_out_ready,
  output logic [127:0] band_out_data,
  output logic         band_out_last,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // The filters take exactly one bank word a cycle. Any other column count
  // names a module that does not exist, so elaboration stops there.
  if (FILTER_COLUMNS != 4) begin : filter_columns_unsupported
    pyr_engine_supports_four_filter_columns_only u_stop ();
  end

  // Scan chains are stitched in the layout
  assign scan_out = 10'b0;

  // Register the reset pin
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Register the input pins. A beat counts only if tile_in_ready was 1 in the
  // cycle the beat was on the pin, so load_open keeps the ready that it saw.
  logic         load_valid;
  logic         load_open;
  logic [127:0] load_data;
  logic         record_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid   <= 1'b0;
      load_open    <= 1'b0;
      record_ready <= 1'b0;
    end else begin
      load_valid   <= tile_in_valid;
      load_open    <= tile_in_ready;
      record_ready <= band_out_ready;
    end
  end

  always_ff @(posedge clk) begin
    load_data <= tile_in_data;
  end

  // Level controller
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
  logic       queue_room;
  logic       row_filled;
  logic       level_write;
  logic [63:0] level_write_data;

  pyr_level_control #(
    .BANK_SHAPE(BANK_SHAPE)
  ) u_control (
    .clk(clk),
    .reset(reset),
    .load_valid(load_valid),
    .tile_ready(load_open),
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
    .level_write(level_write),
    .row_filled(row_filled),
    .queue_room(queue_room),
    .beat_reserve(beat_reserve)
  );

  // Tile banks
  logic        issued_valid;
  logic [2:0]  issued_tag;
  logic        fine_valid;
  logic [4:0]  fine_valid_tag;
  logic [63:0] fine_data;
  logic        coarse_valid;
  logic [2:0]  coarse_valid_tag;
  logic [63:0] coarse_data;

  pyr_bank_memory #(
    .BANK_SHAPE(BANK_SHAPE)
  ) u_memory (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .pass_start(pass_start),
    .pass_level(pass_level),
    .load_write(load_write),
    .load_index(load_index),
    .load_data(load_data),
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
    .level_write(level_write),
    .level_write_data(level_write_data),
    .issued_valid(issued_valid),
    .issued_tag(issued_tag),
    .fine_valid(fine_valid),
    .fine_valid_tag(fine_valid_tag),
    .fine_data(fine_data),
    .coarse_valid(coarse_valid),
    .coarse_valid_tag(coarse_valid_tag),
    .coarse_data(coarse_data)
  );

  // Decimate filter
  pyr_decimate u_decimate (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .pass_start(pass_start),
    .pass_decimate(pass_decimate),
    .pass_level(pass_level),
    .in_valid(fine_valid),
    .in_tag(fine_valid_tag),
    .in_data(fine_data),
    .out_valid(level_write),
    .out_data(level_write_data)
  );

  // Expand filter and band subtract
  logic        beat_valid;
  logic [67:0] beat_data;

  pyr_expand u_expand (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .pass_start(pass_start),
    .pass_band(pass_band),
    .pass_level(pass_level),
    .issued_valid(issued_valid),
    .issued_tag(issued_tag),
    .fine_valid(fine_valid),
    .fine_data(fine_data),
    .coarse_valid(coarse_valid),
    .coarse_tag(coarse_valid_tag),
    .coarse_data(coarse_data),
    .row_filled(row_filled),
    .beat_valid(beat_valid),
    .beat_data(beat_data)
  );

  // Output queue
  logic         record_pop;
  logic [127:0] record_head;
  logic         record_head_last;

  pyr_packer u_packer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .beat_reserve(beat_reserve),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .record_ready(record_ready),
    .queue_room(queue_room),
    .record_pop(record_pop),
    .record_head(record_head),
    .record_head_last(record_head_last)
  );

  // Register the output pins
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_in_ready  <= 1'b0;
      band_out_valid <= 1'b0;
      band_out_last  <= 1'b0;
    end else begin
      tile_in_ready  <= tile_ready_next;
      band_out_valid <= record_pop;
      band_out_last  <= record_pop & record_head_last;
    end
  end

  logic record_clk;

  pyr_clock_gate u_record_gate (
    .clk(clk),
    .enable(record_pop),
    .reset_active(reset),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (reset) begin
      band_out_data <= '0;
    end else begin
      band_out_data <= record_head;
    end
  end

  // Keep the checks off until reset has acted
  logic checks_live;

  pyr_check_enable u_check_enable (
    .clk(clk),
    .reset(reset),
    .checks_live(checks_live)
  );

  // Check the ready latency of the record port
  property record_valid_follows_ready;
    @(posedge clk) disable iff (checks_live !== 1'b1) band_out_valid |-> $past(band_out_ready, 2);
  endproperty
  assert property (record_valid_follows_ready);

  // Check that the load port closes after the last beat of a tile
  property ready_falls_after_load;
    @(posedge clk) disable iff (checks_live !== 1'b1) load_last |=> !tile_in_ready;
  endproperty
  assert property (ready_falls_after_load);

  // Check that a load beat is written only while the engine takes a tile
  property load_only_while_taking;
    @(posedge clk) disable iff (checks_live !== 1'b1) load_write |-> load_valid && $past(tile_in_ready);
  endproperty
  assert property (load_only_while_taking);

endmodule
