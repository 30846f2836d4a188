// AXI write master
module pyr_axi_write (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bus_enable,
  input  logic              scan_en,
  // chunks
  input  logic [3:0]        chunk_done,
  output logic [3:0]        chunk_free,
  input  logic [3:0][31:0]  record_base,
  output logic [3:0]        record_pop,
  // staging reads
  output logic [1:0]        read_request,
  output logic [1:0][5:0]   read_address,
  input  logic [1:0]        read_grant,
  input  logic [1:0][255:0] read_data,
  // frame events
  output logic              record_done,
  output logic              write_error_event,
  // AXI
  output logic [39:0]       m_axi_awaddr,
  output logic [7:0]        m_axi_awlen,
  output logic              m_axi_awvalid,
  input  logic              m_axi_awready,
  output logic [127:0]      m_axi_wdata,
  output logic              m_axi_wlast,
  output logic              m_axi_wvalid,
  input  logic              m_axi_wready,
  input  logic [1:0]        m_axi_bresp,
  input  logic              m_axi_bvalid,
  output logic              m_axi_bready
);

  localparam logic [4:0] LAST_CHUNK = 5'd21;

  // address issue
  logic [3:0]        issue_request;
  logic [3:0]        issue_grant;
  logic [1:0]        issue_engine;
  logic              issue;
  logic [2:0]        outstanding;
  logic [3:0][2:0]   chunks_ready;
  logic [3:0][4:0]   chunk_number;
  logic [3:0][1:0]   address_ring;
  logic              stage_valid;
  logic [1:0]        stage_engine;
  logic [31:0]       stage_base;
  logic [4:0]        stage_chunk;
  logic [1:0]        stage_ring;
  logic              stage_last;
  logic              stage_taken;
  logic              address_valid;
  logic [37:0]       address_out;
  logic              address_taken;
  logic [4:0]        taken_burst;

  // bursts from address to response
  logic [4:0]        burst [4];
  logic [2:0]        push_pointer;
  logic [2:0]        data_pointer;
  logic [2:0]        response_pointer;
  logic              data_burst_valid;
  logic [1:0]        data_engine;
  logic [1:0]        data_ring;
  logic              data_last;

  // Complete a record with the response to its last burst
  assign record_done = response_taken && burst[response_pointer[1:0]][0];

  // staging reads and lines
  logic [2:0]        read_line;
  logic              read_granted;
  logic              read_closing;
  logic [1:0]        line_busy;
  logic [1:0]        line_valid;
  logic [1:0]        line_end;
  logic              fill_line;
  logic              drain_line;
  logic              drain_half;
  logic              capture_valid;
  logic              capture_line;
  logic              capture_macro;
  logic              capture_end;
  logic              beat_valid;
  logic              beat_ready;
  logic [255:0]      drain_store;
  logic              data_valid;
  logic [128:0]      data_out;

  // responses
  logic              response_ready;
  logic              response_taken;
  logic              response_error;

  // Offer each engine with a full chunk to the address arbiter
  generate
    for (genvar engine = 0; engine < 4; engine++) begin : g_request
      assign issue_request[engine] = chunks_ready[engine] != '0 && !stage_valid && outstanding != 3'd4;
    end
  endgenerate

  pyr_arbiter #(
    .REQUESTERS(4)
  ) u_address_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(issue_request),
    .grant(issue_grant),
    .eligible()
  );

  assign issue        = issue_grant != '0;
  assign issue_engine = {issue_grant[3] || issue_grant[2], issue_grant[3] || issue_grant[1]};

  // Count chunks, record chunk numbers and ring places per engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunks_ready <= '0;
      chunk_number <= '0;
      address_ring <= '0;
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        chunks_ready[engine] <= chunks_ready[engine] + {2'd0, chunk_done[engine]}
                              - {2'd0, issue_grant[engine]};
        if (issue_grant[engine]) begin
          chunk_number[engine] <= chunk_number[engine] == LAST_CHUNK ? 5'd0 : chunk_number[engine] + 5'd1;
          address_ring[engine] <= address_ring[engine] + 2'd1;
        end
      end
    end
  end

  generate
    for (genvar engine = 0; engine < 4; engine++) begin : g_pop
      assign record_pop[engine] = issue_grant[engine] && chunk_number[engine] == LAST_CHUNK;
    end
  endgenerate

  // Stage the granted chunk before the address add
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid  <= 1'b0;
      stage_engine <= '0;
      stage_base   <= '0;
      stage_chunk  <= '0;
      stage_ring   <= '0;
      stage_last   <= 1'b0;
    end else if (issue) begin
      stage_valid  <= 1'b1;
      stage_engine <= issue_engine;
      stage_base   <= record_base[issue_engine];
      stage_chunk  <= chunk_number[issue_engine];
      stage_ring   <= address_ring[issue_engine];
      stage_last   <= chunk_number[issue_engine] == LAST_CHUNK;
    end else if (stage_taken) begin
      stage_valid <= 1'b0;
    end
  end

  pyr_register_slice #(
    .WIDTH(38)
  ) u_address_slice (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(stage_valid),
    .in_ready(stage_taken),
    .in_data({stage_base + {27'd0, stage_chunk}, !stage_last, stage_engine, stage_ring, stage_last}),
    .out_valid(address_valid),
    .out_ready(m_axi_awready),
    .out_data(address_out)
  );

  // Drive the address pins; valid falls with the core reset at once
  assign m_axi_awaddr  = {address_out[37:6], 8'd0};
  assign m_axi_awlen   = {4'd0, address_out[5], address_out[5], 2'b11};
  assign m_axi_awvalid = address_valid && bus_enable;

  // Register each accepted address beside the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_taken <= 1'b0;
      taken_burst   <= '0;
    end else begin
      address_taken <= m_axi_awvalid && m_axi_awready;
      if (m_axi_awvalid && m_axi_awready) begin
        taken_burst <= address_out[4:0];
      end
    end
  end

  // Keep accepted bursts in address order for the data and the responses
  assign data_burst_valid = data_pointer != push_pointer;
  assign {data_engine, data_ring, data_last} = burst[data_pointer[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pointer     <= '0;
      response_pointer <= '0;
      for (int entry = 0; entry < 4; entry++) begin
        burst[entry] <= '0;
      end
    end else begin
      if (address_taken) begin
        burst[push_pointer[1:0]] <= taken_burst;
        push_pointer             <= push_pointer + 3'd1;
      end
      if (response_taken) begin
        response_pointer <= response_pointer + 3'd1;
      end
    end
  end

  // Read the lines of the oldest burst into two line buffers
  assign read_closing = read_line == (data_last ? 3'd1 : 3'd7);
  assign read_granted = read_grant != '0;

  generate
    for (genvar macro = 0; macro < 2; macro++) begin : g_read
      assign read_request[macro] = data_burst_valid && !line_busy[fill_line] && data_engine[0] == 1'(macro);
      assign read_address[macro] = {data_engine[1], data_ring, read_line};
    end
  endgenerate

  assign chunk_free = (read_granted && read_closing) ? (4'b0001 << data_engine) : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_pointer  <= '0;
      read_line     <= '0;
      fill_line     <= 1'b0;
      capture_valid <= 1'b0;
      capture_line  <= 1'b0;
      capture_macro <= 1'b0;
      capture_end   <= 1'b0;
    end else begin
      capture_valid <= read_granted;
      if (read_granted) begin
        fill_line     <= !fill_line;
        capture_line  <= fill_line;
        capture_macro <= data_engine[0];
        capture_end   <= read_closing;
        read_line     <= read_closing ? 3'd0 : read_line + 3'd1;
        if (read_closing) begin
          data_pointer <= data_pointer + 3'd1;
        end
      end
    end
  end

  generate
    for (genvar line = 0; line < 2; line++) begin : g_line
      logic [255:0] stored;

      pyr_gated_register #(
        .WIDTH(256)
      ) u_line (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(capture_valid && capture_line == 1'(line)),
        .load_data(read_data[capture_macro]),
        .stored(stored)
      );
    end
  endgenerate

  assign drain_store = drain_line ? g_line[1].stored : g_line[0].stored;
  assign beat_valid  = line_valid[drain_line];

  // Hand the lines to the data slice a beat at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_busy  <= '0;
      line_valid <= '0;
      line_end   <= '0;
      drain_line <= 1'b0;
      drain_half <= 1'b0;
    end else begin
      if (read_granted) begin
        line_busy[fill_line] <= 1'b1;
      end
      if (capture_valid) begin
        line_valid[capture_line] <= 1'b1;
        line_end[capture_line]   <= capture_end;
      end
      if (beat_valid && beat_ready) begin
        drain_half <= !drain_half;
        if (drain_half) begin
          line_busy[drain_line]  <= 1'b0;
          line_valid[drain_line] <= 1'b0;
          drain_line             <= !drain_line;
        end
      end
    end
  end

  pyr_register_slice #(
    .WIDTH(129)
  ) u_data_slice (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(beat_valid),
    .in_ready(beat_ready),
    .in_data({line_end[drain_line] && drain_half, drain_half ? drain_store[255:128] : drain_store[127:0]}),
    .out_valid(data_valid),
    .out_ready(m_axi_wready),
    .out_data(data_out)
  );

  // Drive the data pins; valid falls with the core reset at once
  assign m_axi_wdata  = data_out[127:0];
  assign m_axi_wlast  = data_out[128];
  assign m_axi_wvalid = data_valid && bus_enable;

  assign write_error_event = response_error;

  // Take every response, in address order
  assign m_axi_bready = response_ready && bus_enable;

  // Raise BREADY on the first edge that sees the core out of reset
  always_ff @(posedge clk) begin
    response_ready <= bus_enable;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_taken    <= 1'b0;
      response_error    <= 1'b0;
      outstanding       <= '0;
    end else begin
      response_taken    <= m_axi_bvalid && m_axi_bready;
      response_error    <= m_axi_bvalid && m_axi_bready && m_axi_bresp[1];
      outstanding       <= outstanding + {2'd0, issue} - {2'd0, response_taken};
    end
  end

  // check the address and data channels hold until taken
  property address_held;
    @(posedge clk) disable iff (rst_n !== 1'b1 || bus_enable !== 1'b1)
      m_axi_awvalid && !m_axi_awready |=> m_axi_awvalid && $stable(m_axi_awaddr) && $stable(m_axi_awlen);
  endproperty
  assert property (address_held);

  property data_held;
    @(posedge clk) disable iff (rst_n !== 1'b1 || bus_enable !== 1'b1)
      m_axi_wvalid && !m_axi_wready |=> m_axi_wvalid && $stable(m_axi_wdata) && $stable(m_axi_wlast);
  endproperty
  assert property (data_held);

  // check no more than four bursts are outstanding and none answers unasked
  property outstanding_bounded;
    @(posedge clk) disable iff (rst_n !== 1'b1 || bus_enable !== 1'b1)
      outstanding <= 3'd4 && !(response_taken && outstanding == '0);
  endproperty
  assert property (outstanding_bounded);

endmodule
