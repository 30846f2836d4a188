// Reset synchronizer
module pyr_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_n;
  logic stage2_n;
  logic functional_mode;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // Bypass in test mode so that the pin controls reset
  assign functional_mode = ~test_mode;

  // Build the bypass from one AND-OR cell, because a synthesized mux gains a consensus term that lets the pin reach the reset registers past the case analysis
  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_pin_n),
    .B1(functional_mode),
    .B2(stage2_n),
    .Y(rst_sync_n)
  );

endmodule
