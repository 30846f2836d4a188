// Clock-gated load register
module pyr_gated_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] load_data,
  output logic [WIDTH-1:0] stored
);

  logic reset_active;
  logic gated_clk;

  assign reset_active = !rst_n;

  pyr_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stored <= '0;
    end else begin
      stored <= load_data;
    end
  end

endmodule
