// Register block
module pyr_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_index,
  input  logic [31:0] access_wdata,
  output logic [31:0] read_data,
  output logic        read_error,
  input  logic        record_done,
  input  logic        read_error_event,
  input  logic        write_error_event,
  input  logic        tiles_issued,
  input  logic [17:0] tile_count,
  output logic        frame_start,
  output logic [13:0] frame_width,
  output logic [13:0] frame_height,
  output logic [39:4] source_address,
  output logic [19:6] source_stride,
  output logic [39:8] record_address,
  output logic        irq_done
);

  localparam logic [31:0] BLOCK_ID = 32'h5059_5201;

  localparam logic [9:0] INDEX_ID         = 10'd0;
  localparam logic [9:0] INDEX_CTRL       = 10'd1;
  localparam logic [9:0] INDEX_STATUS     = 10'd2;
  localparam logic [9:0] INDEX_FRAME_W    = 10'd3;
  localparam logic [9:0] INDEX_FRAME_H    = 10'd4;
  localparam logic [9:0] INDEX_SRC_LO     = 10'd5;
  localparam logic [9:0] INDEX_SRC_HI     = 10'd6;
  localparam logic [9:0] INDEX_SRC_STRIDE = 10'd7;
  localparam logic [9:0] INDEX_DST_LO     = 10'd8;
  localparam logic [9:0] INDEX_DST_HI     = 10'd9;
  localparam logic [9:0] INDEX_TILES_DONE = 10'd10;

  logic        irq_enable;
  logic        busy;
  logic        done;
  logic        read_failed;
  logic        write_failed;
  logic [17:0] tiles_done;
  logic [17:0] last_tile;
  logic        walk_finished;
  logic        write_strobe;
  logic        start_request;
  logic        status_clear;
  logic        width_valid;
  logic        height_valid;
  logic        geometry_valid;
  logic        frame_finished;

  assign write_strobe  = access_valid && access_write;
  assign start_request = write_strobe && (access_index == INDEX_CTRL) && access_wdata[0] && !busy;
  assign status_clear  = write_strobe && (access_index == INDEX_STATUS);

  // Accept multiples of 32 from 32 to 8192
  assign width_valid  = (frame_width != '0) && (frame_width[4:0] == '0)
                     && !(frame_width[13] && (frame_width[12:0] != '0));
  assign height_valid = (frame_height != '0) && (frame_height[4:0] == '0)
                     && !(frame_height[13] && (frame_height[12:0] != '0));
  assign geometry_valid = width_valid && height_valid;

  // End the frame with the response that completes its last record
  assign frame_finished = busy && walk_finished && record_done && (tiles_done == last_tile);

  // Write the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable     <= 1'b0;
      frame_width    <= '0;
      frame_height   <= '0;
      source_address <= '0;
      source_stride  <= '0;
      record_address <= '0;
    end else if (write_strobe) begin
      case (access_index)
        INDEX_CTRL:       irq_enable            <= access_wdata[1];
        INDEX_FRAME_W:    frame_width           <= access_wdata[13:0];
        INDEX_FRAME_H:    frame_height          <= access_wdata[13:0];
        INDEX_SRC_LO:     source_address[31:4]  <= access_wdata[31:4];
        INDEX_SRC_HI:     source_address[39:32] <= access_wdata[7:0];
        INDEX_SRC_STRIDE: source_stride         <= access_wdata[19:6];
        INDEX_DST_LO:     record_address[31:8]  <= access_wdata[31:8];
        INDEX_DST_HI:     record_address[39:32] <= access_wdata[7:0];
        default:          ;
      endcase
    end
  end

  // Run the frame state; a core set wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      done          <= 1'b0;
      read_failed   <= 1'b0;
      write_failed  <= 1'b0;
      tiles_done    <= '0;
      last_tile     <= '0;
      walk_finished <= 1'b0;
      frame_start   <= 1'b0;
      irq_done      <= 1'b0;
    end else begin
      frame_start   <= start_request && geometry_valid;
      last_tile     <= tile_count - 18'd1;
      walk_finished <= tiles_issued && !frame_start;
      read_failed   <= read_error_event || (read_failed && !(status_clear && access_wdata[2]));
      write_failed  <= write_error_event || (write_failed && !(status_clear && access_wdata[3]));
      done          <= frame_finished || (start_request && !geometry_valid)
                    || (done && !(status_clear && access_wdata[1]));
      irq_done      <= done && irq_enable;
      if (start_request && geometry_valid) begin
        busy       <= 1'b1;
        tiles_done <= '0;
      end else begin
        if (frame_finished) begin
          busy <= 1'b0;
        end
        if (record_done) begin
          tiles_done <= tiles_done + 18'd1;
        end
      end
    end
  end

  // Select the read word
  always_comb begin
    read_data  = '0;
    read_error = 1'b0;
    case (access_index)
      INDEX_ID:         read_data = BLOCK_ID;
      INDEX_CTRL:       read_data[1] = irq_enable;
      INDEX_STATUS:     read_data[3:0] = {write_failed, read_failed, done, busy};
      INDEX_FRAME_W:    read_data[13:0] = frame_width;
      INDEX_FRAME_H:    read_data[13:0] = frame_height;
      INDEX_SRC_LO:     read_data[31:4] = source_address[31:4];
      INDEX_SRC_HI:     read_data[7:0] = source_address[39:32];
      INDEX_SRC_STRIDE: read_data[19:6] = source_stride;
      INDEX_DST_LO:     read_data[31:8] = record_address[31:8];
      INDEX_DST_HI:     read_data[7:0] = record_address[39:32];
      INDEX_TILES_DONE: read_data[17:0] = tiles_done;
      default:          read_error = 1'b1;
    endcase
  end

endmodule
