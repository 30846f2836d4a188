// Bank wrapper unit bench
`timescale 1ns/1ps

module pyr_bank_tb #(
  parameter BANK_SHAPE = "128x64",
  parameter int READ_CYCLES = 3,
  parameter int RANDOM_CYCLES = 20000
);

  localparam int WORDS = 256;
  localparam int PORTS = 2;
  localparam int ERROR_LIMIT = 20;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        enable [PORTS];
  logic        write [PORTS];
  logic [7:0]  address [PORTS];
  logic [63:0] data [PORTS];
  logic [63:0] read_data [PORTS];
  logic        read_valid [PORTS];

  logic [63:0] memory [WORDS];
  logic        known [WORDS];
  logic [63:0] expected_data [PORTS][READ_CYCLES + 1];
  logic        expected_valid [PORTS][READ_CYCLES + 1];
  logic        expected_known [PORTS][READ_CYCLES + 1];
  int          cycle = 0;
  int          errors = 0;
  int          reads = 0;
  int          writes = 0;
  int unsigned random_state;

  pyr_bank #(.BANK_SHAPE(BANK_SHAPE)) dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .a_enable(enable[0]),
    .a_write(write[0]),
    .a_address(address[0]),
    .a_data(data[0]),
    .b_enable(enable[1]),
    .b_write(write[1]),
    .b_address(address[1]),
    .b_data(data[1]),
    .a_read_data(read_data[0]),
    .a_read_valid(read_valid[0]),
    .b_read_data(read_data[1]),
    .b_read_valid(read_valid[1])
  );

  initial begin : clock
    forever #0.5 clk = ~clk;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(input string reason);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, reason);
    if (errors >= ERROR_LIMIT) begin
      finish();
    end
  endtask

  task automatic finish();
    $display("summary: shape %s, %0d reads, %0d writes, %0d cycles", BANK_SHAPE, reads, writes, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", errors);
      $error("BENCH FAIL: %0d checks failed", errors);
    end
    $finish;
  endtask

  // Two accesses meet when they need the same macro
  function automatic bit collides(input logic [7:0] first, input logic [7:0] second);
    return BANK_SHAPE == "256x32" || first[7] == second[7];
  endfunction

  task automatic drive_idle();
    for (int p = 0; p < PORTS; p++) begin
      enable[p] = 1'b0;
      write[p] = 1'b0;
      address[p] = 8'(next_random());
      data[p] = {next_random(), next_random()};
    end
  endtask

  // Predict the read results of this cycle, then apply its writes
  task automatic issue();
    for (int p = 0; p < PORTS; p++) begin
      expected_valid[p][0] = enable[p] && !write[p];
      expected_data[p][0] = memory[address[p]];
      expected_known[p][0] = known[address[p]];
      if (enable[p] && !write[p]) begin
        reads++;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (enable[p] && write[p]) begin
        memory[address[p]] = data[p];
        known[address[p]] = 1'b1;
        writes++;
      end
    end
  endtask

  // Check the outputs against the reads of READ_CYCLES cycles before
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset) begin
      for (int p = 0; p < PORTS; p++) begin
        if (read_valid[p] !== expected_valid[p][READ_CYCLES]) begin
          fail($sformatf("port %0d read_valid is %b, expected %b", p, read_valid[p], expected_valid[p][READ_CYCLES]));
        end else if (expected_valid[p][READ_CYCLES] && expected_known[p][READ_CYCLES]
                     && read_data[p] !== expected_data[p][READ_CYCLES]) begin
          fail($sformatf("port %0d read data %h, expected %h", p, read_data[p], expected_data[p][READ_CYCLES]));
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int i = READ_CYCLES; i > 0; i--) begin
        expected_valid[p][i] <= expected_valid[p][i - 1];
        expected_data[p][i] <= expected_data[p][i - 1];
        expected_known[p][i] <= expected_known[p][i - 1];
      end
    end
  end

  // Step one cycle with the current requests
  task automatic step();
    issue();
    @(negedge clk);
  endtask

  initial begin : main
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h2545_f491 ^ seed;
    void'(next_random());
    for (int i = 0; i < WORDS; i++) begin
      known[i] = 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i <= READ_CYCLES; i++) begin
        expected_valid[p][i] = 1'b0;
      end
    end
    $display("run: bank shape %s, read latency %0d cycles, seed %0d", BANK_SHAPE, READ_CYCLES, seed);

    // hold reset
    drive_idle();
    repeat (8) @(negedge clk);
    reset = 1'b0;
    repeat (2) step();

    // fill every word from port a, then read it back from port b
    for (int i = 0; i < WORDS; i++) begin
      drive_idle();
      enable[0] = 1'b1;
      write[0] = 1'b1;
      address[0] = 8'(i);
      step();
    end
    for (int i = 0; i < WORDS; i++) begin
      drive_idle();
      enable[1] = 1'b1;
      address[1] = 8'(i);
      step();
    end
    $display("run: sweep done at cycle %0d", cycle);

    // write one half while reading the other in the same cycles where the shape allows it
    for (int i = 0; i < WORDS / 2; i++) begin
      drive_idle();
      enable[0] = 1'b1;
      write[0] = 1'b1;
      address[0] = 8'(i);
      enable[1] = BANK_SHAPE != "256x32";
      address[1] = 8'(WORDS / 2 + i);
      step();
    end
    for (int i = 0; i < WORDS / 2; i++) begin
      drive_idle();
      enable[0] = 1'b1;
      address[0] = 8'(i);
      enable[1] = BANK_SHAPE != "256x32";
      write[1] = 1'b1;
      address[1] = 8'(WORDS / 2 + i);
      step();
    end
    for (int i = 0; i < WORDS / 2; i++) begin
      drive_idle();
      enable[0] = 1'b1;
      address[0] = 8'(WORDS / 2 + i);
      enable[1] = BANK_SHAPE != "256x32";
      address[1] = 8'(i);
      step();
    end
    $display("run: paired accesses done at cycle %0d", cycle);

    // random traffic on both ports, never two accesses to one macro
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      drive_idle();
      for (int p = 0; p < PORTS; p++) begin
        if (next_random() % 4 != 0) begin
          enable[p] = 1'b1;
          write[p] = next_random() % 3 == 0;
        end
      end
      // a bank takes one write a cycle
      if (write[0] && write[1]) begin
        write[next_random() % 2] = 1'b0;
      end
      if (enable[0] && enable[1] && collides(address[0], address[1])) begin
        if (BANK_SHAPE == "256x32") begin
          enable[next_random() % 2] = 1'b0;
        end else begin
          address[1][7] = !address[0][7];
        end
      end
      step();
    end
    drive_idle();
    repeat (READ_CYCLES + 2) step();
    finish();
  end

endmodule
