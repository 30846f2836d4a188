// Write-back staging
module pyr_staging (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // engine records
  input  logic [3:0]       band_valid,
  input  logic [3:0][127:0] band_data,
  input  logic [3:0]       band_last,
  output logic [3:0]       band_ready,
  // chunks
  output logic [3:0]       chunk_done,
  input  logic [3:0]       chunk_free,
  // write reader
  input  logic [1:0]       read_request,
  input  logic [1:0][5:0]  read_address,
  output logic [1:0]       read_grant,
  output logic [1:0][255:0] read_data
);

  logic [3:0]        line_request;
  logic [3:0]        line_grant;
  logic [3:0][4:0]   line_address;
  logic [3:0][255:0] line_data;

  generate
    for (genvar engine = 0; engine < 4; engine++) begin : g_engine
      pyr_line_assembler u_assembler (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .band_valid(band_valid[engine]),
        .band_data(band_data[engine]),
        .band_last(band_last[engine]),
        .band_ready(band_ready[engine]),
        .line_request(line_request[engine]),
        .line_grant(line_grant[engine]),
        .line_address(line_address[engine]),
        .line_data(line_data[engine]),
        .chunk_done(chunk_done[engine]),
        .chunk_free(chunk_free[engine])
      );
    end

    // Share macro m between engines m and m+2 and the write reader
    for (genvar macro = 0; macro < 2; macro++) begin : g_macro
      logic [2:0]   grant;
      logic [2:0]   eligible;
      logic         upper_data;
      logic         ram_enable;
      logic         ram_write;
      logic [5:0]   ram_address;
      logic [255:0] ram_data;

      pyr_arbiter #(
        .REQUESTERS(3)
      ) u_arbiter (
        .clk(clk),
        .rst_n(rst_n),
        .request({read_request[macro], line_request[macro + 2], line_request[macro]}),
        .grant(grant),
        .eligible(eligible)
      );

      assign line_grant[macro]     = grant[0];
      assign line_grant[macro + 2] = grant[1];
      assign read_grant[macro]     = grant[2];
      assign ram_enable            = grant != 3'b000;
      assign ram_write             = grant[0] || grant[1];
      // Pick the write data from the two line writers alone, as the arbiter ranks them, so that
      // the wide select does not wait for the reader's request
      assign upper_data = line_request[macro + 2] && (!line_request[macro] || (eligible[1] && !eligible[0]));
      assign ram_data   = upper_data ? line_data[macro + 2] : line_data[macro];

      always_comb begin
        case (grant)
          3'b001:  ram_address = {1'b0, line_address[macro]};
          3'b010:  ram_address = {1'b1, line_address[macro + 2]};
          default: ram_address = read_address[macro];
        endcase
      end

      // check the wide data select agrees with every granted line write
      property data_follows_grant;
        @(posedge clk) disable iff (rst_n !== 1'b1) grant[1:0] != '0 |-> upper_data == grant[1];
      endproperty
      assert property (data_follows_grant);

      pyr_staging_ram u_ram (
        .clk(clk),
        .enable(ram_enable),
        .write(ram_write),
        .address(ram_address),
        .write_data(ram_data),
        .read_data(read_data[macro])
      );
    end
  endgenerate

endmodule
