// Gated load register in and out of reset
`timescale 1ns/1ps

module pyr_gated_register_tb;

  localparam int WIDTH        = 128;
  localparam int RESET_CYCLES = 16;
  localparam int ROUNDS       = 8;
  localparam int LOADS        = 12;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             load = 1'b0;
  logic [WIDTH-1:0] load_data = '0;
  logic [WIDTH-1:0] stored;

  pyr_gated_register #(
    .WIDTH(WIDTH)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .load(load),
    .load_data(load_data),
    .stored(stored)
  );

  always #0.4717 clk = !clk;

  // Count the gated clock's edges
  int pulses = 0;
  always @(posedge dut.gated_clk) pulses++;

  int errors = 0;

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int part = 0; part < WIDTH / 32; part++) word[part*32 +: 32] = $urandom;
    return word;
  endfunction

  // Hold reset with no load and expect a clock pulse on every edge and a cleared register
  task automatic hold_reset(input int round);
    int pulses_before;
    rst_n = 1'b0;
    load  = 1'b0;
    pulses_before = pulses;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    $display("reset %0d: gated clock rose %0d times in %0d reset cycles, stored %0h", round, pulses - pulses_before,
             RESET_CYCLES, stored);
    if (pulses - pulses_before != RESET_CYCLES) begin
      $error("reset %0d: gated clock rose %0d times in %0d reset cycles", round, pulses - pulses_before, RESET_CYCLES);
      errors++;
    end
    if (stored !== '0) begin
      $error("reset %0d: stored %0h after reset, expected 0", round, stored);
      errors++;
    end
  endtask

  // Load random words with idle cycles between and expect each to be held until the next
  task automatic run_loads(input int round);
    logic [WIDTH-1:0] expected;
    expected = '0;
    rst_n = 1'b1;
    for (int cycle = 0; cycle < LOADS; cycle++) begin
      load      = ($urandom_range(2) != 0);
      load_data = random_word();
      @(posedge clk);
      if (load) expected = load_data;
      #0.1;
      if (stored !== expected) begin
        $error("round %0d cycle %0d: stored %0h, expected %0h", round, cycle, stored, expected);
        errors++;
      end
    end

    // Leave a non-zero word behind for the next reset
    load      = 1'b1;
    load_data = random_word() | WIDTH'(1);
    @(posedge clk);
    #0.1;
    load = 1'b0;
  endtask

  initial begin
    #0.1;
    hold_reset(0);
    for (int round = 1; round <= ROUNDS; round++) begin
      run_loads(round);
      hold_reset(round);
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
