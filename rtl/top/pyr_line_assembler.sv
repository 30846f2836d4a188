// Band line assembler
module pyr_line_assembler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // engine record
  input  logic         band_valid,
  input  logic [127:0] band_data,
  input  logic         band_last,
  output logic         band_ready,
  // staging lines
  output logic         line_request,
  input  logic         line_grant,
  output logic [4:0]   line_address,
  output logic [255:0] line_data,
  output logic         chunk_done,
  input  logic         chunk_free
);

  logic [1:0]   line_full;
  logic [1:0]   line_last;
  logic         fill_line;
  logic         fill_half;
  logic         drain_line;
  logic [2:0]   held;
  logic [2:0]   held_next;
  logic         ready_before;
  logic [3:0]   committed;
  logic [3:0]   room;
  logic [1:0]   write_chunk;
  logic [2:0]   write_line;
  logic [2:0]   pending_chunks;
  logic         chunk_closing;
  logic [3:0]   beat_load;

  assign line_request  = line_full[drain_line] && pending_chunks != 3'd4;
  assign line_address  = {write_chunk, write_line};
  assign chunk_closing = line_grant && (write_line == 3'd7 || line_last[drain_line]);
  assign held_next     = held + {2'd0, band_valid} - {line_grant, 1'b0};
  assign committed     = {1'b0, held} + {3'd0, band_ready} + {3'd0, ready_before};

  // Compare the beats already promised before the late arrival and grant select one result
  assign room[0] = committed <= 4'd3;
  assign room[1] = committed <= 4'd5;
  assign room[2] = committed <= 4'd2;
  assign room[3] = committed <= 4'd4;

  // Gate each beat register on its own arrival
  assign beat_load = band_valid ? (4'b0001 << {fill_line, fill_half}) : 4'b0000;

  generate
    for (genvar beat = 0; beat < 4; beat++) begin : g_beat
      logic [127:0] stored;

      pyr_gated_register #(
        .WIDTH(128)
      ) u_beat (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(beat_load[beat]),
        .load_data(band_data),
        .stored(stored)
      );
    end
  endgenerate

  assign line_data = drain_line ? {g_beat[3].stored, g_beat[2].stored} : {g_beat[1].stored, g_beat[0].stored};

  // Pair beats into lines, write them in turn and close chunks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_full      <= '0;
      line_last      <= '0;
      fill_line      <= 1'b0;
      fill_half      <= 1'b0;
      drain_line     <= 1'b0;
      held           <= '0;
      band_ready     <= 1'b0;
      ready_before   <= 1'b0;
      write_chunk    <= '0;
      write_line     <= '0;
      pending_chunks <= '0;
      chunk_done     <= 1'b0;
    end else begin
      if (line_grant) begin
        line_full[drain_line] <= 1'b0;
        drain_line            <= !drain_line;
        write_line            <= chunk_closing ? 3'd0 : write_line + 3'd1;
        if (chunk_closing) begin
          write_chunk <= write_chunk + 2'd1;
        end
      end
      if (band_valid) begin
        fill_half <= !fill_half;
        if (fill_half) begin
          line_full[fill_line] <= 1'b1;
          line_last[fill_line] <= band_last;
          fill_line            <= !fill_line;
        end
      end
      chunk_done     <= chunk_closing;
      pending_chunks <= pending_chunks + {2'd0, chunk_closing} - {2'd0, chunk_free};
      held           <= held_next;

      // Leave room for the beats the engine may still send
      ready_before <= band_ready;
      band_ready   <= room[{band_valid, line_grant}];
    end
  end

  // check no beat arrives without room
  property beat_has_room;
    @(posedge clk) disable iff (rst_n !== 1'b1) held_next <= 3'd4;
  endproperty
  assert property (beat_has_room);

endmodule
