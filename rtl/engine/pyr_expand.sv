// Expand filter and band subtract
module pyr_expand (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic        pass_band,
  input  logic [1:0]  pass_level,
  input  logic        issued_valid,
  input  logic [2:0]  issued_tag,
  input  logic        fine_valid,
  input  logic [63:0] fine_data,
  input  logic        coarse_valid,
  input  logic [2:0]  coarse_tag,
  input  logic [63:0] coarse_data,
  output logic        row_filled,
  output logic        beat_valid,
  output logic [67:0] beat_data
);

  // Coarse window of the last three words
  logic        coarse_take;
  logic        coarse_emit;
  logic        coarse_row_end;
  logic        coarse_residual;
  logic [63:0] window_previous;
  logic [63:0] window_oldest;
  logic [15:0] window [12];

  assign coarse_take     = coarse_valid & pass_band;
  assign coarse_emit     = coarse_tag[0];
  assign coarse_row_end  = coarse_tag[1];
  assign coarse_residual = coarse_tag[2];

  always_ff @(posedge clk) begin
    if (coarse_take) begin
      window_previous <= coarse_data;
      window_oldest   <= window_previous;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      window[lane]     = window_oldest[16 * lane +: 16];
      window[lane + 4] = window_previous[16 * lane +: 16];
      window[lane + 8] = coarse_data[16 * lane +: 16];
    end
  end

  // Six coarse columns give eight expanded columns; level 2 starts two lanes later
  logic [15:0] coarse_column [6];

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      coarse_column[index] = (pass_level == 2'd2) ? window[index + 5] : window[index + 3];
    end
  end

  // Horizontal expansion: taps (1, 6, 1) on even columns and (4, 4) on odd ones
  logic        fill_valid;
  logic        fill_row_end;
  logic [16:0] fill_outer [4];
  logic [17:0] fill_triple [4];
  logic [16:0] fill_odd [4];
  logic [151:0] fill_pair;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid   <= 1'b0;
      fill_row_end <= 1'b0;
    end else begin
      fill_valid   <= coarse_take & coarse_emit;
      fill_row_end <= coarse_take & coarse_emit & coarse_row_end;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      fill_outer[index]  <= 17'(coarse_column[index]) + 17'(coarse_column[index + 2]);
      fill_triple[index] <= 18'(coarse_column[index + 1]) + {1'b0, coarse_column[index + 1], 1'b0};
      fill_odd[index]    <= 17'(coarse_column[index + 1]) + 17'(coarse_column[index + 2]);
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      fill_pair[38 * index +: 19]      = 19'(fill_outer[index]) + {fill_triple[index], 1'b0};
      fill_pair[38 * index + 19 +: 19] = {fill_odd[index], 2'b00};
    end
  end

  // Line buffers: four rows of expanded pairs; the active three rotate as
  // the fine stream reads them and the fourth takes the next coarse row
  logic [1:0]   fill_row;
  logic [1:0]   top_row;
  logic         consume;
  logic         consume_even_row;
  logic         consume_odd_word;
  logic         consume_pair_end;
  logic [151:0] line [4][4];
  logic [151:0] line_tail [4];
  logic [3:0]   line_shift;
  logic [3:0]   line_clk;

  assign consume          = issued_valid & pass_band;
  assign consume_even_row = issued_tag[0];
  assign consume_odd_word = issued_tag[1];
  assign consume_pair_end = issued_tag[2];

  always_ff @(posedge clk) begin
    if (reset | pass_start) begin
      fill_row   <= 2'd0;
      top_row    <= 2'd0;
      row_filled <= 1'b0;
    end else begin
      row_filled <= fill_valid & fill_row_end;
      if (fill_valid & fill_row_end) begin
        fill_row <= fill_row + 2'd1;
      end
      if (consume & consume_pair_end) begin
        top_row <= top_row + 2'd1;
      end
    end
  end

  // A row of fewer pairs enters further along, so the tail is always the last stage
  logic [3:0] line_entry;

  always_comb begin
    unique case (pass_level)
      2'd1:    line_entry = 4'b0100;
      2'd2:    line_entry = 4'b1000;
      default: line_entry = 4'b0001;
    endcase
  end

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      line_tail[row]  = line[row][3];
      line_shift[row] = (fill_valid & (fill_row == 2'(row))) | (consume & consume_odd_word & (2'(row - top_row) != 2'd3));
    end
  end

  for (genvar row = 0; row < 4; row++) begin : line_rows
    pyr_clock_gate u_line_gate (
      .clk(clk),
      .enable(line_shift[row]),
      .reset_active(reset),
      .scan_en(scan_en),
      .gated_clk(line_clk[row])
    );

    logic [151:0] stage [4];
    logic [151:0] head;

    assign head = (fill_valid & (fill_row == 2'(row))) ? fill_pair : line_tail[row];

    always_ff @(posedge line_clk[row]) begin
      stage[0] <= head;
      for (int position = 1; position < 4; position++) begin
        stage[position] <= line_entry[position] ? head : stage[position - 1];
      end
    end

    assign line[row] = stage;
  end

  // Expanded word of each active row: the low half of a pair for even words
  logic [75:0] line_word [4];
  logic [18:0] he_top [4];
  logic [18:0] he_middle [4];
  logic [18:0] he_bottom [4];

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      line_word[row] = consume_odd_word ? line_tail[row][151:76] : line_tail[row][75:0];
    end
    for (int lane = 0; lane < 4; lane++) begin
      he_top[lane]    = line_word[top_row][19 * lane +: 19];
      he_middle[lane] = line_word[2'(top_row + 2'd1)][19 * lane +: 19];
      he_bottom[lane] = line_word[2'(top_row + 2'd2)][19 * lane +: 19];
    end
  end

  // Vertical expansion, timed to meet the fine word at the filter input register
  logic        e1_even;
  logic [19:0] e1_sum [4];
  logic [18:0] e1_center [4];
  logic        e2_even;
  logic [19:0] e2_sum [4];
  logic [20:0] e2_triple [4];
  logic [21:0] e3_total [4];

  always_ff @(posedge clk) begin
    e1_even <= consume_even_row;
    e2_even <= e1_even;
    for (int lane = 0; lane < 4; lane++) begin
      e1_sum[lane]    <= 20'(consume_even_row ? he_top[lane] : he_middle[lane]) + 20'(he_bottom[lane]);
      e1_center[lane] <= consume_even_row ? he_middle[lane] : 19'd0;
      e2_sum[lane]    <= e1_sum[lane];
      e2_triple[lane] <= 21'(e1_center[lane]) + {1'b0, e1_center[lane], 1'b0};
      e3_total[lane]  <= (e2_even ? {2'b00, e2_sum[lane]} : {e2_sum[lane], 2'b00}) + {e2_triple[lane], 1'b0};
    end
  end

  // Band value G - E, where E = (total + 32) >> 6: the rounding bit enters as the carry of the subtraction
  logic [16:0] band [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      band[lane] = {1'b0, fine_data[16 * lane +: 16]} + {1'b1, ~e3_total[lane][21:6]} + {16'd0, !e3_total[lane][5]};
    end
  end

  // Record beat: band values, or residual values that the coarse window holds
  logic residual_beat;

  assign residual_beat = coarse_take & coarse_residual;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= (fine_valid & pass_band) | residual_beat;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      beat_data[17 * lane +: 17] <= residual_beat ? {1'b0, window[lane + 6]} : band[lane];
    end
  end

endmodule
