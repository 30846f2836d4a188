// Round-robin arbiter
module pyr_arbiter #(
  parameter int REQUESTERS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTERS-1:0] request,
  output logic [REQUESTERS-1:0] grant,
  output logic [REQUESTERS-1:0] eligible
);

  logic [REQUESTERS-1:0] masked;
  logic [REQUESTERS-1:0] masked_first;
  logic [REQUESTERS-1:0] request_first;

  // Prefer requesters above the last grant, then wrap to the lowest
  assign masked        = request & eligible;
  assign masked_first  = masked & (~masked + 1'b1);
  assign request_first = request & (~request + 1'b1);
  assign grant         = (masked != '0) ? masked_first : request_first;

  // Move the granted requester to the lowest priority
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '1;
    end else if (grant != '0) begin
      eligible <= ~((grant << 1) - 1'b1);
    end
  end

  // check at most one grant, and only to a requester
  property grant_exclusive;
    @(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(grant) && ((grant & ~request) == '0);
  endproperty
  assert property (grant_exclusive);

  // check a grant lasts one cycle while others wait
  generate
    for (genvar index = 0; index < REQUESTERS; index++) begin : g_fair
      property grant_one_cycle;
        @(posedge clk) disable iff (rst_n !== 1'b1)
          grant[index] && ((request & ~(REQUESTERS'(1) << index)) != '0) |=>
            !grant[index] || ((request & ~(REQUESTERS'(1) << index)) == '0);
      endproperty
      assert property (grant_one_cycle);
    end
  endgenerate

endmodule
