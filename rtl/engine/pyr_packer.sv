// Record packer and output queue
module pyr_packer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         beat_reserve,
  input  logic         beat_valid,
  input  logic [67:0]  beat_data,
  input  logic         record_ready,
  output logic         queue_room,
  output logic         record_pop,
  output logic [127:0] record_head,
  output logic         record_head_last
);

  localparam int DEPTH = 16;
  localparam logic [8:0] LAST_BEAT = 9'd339;

  // Queue pointers and the count of entries that are held or promised
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] held;
  logic [4:0] reserved;
  logic [8:0] beat_index;

  assign record_pop = record_ready & (held != 5'd0);
  assign queue_room = (reserved < 5'(DEPTH));

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      held          <= '0;
      reserved      <= '0;
      beat_index    <= '0;
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (record_pop) begin
        read_pointer <= read_pointer + 4'd1;
        beat_index   <= (beat_index == LAST_BEAT) ? 9'd0 : beat_index + 9'd1;
      end
      held     <= held + 5'(beat_valid) - 5'(record_pop);
      reserved <= reserved + 5'(beat_reserve) - 5'(record_pop);
    end
  end

  // Queue entries, each behind its own clock gate
  logic [67:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  for (genvar index = 0; index < DEPTH; index++) begin : entries
    pyr_clock_gate u_entry_gate (
      .clk(clk),
      .enable(beat_valid & (write_pointer == index)),
      .reset_active(reset),
      .scan_en(scan_en),
      .gated_clk(entry_clk[index])
    );

    logic [67:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= beat_data;
    end

    assign entry[index] = stored;
  end

  // Sign-extend each 17-bit value into its 32-bit lane
  logic [67:0] head;

  assign head = entry[read_pointer];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      record_head[32 * lane +: 32] = {{15{head[17 * lane + 16]}}, head[17 * lane +: 17]};
    end
  end

  assign record_head_last = (beat_index == LAST_BEAT);

  // Keep the checks off until reset has acted
  logic checks_live;

  pyr_check_enable u_check_enable (
    .clk(clk),
    .reset(reset),
    .checks_live(checks_live)
  );

  // Check that the queue never overflows and that reservations cover every beat
  property queue_bounded;
    @(posedge clk) disable iff (checks_live !== 1'b1) held <= reserved && reserved <= 5'(DEPTH);
  endproperty
  assert property (queue_bounded);

endmodule
