// ============================================================================
// vrf_vclk_regs.sv : vclk status registers and acknowledge side
// ============================================================================
module vrf_vclk_regs
  import vrf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // request from the pclk side, fields held while request is high
  input  logic                    request,
  input  logic [1:0]              req_select,
  input  logic                    req_write,
  input  logic                    req_clear,
  output logic                    ack,
  output logic                    ready,
  output logic [31:0]             read_data,

  // events and state
  input  logic                    spine_busy,
  input  logic [2:0]              queue_count,
  input  logic [2:0]              inflight_count,
  input  logic                    error_valid,
  input  logic [CMD_TAG_BITS-1:0] error_tag,
  input  logic                    pass_launched,
  input  logic [4:0]              elements_written
);

  localparam logic [1:0] SEL_STATUS   = 2'd0;
  localparam logic [1:0] SEL_ERROR    = 2'd1;
  localparam logic [1:0] SEL_PASSES   = 2'd2;
  localparam logic [1:0] SEL_ELEMENTS = 2'd3;

  // ==========================================================================
  // Status and counters
  // ==========================================================================

  logic                    pass_q;
  logic [4:0]              elements_q;
  logic [31:0]             passes_count_q;
  logic [31:0]             elements_count_q;
  logic [6:0]              status_q;
  logic                    error_flag_q;
  logic [CMD_TAG_BITS-1:0] error_tag_q;
  logic                    error_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_q           <= 1'b0;
      elements_q       <= '0;
      passes_count_q   <= '0;
      elements_count_q <= '0;
      status_q         <= '0;
    end else begin
      pass_q           <= pass_launched;
      elements_q       <= elements_written;
      passes_count_q   <= passes_count_q + 32'(pass_q);
      elements_count_q <= elements_count_q + 32'(elements_q);
      status_q[0]      <= spine_busy || (queue_count != 3'd0) || (inflight_count != 3'd0);
      status_q[3:1]    <= queue_count;
      status_q[6:4]    <= inflight_count;
    end
  end

  // A new error wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flag_q <= 1'b0;
      error_tag_q  <= '0;
    end else if (error_valid) begin
      error_flag_q <= 1'b1;
      error_tag_q  <= error_tag;
    end else if (error_clear) begin
      error_flag_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Request and acknowledge
  // ==========================================================================

  logic request_sync;
  logic armed_q;
  logic ack_q;
  logic access;
  logic data_clk;
  logic [31:0] data_d;
  logic [31:0] data_q;

  vrf_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // After a reset the side is armed only once it has seen the request low,
  // so a request left high across the reset is never performed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      ack_q   <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed_q <= 1'b1;
      end
      if (access) begin
        ack_q <= 1'b1;
      end else if (!request_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  assign access = request_sync && armed_q && !ack_q;

  assign error_clear = access && req_write && req_clear && (req_select == SEL_ERROR);

  // read data, held until the next access
  always_comb begin
    case (req_select)
      SEL_STATUS:   data_d = {25'd0, status_q};
      SEL_ERROR:    data_d = {24'd0, error_tag_q, 3'd0, error_flag_q};
      SEL_PASSES:   data_d = passes_count_q;
      SEL_ELEMENTS: data_d = elements_count_q;
      default:      data_d = '0;
    endcase
  end

  vrf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= data_d;
  end

  assign ack       = ack_q;
  assign ready     = armed_q;
  assign read_data = data_q;

endmodule
