// Logical bank of 256 words of 64 bits
module pyr_bank #(
  parameter BANK_SHAPE = "128x64"
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [7:0]  a_address,
  input  logic [63:0] a_data,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [7:0]  b_address,
  input  logic [63:0] b_data,
  output logic [63:0] a_read_data,
  output logic        a_read_valid,
  output logic [63:0] b_read_data,
  output logic        b_read_valid
);

  localparam bit SPLIT_WORDS = (BANK_SHAPE == "128x64");

  // Shapes other than the two bank shapes name a missing module and stop elaboration
  if (BANK_SHAPE != "128x64" && BANK_SHAPE != "256x32") begin : bank_shape_unsupported
    pyr_bank_supports_128x64_and_256x32_only u_stop ();
  end

  // Macro that each port reaches
  logic [1:0] a_hit;
  logic [1:0] b_hit;

  assign a_hit[0] = a_enable & (!SPLIT_WORDS | !a_address[7]);
  assign a_hit[1] = a_enable & (!SPLIT_WORDS | a_address[7]);
  assign b_hit[0] = b_enable & (!SPLIT_WORDS | !b_address[7]);
  assign b_hit[1] = b_enable & (!SPLIT_WORDS | b_address[7]);

  // Address registers at the macro pins
  logic [1:0]      macro_enable;
  logic [1:0]      macro_write;
  logic [1:0][7:0] macro_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_enable <= '0;
      macro_write  <= '0;
    end else begin
      for (int macro = 0; macro < 2; macro++) begin
        macro_enable[macro] <= a_hit[macro] | b_hit[macro];
        macro_write[macro]  <= a_hit[macro] ? a_write : b_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      macro_address[macro] <= a_hit[macro] ? a_address : b_address;
    end
  end

  // Write data register, shared by both macros and changed only by a write
  logic        write_load;
  logic        write_clk;
  logic [63:0] write_data;

  assign write_load = (a_enable & a_write) | (b_enable & b_write);

  pyr_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_load),
    .reset_active(reset),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (reset) begin
      write_data <= '0;
    end else begin
      write_data <= (a_enable & a_write) ? a_data : b_data;
    end
  end

  // Macros and the bank mux
  logic [63:0] a_bank_word;
  logic [63:0] b_bank_word;
  logic        a_select_macro;
  logic        b_select_macro;

  if (SPLIT_WORDS) begin : shape_128x64
    logic [63:0] macro0_read;
    logic [63:0] macro1_read;

    fakeram7_128x64 u_macro0 (
      .rd_out(macro0_read),
      .addr_in(macro_address[0][6:0]),
      .we_in(macro_write[0]),
      .wd_in(write_data),
      .clk(clk),
      .ce_in(macro_enable[0])
    );

    fakeram7_128x64 u_macro1 (
      .rd_out(macro1_read),
      .addr_in(macro_address[1][6:0]),
      .we_in(macro_write[1]),
      .wd_in(write_data),
      .clk(clk),
      .ce_in(macro_enable[1])
    );

    assign a_bank_word = a_select_macro ? macro1_read : macro0_read;
    assign b_bank_word = b_select_macro ? macro1_read : macro0_read;
  end else begin : shape_256x32
    logic [31:0] macro0_read;
    logic [31:0] macro1_read;

    fakeram7_256x32 u_macro0 (
      .rd_out(macro0_read),
      .addr_in(macro_address[0]),
      .we_in(macro_write[0]),
      .wd_in(write_data[31:0]),
      .clk(clk),
      .ce_in(macro_enable[0])
    );

    fakeram7_256x32 u_macro1 (
      .rd_out(macro1_read),
      .addr_in(macro_address[1]),
      .we_in(macro_write[1]),
      .wd_in(write_data[63:32]),
      .clk(clk),
      .ce_in(macro_enable[1])
    );

    assign a_bank_word = {macro1_read, macro0_read};
    assign b_bank_word = {macro1_read, macro0_read};
  end

  // Read tracking of each port
  logic a_read_pins;
  logic b_read_pins;
  logic a_read_macro;
  logic b_read_macro;
  logic a_select_pins;
  logic b_select_pins;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_read_pins  <= 1'b0;
      b_read_pins  <= 1'b0;
      a_read_macro <= 1'b0;
      b_read_macro <= 1'b0;
      a_read_valid <= 1'b0;
      b_read_valid <= 1'b0;
    end else begin
      a_read_pins  <= a_enable & !a_write;
      b_read_pins  <= b_enable & !b_write;
      a_read_macro <= a_read_pins;
      b_read_macro <= b_read_pins;
      a_read_valid <= a_read_macro;
      b_read_valid <= b_read_macro;
    end
  end

  always_ff @(posedge clk) begin
    a_select_pins  <= a_address[7];
    b_select_pins  <= b_address[7];
    a_select_macro <= a_select_pins;
    b_select_macro <= b_select_pins;
  end

  // Read-data registers
  logic a_read_clk;
  logic b_read_clk;

  pyr_clock_gate u_a_read_gate (
    .clk(clk),
    .enable(a_read_macro),
    .reset_active(reset),
    .scan_en(scan_en),
    .gated_clk(a_read_clk)
  );

  pyr_clock_gate u_b_read_gate (
    .clk(clk),
    .enable(b_read_macro),
    .reset_active(reset),
    .scan_en(scan_en),
    .gated_clk(b_read_clk)
  );

  always_ff @(posedge a_read_clk) begin
    if (reset) begin
      a_read_data <= '0;
    end else begin
      a_read_data <= a_bank_word;
    end
  end

  always_ff @(posedge b_read_clk) begin
    if (reset) begin
      b_read_data <= '0;
    end else begin
      b_read_data <= b_bank_word;
    end
  end

  // Keep the checks off until reset has acted
  logic checks_live;

  pyr_check_enable u_check_enable (
    .clk(clk),
    .reset(reset),
    .checks_live(checks_live)
  );

  // Check that no macro serves two accesses in one cycle
  property one_access_per_macro;
    @(posedge clk) disable iff (checks_live !== 1'b1) !(a_hit[0] & b_hit[0]) && !(a_hit[1] & b_hit[1]);
  endproperty
  assert property (one_access_per_macro);

  // Check that the shared write-data register serves one write a cycle
  property one_write_per_bank;
    @(posedge clk) disable iff (checks_live !== 1'b1) !(a_enable & a_write & b_enable & b_write);
  endproperty
  assert property (one_write_per_bank);

  // Check that a read reaches the read-data register two cycles after the address register
  for (genvar macro = 0; macro < 2; macro++) begin : read_checks
    property read_data_two_cycles;
      @(posedge clk) disable iff (checks_live !== 1'b1) $past(macro_enable[macro] & !macro_write[macro], 2) |-> a_read_valid | b_read_valid;
    endproperty
    assert property (read_data_two_cycles);
  end

endmodule
