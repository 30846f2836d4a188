// APB to core register bridge
module pyr_apb_bridge (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_index,
  output logic [31:0] access_wdata,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  // pclk side
  logic        held;
  logic        refused;
  logic        requested;
  logic        request;
  logic [1:0]  elapsed;
  logic        held_write;
  logic [9:0]  held_index;
  logic [31:0] held_wdata;
  logic        acknowledge_seen;
  logic        core_running;

  logic        take;
  logic        turned;
  logic        answered;

  // clk side
  logic        request_seen;
  logic        serve;
  logic        acknowledge;
  logic        pending;
  logic [31:0] answer_data;
  logic        answer_error;

  pyr_sync u_acknowledge_sync (
    .clk(pclk),
    .async_in(acknowledge),
    .sync_out(acknowledge_seen)
  );

  pyr_sync u_core_state_sync (
    .clk(pclk),
    .async_in(core_rst_n),
    .sync_out(core_running)
  );

  assign take     = !held && apb_psel && !apb_pready;
  assign turned   = refused || !core_running;
  assign answered = held && elapsed == 2'd3 && (turned || (requested && acknowledge_seen));

  // Hold a transfer, raise the request and answer no earlier than the fourth edge; a transfer
  // that meets the core in reset at any point is refused and never reaches the core
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      held        <= 1'b0;
      refused     <= 1'b0;
      requested   <= 1'b0;
      request     <= 1'b0;
      elapsed     <= '0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= answered;
      apb_pslverr <= answered && (turned || answer_error);
      if (take) begin
        held    <= 1'b1;
        refused <= !core_running;
        elapsed <= 2'd1;
      end else if (answered) begin
        held      <= 1'b0;
        refused   <= 1'b0;
        requested <= 1'b0;
        request   <= 1'b0;
      end else if (held) begin
        if (elapsed != 2'd3) begin
          elapsed <= elapsed + 2'd1;
        end
        if (!core_running) begin
          refused <= 1'b1;
          request <= 1'b0;
        end else if (!refused && !requested && !acknowledge_seen) begin
          request   <= 1'b1;
          requested <= 1'b1;
        end
      end
    end
  end

  pyr_gated_register #(
    .WIDTH(43)
  ) u_held (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .scan_en(scan_en),
    .load(take),
    .load_data({apb_pwrite, apb_paddr[11:2], apb_pwdata}),
    .stored({held_write, held_index, held_wdata})
  );

  // Answer from a pclk register, with zero for a refused transfer
  pyr_gated_register #(
    .WIDTH(32)
  ) u_read_data (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .scan_en(scan_en),
    .load(answered),
    .load_data(turned ? 32'd0 : answer_data),
    .stored(apb_prdata)
  );

  pyr_sync u_request_sync (
    .clk(clk),
    .async_in(request),
    .sync_out(request_seen)
  );

  assign serve = request_seen && !acknowledge && !pending;

  // Take the held transfer, serve it once and acknowledge until the request falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      acknowledge  <= 1'b0;
      answer_error <= 1'b0;
    end else begin
      pending <= serve;
      if (pending) begin
        acknowledge  <= 1'b1;
        answer_error <= read_error;
      end else if (acknowledge && !request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  pyr_gated_register #(
    .WIDTH(43)
  ) u_access (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(serve),
    .load_data({held_write, held_index, held_wdata}),
    .stored({access_write, access_index, access_wdata})
  );

  // Sample the register once, so that a read never mixes two updates
  pyr_gated_register #(
    .WIDTH(32)
  ) u_answer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(pending),
    .load_data(read_data),
    .stored(answer_data)
  );

  assign access_valid = pending;

  // check PREADY lasts one cycle and PSLVERR only comes with it
  property ready_one_cycle;
    @(posedge pclk) disable iff (apb_rst_n !== 1'b1) apb_pready |=> !apb_pready;
  endproperty
  assert property (ready_one_cycle);

  property error_with_ready;
    @(posedge pclk) apb_pslverr |-> apb_pready;
  endproperty
  assert property (error_with_ready);

  // check PREADY only ends an access phase
  property ready_in_access;
    @(posedge pclk) disable iff (apb_rst_n !== 1'b1) apb_pready |-> apb_psel && apb_penable;
  endproperty
  assert property (ready_in_access);

  // check no transfer ends sooner than the fourth edge after its setup phase
  property ready_not_early;
    @(posedge pclk) disable iff (apb_rst_n !== 1'b1)
      $rose(apb_pready) |-> $past(apb_psel && apb_penable, 1) && $past(apb_psel && apb_penable, 2)
                          && $past(apb_psel && apb_penable, 3);
  endproperty
  assert property (ready_not_early);

  // check PREADY stays low while the APB side is in reset
  property ready_low_in_reset;
    @(posedge pclk) !apb_rst_n |=> !apb_pready;
  endproperty
  assert property (ready_low_in_reset);

endmodule
