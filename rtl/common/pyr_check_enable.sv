// Assertion enable after reset
module pyr_check_enable (
  input  logic clk,
  input  logic reset,
  output logic checks_live
);

  logic [1:0] reset_cycles = 2'd0;

  // Count three reset cycles first, because a random start state can hold any value before the reset reaches this level
  always_ff @(posedge clk) begin
    if (reset && reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
  end

  assign checks_live = (reset_cycles == 2'd3) && !reset;

endmodule
