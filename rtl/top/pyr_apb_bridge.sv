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

  // clk side
  logic        request_seen;
  logic        acknowledge;
  logic        pending;
  logic [31:0] answer_data;
  logic        answer_error;

  pyr_sync u_acknowledge_sync (
    .clk(pclk),
    .async_in(acknowledge),
    .sync_out(acknowledge_seen)
  );

  pyr_sync u_core_reset_sync (
    .clk(pclk),
    .async_in(core_rst_n),
    .sync_out(core_running)
  );

  // Hold a transfer, raise the request and answer no earlier than the fourth edge; a transfer
  // that meets the core in reset at any point is refused and never reaches the core
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      held        <= 1'b0;
      refused     <= 1'b0;
      requested   <= 1'b0;
      request     <= 1'b0;
      elapsed     <= '0;
      held_write  <= 1'b0;
      held_index  <= '0;
      held_wdata  <= '0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      if (!held) begin
        if (apb_psel && !apb_pready) begin
          held       <= 1'b1;
          refused    <= !core_running;
          elapsed    <= 2'd1;
          held_write <= apb_pwrite;
          held_index <= apb_paddr[11:2];
          held_wdata <= apb_pwdata;
        end
      end else begin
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
        if (elapsed == 2'd3 && (refused || !core_running || (requested && acknowledge_seen))) begin
          held        <= 1'b0;
          refused     <= 1'b0;
          requested   <= 1'b0;
          request     <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= refused || !core_running || answer_error;
          apb_prdata  <= (refused || !core_running) ? '0 : answer_data;
        end
      end
    end
  end

  pyr_sync u_request_sync (
    .clk(clk),
    .async_in(request),
    .sync_out(request_seen)
  );

  // Take the held transfer, serve it once and acknowledge until the request falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      acknowledge  <= 1'b0;
      access_write <= 1'b0;
      access_index <= '0;
      access_wdata <= '0;
      answer_data  <= '0;
      answer_error <= 1'b0;
    end else begin
      if (request_seen && !acknowledge && !pending) begin
        pending      <= 1'b1;
        access_write <= held_write;
        access_index <= held_index;
        access_wdata <= held_wdata;
      end
      if (pending) begin
        pending      <= 1'b0;
        acknowledge  <= 1'b1;
        answer_data  <= read_data;
        answer_error <= read_error;
      end else if (acknowledge && !request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign access_valid = pending;

  // check PREADY lasts one cycle and PSLVERR only comes with it
  property ready_one_cycle;
    @(posedge pclk) disable iff (!apb_rst_n) apb_pready |=> !apb_pready;
  endproperty
  assert property (ready_one_cycle);

  property error_with_ready;
    @(posedge pclk) apb_pslverr |-> apb_pready;
  endproperty
  assert property (error_with_ready);

  // check PREADY only ends an access phase
  property ready_in_access;
    @(posedge pclk) disable iff (!apb_rst_n) apb_pready |-> apb_psel && apb_penable;
  endproperty
  assert property (ready_in_access);

  // check no transfer ends sooner than the fourth edge after its setup phase
  property ready_not_early;
    @(posedge pclk) disable iff (!apb_rst_n)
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
