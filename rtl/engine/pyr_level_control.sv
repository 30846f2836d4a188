// Level controller
module pyr_level_control #(
  parameter BANK_SHAPE = "128x64"
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       load_valid,
  input  logic       tile_ready,
  output logic       tile_ready_next,
  output logic       load_write,
  output logic [8:0] load_index,
  output logic       load_last,
  output logic       pass_start,
  output logic       pass_decimate,
  output logic       pass_band,
  output logic [1:0] pass_level,
  output logic       fine_issue,
  output logic       fine_read,
  output logic [1:0] fine_level,
  output logic [5:0] fine_row,
  output logic [3:0] fine_column,
  output logic [4:0] fine_tag,
  output logic       coarse_issue,
  output logic [1:0] coarse_level,
  output logic [4:0] coarse_row,
  output logic [2:0] coarse_column,
  output logic [2:0] coarse_tag,
  input  logic       level_write,
  input  logic       row_filled,
  input  logic       queue_room,
  output logic       beat_reserve
);

  // In the 256x32 shape bank 5 serves one access a cycle, so its second stream waits
  localparam bit SHARED_BANK5 = (BANK_SHAPE == "256x32");

  // Cycles from the last token of a pass until its writes or beats have landed
  localparam logic [4:0] DRAIN_DECIMATE = 5'd14;
  localparam logic [4:0] DRAIN_BAND     = 5'd8;

  // Load
  logic g0_full;
  logic g0_release;

  assign load_write = load_valid & tile_ready & !g0_full;
  assign load_last  = load_write & (load_index == 9'd511);

  always_ff @(posedge clk) begin
    if (reset) begin
      load_index <= '0;
      g0_full    <= 1'b0;
    end else begin
      if (load_write) begin
        load_index <= load_index + 9'd1;
      end
      if (load_last) begin
        g0_full <= 1'b1;
      end else if (g0_release) begin
        g0_full <= 1'b0;
      end
    end
  end

  assign tile_ready_next = !(load_last | (g0_full & !g0_release));

  // Pass sequence
  typedef enum logic [2:0] {
    IDLE       = 3'd0,
    DECIMATE0  = 3'd1,
    BAND0      = 3'd2,
    DECIMATE1  = 3'd3,
    BAND1      = 3'd4,
    DECIMATE2  = 3'd5,
    BAND2      = 3'd6
  } pass_t;

  pass_t      pass;
  pass_t      next_pass;
  logic       draining;
  logic [4:0] drain_count;
  logic       pass_begin;
  logic       pass_end;
  logic       stream_done;
  logic       fine_active;
  logic       coarse_active;
  logic       residual_active;

  always_comb begin
    unique case (pass)
      IDLE:      next_pass = DECIMATE0;
      DECIMATE0: next_pass = BAND0;
      BAND0:     next_pass = DECIMATE1;
      DECIMATE1: next_pass = BAND1;
      BAND1:     next_pass = DECIMATE2;
      DECIMATE2: next_pass = BAND2;
      default:   next_pass = g0_full ? DECIMATE0 : IDLE;
    endcase
  end

  assign pass_end    = draining & (drain_count == 5'd0);
  assign pass_begin  = (pass == IDLE) ? g0_full : pass_end & (next_pass != IDLE);
  assign g0_release  = pass_end & (pass == BAND0);
  assign stream_done = !fine_active & !coarse_active & !residual_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass        <= IDLE;
      draining    <= 1'b0;
      drain_count <= '0;
      pass_start  <= 1'b0;
    end else begin
      pass_start <= pass_begin;
      if (pass_begin | pass_end) begin
        pass     <= next_pass;
        draining <= 1'b0;
      end else if (draining) begin
        drain_count <= drain_count - 5'd1;
      end else if (pass != IDLE && stream_done) begin
        draining    <= 1'b1;
        drain_count <= pass_band ? DRAIN_BAND : DRAIN_DECIMATE;
      end
    end
  end

  // Decode the next pass ahead, so that the filters see its kind and level from flops
  logic       next_decimate;
  logic       next_band;
  logic [1:0] next_level;

  assign next_decimate = (next_pass == DECIMATE0) | (next_pass == DECIMATE1) | (next_pass == DECIMATE2);
  assign next_band     = (next_pass == BAND0) | (next_pass == BAND1) | (next_pass == BAND2);

  always_comb begin
    unique case (next_pass)
      BAND1, DECIMATE1: next_level = 2'd1;
      BAND2, DECIMATE2: next_level = 2'd2;
      default:          next_level = 2'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_decimate <= 1'b0;
      pass_band     <= 1'b0;
      pass_level    <= 2'd0;
    end else if (pass_begin | pass_end) begin
      pass_decimate <= next_decimate;
      pass_band     <= next_band;
      pass_level    <= next_level;
    end
  end

  // Stream geometry of each level
  logic [3:0] decimate_words_last;
  logic [6:0] decimate_rows_last;
  logic [2:0] band_words_last;
  logic [4:0] band_rows_last;
  logic [5:0] band_row_base;
  logic [3:0] band_column_base;
  logic [2:0] coarse_words_last;
  logic [4:0] coarse_rows_last;
  logic [4:0] coarse_row_base;
  logic [2:0] coarse_column_base;
  logic [2:0] coarse_emit_from;

  always_comb begin
    unique case (pass_level)
      2'd1: begin
        decimate_words_last = 4'd7;
        decimate_rows_last  = 7'd32;
        band_words_last     = 3'd3;
        band_rows_last      = 5'd15;
        band_row_base       = 6'd8;
        band_column_base    = 4'd2;
        coarse_words_last   = 3'd3;
        coarse_rows_last    = 5'd9;
        coarse_row_base     = 5'd3;
        coarse_column_base  = 3'd0;
        coarse_emit_from    = 3'd2;
      end
      2'd2: begin
        decimate_words_last = 4'd3;
        decimate_rows_last  = 7'd16;
        band_words_last     = 3'd1;
        band_rows_last      = 5'd7;
        band_row_base       = 6'd4;
        band_column_base    = 4'd1;
        coarse_words_last   = 3'd1;
        coarse_rows_last    = 5'd5;
        coarse_row_base     = 5'd1;
        coarse_column_base  = 3'd0;
        coarse_emit_from    = 3'd1;
      end
      default: begin
        decimate_words_last = 4'd15;
        decimate_rows_last  = 7'd64;
        band_words_last     = 3'd7;
        band_rows_last      = 5'd31;
        band_row_base       = 6'd16;
        band_column_base    = 4'd4;
        coarse_words_last   = 3'd5;
        coarse_rows_last    = 5'd17;
        coarse_row_base     = 5'd7;
        coarse_column_base  = 3'd1;
        coarse_emit_from    = 3'd2;
      end
    endcase
  end

  // Fine stream: the source level, with one replayed row and a flush token when decimating
  logic [6:0] fine_row_count;
  logic [3:0] fine_word;
  logic       fine_flush;
  logic [4:0] pairs_done;
  logic [4:0] rows_filled;
  logic       fine_want;
  logic       fine_stall;
  logic       fine_row_end;
  logic       pair_end;
  logic       replay_row;

  assign fine_row_end = pass_band ? (fine_word[2:0] == band_words_last) : (fine_word == decimate_words_last);
  assign pair_end     = fine_row_count[0] & fine_row_end;
  assign replay_row   = (fine_row_count == decimate_rows_last);

  always_comb begin
    if (pass_band) begin
      fine_want  = fine_active & ({1'b0, rows_filled} >= {1'b0, fine_row_count[5:1]} + 6'd3) & queue_room;
      fine_stall = SHARED_BANK5 & (pass_level == 2'd2) & coarse_issue;
    end else begin
      fine_want  = fine_active;
      fine_stall = SHARED_BANK5 & (pass_level == 2'd2) & level_write;
    end
  end

  assign fine_issue = fine_want & !fine_stall;
  assign fine_read  = !fine_flush;
  assign fine_level = pass_level;

  always_comb begin
    if (pass_band) begin
      fine_row    = band_row_base + fine_row_count[5:0];
      fine_column = band_column_base + fine_word;
      fine_tag    = {2'b00, pair_end, fine_word[0], !fine_row_count[0]};
    end else begin
      fine_row    = replay_row ? decimate_rows_last[5:0] - 6'd1 : fine_row_count[5:0];
      fine_column = fine_word;
      fine_tag    = {fine_flush, fine_row_count == 7'd2, !fine_row_count[0] && fine_row_count >= 7'd2, fine_row_end, fine_word == 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fine_active    <= 1'b0;
      fine_flush     <= 1'b0;
      fine_row_count <= '0;
      fine_word      <= '0;
      pairs_done     <= '0;
    end else if (pass_begin) begin
      fine_active    <= 1'b1;
      fine_flush     <= 1'b0;
      fine_row_count <= '0;
      fine_word      <= '0;
      pairs_done     <= '0;
    end else if (fine_issue) begin
      if (fine_flush) begin
        fine_active <= 1'b0;
        fine_flush  <= 1'b0;
      end else if (!fine_row_end) begin
        fine_word <= fine_word + 4'd1;
      end else begin
        fine_word <= '0;
        if (pass_band) begin
          fine_row_count <= fine_row_count + 7'd1;
          if (fine_row_count[4:0] == band_rows_last) begin
            fine_active <= 1'b0;
          end
          if (pair_end) begin
            pairs_done <= pairs_done + 5'd1;
          end
        end else if (replay_row) begin
          fine_flush <= 1'b1;
        end else begin
          fine_row_count <= fine_row_count + 7'd1;
        end
      end
    end
  end

  // Coarse stream: rows for the expand line buffers, then the residual rows
  logic [4:0] coarse_row_count;
  logic [2:0] coarse_word;
  logic       coarse_row_end;
  logic       fill_want;
  logic       residual_want;

  assign coarse_row_end = residual_active ? coarse_word[0] : (coarse_word == coarse_words_last);
  assign fill_want      = coarse_active & (coarse_row_count <= pairs_done + 5'd3);
  assign residual_want  = residual_active & !fine_active & (!coarse_word[0] | queue_room);
  assign coarse_issue   = fill_want | residual_want;
  assign coarse_level   = pass_level + 2'd1;
  assign coarse_column  = coarse_column_base + coarse_word;
  assign coarse_row     = residual_active ? coarse_row_count + 5'd2 : coarse_row_base + coarse_row_count;
  assign coarse_tag     = {residual_active & coarse_word[0], !residual_active & coarse_row_end, !residual_active & (coarse_word >= coarse_emit_from)};

  always_ff @(posedge clk) begin
    if (reset) begin
      coarse_active    <= 1'b0;
      residual_active  <= 1'b0;
      coarse_row_count <= '0;
      coarse_word      <= '0;
    end else if (pass_begin) begin
      coarse_active    <= next_band;
      residual_active  <= 1'b0;
      coarse_row_count <= '0;
      coarse_word      <= '0;
    end else if (coarse_issue) begin
      if (!coarse_row_end) begin
        coarse_word <= coarse_word + 3'd1;
      end else if (residual_active) begin
        coarse_word      <= '0;
        coarse_row_count <= coarse_row_count + 5'd1;
        if (coarse_row_count == 5'd3) begin
          residual_active <= 1'b0;
        end
      end else begin
        coarse_word <= '0;
        if (coarse_row_count == coarse_rows_last) begin
          coarse_active    <= 1'b0;
          residual_active  <= (pass == BAND2);
          coarse_row_count <= '0;
        end else begin
          coarse_row_count <= coarse_row_count + 5'd1;
        end
      end
    end
  end

  // Count the line buffer rows that are ready
  always_ff @(posedge clk) begin
    if (reset | pass_begin) begin
      rows_filled <= '0;
    end else if (row_filled) begin
      rows_filled <= rows_filled + 5'd1;
    end
  end

  // Reserve a queue entry for every beat that a read will produce
  assign beat_reserve = (fine_issue & pass_band) | (coarse_issue & residual_active & coarse_word[0]);

endmodule
