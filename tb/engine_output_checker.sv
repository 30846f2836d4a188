// Engine output handshake checker
`timescale 1ns/1ps

module engine_output_checker (
  input  logic clk,
  input  logic rst_n,
  input  int   cycle,
  input  logic tile_in_ready,
  input  logic band_out_valid,
  input  logic band_out_ready,
  input  logic band_out_last,
  output int   errors
);

  logic [1:0] rst_history;
  logic [1:0] ready_history;
  logic       reset_acted;
  logic       released;
  logic       reset_effective;

  initial begin
    errors = 0;
    rst_history = 2'b11;
    ready_history = 2'b00;
    reset_acted = 1'b0;
    released = 1'b0;
  end

  // Reset reaches the output registers two edges after the pin
  assign reset_effective = rst_history[1] === 1'b0;

  task automatic fail(input string reason);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, reason);
  endtask

  always @(posedge clk) begin
    if (reset_effective) begin
      reset_acted <= 1'b1;
    end else if (reset_acted) begin
      released <= 1'b1;
    end

    // Check the two-cycle ready latency, judging nothing before reset has acted
    if ((reset_acted || reset_effective) && band_out_valid === 1'b1 && ready_history[1] !== 1'b1) begin
      fail("band_out_valid is 1 but band_out_ready was 0 two cycles before");
    end

    // Check that nothing is offered under reset
    if (reset_effective && tile_in_ready !== 1'b0) begin
      fail("tile_in_ready is not 0 while reset is asserted");
    end
    if (reset_effective && band_out_valid !== 1'b0) begin
      fail("band_out_valid is not 0 while reset is asserted");
    end

    // Check that band_out_last marks only a transferred beat
    if (released && band_out_valid === 1'b0 && band_out_last === 1'b1) begin
      fail("band_out_last is 1 without band_out_valid");
    end

    // Check for unknown values once reset has acted
    if (reset_acted && $isunknown(tile_in_ready)) begin
      fail("tile_in_ready is unknown");
    end
    if (reset_acted && $isunknown(band_out_valid)) begin
      fail("band_out_valid is unknown");
    end
    if (released && $isunknown(band_out_last)) begin
      fail("band_out_last is unknown");
    end

    rst_history <= {rst_history[0], rst_n};
    ready_history <= {ready_history[0], band_out_ready};
  end

endmodule
