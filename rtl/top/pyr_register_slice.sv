// Full register slice
module pyr_register_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             drain;
  logic             accept;
  logic             main_load;
  logic             skid_load;

  assign accept       = in_valid && in_ready;
  assign drain        = !main_valid || out_ready;
  assign main_load    = drain && (skid_valid || accept);
  assign skid_load    = accept && !drain;

  // Track the two stages; the input side is ready while the skid stage is empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (drain) begin
        main_valid <= skid_valid || accept;
      end
      if (skid_valid) begin
        skid_valid <= !drain;
        in_ready   <= drain;
      end else begin
        skid_valid <= skid_load;
        in_ready   <= !skid_load;
      end
    end
  end

  // Load the output stage from the skid stage first
  pyr_gated_register #(
    .WIDTH(WIDTH)
  ) u_main (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(main_load),
    .load_data(skid_valid ? skid_data : in_data),
    .stored(out_data)
  );

  // Park a beat that arrives while the output stage waits
  pyr_gated_register #(
    .WIDTH(WIDTH)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(skid_load),
    .load_data(in_data),
    .stored(skid_data)
  );

  assign out_valid = main_valid;

  // check the output holds while it waits
  property output_held;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      out_valid && !out_ready |=> out_valid && $stable(out_data);
  endproperty
  assert property (output_held);

endmodule
