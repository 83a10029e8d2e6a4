// APB slave

module hte_apb (
  input  logic        pclk,
  input  logic        presetn,

  // APB pins
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // crossing to the core
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_ready,
  input  logic        core_irq
);

  logic        preset_n;
  logic        select_q;
  logic        enable_q;
  logic        ack_sync;
  logic        ready_sync;
  logic        irq_sync;
  logic        finished;

  // synchronize the reset and the core's flags
  hte_sync #(
    .WIDTH(1)
  ) u_reset_sync (
    .clk     (pclk),
    .data_in (presetn),
    .data_out(preset_n)
  );

  hte_sync #(
    .WIDTH(3)
  ) u_core_sync (
    .clk     (pclk),
    .data_in ({core_irq, core_ready, core_ack}),
    .data_out({irq_sync, ready_sync, ack_sync})
  );

  // register the pins
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      select_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      select_q <= apb_psel;
      enable_q <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    request_write <= apb_pwrite;
    request_addr <= apb_paddr;
    request_wdata <= apb_pwdata;
  end

  // Answer at once with an error while the core is not ready, also for an access that was
  // already waiting, and start the next access only after the core has dropped its
  // acknowledge. The pins stay registered, so the access phase of a finished transfer is still
  // seen for a cycle and is masked until penable falls.
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      request <= 1'b0;
      finished <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      apb_irq <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_irq <= irq_sync;
      if (!enable_q) begin
        finished <= 1'b0;
      end
      if (request) begin
        if (ack_sync) begin
          request <= 1'b0;
          finished <= 1'b1;
          apb_pready <= 1'b1;
          apb_prdata <= request_write ? 32'd0 : core_rdata;
        end else if (!ready_sync) begin
          request <= 1'b0;
          finished <= 1'b1;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end
      end else if (select_q && enable_q && !finished) begin
        if (!ready_sync) begin
          finished <= 1'b1;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end else if (!ack_sync) begin
          request <= 1'b1;
        end
      end
    end
  end

endmodule
