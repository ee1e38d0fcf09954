// ============================================================================
// vrf_apb_regs.sv : APB slave and request side of the vclk registers
// ============================================================================
module vrf_apb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  // Only bit 0 is writable (the error flag's clear).
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // vclk registers
  output logic        request,
  output logic [1:0]  req_select,
  output logic        req_write,
  output logic        req_clear,
  input  logic        ack,
  input  logic        vclk_ready,
  input  logic [31:0] read_data
);

  localparam logic [31:0] ID_VALUE = 32'h5652_0001;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic pending_q;
  logic dropped_q;
  logic pready_q;
  logic start;
  logic hit_id;
  logic hit_vclk;
  logic [1:0] select;

  // A transfer is taken at the edge that ends its setup phase, so a
  // zero-wait access completes in its first access cycle. An access phase
  // whose setup fell in the last cycles of the reset is taken as well,
  // otherwise it would wait forever.
  assign start = apb_psel && !pending_q && !pready_q;

  always_comb begin
    hit_id   = 1'b0;
    hit_vclk = 1'b1;
    select   = 2'd0;
    case (apb_paddr)
      12'h000: begin
        hit_id   = 1'b1;
        hit_vclk = 1'b0;
      end
      12'h004: select = 2'd0;
      12'h008: select = 2'd1;
      12'h00C: select = 2'd2;
      12'h010: select = 2'd3;
      default: hit_vclk = 1'b0;
    endcase
  end

  // ==========================================================================
  // Handshake with the vclk side
  // ==========================================================================

  logic ack_sync;
  logic vclk_ready_sync;

  vrf_sync u_ack_sync (
    .clk      (clk),
    .data_in  (ack),
    .data_out (ack_sync)
  );

  vrf_sync u_ready_sync (
    .clk      (clk),
    .data_in  (vclk_ready),
    .data_out (vclk_ready_sync)
  );

  logic        request_q;
  logic [1:0]  select_q;
  logic        write_q;
  logic        clear_q;
  logic        pslverr_q;
  logic        rdata_load;
  logic        rdata_clk;
  logic [31:0] rdata_d;
  logic [31:0] rdata_q;
  logic        finish_ok;
  logic        finish_error;

  // A waiting access ends with an error as soon as the vclk side is seen
  // in reset, even if its acknowledge arrives in the same cycle.
  assign finish_error = pending_q && !vclk_ready_sync;
  assign finish_ok    = pending_q && vclk_ready_sync && request_q && ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      dropped_q <= 1'b0;
      request_q <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      // The response stands for one cycle only, so that an access which the
      // master gave up never hands its word to the next one.
      if (pready_q) begin
        pready_q  <= 1'b0;
        pslverr_q <= 1'b0;
      end

      // A waiting access whose master left it completes without a response.
      if (pending_q && !(apb_psel && apb_penable)) begin
        dropped_q <= 1'b1;
      end

      if (start) begin
        if (hit_vclk && vclk_ready_sync) begin
          pending_q <= 1'b1;
        end else begin
          pready_q  <= 1'b1;
          pslverr_q <= !hit_id;
        end
      end

      // Raise the request only after the previous acknowledge has fallen,
      // which completes the four phases of the last transfer.
      if (pending_q && vclk_ready_sync && !request_q && !ack_sync) begin
        request_q <= 1'b1;
      end

      if (finish_error || finish_ok) begin
        pending_q <= 1'b0;
        dropped_q <= 1'b0;
        request_q <= 1'b0;
        pready_q  <= !dropped_q && apb_psel && apb_penable;
        pslverr_q <= finish_error && !dropped_q && apb_psel && apb_penable;
      end
    end
  end

  // fields held from setup to the end of the transfer
  always_ff @(posedge clk) begin
    if (start) begin
      select_q <= select;
      write_q  <= apb_pwrite;
      clear_q  <= apb_pwdata[0];
    end
  end

  // read data
  always_comb begin
    rdata_load = 1'b0;
    rdata_d    = '0;
    if (!rst_n) begin
      rdata_load = 1'b1;
    end else if (start) begin
      rdata_load = 1'b1;
      if (hit_id && !apb_pwrite) begin
        rdata_d = ID_VALUE;
      end
    end else if (finish_ok && !write_q) begin
      rdata_load = 1'b1;
      rdata_d    = read_data;
    end
  end

  vrf_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= rdata_d;
  end

  assign apb_prdata  = rdata_q;
  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;
  assign request     = request_q;
  assign req_select  = select_q;
  assign req_write   = write_q;
  assign req_clear   = clear_q;

endmodule
