// Tile spine
module pyr_spine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read_valid,
  input  logic [1:0]   read_engine,
  input  logic [127:0] read_data,
  output logic [3:0]   tile_valid,
  output logic [127:0] tile_data
);

  // Mark the engine that takes the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= '0;
    end else begin
      tile_valid <= read_valid ? (4'b0001 << read_engine) : 4'b0000;
    end
  end

  // Hold the broadcast beat
  pyr_gated_register #(
    .WIDTH(128)
  ) u_data (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(read_valid),
    .load_data(read_data),
    .stored(tile_data)
  );

endmodule
