// Clock gate wrapper
module pyr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,
  input  logic scan_en,
  output logic gated_clk
);

  logic gate_open;

  // Open while reset is held, so that the registers behind the gate see the synchronous reset
  assign gate_open = enable | reset_active;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(gate_open),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

  // check the gate passes clocks during reset
  property gate_open_in_reset;
    @(posedge clk) reset_active |-> gate_open;
  endproperty
  assert property (gate_open_in_reset);

endmodule
