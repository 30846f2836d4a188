// AXI read master
module pyr_axi_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bus_enable,
  input  logic         scan_en,
  // row reads
  input  logic         row_valid,
  output logic         row_ready,
  input  logic [39:4]  row_address,
  input  logic         row_slot,
  input  logic [5:0]   row_index,
  input  logic         row_fill_left,
  input  logic         row_fill_right,
  // burst queue
  input  logic         queue_space,
  output logic         burst_push,
  output logic         burst_slot,
  output logic [5:0]   burst_row,
  output logic [2:0]   burst_first,
  output logic         burst_fill_left,
  output logic         burst_fill_right,
  output logic         burst_row_end,
  // read beats
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_error,
  output logic         beat_last,
  input  logic         beat_pop,
  // AXI
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready
);

  localparam int ADDRESS_BEATS = 36;
  localparam int BEAT_WIDTH = 130;

  // held row
  logic                     held;
  logic                     second_part;
  logic [39:4]              held_address;
  logic [2:0]               row_first;
  logic [2:0]               row_last;
  logic [2:0]               held_last;
  logic                     held_slot;
  logic [5:0]               held_row;
  logic                     held_fill_left;
  logic                     held_fill_right;
  logic                     held_split;
  logic [2:0]               first_length;
  logic [2:0]               second_first;
  logic [39:12]             second_page;

  // split of an incoming row
  logic                     row_split;

  // address slice
  logic                     issue;
  logic                     slice_ready;
  logic [ADDRESS_BEATS-1:0] issue_address;
  logic [2:0]               issue_length;
  logic                     address_valid;
  logic [ADDRESS_BEATS+2:0] slice_out;

  // read data slice
  logic [BEAT_WIDTH-1:0]    main_beat;
  logic                     data_ready;

  // Read from beat 2 at the left edge of the frame and up to beat 5 at its right edge
  assign row_first = {1'b0, row_fill_left, 1'b0};
  assign row_last  = {1'b1, !row_fill_right, 1'b1};
  assign held_last = {1'b1, !held_fill_right, 1'b1};

  // Find whether the row crosses a 4 KB page
  assign row_split = ({1'b0, row_address[11:4]} + {6'd0, row_last - row_first}) >= 9'd256;

  assign row_ready = !held;

  // Hold a row with its split worked out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held            <= 1'b0;
      second_part     <= 1'b0;
      held_address    <= '0;
      held_slot       <= 1'b0;
      held_row        <= '0;
      held_fill_left  <= 1'b0;
      held_fill_right <= 1'b0;
      held_split      <= 1'b0;
      first_length    <= '0;
      second_first    <= '0;
      second_page     <= '0;
    end else if (!held) begin
      if (row_valid) begin
        held            <= 1'b1;
        second_part     <= 1'b0;
        held_address    <= row_address;
        held_slot       <= row_slot;
        held_row        <= row_index;
        held_fill_left  <= row_fill_left;
        held_fill_right <= row_fill_right;
        held_split      <= row_split;
        first_length    <= row_split ? ~row_address[6:4] : row_last - row_first;
        second_first    <= row_first + ~row_address[6:4] + 3'd1;
        second_page     <= row_address[39:12] + 28'd1;
      end
    end else if (issue) begin
      if (held_split && !second_part) begin
        second_part <= 1'b1;
      end else begin
        held <= 1'b0;
      end
    end
  end

  // Issue one burst a cycle while the queue has room
  assign issue          = held && slice_ready && queue_space;
  assign issue_address  = second_part ? {second_page, 8'd0} : held_address;
  assign issue_length   = second_part ? held_last - second_first : first_length;

  assign burst_push       = issue;
  assign burst_slot       = held_slot;
  assign burst_row        = held_row;
  assign burst_first      = second_part ? second_first : {1'b0, held_fill_left, 1'b0};
  assign burst_fill_left  = held_fill_left && !second_part;
  assign burst_fill_right = held_fill_right && (second_part || !held_split);
  assign burst_row_end    = second_part || !held_split;

  pyr_register_slice #(
    .WIDTH(ADDRESS_BEATS + 3)
  ) u_address_slice (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(issue),
    .in_ready(slice_ready),
    .in_data({issue_address, issue_length}),
    .out_valid(address_valid),
    .out_ready(m_axi_arready),
    .out_data(slice_out)
  );

  // Drive the address pins; valid falls with the core reset at once
  assign m_axi_araddr  = {slice_out[ADDRESS_BEATS+2:3], 4'd0};
  assign m_axi_arlen   = {5'd0, slice_out[2:0]};
  assign m_axi_arvalid = address_valid && bus_enable;

  // Take read data through a slice whose ready comes from a register
  pyr_register_slice #(
    .WIDTH(BEAT_WIDTH)
  ) u_data_slice (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(m_axi_rvalid),
    .in_ready(data_ready),
    .in_data({m_axi_rresp[1], m_axi_rlast, m_axi_rdata}),
    .out_valid(beat_valid),
    .out_ready(beat_pop),
    .out_data(main_beat)
  );

  assign m_axi_rready = data_ready && bus_enable;
  assign beat_data  = main_beat[127:0];
  assign beat_last  = main_beat[128];
  assign beat_error = main_beat[129];

  // check the address channel holds until it is taken
  property address_held;
    @(posedge clk) disable iff (rst_n !== 1'b1 || bus_enable !== 1'b1)
      m_axi_arvalid && !m_axi_arready |=> m_axi_arvalid && $stable(m_axi_araddr) && $stable(m_axi_arlen);
  endproperty
  assert property (address_held);

  // check the read data channel from the other side follows the same rule
  property read_data_held;
    @(posedge clk) disable iff (rst_n !== 1'b1 || bus_enable !== 1'b1)
      m_axi_rvalid && !m_axi_rready |=> m_axi_rvalid && $stable(m_axi_rdata) && $stable(m_axi_rresp)
                                       && $stable(m_axi_rlast);
  endproperty
  assert property (read_data_held);

endmodule
