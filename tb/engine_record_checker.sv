// Engine record checker
`timescale 1ns/1ps

module engine_record_checker #(
  parameter int CASES = 7,
  parameter int RECORD_BEATS = 340,
  parameter int DETAIL_LIMIT = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  int           cycle,
  input  logic [127:0] records [CASES][RECORD_BEATS],
  input  logic         tile_loaded,
  input  int           tile_case,
  input  logic         tile_in_ready,
  input  logic         band_out_valid,
  input  logic [127:0] band_out_data,
  input  logic         band_out_last,
  output int           records_done,
  output int           records_pending,
  output int           records_abandoned,
  output int           record_beat,
  output int           errors
);

  // Segment bounds of the record
  localparam int SEGMENTS = 4;
  localparam int SEGMENT_END [SEGMENTS] = '{256, 320, 336, 340};
  localparam string SEGMENT_NAME [SEGMENTS] = '{"L0", "L1", "L2", "residual"};
  localparam int L1_FIRST = 256;

  int         expected [$];
  int         load_cycles [$];
  int         first_beat_cycle;
  // cycles from each record's 512th load beat to its first and to its last beat
  int         first_latency [$];
  int         last_latency [$];
  // whether each record's tile finished loading while an earlier record was still due
  bit         loaded_busy [$];
  bit         busy_at_load [$];
  int         tiles_seen;
  int         record_number;
  int         segment_errors;
  int         segment;
  int         since_loaded;
  logic       ready_risen;
  logic [1:0] rst_history;

  initial begin
    errors = 0;
    records_done = 0;
    records_pending = 0;
    records_abandoned = 0;
    record_beat = 0;
    tiles_seen = 0;
    record_number = 0;
    segment_errors = 0;
    segment = 0;
    since_loaded = 0;
    ready_risen = 1'b1;
    // count the cycles before the first reset as reset, so that a random start state is not judged
    rst_history = 2'b00;
  end

  task automatic fail(input string reason);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, reason);
  endtask

  // Compare one beat lane by lane
  task automatic compare_beat(input logic [127:0] actual);
    logic [127:0] want;
    want = records[expected[0]][record_beat];
    if (actual !== want) begin
      if (segment_errors < DETAIL_LIMIT) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (actual[32*lane +: 32] !== want[32*lane +: 32]) begin
            $display("  record %0d %s beat %0d lane %0d: expected %h, got %h", record_number,
                     SEGMENT_NAME[segment], record_beat, lane, want[32*lane +: 32], actual[32*lane +: 32]);
          end
        end
      end
      segment_errors++;
    end
  endtask

  // Close a segment and report it
  task automatic close_segment();
    int size;
    size = SEGMENT_END[segment] - (segment == 0 ? 0 : SEGMENT_END[segment - 1]);
    if (segment_errors > 0) begin
      fail($sformatf("record %0d (case %0d) segment %s: %0d of %0d beats differ", record_number,
                     expected[0], SEGMENT_NAME[segment], segment_errors, size));
    end
    segment_errors = 0;
    segment++;
  endtask

  always @(posedge clk) begin
    if (rst_history[1] === 1'b0) begin
      // Drop the tiles that a reset abandons
      if (expected.size() > 0 || record_beat > 0) begin
        $display("record: reset abandons %0d tiles, current record at beat %0d", expected.size(), record_beat);
      end
      records_abandoned += expected.size();
      expected.delete();
      load_cycles.delete();
      busy_at_load.delete();
      record_beat = 0;
      segment = 0;
      segment_errors = 0;
      ready_risen = 1'b1;
    end else begin
      if (tile_loaded) begin
        busy_at_load.push_back(expected.size() > 0);
        expected.push_back(tile_case);
        load_cycles.push_back(cycle);
        tiles_seen++;
        since_loaded = 0;
        ready_risen = 1'b0;
      end else begin
        since_loaded++;
        if (since_loaded > 2 && tile_in_ready === 1'b1) begin
          ready_risen = 1'b1;
        end
      end

      if (band_out_valid === 1'b1) begin
        if (expected.size() == 0) begin
          fail("record beat with no tile loaded");
        end else begin
          // Check the load banks were freed before band 1 sends
          if (record_beat == L1_FIRST && expected.size() == 1 && !ready_risen) begin
            fail($sformatf("record %0d reached L1 before tile_in_ready rose again", record_number));
          end
          compare_beat(band_out_data);
          if (record_beat == 0) begin
            first_beat_cycle = cycle;
          end
          if (band_out_last !== (record_beat == RECORD_BEATS - 1)) begin
            fail($sformatf("record %0d: band_out_last is %b on beat %0d", record_number, band_out_last, record_beat));
          end
          if (record_beat + 1 == SEGMENT_END[segment]) begin
            close_segment();
          end
          record_beat++;
          if (record_beat == RECORD_BEATS) begin
            first_latency.push_back(first_beat_cycle - load_cycles[0]);
            last_latency.push_back(cycle - load_cycles[0]);
            loaded_busy.push_back(busy_at_load[0]);
            $display("record: %0d (case %0d) complete at cycle %0d, first beat %0d and last beat %0d cycles after its load",
                     record_number, expected[0], cycle, first_beat_cycle - load_cycles[0], cycle - load_cycles[0]);
            void'(expected.pop_front());
            void'(load_cycles.pop_front());
            void'(busy_at_load.pop_front());
            record_beat = 0;
            segment = 0;
            record_number++;
            records_done++;
          end
        end
      end
    end
    records_pending = expected.size();
    rst_history <= {rst_history[0], rst_n};
  end

endmodule
