// Decimate filter
module pyr_decimate (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic        pass_decimate,
  input  logic [1:0]  pass_level,
  input  logic        in_valid,
  input  logic [4:0]  in_tag,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic [63:0] out_data
);

  // Token fields
  logic in_first;
  logic in_last;
  logic in_out_row;
  logic in_top;
  logic in_flush;
  logic accept;

  assign in_first   = in_tag[0];
  assign in_last    = in_tag[1];
  assign in_out_row = in_tag[2];
  assign in_top     = in_tag[3];
  assign in_flush   = in_tag[4];
  assign accept     = in_valid & pass_decimate;

  // Horizontal window: the held word and the two columns to its left
  logic [63:0] held;
  logic [31:0] left_pair;
  logic        held_valid;
  logic        held_first;
  logic        held_last;
  logic        held_out_row;
  logic        held_top;

  always_ff @(posedge clk) begin
    if (reset | pass_start) begin
      held_valid <= 1'b0;
    end else if (accept) begin
      held_valid <= !in_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held         <= in_data;
      left_pair    <= held[63:32];
      held_first   <= in_first;
      held_last    <= in_last;
      held_out_row <= in_out_row;
      held_top     <= in_top;
    end
  end

  // Repeat the border column at either end of a row
  logic [15:0] column [-2:4];

  assign column[-2] = held_first ? held[15:0] : left_pair[15:0];
  assign column[-1] = held_first ? held[15:0] : left_pair[31:16];
  assign column[0]  = held[15:0];
  assign column[1]  = held[31:16];
  assign column[2]  = held[47:32];
  assign column[3]  = held[63:48];
  assign column[4]  = held_last ? held[63:48] : in_data[15:0];

  // Horizontal sums of the two outputs of the held word, in three steps
  logic        h1_valid;
  logic        h1_out_row;
  logic        h1_top;
  logic [16:0] h1_outer [2];
  logic [16:0] h1_inner [2];
  logic [15:0] h1_center [2];
  logic        h2_valid;
  logic        h2_out_row;
  logic        h2_top;
  logic [17:0] h2_outer [2];
  logic [17:0] h2_inner [2];
  logic        h3_valid;
  logic        h3_out_row;
  logic        h3_top;
  logic [19:0] h3_sum [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      h1_valid <= 1'b0;
      h2_valid <= 1'b0;
      h3_valid <= 1'b0;
    end else begin
      h1_valid <= accept & held_valid;
      h2_valid <= h1_valid;
      h3_valid <= h2_valid;
    end
  end

  always_ff @(posedge clk) begin
    h1_out_row <= held_out_row;
    h1_top     <= held_top;
    h2_out_row <= h1_out_row;
    h2_top     <= h1_top;
    h3_out_row <= h2_out_row;
    h3_top     <= h2_top;
    for (int output_index = 0; output_index < 2; output_index++) begin
      h1_outer[output_index]  <= 17'(column[2 * output_index - 2]) + 17'(column[2 * output_index + 2]);
      h1_inner[output_index]  <= 17'(column[2 * output_index - 1]) + 17'(column[2 * output_index + 1]);
      h1_center[output_index] <= column[2 * output_index];
      h2_outer[output_index]  <= 18'(h1_outer[output_index]) + {1'b0, h1_center[output_index], 1'b0};
      h2_inner[output_index]  <= 18'(h1_inner[output_index]) + 18'(h1_center[output_index]);
      h3_sum[output_index]    <= 20'(h2_outer[output_index]) + {h2_inner[output_index], 2'b00};
    end
  end

  // Line buffers: four rows of horizontal sums, shifted one column pair at a time
  logic             line_clk;
  logic [39:0]      line [4][16];
  logic [39:0]      line_tail [4];

  pyr_clock_gate u_line_gate (
    .clk(clk),
    .enable(h3_valid),
    .reset_active(reset),
    .scan_en(scan_en),
    .gated_clk(line_clk)
  );

  // A shorter row enters further along, so the tail is always the last stage
  logic [39:0] line_head [4];
  logic        enter_at_8;
  logic        enter_at_12;

  assign enter_at_8  = (pass_level == 2'd1);
  assign enter_at_12 = (pass_level == 2'd2);

  always_comb begin
    line_head[0] = {h3_sum[1], h3_sum[0]};
    for (int row = 0; row < 4; row++) begin
      line_tail[row] = line[row][15];
    end
    for (int row = 1; row < 4; row++) begin
      line_head[row] = line_tail[row - 1];
    end
  end

  always_ff @(posedge line_clk) begin
    for (int row = 0; row < 4; row++) begin
      line[row][0] <= line_head[row];
      for (int stage = 1; stage < 16; stage++) begin
        if ((stage == 8 && enter_at_8) || (stage == 12 && enter_at_12)) begin
          line[row][stage] <= line_head[row];
        end else begin
          line[row][stage] <= line[row][stage - 1];
        end
      end
    end
  end

  // Vertical sums, with the top border row repeated for output row 0
  logic [19:0] above [4][2];
  logic        v1_valid;
  logic [21:0] v1_outer [2];
  logic [20:0] v1_inner [2];
  logic [19:0] v1_center [2];
  logic        v2_valid;
  logic [22:0] v2_outer [2];
  logic [21:0] v2_inner [2];
  logic        v3_valid;
  logic [15:0] v3_level [2];

  always_comb begin
    for (int output_index = 0; output_index < 2; output_index++) begin
      above[0][output_index] = line_tail[0][20 * output_index +: 20];
      above[1][output_index] = line_tail[1][20 * output_index +: 20];
      above[2][output_index] = h3_top ? line_tail[1][20 * output_index +: 20] : line_tail[2][20 * output_index +: 20];
      above[3][output_index] = h3_top ? line_tail[1][20 * output_index +: 20] : line_tail[3][20 * output_index +: 20];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      v1_valid <= 1'b0;
      v2_valid <= 1'b0;
      v3_valid <= 1'b0;
    end else begin
      v1_valid <= h3_valid & h3_out_row;
      v2_valid <= v1_valid;
      v3_valid <= v2_valid;
    end
  end

  // Round half up by adding 128 before the final shift
  logic [23:0] v3_sum [2];

  always_comb begin
    for (int output_index = 0; output_index < 2; output_index++) begin
      v3_sum[output_index] = 24'(v2_outer[output_index]) + {v2_inner[output_index], 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    for (int output_index = 0; output_index < 2; output_index++) begin
      v1_outer[output_index]  <= 22'(above[3][output_index]) + 22'(h3_sum[output_index]) + 22'd128;
      v1_inner[output_index]  <= 21'(above[2][output_index]) + 21'(above[0][output_index]);
      v1_center[output_index] <= above[1][output_index];
      v2_outer[output_index]  <= 23'(v1_outer[output_index]) + {2'b00, v1_center[output_index], 1'b0};
      v2_inner[output_index]  <= 22'(v1_inner[output_index]) + 22'(v1_center[output_index]);
      v3_level[output_index]  <= v3_sum[output_index][23:8];
    end
  end

  // Pack two output pairs into one word of the next level
  logic        pair_held;
  logic [31:0] pair_word;

  always_ff @(posedge clk) begin
    if (reset | pass_start) begin
      pair_held <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= v3_valid & pair_held;
      if (v3_valid) begin
        pair_held <= !pair_held;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (v3_valid & !pair_held) begin
      pair_word <= {v3_level[1], v3_level[0]};
    end
    if (v3_valid & pair_held) begin
      out_data <= {v3_level[1], v3_level[0], pair_word};
    end
  end

endmodule
