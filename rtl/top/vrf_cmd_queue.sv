// ============================================================================
// vrf_cmd_queue.sv : four-entry command queue behind cmd_valid/cmd_ready
// ============================================================================
module vrf_cmd_queue
  import vrf_pkg::*;
(
  input  logic                    clk,
  input  logic                    early_rst_n,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // command port
  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  input  logic [1:0]              cmd_op,
  input  logic [REG_BITS-1:0]     cmd_vd,
  input  logic [REG_BITS-1:0]     cmd_vs,
  input  logic [REG_BITS-1:0]     cmd_vi,
  input  logic [VL_BITS-1:0]      cmd_vl,
  input  logic [STRIDE_BITS-1:0]  cmd_stride,
  input  logic [STRIDE_BITS-1:0]  cmd_offset,
  input  logic [NF_BITS-1:0]      cmd_nf,
  input  logic [CMD_TAG_BITS-1:0] cmd_tag,

  // queue head
  output logic                    head_valid,
  output logic [1:0]              head_op,
  output logic [REG_BITS-1:0]     head_vd,
  output logic [REG_BITS-1:0]     head_vs,
  output logic [REG_BITS-1:0]     head_vi,
  output logic [VL_BITS-1:0]      head_vl,
  output logic [STRIDE_BITS-1:0]  head_stride,
  output logic [STRIDE_BITS-1:0]  head_offset,
  output logic [NF_BITS-1:0]      head_nf,
  output logic [CMD_TAG_BITS-1:0] head_tag,
  input  logic                    pop,

  output logic [2:0]              count
);

  localparam int DEPTH       = 4;
  localparam int ENTRY_BITS  = 2 + 3*REG_BITS + VL_BITS + 2*STRIDE_BITS + NF_BITS + CMD_TAG_BITS;

  logic [ENTRY_BITS-1:0] entry_in;
  logic [ENTRY_BITS-1:0] entry_q [DEPTH];
  logic [ENTRY_BITS-1:0] entry_d [DEPTH];
  logic [DEPTH-1:0]      entry_load;
  logic [DEPTH-1:0]      entry_clk;
  logic [2:0]            count_q;
  logic [2:0]            count_d;
  logic                  ready_q;
  logic                  push;

  assign entry_in = {cmd_op, cmd_vd, cmd_vs, cmd_vi, cmd_vl, cmd_stride, cmd_offset, cmd_nf, cmd_tag};

  assign push = cmd_valid & ready_q;

  // occupancy
  always_comb begin
    count_d = count_q;
    if (push && !pop) begin
      count_d = count_q + 3'd1;
    end
    if (pop && !push) begin
      count_d = count_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 3'd0;
    end else begin
      count_q <= count_d;
    end
  end

  // Ready is cleared from the earlier reset stage, so it is low in every
  // cycle in which the queue is held in reset and rises with the queue.
  always_ff @(posedge clk) begin
    if (!early_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !rst_n || (count_d != 3'(DEPTH));
    end
  end

  // shift entries, entry 0 is the head
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_d[i]    = entry_q[i];
      entry_load[i] = 1'b0;
      if (pop) begin
        entry_load[i] = 1'b1;
        if (i < DEPTH - 1) begin
          entry_d[i] = entry_q[(i + 1) % DEPTH];
        end
        if (push && (32'(count_q) == i + 1)) begin
          entry_d[i] = entry_in;
        end
      end else if (push && (32'(count_q) == i)) begin
        entry_load[i] = 1'b1;
        entry_d[i]    = entry_in;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    vrf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [ENTRY_BITS-1:0] value_q;

    always_ff @(posedge entry_clk[i]) begin
      value_q <= entry_d[i];
    end

    assign entry_q[i] = value_q;
  end

  // head fields
  assign head_valid = (count_q != 3'd0);

  assign {head_op, head_vd, head_vs, head_vi, head_vl, head_stride, head_offset, head_nf, head_tag} = entry_q[0];

  assign cmd_ready = ready_q;
  assign count     = count_q;

endmodule
