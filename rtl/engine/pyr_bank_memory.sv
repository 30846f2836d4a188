// Tile bank memory
module pyr_bank_memory #(
  parameter BANK_SHAPE = "128x64"
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         pass_start,
  input  logic [1:0]   pass_level,
  input  logic         load_write,
  input  logic [8:0]   load_index,
  input  logic [127:0] load_data,
  input  logic         fine_issue,
  input  logic         fine_read,
  input  logic [1:0]   fine_level,
  input  logic [5:0]   fine_row,
  input  logic [3:0]   fine_column,
  input  logic [4:0]   fine_tag,
  input  logic         coarse_issue,
  input  logic [1:0]   coarse_level,
  input  logic [4:0]   coarse_row,
  input  logic [2:0]   coarse_column,
  input  logic [2:0]   coarse_tag,
  input  logic         level_write,
  input  logic [63:0]  level_write_data,
  output logic         issued_valid,
  output logic [2:0]   issued_tag,
  output logic         fine_valid,
  output logic [4:0]   fine_valid_tag,
  output logic [63:0]  fine_data,
  output logic         coarse_valid,
  output logic [2:0]   coarse_valid_tag,
  output logic [63:0]  coarse_data
);

  // Bank and word address of a level word, as the level placement gives them
  function automatic logic [10:0] place_word(input logic [1:0] level, input logic [5:0] row, input logic [3:0] column);
    unique case (level)
      2'd0:    place_word = {1'b0, column[1:0], row[5:0], column[3:2]};
      2'd1:    place_word = {3'd4, row[4:0], column[2:0]};
      2'd2:    place_word = {3'd5, 2'b00, row[3:0], column[1:0]};
      default: place_word = {3'd5, 4'b1000, row[2:0], column[0]};
    endcase
  endfunction

  logic [10:0] fine_place;
  logic [10:0] coarse_place;
  logic [2:0]  fine_bank;
  logic [2:0]  coarse_bank;
  logic        fine_access;

  assign fine_place   = place_word(fine_level, fine_row, fine_column);
  assign coarse_place = place_word(coarse_level, {1'b0, coarse_row}, {1'b0, coarse_column});
  assign fine_bank    = fine_place[10:8];
  assign coarse_bank  = coarse_place[10:8];
  assign fine_access  = fine_issue & fine_read;

  // Address of the next level word that the decimate filter writes
  logic [7:0] write_address;
  logic [2:0] write_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= '0;
    end else if (pass_start) begin
      write_address <= (pass_level == 2'd2) ? 8'd128 : 8'd0;
    end else if (level_write) begin
      write_address <= write_address + 8'd1;
    end
  end

  assign write_bank = (pass_level == 2'd0) ? 3'd4 : 3'd5;

  // Steer the streams onto the bank ports: port A takes the load and the
  // fine stream, port B the coarse stream and the level writes
  logic [5:0]       a_enable;
  logic [5:0]       a_write;
  logic [5:0][7:0]  a_address;
  logic [5:0][63:0] a_data;
  logic [5:0]       b_enable;
  logic [5:0]       b_write;
  logic [5:0][7:0]  b_address;
  logic [5:0][63:0] b_data;
  logic [5:0][63:0] a_read_data;
  logic [5:0][63:0] b_read_data;
  logic [5:0]       a_read_valid;
  logic [5:0]       b_read_valid;

  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      a_enable[bank]  = fine_access & (fine_bank == 3'(bank));
      a_write[bank]   = 1'b0;
      a_address[bank] = fine_place[7:0];
      a_data[bank]    = load_data[63:0];
      b_enable[bank]  = coarse_issue & (coarse_bank == 3'(bank));
      b_write[bank]   = 1'b0;
      b_address[bank] = coarse_place[7:0];
      b_data[bank]    = level_write_data;
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (load_write & (load_index[0] == bank[1])) begin
        a_enable[bank]  = 1'b1;
        a_write[bank]   = 1'b1;
        a_address[bank] = load_index[8:1];
        a_data[bank]    = bank[0] ? load_data[127:64] : load_data[63:0];
      end
    end
    for (int bank = 4; bank < 6; bank++) begin
      if (level_write & (write_bank == 3'(bank))) begin
        b_enable[bank]  = 1'b1;
        b_write[bank]   = 1'b1;
        b_address[bank] = write_address;
      end
    end
  end

  // Banks
  pyr_bank #(
    .BANK_SHAPE(BANK_SHAPE)
  ) u_bank0 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .a_enable(a_enable[0]),
    .a_write(a_write[0]),
    .a_address(a_address[0]),
    .a_data(a_data[0]),
    .b_enable(b_enable[0]),
    .b_write(b_write[0]),
    .b_address(b_address[0]),
    .b_data(b_data[0]),
    .a_read_data(a_read_data[0]),
    .a_read_valid(a_read_valid[0]),
    .b_read_data(b_read_data[0]),
    .b_read_valid(b_read_valid[0])
  );

  pyr_bank #(
    .BANK_SHAPE(BANK_SHAPE)
  ) u_bank1 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .a_enable(a_enable[1]),
    .a_write(a_write[1]),
    .a_address(a_address[1]),
    .a_data(a_data[1]),
    .b_enable(b_enable[1]),
    .b_write(b_write[1]),
    .b_address(b_address[1]),
    .b_data(b_data[1]),
    .a_read_data(a_read_data[1]),
    .a_read_valid(a_read_valid[1]),
    .b_read_data(b_read_data[1]),
    .b_read_valid(b_read_valid[1])
  );

  pyr_bank #(
    .BANK_SHAPE(BANK_SHAPE)
  ) u_bank2 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .a_enable(a_enable[2]),
    .a_write(a_write[2]),
    .a_address(a_address[2]),
    .a_data(a_data[2]),
    .b_enable(b_enable[2]),
    .b_write(b_write[2]),
    .b_address(b_address[2]),
    .b_data(b_data[2]),
    .a_read_data(a_read_data[2]),
    .a_read_valid(a_read_valid[2]),
    .b_read_data(b_read_data[2]),
    .b_read_valid(b_read_valid[2])
  );

  pyr_bank #(
    .BANK_SHAPE(BANK_SHAPE)
  ) u_bank3 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .a_enable(a_enable[3]),
    .a_write(a_write[3]),
    .a_address(a_address[3]),
    .a_data(a_data[3]),
    .b_enable(b_enable[3]),
    .b_write(b_write[3]),
    .b_address(b_address[3]),
    .b_data(b_data[3]),
    .a_read_data(a_read_data[3]),
    .a_read_valid(a_read_valid[3]),
    .b_read_data(b_read_data[3]),
    .b_read_valid(b_read_valid[3])
  );

  pyr_bank #(
    .BANK_SHAPE(BANK_SHAPE)
  ) u_bank4 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .a_enable(a_enable[4]),
    .a_write(a_write[4]),
    .a_address(a_address[4]),
    .a_data(a_data[4]),
    .b_enable(b_enable[4]),
    .b_write(b_write[4]),
    .b_address(b_address[4]),
    .b_data(b_data[4]),
    .a_read_data(a_read_data[4]),
    .a_read_valid(a_read_valid[4]),
    .b_read_data(b_read_data[4]),
    .b_read_valid(b_read_valid[4])
  );

  pyr_bank #(
    .BANK_SHAPE(BANK_SHAPE)
  ) u_bank5 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .a_enable(a_enable[5]),
    .a_write(a_write[5]),
    .a_address(a_address[5]),
    .a_data(a_data[5]),
    .b_enable(b_enable[5]),
    .b_write(b_write[5]),
    .b_address(b_address[5]),
    .b_data(b_data[5]),
    .a_read_data(a_read_data[5]),
    .a_read_valid(a_read_valid[5]),
    .b_read_data(b_read_data[5]),
    .b_read_valid(b_read_valid[5])
  );

  // Carry each token beside its read
  logic       fine_valid_a;
  logic       fine_valid_b;
  logic       fine_valid_c;
  logic       fine_read_a;
  logic       fine_read_b;
  logic       fine_read_c;
  logic [2:0] fine_bank_a;
  logic [2:0] fine_bank_b;
  logic [2:0] fine_bank_c;
  logic [4:0] fine_tag_a;
  logic [4:0] fine_tag_b;
  logic [4:0] fine_tag_c;
  logic       coarse_valid_a;
  logic       coarse_valid_b;
  logic       coarse_valid_c;
  logic [2:0] coarse_bank_a;
  logic [2:0] coarse_bank_b;
  logic [2:0] coarse_bank_c;
  logic [2:0] coarse_tag_a;
  logic [2:0] coarse_tag_b;
  logic [2:0] coarse_tag_c;

  always_ff @(posedge clk) begin
    if (reset) begin
      fine_valid_a   <= 1'b0;
      fine_valid_b   <= 1'b0;
      fine_valid_c   <= 1'b0;
      fine_valid     <= 1'b0;
      coarse_valid_a <= 1'b0;
      coarse_valid_b <= 1'b0;
      coarse_valid_c <= 1'b0;
      coarse_valid   <= 1'b0;
    end else begin
      fine_valid_a   <= fine_issue;
      fine_valid_b   <= fine_valid_a;
      fine_valid_c   <= fine_valid_b;
      fine_valid     <= fine_valid_c;
      coarse_valid_a <= coarse_issue;
      coarse_valid_b <= coarse_valid_a;
      coarse_valid_c <= coarse_valid_b;
      coarse_valid   <= coarse_valid_c;
    end
  end

  always_ff @(posedge clk) begin
    fine_read_a    <= fine_read;
    fine_read_b    <= fine_read_a;
    fine_read_c    <= fine_read_b;
    fine_bank_a    <= fine_bank;
    fine_bank_b    <= fine_bank_a;
    fine_bank_c    <= fine_bank_b;
    fine_tag_a     <= fine_tag;
    fine_tag_b     <= fine_tag_a;
    fine_tag_c     <= fine_tag_b;
    fine_valid_tag <= fine_tag_c;
    coarse_bank_a  <= coarse_bank;
    coarse_bank_b  <= coarse_bank_a;
    coarse_bank_c  <= coarse_bank_b;
    coarse_tag_a   <= coarse_tag;
    coarse_tag_b   <= coarse_tag_a;
    coarse_tag_c   <= coarse_tag_b;
    coarse_valid_tag <= coarse_tag_c;
  end

  assign issued_valid = fine_valid_a;
  assign issued_tag   = fine_tag_a[2:0];

  // Select the read words by bank
  // No bank index passes 5, since the level placement puts no word there; such an index still
  // reads zero, so that the RTL and the netlist agree on every value of it.
  function automatic logic [63:0] bank_word(input logic [5:0][63:0] words, input logic [2:0] bank);
    case (bank)
      3'd0:    bank_word = words[0];
      3'd1:    bank_word = words[1];
      3'd2:    bank_word = words[2];
      3'd3:    bank_word = words[3];
      3'd4:    bank_word = words[4];
      3'd5:    bank_word = words[5];
      default: bank_word = '0;
    endcase
  endfunction

  logic [63:0] fine_word;
  logic [63:0] coarse_word;

  assign fine_word   = bank_word(a_read_data, fine_bank_c);
  assign coarse_word = bank_word(b_read_data, coarse_bank_c);

  // Filter input registers
  logic fine_input_clk;
  logic coarse_input_clk;
  logic fine_input_load;
  logic coarse_input_load;

  assign fine_input_load   = fine_valid_c & fine_read_c;
  assign coarse_input_load = coarse_valid_c;

  pyr_clock_gate u_fine_input_gate (
    .clk(clk),
    .enable(fine_input_load),
    .reset_active(reset),
    .scan_en(scan_en),
    .gated_clk(fine_input_clk)
  );

  pyr_clock_gate u_coarse_input_gate (
    .clk(clk),
    .enable(coarse_input_load),
    .reset_active(reset),
    .scan_en(scan_en),
    .gated_clk(coarse_input_clk)
  );

  always_ff @(posedge fine_input_clk) begin
    if (reset) begin
      fine_data <= '0;
    end else begin
      fine_data <= fine_word;
    end
  end

  always_ff @(posedge coarse_input_clk) begin
    if (reset) begin
      coarse_data <= '0;
    end else begin
      coarse_data <= coarse_word;
    end
  end

  // Keep the checks off until reset has acted
  logic checks_live;

  pyr_check_enable u_check_enable (
    .clk(clk),
    .reset(reset),
    .checks_live(checks_live)
  );

  // Check that every read and every filter input load names one of the six banks
  always_ff @(posedge clk) begin
    if (checks_live === 1'b1) begin
      assert (!fine_access || fine_bank <= 3'd5) else $error("fine read of bank %0d", fine_bank);
      assert (!fine_input_load || fine_bank_c <= 3'd5) else $error("fine load from bank %0d", fine_bank_c);
      assert (!coarse_issue || coarse_bank <= 3'd5) else $error("coarse read of bank %0d", coarse_bank);
      assert (!coarse_input_load || coarse_bank_c <= 3'd5) else $error("coarse load from bank %0d", coarse_bank_c);
    end
  end

  // Check that a filter input register takes a bank's word in the cycle after its read-data register
  property fine_input_fresh;
    @(posedge clk) disable iff (checks_live !== 1'b1) fine_input_load |-> a_read_valid[fine_bank_c];
  endproperty
  assert property (fine_input_fresh);

  property coarse_input_fresh;
    @(posedge clk) disable iff (checks_live !== 1'b1) coarse_input_load |-> b_read_valid[coarse_bank_c];
  endproperty
  assert property (coarse_input_fresh);

  // Check the three cycles from the address register to the filter input register
  property fine_read_three_cycles;
    @(posedge clk) disable iff (checks_live !== 1'b1) $past(fine_valid_a & fine_read_a, 3) |-> fine_valid && $past(fine_input_load);
  endproperty
  assert property (fine_read_three_cycles);

endmodule
