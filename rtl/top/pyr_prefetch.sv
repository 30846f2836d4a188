// Prefetch slots and spine reader
module pyr_prefetch (
  input  logic             clk,
  input  logic             rst_n,
  // burst queue
  input  logic             burst_push,
  input  logic             burst_slot,
  input  logic [5:0]       burst_row,
  input  logic [2:0]       burst_first,
  input  logic             burst_fill_left,
  input  logic             burst_fill_right,
  input  logic             burst_row_end,
  output logic             queue_space,
  // read beats
  input  logic             beat_valid,
  input  logic [127:0]     beat_data,
  input  logic             beat_error,
  input  logic             beat_last,
  output logic             beat_pop,
  output logic             read_error_event,
  // slots
  input  logic [1:0]       slot_assigned,
  input  logic [1:0][1:0]  slot_engine,
  output logic             slot_sent,
  output logic             slot_sent_index,
  // spine
  output logic             read_valid,
  output logic [1:0]       read_engine,
  output logic [127:0]     read_data
);

  localparam int QUEUE_DEPTH = 32;
  localparam int ENTRY_WIDTH = 13;

  typedef enum logic [2:0] {
    WRITE_DATA,
    WRITE_LEFT_EVEN,
    WRITE_LEFT_ODD,
    WRITE_RIGHT_EVEN,
    WRITE_RIGHT_ODD
  } write_phase_t;

  // burst queue: head register in front of the array
  logic [ENTRY_WIDTH-1:0] queue [QUEUE_DEPTH];
  logic [4:0]             write_pointer;
  logic [4:0]             read_pointer;
  logic [5:0]             stored;
  logic [5:0]             outstanding;
  logic                   head_valid;
  logic [ENTRY_WIDTH-1:0] head;
  logic [ENTRY_WIDTH-1:0] pushed;
  logic                   head_pop;
  logic                   head_load;
  logic                   bypass;
  logic                   array_push;
  logic                   array_pop;
  logic                   head_slot;
  logic [5:0]             head_row;
  logic [2:0]             head_first;
  logic                   head_fill_left;
  logic                   head_fill_right;
  logic                   head_row_end;

  // writer
  write_phase_t           phase;
  logic [2:0]             offset;
  logic [2:0]             write_beat;
  logic [15:0]            left_pixel;
  logic [15:0]            right_pixel;
  logic                   writer_active;
  logic [3:0]             writer_request;
  logic                   writer_granted;
  logic                   burst_finished;
  logic [7:0]             writer_address;
  logic [127:0]           writer_data;
  logic [6:0]             rows_written [2];

  // spine reader
  logic                   send_slot;
  logic [8:0]             send_beat;
  logic [1:0]             send_engine;
  logic                   reader_active;
  logic                   row_ready;
  logic [8:0]             next_beat;
  logic [3:0]             reader_request;
  logic                   reader_granted;
  logic [1:0]             read_macro;

  // macros
  logic [3:0][1:0]        grant;
  logic [3:0][127:0]      macro_data;

  assign pushed = {burst_slot, burst_row, burst_first, burst_fill_left, burst_fill_right, burst_row_end};
  assign {head_slot, head_row, head_first, head_fill_left, head_fill_right, head_row_end} = head;

  // Count bursts from issue to their last write
  assign outstanding = stored + {5'd0, head_valid};
  assign queue_space = outstanding != QUEUE_DEPTH[5:0];

  // Send a burst straight to an empty head, else into the array behind it
  assign head_load  = !head_valid || head_pop;
  assign bypass     = stored == '0 && head_load;
  assign array_push = burst_push && !bypass;
  assign array_pop  = head_load && stored != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      head_valid    <= 1'b0;
      head          <= '0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue[entry] <= '0;
      end
    end else begin
      if (array_push) begin
        queue[write_pointer] <= pushed;
        write_pointer        <= write_pointer + 5'd1;
      end
      if (array_pop) begin
        head         <= queue[read_pointer];
        head_valid   <= 1'b1;
        read_pointer <= read_pointer + 5'd1;
      end else if (head_load) begin
        head       <= pushed;
        head_valid <= burst_push;
      end
      stored <= stored + {5'd0, array_push} - {5'd0, array_pop};
    end
  end

  // Work out the beat and macro of the writer's next step
  always_comb begin
    case (phase)
      WRITE_LEFT_EVEN:  write_beat = 3'd0;
      WRITE_LEFT_ODD:   write_beat = 3'd1;
      WRITE_RIGHT_EVEN: write_beat = 3'd6;
      WRITE_RIGHT_ODD:  write_beat = 3'd7;
      default:          write_beat = head_first + offset;
    endcase
  end

  assign writer_active  = head_valid && (phase != WRITE_DATA || beat_valid);
  assign writer_request = writer_active ? (4'b0001 << {head_slot, write_beat[0]}) : 4'b0000;
  assign writer_granted = (grant[0][0] || grant[1][0] || grant[2][0] || grant[3][0]);
  assign writer_address = {head_row, write_beat[2:1]};
  assign writer_data    = (phase == WRITE_DATA) ? beat_data
                        : {8{(phase == WRITE_LEFT_EVEN || phase == WRITE_LEFT_ODD) ? left_pixel : right_pixel}};

  assign beat_pop = writer_granted && phase == WRITE_DATA;

  // End a burst with its last beat or its last fill
  always_comb begin
    case (phase)
      WRITE_DATA:      burst_finished = beat_last && !head_fill_left && !head_fill_right;
      WRITE_LEFT_ODD:  burst_finished = !head_fill_right;
      WRITE_RIGHT_ODD: burst_finished = 1'b1;
      default:         burst_finished = 1'b0;
    endcase
  end

  assign head_pop = writer_granted && burst_finished;

  // Step through the data beats, then the edge fills
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase            <= WRITE_DATA;
      offset           <= '0;
      left_pixel       <= '0;
      right_pixel      <= '0;
      read_error_event <= 1'b0;
      rows_written[0]  <= '0;
      rows_written[1]  <= '0;
    end else begin
      read_error_event <= beat_pop && beat_error;
      if (writer_granted) begin
        case (phase)
          WRITE_DATA: begin
            if (offset == '0 && head_fill_left) begin
              left_pixel <= beat_data[15:0];
            end
            if (beat_last && head_fill_right) begin
              right_pixel <= beat_data[127:112];
            end
            if (!beat_last) begin
              offset <= offset + 3'd1;
            end else begin
              offset <= '0;
              if (head_fill_left) begin
                phase <= WRITE_LEFT_EVEN;
              end else if (head_fill_right) begin
                phase <= WRITE_RIGHT_EVEN;
              end
            end
          end
          WRITE_LEFT_EVEN:  phase <= WRITE_LEFT_ODD;
          WRITE_LEFT_ODD:   phase <= head_fill_right ? WRITE_RIGHT_EVEN : WRITE_DATA;
          WRITE_RIGHT_EVEN: phase <= WRITE_RIGHT_ODD;
          default:          phase <= WRITE_DATA;
        endcase
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_sent && slot_sent_index == slot[0]) begin
          rows_written[slot] <= '0;
        end else if (head_pop && head_row_end && head_slot == slot[0]) begin
          rows_written[slot] <= rows_written[slot] + 7'd1;
        end
      end
    end
  end

  // Read a beat once its row has been written; the row check is a cycle old, so it can only delay
  assign send_engine    = slot_engine[send_slot];
  assign next_beat      = send_beat + 9'd1;
  assign reader_active  = slot_assigned[send_slot] && row_ready;
  assign reader_request = reader_active ? (4'b0001 << {send_slot, send_beat[0]}) : 4'b0000;
  assign reader_granted = (grant[0][1] || grant[1][1] || grant[2][1] || grant[3][1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_slot       <= 1'b0;
      send_beat       <= '0;
      slot_sent       <= 1'b0;
      slot_sent_index <= 1'b0;
      read_valid      <= 1'b0;
      read_engine     <= '0;
      read_macro      <= '0;
      row_ready       <= 1'b0;
    end else begin
      slot_sent  <= reader_granted && send_beat == 9'd511;
      if (!reader_granted) begin
        row_ready <= {1'b0, send_beat[8:3]} < rows_written[send_slot];
      end else if (send_beat == 9'd511) begin
        row_ready <= rows_written[!send_slot] != '0;
      end else begin
        row_ready <= {1'b0, next_beat[8:3]} < rows_written[send_slot];
      end
      read_valid <= reader_granted;
      if (reader_granted) begin
        read_engine <= send_engine;
        read_macro  <= {send_slot, send_beat[0]};
        send_beat   <= next_beat;
        if (send_beat == 9'd511) begin
          slot_sent_index <= send_slot;
          send_slot       <= !send_slot;
        end
      end
    end
  end

  assign read_data = macro_data[read_macro];

  // Arbitrate each macro between the writer and the spine reader
  generate
    for (genvar macro = 0; macro < 4; macro++) begin : g_macro
      logic ram_enable;
      logic ram_write;
      logic [7:0] ram_address;

      pyr_arbiter #(
        .REQUESTERS(2)
      ) u_arbiter (
        .clk(clk),
        .rst_n(rst_n),
        .request({reader_request[macro], writer_request[macro]}),
        .grant(grant[macro]),
        .eligible()
      );

      assign ram_enable  = grant[macro] != 2'b00;
      assign ram_write   = grant[macro][0];
      assign ram_address = grant[macro][0] ? writer_address : send_beat[8:1];

      pyr_prefetch_ram u_ram (
        .clk(clk),
        .enable(ram_enable),
        .write(ram_write),
        .address(ram_address),
        .write_data(writer_data),
        .read_data(macro_data[macro])
      );
    end
  endgenerate

  // check the queue never takes more than its bursts
  property queue_bounded;
    @(posedge clk) disable iff (rst_n !== 1'b1) burst_push |-> queue_space;
  endproperty
  assert property (queue_bounded);

  // check the last beat of a burst comes within its row
  property burst_within_row;
    @(posedge clk) disable iff (rst_n !== 1'b1) beat_pop |-> ({1'b0, head_first} + {1'b0, offset}) <= 4'd7;
  endproperty
  assert property (burst_within_row);

endmodule
