// Coarse read tags of the bank memory
`timescale 1ns/1ps

module pyr_coarse_tag_tb;

  localparam int RESET_CYCLES = 8;
  localparam int READS        = 3000;
  localparam int READ_LATENCY = 4;
  localparam int MAX_REPORTS  = 10;

  logic clk = 1'b0;
  logic reset = 1'b1;

  logic        pass_start = 1'b0;
  logic [1:0]  pass_level = 2'd0;
  logic        coarse_issue = 1'b0;
  logic [1:0]  coarse_level = 2'd1;
  logic [4:0]  coarse_row = '0;
  logic [2:0]  coarse_column = '0;
  logic [2:0]  coarse_tag = '0;
  logic        level_write = 1'b0;
  logic [63:0] level_write_data = '0;

  logic        issued_valid;
  logic [2:0]  issued_tag;
  logic        fine_valid;
  logic [4:0]  fine_valid_tag;
  logic [63:0] fine_data;
  logic        coarse_valid;
  logic [2:0]  coarse_valid_tag;
  logic [63:0] coarse_data;

  pyr_bank_memory dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .pass_start(pass_start),
    .pass_level(pass_level),
    .load_write(1'b0),
    .load_index(9'd0),
    .load_data(128'd0),
    .fine_issue(1'b0),
    .fine_read(1'b1),
    .fine_level(2'd0),
    .fine_row(6'd0),
    .fine_column(4'd0),
    .fine_tag(5'd0),
    .coarse_issue(coarse_issue),
    .coarse_level(coarse_level),
    .coarse_row(coarse_row),
    .coarse_column(coarse_column),
    .coarse_tag(coarse_tag),
    .level_write(level_write),
    .level_write_data(level_write_data),
    .issued_valid(issued_valid),
    .issued_tag(issued_tag),
    .fine_valid(fine_valid),
    .fine_valid_tag(fine_valid_tag),
    .fine_data(fine_data),
    .coarse_valid(coarse_valid),
    .coarse_valid_tag(coarse_valid_tag),
    .coarse_data(coarse_data)
  );

  always #0.4717 clk = !clk;

  // Build the words of levels 1 to 3
  logic [63:0] level_words [1:3][256];
  int          level_size [1:3] = '{256, 64, 16};

  function automatic logic [63:0] level_word(input int level, input int index);
    return {8'hC0 | 8'(level), 24'(index * 40503), 32'(index) ^ 32'h5A5A_0000 ^ (32'(level) << 20)};
  endfunction

  // Record each cycle's read token
  typedef struct packed {
    logic        valid;
    logic [2:0]  tag;
    logic [63:0] word;
  } token_t;

  token_t history [$];
  int     cycle = 0;
  int     errors = 0;
  int     tag_errors = 0;
  int     data_errors = 0;
  int     valid_errors = 0;
  int     checked = 0;
  int     tag_count [8];
  bit     compare = 1'b0;

  task automatic report(input string text);
    errors++;
    if (errors <= MAX_REPORTS) $error("%s", text);
  endtask

  // Compare the coarse outputs with the token issued four cycles before. Check between the edges, since the
  // driver changes tokens at the falling edge.
  always @(posedge clk) begin
    token_t expected;
    #0.2;
    if (compare) begin
      expected = (history.size() >= READ_LATENCY) ? history[history.size() - READ_LATENCY] : '0;
      if (coarse_valid !== expected.valid) begin
        valid_errors++;
        report($sformatf("cycle %0d: coarse_valid %b, expected %b", cycle, coarse_valid, expected.valid));
      end else if (expected.valid) begin
        checked++;
        if (coarse_valid_tag !== expected.tag) begin
          tag_errors++;
          report($sformatf("cycle %0d: coarse tag %b, expected %b", cycle, coarse_valid_tag, expected.tag));
        end
        if (coarse_data !== expected.word) begin
          data_errors++;
          report($sformatf("cycle %0d: coarse word %h, expected %h", cycle, coarse_data, expected.word));
        end
      end
    end
  end

  // Place a coarse read of one level word
  task automatic issue_read(input int level, input int index, input logic [2:0] tag);
    token_t token;
    coarse_issue  = 1'b1;
    coarse_level  = 2'(level);
    coarse_tag    = tag;
    unique case (level)
      1: begin coarse_row = 5'(index / 8); coarse_column = 3'(index % 8); end
      2: begin coarse_row = 5'(index / 4); coarse_column = 3'(index % 4); end
      default: begin coarse_row = 5'(index / 2); coarse_column = 3'(index % 2); end
    endcase
    token.valid = 1'b1;
    token.tag   = tag;
    token.word  = level_words[level][index];
    history.push_back(token);
    tag_count[tag]++;
  endtask

  // Leave a cycle without a read
  task automatic idle();
    token_t token;
    coarse_issue = 1'b0;
    coarse_tag   = 3'($urandom);
    token = '0;
    history.push_back(token);
  endtask

  initial begin
    void'($urandom(33));
    for (int level = 1; level <= 3; level++) begin
      for (int index = 0; index < 256; index++) level_words[level][index] = level_word(level, index);
    end

    // Hold reset
    repeat (RESET_CYCLES) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);

    // Write levels 1 to 3 through the level write port. Level 1 fills bank 4, and levels 2 and 3 fill bank 5 from
    // words 0 and 128.
    for (int level = 1; level <= 3; level++) begin
      pass_level = 2'(level - 1);
      pass_start = 1'b1;
      @(negedge clk);
      pass_start = 1'b0;
      for (int index = 0; index < level_size[level]; index++) begin
        level_write      = 1'b1;
        level_write_data = level_words[level][index];
        @(negedge clk);
      end
      level_write = 1'b0;
      repeat (4) @(negedge clk);
    end
    $display("coarse: levels 1 to 3 written, %0d, %0d and %0d words", level_size[1], level_size[2], level_size[3]);

    // Read back with every tag value, in bursts and with gaps
    compare = 1'b1;
    for (int read = 0; read < READS; read++) begin
      int level;
      level = 1 + ($urandom % 3);
      issue_read(level, $urandom % level_size[level], 3'($urandom));
      @(negedge clk);
      cycle++;
      while ($urandom % 4 == 0) begin
        idle();
        @(negedge clk);
        cycle++;
      end
      if ((read + 1) % 1000 == 0) $display("coarse: %0d reads issued, %0d errors so far", read + 1, errors);
    end
    // Drain the read pipeline
    for (int drain = 0; drain < READ_LATENCY + 2; drain++) begin
      idle();
      @(negedge clk);
      cycle++;
    end

    // Report the counts
    for (int tag = 0; tag < 8; tag++) begin
      if (tag_count[tag] == 0) report($sformatf("no read with tag %b", 3'(tag)));
    end
    $display("coarse: %0d words checked", checked);
    for (int tag = 0; tag < 8; tag++) $display("coarse: tag %b read %0d times", 3'(tag), tag_count[tag]);
    $display("coarse: %0d tag, %0d word and %0d valid mismatches", tag_errors, data_errors, valid_errors);
    if (checked != READS) report($sformatf("%0d of %0d reads came back", checked, READS));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
