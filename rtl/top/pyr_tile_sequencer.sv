// Tile sequencer
module pyr_tile_sequencer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  // frame
  input  logic            frame_start,
  input  logic [13:5]     frame_width,
  input  logic [13:0]     frame_height,
  input  logic [39:4]     source_address,
  input  logic [19:6]     source_stride,
  input  logic [39:8]     record_address,
  output logic            tiles_issued,
  output logic [17:0]     tile_count,
  // row reads
  output logic            row_valid,
  input  logic            row_ready,
  output logic [39:4]     row_address,
  output logic            row_slot,
  output logic [5:0]      row_index,
  output logic            row_fill_left,
  output logic            row_fill_right,
  // slots
  output logic [1:0]      slot_assigned,
  output logic [1:0][1:0] slot_engine,
  input  logic            slot_sent,
  input  logic            slot_sent_index,
  // engines
  input  logic [3:0]      tile_in_ready,
  output logic [3:0][31:0] record_base,
  input  logic [3:0]      record_pop
);

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_SLOT,
    WALK_ROWS,
    WALK_NEXT
  } walk_state_t;

  typedef enum logic [1:0] {
    ENGINE_FREE,
    ENGINE_LOADING,
    ENGINE_SETTLING
  } engine_state_t;

  // frame snapshot
  logic [7:0]      tiles_x_last;
  logic [7:0]      tiles_y_last;
  logic [12:0]     height_last;
  logic [19:6]     stride_units;
  logic [39:4]     stride;

  // walk
  walk_state_t     walk;
  logic [7:0]      tile_x;
  logic [7:0]      tile_y;
  logic            top_grid_row;
  logic [39:4]     grid_row_address;
  logic [14:4]     grid_row_top;
  logic [9:1]      column_offset;
  logic [31:0]     next_record_base;
  logic            allocate_slot;
  logic [39:4]     row_pointer;
  logic [14:0]     row_number;
  logic [5:0]      row_counter;
  logic            row_load;
  logic            row_inside;
  logic            left_edge;
  logic            right_edge;

  // slots and engines
  logic [1:0]      slot_busy;
  logic [31:0]     slot_base [2];
  logic            assign_slot;
  logic [3:0]      engine_ready;
  engine_state_t   engine_state [4];
  logic [3:0]      engine_free;
  logic [3:0]      chosen;
  logic [1:0]      chosen_index;
  logic            assign_now;
  logic [3:0]      queue_write;

  // Take the frame geometry when the frame starts
  pyr_gated_register #(
    .WIDTH(43)
  ) u_frame (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(frame_start),
    .load_data({8'(frame_width - 9'd1), 8'(frame_height[13:5] - 9'd1), 13'(frame_height - 14'd1), source_stride}),
    .stored({tiles_x_last, tiles_y_last, height_last, stride_units})
  );

  assign stride = {20'd0, stride_units, 2'd0};

  assign left_edge  = tile_x == '0;
  assign right_edge = tile_x == tiles_x_last;
  assign row_inside = !row_number[14] && (row_number[13:0] < {1'b0, height_last});
  assign row_load   = walk == WALK_ROWS && (!row_valid || row_ready);

  // Walk the tiles in row-major order, one row read a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk             <= WALK_IDLE;
      tile_x           <= '0;
      tile_y           <= '0;
      top_grid_row     <= 1'b0;
      grid_row_address <= '0;
      grid_row_top     <= '0;
      column_offset    <= '0;
      next_record_base <= '0;
      allocate_slot    <= 1'b0;
      row_pointer      <= '0;
      row_number       <= '0;
      row_counter      <= '0;
      tile_count       <= '0;
      tiles_issued     <= 1'b0;
      row_valid        <= 1'b0;
      row_address      <= '0;
      row_slot         <= 1'b0;
      row_index        <= '0;
      row_fill_left    <= 1'b0;
      row_fill_right   <= 1'b0;
    end else begin
      if (row_valid && row_ready) begin
        row_valid <= 1'b0;
      end
      case (walk)
        WALK_IDLE: begin
          if (frame_start) begin
            walk             <= WALK_SLOT;
            tile_x           <= '0;
            tile_y           <= '0;
            top_grid_row     <= 1'b1;
            grid_row_address <= source_address;
            grid_row_top     <= '1;
            column_offset    <= '0;
            next_record_base <= record_address;
            tile_count       <= '0;
            tiles_issued     <= 1'b0;
          end
        end
        WALK_SLOT: begin
          if (!slot_busy[allocate_slot]) begin
            walk        <= WALK_ROWS;
            row_pointer <= grid_row_address;
            row_number  <= {grid_row_top, 4'd0};
            row_counter <= '0;
          end
        end
        WALK_ROWS: begin
          if (row_load) begin
            row_valid      <= 1'b1;
            row_address    <= row_pointer + {26'd0, column_offset, 1'b0};
            row_slot       <= allocate_slot;
            row_index      <= row_counter;
            row_fill_left  <= left_edge;
            row_fill_right <= right_edge;
            row_number     <= row_number + 15'd1;
            row_counter    <= row_counter + 6'd1;
            if (row_inside) begin
              row_pointer <= row_pointer + stride;
            end
            if (row_counter == 6'd63) begin
              walk <= WALK_NEXT;
            end
          end
        end
        default: begin
          tile_count       <= tile_count + 18'd1;
          next_record_base <= next_record_base + 32'd22;
          allocate_slot    <= !allocate_slot;
          walk             <= WALK_SLOT;
          if (right_edge) begin
            tile_x        <= '0;
            column_offset <= '0;
            if (tile_y == tiles_y_last) begin
              walk         <= WALK_IDLE;
              tiles_issued <= 1'b1;
            end else begin
              tile_y           <= tile_y + 8'd1;
              top_grid_row     <= 1'b0;
              grid_row_top     <= grid_row_top + 11'd2;
              grid_row_address <= grid_row_address + (top_grid_row ? stride << 4 : stride << 5);
            end
          end else begin
            tile_x        <= tile_x + 8'd1;
            column_offset <= left_edge ? 9'd1 : column_offset + 9'd2;
          end
        end
      endcase
    end
  end

  // Hand each slot in turn to the lowest free engine that is ready
  assign engine_free  = {engine_state[3] == ENGINE_FREE, engine_state[2] == ENGINE_FREE,
                         engine_state[1] == ENGINE_FREE, engine_state[0] == ENGINE_FREE} & engine_ready;
  assign chosen       = engine_free & (~engine_free + 4'd1);
  assign chosen_index = {chosen[3] || chosen[2], chosen[3] || chosen[1]};
  assign assign_now   = slot_busy[assign_slot] && !slot_assigned[assign_slot] && engine_free != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy     <= '0;
      slot_assigned <= '0;
      slot_engine   <= '0;
      slot_base[0]  <= '0;
      slot_base[1]  <= '0;
      assign_slot   <= 1'b0;
      engine_ready  <= '0;
      for (int engine = 0; engine < 4; engine++) begin
        engine_state[engine] <= ENGINE_FREE;
      end
    end else begin
      engine_ready <= tile_in_ready;
      if (walk == WALK_SLOT && !slot_busy[allocate_slot]) begin
        slot_busy[allocate_slot] <= 1'b1;
        slot_base[allocate_slot] <= next_record_base;
      end
      if (assign_now) begin
        slot_assigned[assign_slot] <= 1'b1;
        slot_engine[assign_slot]   <= chosen_index;
        assign_slot                <= !assign_slot;
        engine_state[chosen_index] <= ENGINE_LOADING;
      end
      if (slot_sent) begin
        slot_busy[slot_sent_index]                  <= 1'b0;
        slot_assigned[slot_sent_index]              <= 1'b0;
        engine_state[slot_engine[slot_sent_index]]  <= ENGINE_SETTLING;
      end
      for (int engine = 0; engine < 4; engine++) begin
        if (engine_state[engine] == ENGINE_SETTLING && !engine_ready[engine]) begin
          engine_state[engine] <= ENGINE_FREE;
        end
      end
    end
  end

  // Keep the record address of each engine's tiles in load order
  assign queue_write = assign_now ? chosen : 4'b0000;

  generate
    for (genvar engine = 0; engine < 4; engine++) begin : g_record
      logic [31:0] entry [2];
      logic        read_side;
      logic [1:0]  queued;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry[0]  <= '0;
          entry[1]  <= '0;
          read_side <= 1'b0;
          queued    <= '0;
        end else begin
          if (queue_write[engine]) begin
            entry[read_side ^ queued[0]] <= slot_base[assign_slot];
          end
          if (record_pop[engine]) begin
            read_side <= !read_side;
          end
          queued <= queued + {1'b0, queue_write[engine]} - {1'b0, record_pop[engine]};
        end
      end

      assign record_base[engine] = entry[read_side];

      // check the engine never holds more than two records
      property record_queue_bounded;
        @(posedge clk) disable iff (rst_n !== 1'b1)
          !(queue_write[engine] && !record_pop[engine] && queued == 2'd2)
          && !(record_pop[engine] && queued == 2'd0);
      endproperty
      assert property (record_queue_bounded);
    end
  endgenerate

endmodule
