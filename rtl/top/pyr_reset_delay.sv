// Delayed core reset
module pyr_reset_delay (
  input  logic clk,
  input  logic core_rst_n,
  input  logic logic_rst_n,
  input  logic test_mode,
  output logic delayed_rst_n
);

  logic [4:0] count;
  logic       elapsed;

  // Count the cycles since the core reset asserted
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      count   <= '0;
      elapsed <= 1'b0;
    end else if (!elapsed) begin
      count   <= count + 5'd1;
      elapsed <= (count == 5'd23);
    end
  end

  // Release with the core logic; in test mode follow the core reset at once
  assign delayed_rst_n = logic_rst_n || (!elapsed && !test_mode);

endmodule
