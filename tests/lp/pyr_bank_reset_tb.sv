// Bank macro clocks in reset
`timescale 1ns/1ps

module pyr_bank_reset_tb;

  localparam int RESET_CYCLES = 16;

  logic clk = 1'b0;
  logic reset = 1'b1;
  int   pulses [2];
  int   errors = 0;

  pyr_bank dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .a_enable(1'b0),
    .a_write(1'b0),
    .a_address(8'd0),
    .a_data(64'd0),
    .b_enable(1'b0),
    .b_write(1'b0),
    .b_address(8'd0),
    .b_data(64'd0),
    .a_read_data(),
    .a_read_valid(),
    .b_read_data(),
    .b_read_valid()
  );

  always #0.4717 clk = !clk;

  // Count each macro's gated clock edges
  always @(posedge dut.macro_clk[0]) pulses[0]++;
  always @(posedge dut.macro_clk[1]) pulses[1]++;

  // Every gate stands open while reset is held, so each macro sees every clock edge of the reset
  initial begin
    pulses[0] = 0;
    pulses[1] = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    for (int macro = 0; macro < 2; macro++) begin
      $display("reset: macro %0d clock rose %0d times in %0d reset cycles", macro, pulses[macro], RESET_CYCLES);
      if (pulses[macro] != RESET_CYCLES) begin
        $error("macro %0d clock rose %0d times in %0d reset cycles", macro, pulses[macro], RESET_CYCLES);
        errors++;
      end
    end
    reset = 1'b0;
    repeat (4) @(posedge clk);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
