// ============================================================================
// vrf_addr_gen.sv : permute address generator of one lane slice
// ============================================================================
module vrf_addr_gen
  import vrf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n_q,
  input  logic                              scan_en,
  input  logic [SLICE_BITS-1:0]             slice_id,

  input  logic                              cmd_valid,
  input  logic [TAG_BITS-1:0]               cmd_tag,
  input  logic [1:0]                        cmd_op,
  input  logic [REG_BITS-1:0]               cmd_vd,
  input  logic [REG_BITS-1:0]               cmd_vs,
  input  logic [REG_BITS-1:0]               cmd_vi,
  input  logic [VL_BITS-1:0]                cmd_vl,
  input  logic [STRIDE_BITS-1:0]            cmd_stride,
  input  logic [STRIDE_BITS-1:0]            cmd_offset,
  input  logic [NF_BITS-1:0]                cmd_nf,

  input  logic [NUM_TAGS-1:0]               fence_clear,

  output logic [1:0]                        idx_req_valid,
  output logic [2*BANK_BITS-1:0]            idx_req_bank,
  output logic [2*ADDR_BITS-1:0]            idx_req_addr,
  input  logic [1:0]                        idx_req_grant,
  input  logic [7:0]                        lane_bank_busy,
  input  logic [1:0]                        idx_rsp_valid,
  input  logic [2*ELEM_BITS-1:0]            idx_rsp_data,

  output logic [NET_PORTS-1:0]              cand_valid,
  output logic [NET_PORTS*SLICE_BITS-1:0]   cand_src_slice,
  output logic [NET_PORTS*BANK_BITS-1:0]    cand_src_bank,
  output logic [NET_PORTS*ADDR_BITS-1:0]    cand_src_addr,
  output logic [NET_PORTS*BANK_BITS-1:0]    cand_dst_bank,
  output logic [NET_PORTS*ADDR_BITS-1:0]    cand_dst_addr,
  output logic [NET_PORTS-1:0]              cand_zero,
  output logic [NET_PORTS*TAG_BITS-1:0]     cand_tag,
  input  logic                              cand_ready,

  output logic                              idx_wait_long
);

  localparam int P            = NET_PORTS;
  localparam int COMMAND_BITS = TAG_BITS + 2 + 3*REG_BITS + VL_BITS + 2*STRIDE_BITS + NF_BITS;

  // --------------------------------------------------------------------------
  // Broadcast queue
  // --------------------------------------------------------------------------
  // A slice keeps only commands with local elements, so every command held
  // here is unfinished and owns one of the four tags. With the next context
  // still in set-up and no current one, three more can arrive.
  localparam int QUEUE_DEPTH = 3;

  logic [COMMAND_BITS-1:0] command [QUEUE_DEPTH];
  logic                    accept;
  logic [1:0]              write_ptr_q;
  logic [1:0]              read_ptr_q;
  logic [1:0]              queued_q;
  logic                    setup_start;
  logic                    setup_idle;

  assign accept = cmd_valid & (cmd_vl > {6'd0, slice_id});

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic                    entry_clk;
    logic [COMMAND_BITS-1:0] command_q;

    vrf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (accept & (write_ptr_q == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      command_q <= {cmd_tag, cmd_op, cmd_vd, cmd_vs, cmd_vi, cmd_vl, cmd_stride, cmd_offset, cmd_nf};
    end

    assign command[entry] = command_q;
  end

  assign setup_start = setup_idle & (queued_q != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      write_ptr_q <= 2'd0;
      read_ptr_q  <= 2'd0;
      queued_q    <= 2'd0;
    end else begin
      if (accept) begin
        write_ptr_q <= (write_ptr_q == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : write_ptr_q + 2'd1;
      end
      if (setup_start) begin
        read_ptr_q <= (read_ptr_q == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : read_ptr_q + 2'd1;
      end
      queued_q <= queued_q + {1'b0, accept} - {1'b0, setup_start};
    end
  end

  logic [TAG_BITS-1:0]    head_tag;
  logic [1:0]             head_op;
  logic [REG_BITS-1:0]    head_vd;
  logic [REG_BITS-1:0]    head_vs;
  logic [REG_BITS-1:0]    head_vi;
  logic [VL_BITS-1:0]     head_vl;
  logic [STRIDE_BITS-1:0] head_stride;
  logic [STRIDE_BITS-1:0] head_offset;
  logic [NF_BITS-1:0]     head_nf;

  assign {head_tag, head_op, head_vd, head_vs, head_vi, head_vl, head_stride, head_offset, head_nf} = command[read_ptr_q];

  // --------------------------------------------------------------------------
  // Next context
  // --------------------------------------------------------------------------
  logic                        setup_ready;
  logic                        take;
  logic [TAG_BITS-1:0]         next_tag;
  logic [1:0]                  next_op;
  logic [REG_BITS-1:0]         next_vd;
  logic [REG_BITS-1:0]         next_vs;
  logic [REG_BITS-1:0]         next_vi;
  logic [VL_BITS-1:0]          next_vl;
  logic [LOCAL_BITS:0]         next_count;
  logic [2*LOCAL_BITS-1:0]     next_lane_j;
  logic [2*ELEM_IDX_BITS-1:0]  next_lane_rem;
  logic [2*SRC_IDX_BITS-1:0]   next_lane_src;
  logic [2*ELEM_IDX_BITS-1:0]  next_wrap_rem;
  logic [2*SRC_IDX_BITS-1:0]   next_wrap_src;
  logic [LOCAL_BITS-1:0]       next_step_rem;
  logic [SRC_IDX_BITS:0]       next_step_cross;
  logic [SRC_IDX_BITS-1:0]     next_step_plain;
  logic [SRC_IDX_BITS-1:0]     next_step_wrap;

  vrf_addr_gen_setup u_setup (
    .clk             (clk),
    .rst_n_q         (rst_n_q),
    .scan_en         (scan_en),
    .slice_id        (slice_id),
    .start           (setup_start),
    .start_tag       (head_tag),
    .start_op        (head_op),
    .start_vd        (head_vd),
    .start_vs        (head_vs),
    .start_vi        (head_vi),
    .start_vl        (head_vl),
    .start_stride    (head_stride),
    .start_offset    (head_offset),
    .start_nf        (head_nf),
    .idle            (setup_idle),
    .ready           (setup_ready),
    .take            (take),
    .next_tag        (next_tag),
    .next_op         (next_op),
    .next_vd         (next_vd),
    .next_vs         (next_vs),
    .next_vi         (next_vi),
    .next_vl         (next_vl),
    .next_count      (next_count),
    .next_lane_j     (next_lane_j),
    .next_lane_rem   (next_lane_rem),
    .next_lane_src   (next_lane_src),
    .next_wrap_rem   (next_wrap_rem),
    .next_wrap_src   (next_wrap_src),
    .next_step_rem   (next_step_rem),
    .next_step_cross (next_step_cross),
    .next_step_plain (next_step_plain),
    .next_step_wrap  (next_step_wrap)
  );

  // --------------------------------------------------------------------------
  // Current context
  // --------------------------------------------------------------------------
  logic                     context_clk;
  logic [TAG_BITS-1:0]      cur_tag;
  logic [1:0]               cur_op;
  logic [REG_BITS-1:0]      cur_vd;
  logic [REG_BITS-1:0]      cur_vs;
  logic [REG_BITS-1:0]      cur_vi;
  logic [VL_BITS-1:0]       cur_vl;
  logic [LOCAL_BITS:0]      cur_count;
  logic [ELEM_IDX_BITS-1:0] cur_wrap_rem [2];
  logic [SRC_IDX_BITS-1:0]  cur_wrap_src [2];
  logic [LOCAL_BITS-1:0]    cur_step_rem;
  logic [SRC_IDX_BITS:0]    cur_step_cross;
  logic [SRC_IDX_BITS-1:0]  cur_step_plain;
  logic [SRC_IDX_BITS-1:0]  cur_step_wrap;

  vrf_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    cur_tag         <= next_tag;
    cur_op          <= next_op;
    cur_vd          <= next_vd;
    cur_vs          <= next_vs;
    cur_vi          <= next_vi;
    cur_vl          <= next_vl;
    cur_count       <= next_count;
    cur_wrap_rem[0] <= next_wrap_rem[0 +: ELEM_IDX_BITS];
    cur_wrap_rem[1] <= next_wrap_rem[ELEM_IDX_BITS +: ELEM_IDX_BITS];
    cur_wrap_src[0] <= next_wrap_src[0 +: SRC_IDX_BITS];
    cur_wrap_src[1] <= next_wrap_src[SRC_IDX_BITS +: SRC_IDX_BITS];
    cur_step_rem    <= next_step_rem;
    cur_step_cross  <= next_step_cross;
    cur_step_plain  <= next_step_plain;
    cur_step_wrap   <= next_step_wrap;
  end

  logic                cur_active_q;
  logic [LOCAL_BITS:0] left_q;
  logic                cur_indexed;
  logic                fence_ok;
  logic                emit;
  logic [P-1:0]        offer_valid;
  logic [P-1:0]        taken;
  logic [LOCAL_BITS:0] taken_count;
  logic                finish;

  assign cur_indexed = (cur_op == OP_INDEXED);
  assign fence_ok    = fence_clear[cur_tag];
  assign emit        = cur_active_q & fence_ok & cand_ready;
  assign taken       = emit ? offer_valid : '0;

  always_comb begin
    taken_count = '0;
    for (int m = 0; m < P; m++) begin
      taken_count = taken_count + {5'd0, taken[m]};
    end
  end

  assign finish = cur_active_q & (left_q == taken_count);
  assign take   = setup_ready & (~cur_active_q | finish);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      cur_active_q <= 1'b0;
      left_q       <= '0;
    end else if (take) begin
      cur_active_q <= 1'b1;
      left_q       <= next_count;
    end else begin
      if (finish) begin
        cur_active_q <= 1'b0;
      end
      left_q <= left_q - taken_count;
    end
  end

  // --------------------------------------------------------------------------
  // Walk lanes
  // --------------------------------------------------------------------------
  // Lane m holds walk positions m, m+2, ... and steps 16 elements at a time.
  // At the end of the local elements a lane restarts at j = 0 or 1.
  logic                     lane_step;
  logic                     lane_clk;
  logic [LOCAL_BITS-1:0]    lane_j_q    [2];
  logic [ELEM_IDX_BITS-1:0] lane_rem_q  [2];
  // The source index is held to 9 bits although revision A reads only the low
  // 8, so that the segment mask of revision B needs no new register.
  (* keep *)
  logic [SRC_IDX_BITS-1:0]  lane_src_q  [2];
  logic [LOCAL_BITS-1:0]    lane_j_d    [2];
  logic [ELEM_IDX_BITS-1:0] lane_rem_d  [2];
  logic [SRC_IDX_BITS-1:0]  lane_src_d  [2];
  logic                     walk_zero   [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [LOCAL_BITS:0]      j_ahead;
    logic                     wraps;
    logic                     restart;
    logic [ELEM_IDX_BITS-1:0] rem_sum;
    logic [SRC_IDX_BITS:0]    rem_cross;
    logic                     crosses;
    logic [SRC_IDX_BITS-1:0]  src_plain;
    logic [SRC_IDX_BITS-1:0]  src_wrap;

    assign j_ahead   = {1'b0, lane_j_q[lane]} + 6'd2;
    assign wraps     = (j_ahead >= cur_count);
    assign restart   = j_ahead[0] ^ cur_count[0];
    assign rem_sum   = lane_rem_q[lane] + {3'd0, cur_step_rem};
    assign rem_cross = {2'b00, lane_rem_q[lane]} + cur_step_cross;
    assign crosses   = ~rem_cross[SRC_IDX_BITS];
    assign src_plain = lane_src_q[lane] + cur_step_plain;
    assign src_wrap  = lane_src_q[lane] + cur_step_wrap;

    always_comb begin
      if (take) begin
        lane_j_d[lane]   = next_lane_j[lane*LOCAL_BITS +: LOCAL_BITS];
        lane_rem_d[lane] = next_lane_rem[lane*ELEM_IDX_BITS +: ELEM_IDX_BITS];
        lane_src_d[lane] = next_lane_src[lane*SRC_IDX_BITS +: SRC_IDX_BITS];
      end else if (wraps) begin
        lane_j_d[lane]   = {4'd0, restart};
        lane_rem_d[lane] = cur_wrap_rem[restart];
        lane_src_d[lane] = cur_wrap_src[restart];
      end else if (crosses) begin
        lane_j_d[lane]   = j_ahead[LOCAL_BITS-1:0];
        lane_rem_d[lane] = rem_cross[ELEM_IDX_BITS-1:0];
        lane_src_d[lane] = src_wrap;
      end else begin
        lane_j_d[lane]   = j_ahead[LOCAL_BITS-1:0];
        lane_rem_d[lane] = rem_sum;
        lane_src_d[lane] = src_plain;
      end
    end

    // segment sources past vl read the tail element
    assign walk_zero[lane] = 1'b0;
  end

  vrf_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (take | lane_step),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_j_q[lane]   <= lane_j_d[lane];
      lane_rem_q[lane] <= lane_rem_d[lane];
      lane_src_q[lane] <= lane_src_d[lane];
    end
  end

  // --------------------------------------------------------------------------
  // Index reads
  // --------------------------------------------------------------------------
  // Item 1 goes unused at network width 8.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]                 index_valid;
  logic [1:0]                 index_zero;
  logic [2*ELEM_IDX_BITS-1:0] index_value;
  logic [2*LOCAL_BITS-1:0]    index_j;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]                 index_accept;

  vrf_addr_gen_index u_index (
    .clk           (clk),
    .rst_n_q       (rst_n_q),
    .scan_en       (scan_en),
    .start         (take & (next_op == OP_INDEXED)),
    .active        (cur_active_q & cur_indexed),
    .fence_ok      (fence_ok),
    .vi            (cur_vi),
    .vl            (cur_vl),
    .count         (cur_count),
    .idx_req_valid (idx_req_valid),
    .idx_req_bank  (idx_req_bank),
    .idx_req_addr  (idx_req_addr),
    .idx_req_grant (idx_req_grant),
    .lane_bank_busy (lane_bank_busy),
    .idx_rsp_valid (idx_rsp_valid),
    .idx_rsp_data  (idx_rsp_data),
    .idx_wait_long (idx_wait_long),
    .offer_valid   (index_valid),
    .offer_zero    (index_zero),
    .offer_index   (index_value),
    .offer_j       (index_j),
    .accept        (index_accept)
  );

  // --------------------------------------------------------------------------
  // Candidate selection
  // --------------------------------------------------------------------------
  logic [ELEM_IDX_BITS-1:0] item_src  [P];
  logic [LOCAL_BITS-1:0]    item_j    [P];
  logic                     item_zero [P];

  if (P == 1) begin : g_serial
    // One candidate a cycle: lane 0, then lane 1, then both lanes step.
    logic half_q;

    assign offer_valid[0] = cur_indexed ? index_valid[0] : (left_q != 6'd0);
    assign lane_step      = taken[0] & ~cur_indexed & (half_q | (left_q < 6'd2));
    assign index_accept   = {1'b0, taken[0] & cur_indexed};

    always_comb begin
      if (cur_indexed) begin
        item_src[0]  = index_value[0 +: ELEM_IDX_BITS];
        item_j[0]    = index_j[0 +: LOCAL_BITS];
        item_zero[0] = index_zero[0];
      end else begin
        item_src[0]  = lane_src_q[half_q][ELEM_IDX_BITS-1:0];
        item_j[0]    = lane_j_q[half_q];
        item_zero[0] = walk_zero[half_q];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        half_q <= 1'b0;
      end else if (take) begin
        half_q <= 1'b0;
      end else if (taken[0] && !cur_indexed) begin
        half_q <= ~half_q & (left_q >= 6'd2);
      end
    end
  end else begin : g_pair
    assign offer_valid[0] = cur_indexed ? index_valid[0] : (left_q != 6'd0);
    assign offer_valid[1] = cur_indexed ? index_valid[1] : (left_q >= 6'd2);
    assign lane_step      = taken[0] & ~cur_indexed;
    assign index_accept   = cur_indexed ? taken : 2'b00;

    for (genvar m = 0; m < 2; m++) begin : g_item
      always_comb begin
        if (cur_indexed) begin
          item_src[m]  = index_value[m*ELEM_IDX_BITS +: ELEM_IDX_BITS];
          item_j[m]    = index_j[m*LOCAL_BITS +: LOCAL_BITS];
          item_zero[m] = index_zero[m];
        end else begin
          item_src[m]  = lane_src_q[m][ELEM_IDX_BITS-1:0];
          item_j[m]    = lane_j_q[m];
          item_zero[m] = walk_zero[m];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Candidate registers
  // --------------------------------------------------------------------------
  logic candidate_clk;

  vrf_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (|taken),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      cand_valid <= '0;
    end else begin
      cand_valid <= taken;
    end
  end

  for (genvar m = 0; m < P; m++) begin : g_candidate
    always_ff @(posedge candidate_clk) begin
      cand_src_slice[m*SLICE_BITS +: SLICE_BITS] <= item_src[m][2:0];
      cand_src_bank[m*BANK_BITS +: BANK_BITS]    <= item_src[m][5:3] + cur_vs[2:0];
      cand_src_addr[m*ADDR_BITS +: ADDR_BITS]    <= {cur_vs, item_src[m][7:6]};
      cand_dst_bank[m*BANK_BITS +: BANK_BITS]    <= item_j[m][2:0] + cur_vd[2:0];
      cand_dst_addr[m*ADDR_BITS +: ADDR_BITS]    <= {cur_vd, item_j[m][4:3]};
      cand_zero[m]                               <= item_zero[m];
      cand_tag[m*TAG_BITS +: TAG_BITS]           <= cur_tag;
    end
  end

endmodule
