// Delayed core reset
module pyr_reset_delay (
  input  logic clk,
  input  logic core_rst_n,
  input  logic logic_rst_n,
  input  logic test_mode,
  output logic delayed_rst_n
);

  localparam int DELAY = 24;

  logic [DELAY-1:0] asserted;

  // Shift in the core reset; a line rather than a counter settles from any start state
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      asserted <= '0;
    end else begin
      asserted <= {asserted[DELAY-2:0], 1'b1};
    end
  end

  // Release with the core logic; in test mode follow the core reset at once
  assign delayed_rst_n = logic_rst_n || (!asserted[DELAY-1] && !test_mode);

endmodule
