// Pyramid engine top level
module pyr_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  // AXI read
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  // AXI write
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq_done,
  // test
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // resets
  logic              core_rst_n;
  logic              logic_rst_n;
  logic              sequencer_rst_n;
  logic              read_rst_n;
  logic              prefetch_rst_n;
  logic              staging_rst_n;
  logic              write_rst_n;
  logic              apb_rst_n;
  logic              register_rst_n;
  logic [3:0]        engine_rst_n;

  // registers and bridge
  logic              access_valid;
  logic              access_write;
  logic [9:0]        access_index;
  logic [31:0]       access_wdata;
  logic [31:0]       register_data;
  logic              register_error;
  logic              frame_start;
  logic [13:0]       frame_width;
  logic [13:0]       frame_height;
  logic [39:4]       source_address;
  logic [19:6]       source_stride;
  logic [39:8]       record_address;
  logic              tiles_issued;
  logic [17:0]       tile_count;
  logic              record_done;
  logic              read_error_event;
  logic              write_error_event;

  // reads and prefetch
  logic              row_valid;
  logic              row_ready;
  logic [39:4]       row_address;
  logic              row_slot;
  logic [5:0]        row_index;
  logic              row_fill_left;
  logic              row_fill_right;
  logic              queue_space;
  logic              burst_push;
  logic              burst_slot;
  logic [5:0]        burst_row;
  logic [2:0]        burst_first;
  logic              burst_fill_left;
  logic              burst_fill_right;
  logic              burst_row_end;
  logic              beat_valid;
  logic [127:0]      beat_data;
  logic              beat_error;
  logic              beat_last;
  logic              beat_pop;
  logic [1:0]        slot_assigned;
  logic [1:0][1:0]   slot_engine;
  logic              slot_sent;
  logic              slot_sent_index;
  logic              read_valid;
  logic [1:0]        read_engine;
  logic [127:0]      read_data;

  // engines
  logic [3:0]        tile_ready;
  logic [3:0]        tile_valid;
  logic [127:0]      tile_data;
  logic [3:0]        band_valid;
  logic [3:0]        band_ready;
  logic [3:0][127:0] band_data;
  logic [3:0]        band_last;

  // write-back
  logic [3:0]        chunk_done;
  logic [3:0]        chunk_free;
  logic [3:0][31:0]  record_base;
  logic [3:0]        record_pop;
  logic [1:0]        staging_request;
  logic [1:0][5:0]   staging_address;
  logic [1:0]        staging_grant;
  logic [1:0][255:0] staging_data;

  pyr_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_pin_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  pyr_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .rst_pin_n(presetn),
    .test_mode(test_mode),
    .rst_sync_n(apb_rst_n)
  );

  pyr_reset_delay u_register_reset (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .logic_rst_n(logic_rst_n),
    .test_mode(test_mode),
    .delayed_rst_n(register_rst_n)
  );

  // Register the core reset once for each unit of the top and once beside each engine, so that
  // each register drives one unit's synchronous resets
  always_ff @(posedge clk) begin
    logic_rst_n     <= core_rst_n;
    sequencer_rst_n <= core_rst_n;
    read_rst_n      <= core_rst_n;
    prefetch_rst_n  <= core_rst_n;
    staging_rst_n   <= core_rst_n;
    write_rst_n     <= core_rst_n;
    engine_rst_n    <= {4{core_rst_n}};
  end

  pyr_apb_bridge u_apb_bridge (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .rst_n(register_rst_n),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .read_data(register_data),
    .read_error(register_error)
  );

  pyr_registers u_registers (
    .clk(clk),
    .rst_n(register_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .read_data(register_data),
    .read_error(register_error),
    .record_done(record_done),
    .read_error_event(read_error_event),
    .write_error_event(write_error_event),
    .tiles_issued(tiles_issued),
    .tile_count(tile_count),
    .frame_start(frame_start),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .source_address(source_address),
    .source_stride(source_stride),
    .record_address(record_address),
    .irq_done(irq_done)
  );

  pyr_tile_sequencer u_sequencer (
    .clk(clk),
    .rst_n(sequencer_rst_n),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .frame_width(frame_width[13:5]),
    .frame_height(frame_height),
    .source_address(source_address),
    .source_stride(source_stride),
    .record_address(record_address),
    .tiles_issued(tiles_issued),
    .tile_count(tile_count),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_address(row_address),
    .row_slot(row_slot),
    .row_index(row_index),
    .row_fill_left(row_fill_left),
    .row_fill_right(row_fill_right),
    .slot_assigned(slot_assigned),
    .slot_engine(slot_engine),
    .slot_sent(slot_sent),
    .slot_sent_index(slot_sent_index),
    .tile_in_ready(tile_ready),
    .record_base(record_base),
    .record_pop(record_pop)
  );

  pyr_axi_read u_axi_read (
    .clk(clk),
    .rst_n(read_rst_n),
    .bus_enable(core_rst_n),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_address(row_address),
    .row_slot(row_slot),
    .row_index(row_index),
    .row_fill_left(row_fill_left),
    .row_fill_right(row_fill_right),
    .queue_space(queue_space),
    .burst_push(burst_push),
    .burst_slot(burst_slot),
    .burst_row(burst_row),
    .burst_first(burst_first),
    .burst_fill_left(burst_fill_left),
    .burst_fill_right(burst_fill_right),
    .burst_row_end(burst_row_end),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_error(beat_error),
    .beat_last(beat_last),
    .beat_pop(beat_pop),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready)
  );

  pyr_prefetch u_prefetch (
    .clk(clk),
    .rst_n(prefetch_rst_n),
    .burst_push(burst_push),
    .burst_slot(burst_slot),
    .burst_row(burst_row),
    .burst_first(burst_first),
    .burst_fill_left(burst_fill_left),
    .burst_fill_right(burst_fill_right),
    .burst_row_end(burst_row_end),
    .queue_space(queue_space),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_error(beat_error),
    .beat_last(beat_last),
    .beat_pop(beat_pop),
    .read_error_event(read_error_event),
    .slot_assigned(slot_assigned),
    .slot_engine(slot_engine),
    .slot_sent(slot_sent),
    .slot_sent_index(slot_sent_index),
    .read_valid(read_valid),
    .read_engine(read_engine),
    .read_data(read_data)
  );

  pyr_spine u_spine (
    .clk(clk),
    .rst_n(prefetch_rst_n),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_engine(read_engine),
    .read_data(read_data),
    .tile_valid(tile_valid),
    .tile_data(tile_data)
  );

  pyr_engine u_engine0 (
    .clk(clk),
    .rst_n(engine_rst_n[0]),
    .tile_in_ready(tile_ready[0]),
    .tile_in_valid(tile_valid[0]),
    .tile_in_data(tile_data),
    .band_out_valid(band_valid[0]),
    .band_out_ready(band_ready[0]),
    .band_out_data(band_data[0]),
    .band_out_last(band_last[0]),
    .scan_in(scan_in[9:0]),
    .scan_out(scan_out[9:0]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  pyr_engine u_engine1 (
    .clk(clk),
    .rst_n(engine_rst_n[1]),
    .tile_in_ready(tile_ready[1]),
    .tile_in_valid(tile_valid[1]),
    .tile_in_data(tile_data),
    .band_out_valid(band_valid[1]),
    .band_out_ready(band_ready[1]),
    .band_out_data(band_data[1]),
    .band_out_last(band_last[1]),
    .scan_in(scan_in[19:10]),
    .scan_out(scan_out[19:10]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  pyr_engine u_engine2 (
    .clk(clk),
    .rst_n(engine_rst_n[2]),
    .tile_in_ready(tile_ready[2]),
    .tile_in_valid(tile_valid[2]),
    .tile_in_data(tile_data),
    .band_out_valid(band_valid[2]),
    .band_out_ready(band_ready[2]),
    .band_out_data(band_data[2]),
    .band_out_last(band_last[2]),
    .scan_in(scan_in[29:20]),
    .scan_out(scan_out[29:20]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  pyr_engine u_engine3 (
    .clk(clk),
    .rst_n(engine_rst_n[3]),
    .tile_in_ready(tile_ready[3]),
    .tile_in_valid(tile_valid[3]),
    .tile_in_data(tile_data),
    .band_out_valid(band_valid[3]),
    .band_out_ready(band_ready[3]),
    .band_out_data(band_data[3]),
    .band_out_last(band_last[3]),
    .scan_in(scan_in[39:30]),
    .scan_out(scan_out[39:30]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // Leave the top's own chains 32 to 39 to the stitching after placement
  assign scan_out[47:40] = '0;

  pyr_staging u_staging (
    .clk(clk),
    .rst_n(staging_rst_n),
    .scan_en(scan_en),
    .band_valid(band_valid),
    .band_data(band_data),
    .band_last(band_last),
    .band_ready(band_ready),
    .chunk_done(chunk_done),
    .chunk_free(chunk_free),
    .read_request(staging_request),
    .read_address(staging_address),
    .read_grant(staging_grant),
    .read_data(staging_data)
  );

  pyr_axi_write u_axi_write (
    .clk(clk),
    .rst_n(write_rst_n),
    .bus_enable(core_rst_n),
    .scan_en(scan_en),
    .chunk_done(chunk_done),
    .chunk_free(chunk_free),
    .record_base(record_base),
    .record_pop(record_pop),
    .read_request(staging_request),
    .read_address(staging_address),
    .read_grant(staging_grant),
    .read_data(staging_data),
    .record_done(record_done),
    .write_error_event(write_error_event),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready)
  );

endmodule
