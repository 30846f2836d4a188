// Engine at the 256x32 bank shape
module pyr_engine_256x32 (
  input  logic         clk,
  input  logic         rst_n,
  output logic         tile_in_ready,
  input  logic         tile_in_valid,
  input  logic [127:0] tile_in_data,
  output logic         band_out_valid,
  input  logic         band_out_ready,
  output logic [127:0] band_out_data,
  output logic         band_out_last,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  pyr_engine #(
    .BANK_SHAPE("256x32")
  ) u_engine (.*);

endmodule
