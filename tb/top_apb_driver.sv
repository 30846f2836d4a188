// APB3 driver
module top_apb_driver (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int   timeout_cycles = 100;
  int   failures = 0;
  int   transfers = 0;
  int   shortest = 1000;
  bit   reset_sampled = 1'b0;
  bit   presetn_was_low = 1'b0;
  bit   pready_before = 1'b0;
  logic pready_sampled = 1'b0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL: apb: %s (at %0.3f ns)", reason, $realtime);
    $error("%s", reason);
  endfunction

  // The bus is driven and the slave sampled on falling edges, so no edge of pclk races the bench
  always @(negedge pclk) pready_sampled = pready;

  // Watch PREADY once the first reset is over: never in presetn after the first sampled edge, one
  // cycle long, only in an access phase
  always @(posedge pclk) begin
    if (!presetn) begin
      if (reset_sampled && presetn_was_low && pready_sampled !== 1'b0) fail("PREADY high while presetn is held");
      presetn_was_low = 1'b1;
    end else if (presetn_was_low || reset_sampled) begin
      reset_sampled = 1'b1;
      if ($isunknown(pready_sampled)) fail("PREADY unknown");
      if (pready_sampled && pready_before) fail("PREADY high for two cycles");
      if (pready_sampled && !(psel && penable)) fail("PREADY outside an access phase");
      presetn_was_low = 1'b0;
    end
    pready_before = pready_sampled === 1'b1;
  end

  // Drop the bus at once when presetn falls, as a master in the same reset would
  always @(negedge presetn) begin
    psel = 1'b0;
    penable = 1'b0;
  end

  // Run one transfer; completed stays 0 when presetn abandons it. With aligned 0 the setup phase
  // is driven at the call instead of at the next falling edge.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input bit aligned, output logic [31:0] read_data, output bit error,
                        output bit completed);
    int edges;
    read_data = '0;
    error = 1'b0;
    completed = 1'b0;
    if (aligned) @(negedge pclk);
    if (!presetn) return;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'hbad0_0bad;
    @(posedge pclk or negedge presetn);
    if (!presetn) return;
    @(negedge pclk or negedge presetn);
    if (!presetn) return;
    penable = 1'b1;

    // Count the edges from the one that ends the setup phase to the one that completes the
    // transfer; counting that first edge, PREADY rises on the fourth at the earliest
    edges = 1;
    while (pready !== 1'b1) begin
      @(negedge pclk or negedge presetn);
      if (!presetn) return;
      edges++;
      if (edges > timeout_cycles) begin
        fail($sformatf("no PREADY %0d cycles after the setup phase at %h", edges, address));
        psel = 1'b0;
        penable = 1'b0;
        return;
      end
    end
    if (edges < 4) fail($sformatf("PREADY %0d edges after the setup phase at %h", edges, address));
    if (edges < shortest) shortest = edges;
    if ($isunknown(pslverr)) fail($sformatf("PSLVERR unknown at %h", address));
    if (!write && $isunknown(prdata)) fail($sformatf("read of %h returned unknown data", address));
    if (!write && pslverr && prdata !== 32'd0) fail($sformatf("read of %h with PSLVERR returned %h", address, prdata));
    read_data = prdata;
    error = pslverr;

    // end the transfer after the completing edge
    @(negedge pclk or negedge presetn);
    if (!presetn) return;
    completed = 1'b1;
    transfers++;
    psel = 1'b0;
    penable = 1'b0;
  endtask

endmodule
