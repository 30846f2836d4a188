// Round-robin arbiter against a reference
`timescale 1ns/1ps

module pyr_arbiter_tb;

  localparam int REQUESTERS   = 2;
  localparam int RESETS       = 200;
  localparam int MAX_CYCLES   = 12;
  localparam int MAX_REPORTS  = 10;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [REQUESTERS-1:0] request = '0;
  logic [REQUESTERS-1:0] grant;
  logic [REQUESTERS-1:0] eligible;

  pyr_arbiter #(
    .REQUESTERS(REQUESTERS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .grant(grant),
    .eligible(eligible)
  );

  always #0.4717 clk = !clk;

  // Reference grant and eligible mask
  int last_grant = -1;

  function automatic logic [REQUESTERS-1:0] reference_grant(input logic [REQUESTERS-1:0] requests, input int last);
    for (int index = last + 1; index < REQUESTERS; index++) begin
      if (requests[index]) return REQUESTERS'(1) << index;
    end
    for (int index = 0; index < REQUESTERS; index++) begin
      if (requests[index]) return REQUESTERS'(1) << index;
    end
    return '0;
  endfunction

  function automatic logic [REQUESTERS-1:0] reference_eligible(input int last);
    logic [REQUESTERS-1:0] mask = '0;
    for (int index = last + 1; index < REQUESTERS; index++) mask[index] = 1'b1;
    return mask;
  endfunction

  int checks = 0;
  int grant_errors = 0;
  int eligible_errors = 0;
  int first_both = 0;

  // Compare every cycle out of reset, just before the edge
  task automatic compare(input int cycle);
    logic [REQUESTERS-1:0] expected_grant;
    logic [REQUESTERS-1:0] expected_eligible;
    expected_grant    = reference_grant(request, last_grant);
    expected_eligible = reference_eligible(last_grant);
    checks++;
    if (grant !== expected_grant) begin
      grant_errors++;
      if (grant_errors + eligible_errors <= MAX_REPORTS)
        $error("cycle %0d after reset: request %b, grant %b, expected %b", cycle, request, grant, expected_grant);
    end
    if (eligible !== expected_eligible) begin
      eligible_errors++;
      if (grant_errors + eligible_errors <= MAX_REPORTS)
        $error("cycle %0d after reset: eligible %b, expected %b", cycle, eligible, expected_eligible);
    end
    for (int index = 0; index < REQUESTERS; index++) begin
      if (expected_grant[index]) last_grant = index;
    end
  endtask

  initial begin
    int cycles;

    // Start each episode in reset with random requests, so that they are present from the first cycle out of it
    for (int episode = 0; episode < RESETS; episode++) begin
      if (episode % 50 == 0)
        $display("arbiter: reset %0d, %0d cycles checked, %0d mismatches so far", episode, checks, grant_errors + eligible_errors);
      rst_n = 1'b0;
      repeat (1 + episode % 3) begin
        request = REQUESTERS'($urandom);
        @(posedge clk);
      end
      #0.1;
      rst_n = 1'b1;
      last_grant = -1;

      // Assert every request in the first cycle of most episodes
      request = (episode % 4 == 3) ? REQUESTERS'($urandom) : '1;
      if (request == '1) first_both++;
      cycles = 1 + $urandom_range(MAX_CYCLES - 1);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        #0.3;
        compare(cycle);
        @(posedge clk);
        #0.1;
        request = REQUESTERS'($urandom);
      end
    end

    $display("arbiter: %0d cycles checked in %0d resets, %0d with every requester in the first cycle", checks, RESETS, first_both);
    $display("arbiter: %0d grant and %0d eligible mismatches", grant_errors, eligible_errors);
    if (first_both == 0 || checks == 0) begin
      $error("no episode began with every requester");
      $display("BENCH FAIL: nothing checked");
    end else if (grant_errors + eligible_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", grant_errors + eligible_errors);
    end
    $finish;
  end

endmodule
