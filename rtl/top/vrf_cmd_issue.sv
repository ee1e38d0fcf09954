// ============================================================================
// vrf_cmd_issue.sv : command tags, hazards, broadcast and in-order done
// ============================================================================
module vrf_cmd_issue
  import vrf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // queue head
  input  logic                    head_valid,
  input  logic [1:0]              head_op,
  input  logic [REG_BITS-1:0]     head_vd,
  input  logic [REG_BITS-1:0]     head_vs,
  input  logic [REG_BITS-1:0]     head_vi,
  input  logic [VL_BITS-1:0]      head_vl,
  input  logic [STRIDE_BITS-1:0]  head_stride,
  input  logic [STRIDE_BITS-1:0]  head_offset,
  input  logic [NF_BITS-1:0]      head_nf,
  input  logic [CMD_TAG_BITS-1:0] head_tag,
  output logic                    pop,

  // broadcast to the slices and the spine
  output logic                    net_cmd_valid,
  output logic [TAG_BITS-1:0]     net_cmd_tag,
  output logic [1:0]              net_cmd_op,
  output logic [REG_BITS-1:0]     net_cmd_vd,
  output logic [REG_BITS-1:0]     net_cmd_vs,
  output logic [REG_BITS-1:0]     net_cmd_vi,
  output logic [VL_BITS-1:0]      net_cmd_vl,
  output logic [STRIDE_BITS-1:0]  net_cmd_stride,
  output logic [STRIDE_BITS-1:0]  net_cmd_offset,
  output logic [NF_BITS-1:0]      net_cmd_nf,

  // completion
  input  logic [NUM_TAGS-1:0]     tag_done,
  output logic                    cmd_done,
  output logic [CMD_TAG_BITS-1:0] cmd_done_tag,

  // status
  output logic                    error_valid,
  output logic [CMD_TAG_BITS-1:0] error_tag,
  output logic [2:0]              inflight_count
);

  // ==========================================================================
  // Command table, one entry per internal tag
  // ==========================================================================

  // Tags are allocated and retired in a ring, so the retire pointer always
  // names the oldest command that has not reported done.
  logic [TAG_BITS-1:0]     alloc_ptr_q;
  logic [TAG_BITS-1:0]     retire_ptr_q;
  logic [2:0]              count_q;
  logic [NUM_TAGS-1:0]     used_q;
  logic [NUM_TAGS-1:0]     active_q;
  logic [NUM_TAGS-1:0]     finished_q;
  logic [NUM_TAGS-1:0]     indexed_q;
  logic [REG_BITS-1:0]     vd_q     [NUM_TAGS];
  logic [REG_BITS-1:0]     vs_q     [NUM_TAGS];
  logic [REG_BITS-1:0]     vi_q     [NUM_TAGS];
  logic [CMD_TAG_BITS-1:0] cmd_tag_q [NUM_TAGS];
  logic [NUM_TAGS-1:0]     table_clk;
  logic [NUM_TAGS-1:0]     table_load;

  // ==========================================================================
  // Head checks
  // ==========================================================================

  logic head_indexed;
  logic head_error;
  logic head_empty;
  logic immediate;
  logic [NUM_TAGS-1:0] conflict;
  logic hazard;
  logic tag_free;
  logic launch;
  logic retire;

  assign head_indexed = (head_op == OP_INDEXED);

  assign head_error = (head_vd == head_vs)
                   || (head_indexed && (head_vd == head_vi))
                   || (head_op == OP_RESERVED)
                   || ((head_op == OP_SEGMENT) && ((head_nf == '0) || (head_nf > NF_BITS'(8))))
                   || (head_vl > VL_BITS'(NUM_ELEMS));

  assign head_empty = (head_vl == '0);

  assign immediate = head_error || head_empty;

  // read after write, write after read, write after write
  always_comb begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      logic raw;
      logic war;
      logic waw;
      raw = (head_vs == vd_q[t]) || (head_indexed && (head_vi == vd_q[t]));
      war = (head_vd == vs_q[t]) || (indexed_q[t] && (head_vd == vi_q[t]));
      waw = (head_vd == vd_q[t]);
      conflict[t] = active_q[t] && (raw || war || waw);
    end
  end

  assign hazard = |conflict;

  assign tag_free = !used_q[alloc_ptr_q];

  assign pop = head_valid && tag_free && (immediate || !hazard);

  assign launch = pop && !immediate;

  assign retire = used_q[retire_ptr_q] && finished_q[retire_ptr_q];

  // ==========================================================================
  // Table update
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr_q  <= '0;
      retire_ptr_q <= '0;
      count_q      <= 3'd0;
      used_q       <= '0;
      active_q     <= '0;
      finished_q   <= '0;
    end else begin
      for (int t = 0; t < NUM_TAGS; t++) begin
        if (active_q[t] && tag_done[t]) begin
          active_q[t]   <= 1'b0;
          finished_q[t] <= 1'b1;
        end
      end

      if (retire) begin
        used_q[retire_ptr_q]     <= 1'b0;
        finished_q[retire_ptr_q] <= 1'b0;
        retire_ptr_q             <= retire_ptr_q + 1'b1;
      end

      if (pop) begin
        used_q[alloc_ptr_q]     <= 1'b1;
        active_q[alloc_ptr_q]   <= launch;
        finished_q[alloc_ptr_q] <= immediate;
        alloc_ptr_q             <= alloc_ptr_q + 1'b1;
      end

      if (pop && !retire) begin
        count_q <= count_q + 3'd1;
      end
      if (retire && !pop) begin
        count_q <= count_q - 3'd1;
      end
    end
  end

  // registers compared by the hazard check
  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_table
    assign table_load[t] = pop && (alloc_ptr_q == TAG_BITS'(t));

    vrf_clock_gate u_table_gate (
      .clk         (clk),
      .enable      (table_load[t]),
      .test_enable (scan_en),
      .gated_clk   (table_clk[t])
    );

    logic [REG_BITS-1:0]     vd_value_q;
    logic [REG_BITS-1:0]     vs_value_q;
    logic [REG_BITS-1:0]     vi_value_q;
    logic                    indexed_value_q;
    logic [CMD_TAG_BITS-1:0] cmd_tag_value_q;

    always_ff @(posedge table_clk[t]) begin
      vd_value_q      <= head_vd;
      vs_value_q      <= head_vs;
      vi_value_q      <= head_vi;
      indexed_value_q <= head_indexed;
      cmd_tag_value_q <= head_tag;
    end

    assign vd_q[t]      = vd_value_q;
    assign vs_q[t]      = vs_value_q;
    assign vi_q[t]      = vi_value_q;
    assign indexed_q[t] = indexed_value_q;
    assign cmd_tag_q[t] = cmd_tag_value_q;
  end

  // ==========================================================================
  // Broadcast registers
  // ==========================================================================

  logic                   valid_q;
  logic                   bcast_clk;
  logic [TAG_BITS-1:0]    tag_q;
  logic [1:0]             op_q;
  logic [REG_BITS-1:0]    vd_out_q;
  logic [REG_BITS-1:0]    vs_out_q;
  logic [REG_BITS-1:0]    vi_out_q;
  logic [VL_BITS-1:0]     vl_q;
  logic [STRIDE_BITS-1:0] stride_q;
  logic [STRIDE_BITS-1:0] offset_q;
  logic [NF_BITS-1:0]     nf_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= launch;
    end
  end

  vrf_clock_gate u_bcast_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    tag_q    <= alloc_ptr_q;
    op_q     <= head_op;
    vd_out_q <= head_vd;
    vs_out_q <= head_vs;
    vi_out_q <= head_vi;
    vl_q     <= head_vl;
    stride_q <= head_stride;
    offset_q <= head_offset;
    nf_q     <= head_nf;
  end

  assign net_cmd_valid  = valid_q;
  assign net_cmd_tag    = tag_q;
  assign net_cmd_op     = op_q;
  assign net_cmd_vd     = vd_out_q;
  assign net_cmd_vs     = vs_out_q;
  assign net_cmd_vi     = vi_out_q;
  assign net_cmd_vl     = vl_q;
  assign net_cmd_stride = stride_q;
  assign net_cmd_offset = offset_q;
  assign net_cmd_nf     = nf_q;

  // ==========================================================================
  // Done and error reports
  // ==========================================================================

  logic                    done_q;
  logic [CMD_TAG_BITS-1:0] done_tag_q;
  logic                    error_q;
  logic [CMD_TAG_BITS-1:0] error_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q      <= 1'b0;
      done_tag_q  <= '0;
      error_q     <= 1'b0;
      error_tag_q <= '0;
    end else begin
      done_q  <= retire;
      error_q <= pop && head_error;
      if (retire) begin
        done_tag_q <= cmd_tag_q[retire_ptr_q];
      end
      if (pop && head_error) begin
        error_tag_q <= head_tag;
      end
    end
  end

  assign cmd_done       = done_q;
  assign cmd_done_tag   = done_tag_q;
  assign error_valid    = error_q;
  assign error_tag      = error_tag_q;
  assign inflight_count = count_q;

endmodule
