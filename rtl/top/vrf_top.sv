// ============================================================================
// vrf_top.sv : permuting vector register file, eight slices and spine
// ============================================================================
module vrf_top
  import vrf_pkg::*;
(
  // ==========================================================================
  // Lane ports
  // ==========================================================================

  // lane 0
  input  logic         lane0_rd0_valid,
  input  logic [4:0]   lane0_rd0_reg,
  input  logic [4:0]   lane0_rd0_elem,
  output logic         lane0_rd0_ready,
  output logic         lane0_rd0_rvalid,
  output logic [63:0]  lane0_rd0_rdata,
  input  logic         lane0_rd1_valid,
  input  logic [4:0]   lane0_rd1_reg,
  input  logic [4:0]   lane0_rd1_elem,
  output logic         lane0_rd1_ready,
  output logic         lane0_rd1_rvalid,
  output logic [63:0]  lane0_rd1_rdata,
  input  logic         lane0_rd2_valid,
  input  logic [4:0]   lane0_rd2_reg,
  input  logic [4:0]   lane0_rd2_elem,
  output logic         lane0_rd2_ready,
  output logic         lane0_rd2_rvalid,
  output logic [63:0]  lane0_rd2_rdata,
  input  logic         lane0_wb0_valid,
  input  logic [4:0]   lane0_wb0_reg,
  input  logic [4:0]   lane0_wb0_elem,
  input  logic [63:0]  lane0_wb0_data,
  output logic         lane0_wb0_ready,
  input  logic         lane0_wb1_valid,
  input  logic [4:0]   lane0_wb1_reg,
  input  logic [4:0]   lane0_wb1_elem,
  input  logic [63:0]  lane0_wb1_data,
  output logic         lane0_wb1_ready,

  // lane 1
  input  logic         lane1_rd0_valid,
  input  logic [4:0]   lane1_rd0_reg,
  input  logic [4:0]   lane1_rd0_elem,
  output logic         lane1_rd0_ready,
  output logic         lane1_rd0_rvalid,
  output logic [63:0]  lane1_rd0_rdata,
  input  logic         lane1_rd1_valid,
  input  logic [4:0]   lane1_rd1_reg,
  input  logic [4:0]   lane1_rd1_elem,
  output logic         lane1_rd1_ready,
  output logic         lane1_rd1_rvalid,
  output logic [63:0]  lane1_rd1_rdata,
  input  logic         lane1_rd2_valid,
  input  logic [4:0]   lane1_rd2_reg,
  input  logic [4:0]   lane1_rd2_elem,
  output logic         lane1_rd2_ready,
  output logic         lane1_rd2_rvalid,
  output logic [63:0]  lane1_rd2_rdata,
  input  logic         lane1_wb0_valid,
  input  logic [4:0]   lane1_wb0_reg,
  input  logic [4:0]   lane1_wb0_elem,
  input  logic [63:0]  lane1_wb0_data,
  output logic         lane1_wb0_ready,
  input  logic         lane1_wb1_valid,
  input  logic [4:0]   lane1_wb1_reg,
  input  logic [4:0]   lane1_wb1_elem,
  input  logic [63:0]  lane1_wb1_data,
  output logic         lane1_wb1_ready,

  // lane 2
  input  logic         lane2_rd0_valid,
  input  logic [4:0]   lane2_rd0_reg,
  input  logic [4:0]   lane2_rd0_elem,
  output logic         lane2_rd0_ready,
  output logic         lane2_rd0_rvalid,
  output logic [63:0]  lane2_rd0_rdata,
  input  logic         lane2_rd1_valid,
  input  logic [4:0]   lane2_rd1_reg,
  input  logic [4:0]   lane2_rd1_elem,
  output logic         lane2_rd1_ready,
  output logic         lane2_rd1_rvalid,
  output logic [63:0]  lane2_rd1_rdata,
  input  logic         lane2_rd2_valid,
  input  logic [4:0]   lane2_rd2_reg,
  input  logic [4:0]   lane2_rd2_elem,
  output logic         lane2_rd2_ready,
  output logic         lane2_rd2_rvalid,
  output logic [63:0]  lane2_rd2_rdata,
  input  logic         lane2_wb0_valid,
  input  logic [4:0]   lane2_wb0_reg,
  input  logic [4:0]   lane2_wb0_elem,
  input  logic [63:0]  lane2_wb0_data,
  output logic         lane2_wb0_ready,
  input  logic         lane2_wb1_valid,
  input  logic [4:0]   lane2_wb1_reg,
  input  logic [4:0]   lane2_wb1_elem,
  input  logic [63:0]  lane2_wb1_data,
  output logic         lane2_wb1_ready,

  // lane 3
  input  logic         lane3_rd0_valid,
  input  logic [4:0]   lane3_rd0_reg,
  input  logic [4:0]   lane3_rd0_elem,
  output logic         lane3_rd0_ready,
  output logic         lane3_rd0_rvalid,
  output logic [63:0]  lane3_rd0_rdata,
  input  logic         lane3_rd1_valid,
  input  logic [4:0]   lane3_rd1_reg,
  input  logic [4:0]   lane3_rd1_elem,
  output logic         lane3_rd1_ready,
  output logic         lane3_rd1_rvalid,
  output logic [63:0]  lane3_rd1_rdata,
  input  logic         lane3_rd2_valid,
  input  logic [4:0]   lane3_rd2_reg,
  input  logic [4:0]   lane3_rd2_elem,
  output logic         lane3_rd2_ready,
  output logic         lane3_rd2_rvalid,
  output logic [63:0]  lane3_rd2_rdata,
  input  logic         lane3_wb0_valid,
  input  logic [4:0]   lane3_wb0_reg,
  input  logic [4:0]   lane3_wb0_elem,
  input  logic [63:0]  lane3_wb0_data,
  output logic         lane3_wb0_ready,
  input  logic         lane3_wb1_valid,
  input  logic [4:0]   lane3_wb1_reg,
  input  logic [4:0]   lane3_wb1_elem,
  input  logic [63:0]  lane3_wb1_data,
  output logic         lane3_wb1_ready,

  // lane 4
  input  logic         lane4_rd0_valid,
  input  logic [4:0]   lane4_rd0_reg,
  input  logic [4:0]   lane4_rd0_elem,
  output logic         lane4_rd0_ready,
  output logic         lane4_rd0_rvalid,
  output logic [63:0]  lane4_rd0_rdata,
  input  logic         lane4_rd1_valid,
  input  logic [4:0]   lane4_rd1_reg,
  input  logic [4:0]   lane4_rd1_elem,
  output logic         lane4_rd1_ready,
  output logic         lane4_rd1_rvalid,
  output logic [63:0]  lane4_rd1_rdata,
  input  logic         lane4_rd2_valid,
  input  logic [4:0]   lane4_rd2_reg,
  input  logic [4:0]   lane4_rd2_elem,
  output logic         lane4_rd2_ready,
  output logic         lane4_rd2_rvalid,
  output logic [63:0]  lane4_rd2_rdata,
  input  logic         lane4_wb0_valid,
  input  logic [4:0]   lane4_wb0_reg,
  input  logic [4:0]   lane4_wb0_elem,
  input  logic [63:0]  lane4_wb0_data,
  output logic         lane4_wb0_ready,
  input  logic         lane4_wb1_valid,
  input  logic [4:0]   lane4_wb1_reg,
  input  logic [4:0]   lane4_wb1_elem,
  input  logic [63:0]  lane4_wb1_data,
  output logic         lane4_wb1_ready,

  // lane 5
  input  logic         lane5_rd0_valid,
  input  logic [4:0]   lane5_rd0_reg,
  input  logic [4:0]   lane5_rd0_elem,
  output logic         lane5_rd0_ready,
  output logic         lane5_rd0_rvalid,
  output logic [63:0]  lane5_rd0_rdata,
  input  logic         lane5_rd1_valid,
  input  logic [4:0]   lane5_rd1_reg,
  input  logic [4:0]   lane5_rd1_elem,
  output logic         lane5_rd1_ready,
  output logic         lane5_rd1_rvalid,
  output logic [63:0]  lane5_rd1_rdata,
  input  logic         lane5_rd2_valid,
  input  logic [4:0]   lane5_rd2_reg,
  input  logic [4:0]   lane5_rd2_elem,
  output logic         lane5_rd2_ready,
  output logic         lane5_rd2_rvalid,
  output logic [63:0]  lane5_rd2_rdata,
  input  logic         lane5_wb0_valid,
  input  logic [4:0]   lane5_wb0_reg,
  input  logic [4:0]   lane5_wb0_elem,
  input  logic [63:0]  lane5_wb0_data,
  output logic         lane5_wb0_ready,
  input  logic         lane5_wb1_valid,
  input  logic [4:0]   lane5_wb1_reg,
  input  logic [4:0]   lane5_wb1_elem,
  input  logic [63:0]  lane5_wb1_data,
  output logic         lane5_wb1_ready,

  // lane 6
  input  logic         lane6_rd0_valid,
  input  logic [4:0]   lane6_rd0_reg,
  input  logic [4:0]   lane6_rd0_elem,
  output logic         lane6_rd0_ready,
  output logic         lane6_rd0_rvalid,
  output logic [63:0]  lane6_rd0_rdata,
  input  logic         lane6_rd1_valid,
  input  logic [4:0]   lane6_rd1_reg,
  input  logic [4:0]   lane6_rd1_elem,
  output logic         lane6_rd1_ready,
  output logic         lane6_rd1_rvalid,
  output logic [63:0]  lane6_rd1_rdata,
  input  logic         lane6_rd2_valid,
  input  logic [4:0]   lane6_rd2_reg,
  input  logic [4:0]   lane6_rd2_elem,
  output logic         lane6_rd2_ready,
  output logic         lane6_rd2_rvalid,
  output logic [63:0]  lane6_rd2_rdata,
  input  logic         lane6_wb0_valid,
  input  logic [4:0]   lane6_wb0_reg,
  input  logic [4:0]   lane6_wb0_elem,
  input  logic [63:0]  lane6_wb0_data,
  output logic         lane6_wb0_ready,
  input  logic         lane6_wb1_valid,
  input  logic [4:0]   lane6_wb1_reg,
  input  logic [4:0]   lane6_wb1_elem,
  input  logic [63:0]  lane6_wb1_data,
  output logic         lane6_wb1_ready,

  // lane 7
  input  logic         lane7_rd0_valid,
  input  logic [4:0]   lane7_rd0_reg,
  input  logic [4:0]   lane7_rd0_elem,
  output logic         lane7_rd0_ready,
  output logic         lane7_rd0_rvalid,
  output logic [63:0]  lane7_rd0_rdata,
  input  logic         lane7_rd1_valid,
  input  logic [4:0]   lane7_rd1_reg,
  input  logic [4:0]   lane7_rd1_elem,
  output logic         lane7_rd1_ready,
  output logic         lane7_rd1_rvalid,
  output logic [63:0]  lane7_rd1_rdata,
  input  logic         lane7_rd2_valid,
  input  logic [4:0]   lane7_rd2_reg,
  input  logic [4:0]   lane7_rd2_elem,
  output logic         lane7_rd2_ready,
  output logic         lane7_rd2_rvalid,
  output logic [63:0]  lane7_rd2_rdata,
  input  logic         lane7_wb0_valid,
  input  logic [4:0]   lane7_wb0_reg,
  input  logic [4:0]   lane7_wb0_elem,
  input  logic [63:0]  lane7_wb0_data,
  output logic         lane7_wb0_ready,
  input  logic         lane7_wb1_valid,
  input  logic [4:0]   lane7_wb1_reg,
  input  logic [4:0]   lane7_wb1_elem,
  input  logic [63:0]  lane7_wb1_data,
  output logic         lane7_wb1_ready,

  // ==========================================================================
  // Command port
  // ==========================================================================

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_op,
  input  logic [4:0]   cmd_vd,
  input  logic [4:0]   cmd_vs,
  input  logic [4:0]   cmd_vi,
  input  logic [8:0]   cmd_vl,
  input  logic [7:0]   cmd_stride,
  input  logic [7:0]   cmd_offset,
  input  logic [3:0]   cmd_nf,
  input  logic [3:0]   cmd_tag,
  output logic         cmd_done,
  output logic [3:0]   cmd_done_tag,

  // ==========================================================================
  // APB
  // ==========================================================================

  input  logic         pclk,
  input  logic         prst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // ==========================================================================
  // Reset, test and clock
  // ==========================================================================

  input  logic         vrst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // Bits 32 to 39 feed the top's own chains, which are stitched after placement.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]  scan_out,
  input  logic         vclk
);

  localparam int P = NET_PORTS;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic [NUM_SLICES-1:0] slice_rst_n;
  logic                  top_rst_n;
  logic                  ctl_rst_n;
  logic                  apb_rst_n;

  vrf_reset_ctrl u_reset (
    .vclk        (vclk),
    .pclk        (pclk),
    .vrst_n      (vrst_n),
    .prst_n      (prst_n),
    .test_mode   (test_mode),
    .slice_rst_n (slice_rst_n),
    .top_rst_n   (top_rst_n),
    .ctl_rst_n   (ctl_rst_n),
    .apb_rst_n   (apb_rst_n)
  );

  // ==========================================================================
  // Command queue and issue
  // ==========================================================================

  logic                    head_valid;
  logic [1:0]              head_op;
  logic [REG_BITS-1:0]     head_vd;
  logic [REG_BITS-1:0]     head_vs;
  logic [REG_BITS-1:0]     head_vi;
  logic [VL_BITS-1:0]      head_vl;
  logic [STRIDE_BITS-1:0]  head_stride;
  logic [STRIDE_BITS-1:0]  head_offset;
  logic [NF_BITS-1:0]      head_nf;
  logic [CMD_TAG_BITS-1:0] head_tag;
  logic                    head_pop;
  logic [2:0]              queue_count;

  vrf_cmd_queue u_cmd_queue (
    .clk         (vclk),
    .early_rst_n (top_rst_n),
    .rst_n       (ctl_rst_n),
    .scan_en     (scan_en),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_op      (cmd_op),
    .cmd_vd      (cmd_vd),
    .cmd_vs      (cmd_vs),
    .cmd_vi      (cmd_vi),
    .cmd_vl      (cmd_vl),
    .cmd_stride  (cmd_stride),
    .cmd_offset  (cmd_offset),
    .cmd_nf      (cmd_nf),
    .cmd_tag     (cmd_tag),
    .head_valid  (head_valid),
    .head_op     (head_op),
    .head_vd     (head_vd),
    .head_vs     (head_vs),
    .head_vi     (head_vi),
    .head_vl     (head_vl),
    .head_stride (head_stride),
    .head_offset (head_offset),
    .head_nf     (head_nf),
    .head_tag    (head_tag),
    .pop         (head_pop),
    .count       (queue_count)
  );

  logic                    bcast_valid;
  logic [TAG_BITS-1:0]     bcast_tag;
  logic [1:0]              bcast_op;
  logic [REG_BITS-1:0]     bcast_vd;
  logic [REG_BITS-1:0]     bcast_vs;
  logic [REG_BITS-1:0]     bcast_vi;
  logic [VL_BITS-1:0]      bcast_vl;
  logic [STRIDE_BITS-1:0]  bcast_stride;
  logic [STRIDE_BITS-1:0]  bcast_offset;
  logic [NF_BITS-1:0]      bcast_nf;
  logic [NUM_TAGS-1:0]     tag_done;
  logic                    error_valid;
  logic [CMD_TAG_BITS-1:0] error_tag;
  logic [2:0]              inflight_count;

  vrf_cmd_issue u_cmd_issue (
    .clk            (vclk),
    .rst_n          (ctl_rst_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_op        (head_op),
    .head_vd        (head_vd),
    .head_vs        (head_vs),
    .head_vi        (head_vi),
    .head_vl        (head_vl),
    .head_stride    (head_stride),
    .head_offset    (head_offset),
    .head_nf        (head_nf),
    .head_tag       (head_tag),
    .pop            (head_pop),
    .net_cmd_valid  (bcast_valid),
    .net_cmd_tag    (bcast_tag),
    .net_cmd_op     (bcast_op),
    .net_cmd_vd     (bcast_vd),
    .net_cmd_vs     (bcast_vs),
    .net_cmd_vi     (bcast_vi),
    .net_cmd_vl     (bcast_vl),
    .net_cmd_stride (bcast_stride),
    .net_cmd_offset (bcast_offset),
    .net_cmd_nf     (bcast_nf),
    .tag_done       (tag_done),
    .cmd_done       (cmd_done),
    .cmd_done_tag   (cmd_done_tag),
    .error_valid    (error_valid),
    .error_tag      (error_tag),
    .inflight_count (inflight_count)
  );

  // ==========================================================================
  // Broadcast copies
  // ==========================================================================
  // The issue registers stand at the east end, about 700 um from slice 0,
  // and the slice's input budget leaves only half a cycle for that wire. Each
  // slice therefore takes the broadcast from a copy one cycle later, placed
  // beside it. The spine's copy keeps its element counts aligned with what
  // the slices see.
  localparam int CMD_BITS = TAG_BITS + 2 + 3 * REG_BITS + VL_BITS + 2 * STRIDE_BITS + NF_BITS;

  logic [CMD_BITS-1:0]               bcast_fields;
  logic [NUM_SLICES-1:0]             slice_cmd_valid;
  logic [NUM_SLICES*TAG_BITS-1:0]    slice_cmd_tag;
  logic [NUM_SLICES*2-1:0]           slice_cmd_op;
  logic [NUM_SLICES*REG_BITS-1:0]    slice_cmd_vd;
  logic [NUM_SLICES*REG_BITS-1:0]    slice_cmd_vs;
  logic [NUM_SLICES*REG_BITS-1:0]    slice_cmd_vi;
  logic [NUM_SLICES*VL_BITS-1:0]     slice_cmd_vl;
  logic [NUM_SLICES*STRIDE_BITS-1:0] slice_cmd_stride;
  logic [NUM_SLICES*STRIDE_BITS-1:0] slice_cmd_offset;
  logic [NUM_SLICES*NF_BITS-1:0]     slice_cmd_nf;

  assign bcast_fields = {bcast_tag, bcast_op, bcast_vd, bcast_vs, bcast_vi, bcast_vl,
                         bcast_stride, bcast_offset, bcast_nf};

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_bcast
    logic                cmd_clk;
    logic                valid_q;
    logic [CMD_BITS-1:0] cmd_q;

    vrf_clock_gate u_cmd_gate (
      .clk         (vclk),
      .enable      (bcast_valid),
      .test_enable (scan_en),
      .gated_clk   (cmd_clk)
    );

    always_ff @(posedge vclk) begin
      if (!ctl_rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= bcast_valid;
      end
    end

    always_ff @(posedge cmd_clk) begin
      cmd_q <= bcast_fields;
    end

    assign slice_cmd_valid[s] = valid_q;
    assign {slice_cmd_tag[s*TAG_BITS +: TAG_BITS],
            slice_cmd_op[s*2 +: 2],
            slice_cmd_vd[s*REG_BITS +: REG_BITS],
            slice_cmd_vs[s*REG_BITS +: REG_BITS],
            slice_cmd_vi[s*REG_BITS +: REG_BITS],
            slice_cmd_vl[s*VL_BITS +: VL_BITS],
            slice_cmd_stride[s*STRIDE_BITS +: STRIDE_BITS],
            slice_cmd_offset[s*STRIDE_BITS +: STRIDE_BITS],
            slice_cmd_nf[s*NF_BITS +: NF_BITS]} = cmd_q;
  end

  logic                spine_bcast_valid;
  logic [TAG_BITS-1:0] spine_bcast_tag;
  logic [VL_BITS-1:0]  spine_bcast_count;
  logic                spine_bcast_clk;

  vrf_clock_gate u_spine_bcast_gate (
    .clk         (vclk),
    .enable      (bcast_valid),
    .test_enable (scan_en),
    .gated_clk   (spine_bcast_clk)
  );

  always_ff @(posedge vclk) begin
    if (!ctl_rst_n) begin
      spine_bcast_valid <= 1'b0;
    end else begin
      spine_bcast_valid <= bcast_valid;
    end
  end

  always_ff @(posedge spine_bcast_clk) begin
    spine_bcast_tag   <= bcast_tag;
    spine_bcast_count <= bcast_vl;
  end

  // ==========================================================================
  // Spine
  // ==========================================================================

  logic [NUM_SLICES-1:0]         net_cand_ready;
  logic [NUM_SLICES-1:0]         net_pass_valid;
  logic [NUM_SLICES*P-1:0]       net_rd_valid;
  logic [NUM_SLICES*3*P-1:0]     net_rd_bank;
  logic [NUM_SLICES*7*P-1:0]     net_rd_addr;
  logic [NUM_SLICES*2*P-1:0]     net_rd_tag;
  logic [NUM_SLICES*P-1:0]       net_wr_valid;
  logic [NUM_SLICES*P-1:0]       net_wr_zero;
  logic [NUM_SLICES*3*P-1:0]     net_wr_bank;
  logic [NUM_SLICES*7*P-1:0]     net_wr_addr;
  logic [NUM_SLICES-1:0]         net_launch;
  logic [NUM_SLICES-1:0]         net_swap_in;
  logic [NUM_SLICES-1:0]         net_in_valid;
  logic [NUM_SLICES-1:0]         net_swap_out;
  logic [NUM_SLICES*64*P-1:0]    net_in_data;
  logic [NUM_SLICES*P-1:0]       net_cand_valid;
  logic [NUM_SLICES*3*P-1:0]     net_cand_src_slice;
  logic [NUM_SLICES*3*P-1:0]     net_cand_src_bank;
  logic [NUM_SLICES*7*P-1:0]     net_cand_src_addr;
  logic [NUM_SLICES*3*P-1:0]     net_cand_dst_bank;
  logic [NUM_SLICES*7*P-1:0]     net_cand_dst_addr;
  logic [NUM_SLICES*P-1:0]       net_cand_zero;
  logic [NUM_SLICES*2*P-1:0]     net_cand_tag;
  logic [NUM_SLICES*2-1:0]       net_pass_ready;
  logic [NUM_SLICES*64*P-1:0]    net_out_data;

  logic                    pass_launched;
  logic [4:0]              elements_written;
  logic                    spine_busy;

  vrf_spine u_spine (
    .clk                  (vclk),
    .rst_n                (top_rst_n),
    .scan_en              (scan_en),
    .bcast_valid          (spine_bcast_valid),
    .bcast_tag            (spine_bcast_tag),
    .bcast_count          (spine_bcast_count),
    .tag_done             (tag_done),
    .pass_launched        (pass_launched),
    .elements_written     (elements_written),
    .busy                 (spine_busy),
    .net_cand_ready       (net_cand_ready),
    .net_pass_valid       (net_pass_valid),
    .net_rd_valid         (net_rd_valid),
    .net_rd_bank          (net_rd_bank),
    .net_rd_addr          (net_rd_addr),
    .net_rd_tag           (net_rd_tag),
    .net_wr_valid         (net_wr_valid),
    .net_wr_zero          (net_wr_zero),
    .net_wr_bank          (net_wr_bank),
    .net_wr_addr          (net_wr_addr),
    .net_launch           (net_launch),
    .net_swap_in          (net_swap_in),
    .net_in_valid         (net_in_valid),
    .net_swap_out         (net_swap_out),
    .net_in_data          (net_in_data),
    .net_cand_valid       (net_cand_valid),
    .net_cand_src_slice   (net_cand_src_slice),
    .net_cand_src_bank    (net_cand_src_bank),
    .net_cand_src_addr    (net_cand_src_addr),
    .net_cand_dst_bank    (net_cand_dst_bank),
    .net_cand_dst_addr    (net_cand_dst_addr),
    .net_cand_zero        (net_cand_zero),
    .net_cand_tag         (net_cand_tag),
    .net_pass_ready       (net_pass_ready),
    .net_out_data         (net_out_data)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        request;
  logic [1:0]  req_select;
  logic        req_write;
  logic        req_clear;
  logic        ack;
  logic        vclk_ready;
  logic [31:0] read_data;

  vrf_apb_regs u_apb_regs (
    .clk         (pclk),
    .rst_n       (apb_rst_n),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .request     (request),
    .req_select  (req_select),
    .req_write   (req_write),
    .req_clear   (req_clear),
    .ack         (ack),
    .vclk_ready  (vclk_ready),
    .read_data   (read_data)
  );

  vrf_vclk_regs u_vclk_regs (
    .clk              (vclk),
    .rst_n            (ctl_rst_n),
    .scan_en          (scan_en),
    .request          (request),
    .req_select       (req_select),
    .req_write        (req_write),
    .req_clear        (req_clear),
    .ack              (ack),
    .ready            (vclk_ready),
    .read_data        (read_data),
    .spine_busy       (spine_busy),
    .queue_count      (queue_count),
    .inflight_count   (inflight_count),
    .error_valid      (error_valid),
    .error_tag        (error_tag),
    .pass_launched    (pass_launched),
    .elements_written (elements_written)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  vrf_slice u_slice0 (
    .vclk                 (vclk),
    .rst_n                (slice_rst_n[0]),
    .slice_id             (3'd0),
    .scan_en              (scan_en),
    .scan_in              (scan_in[3:0]),
    .scan_out             (scan_out[3:0]),
    .lane_rd0_valid       (lane0_rd0_valid),
    .lane_rd0_reg         (lane0_rd0_reg),
    .lane_rd0_elem        (lane0_rd0_elem),
    .lane_rd0_ready       (lane0_rd0_ready),
    .lane_rd0_rvalid      (lane0_rd0_rvalid),
    .lane_rd0_rdata       (lane0_rd0_rdata),
    .lane_rd1_valid       (lane0_rd1_valid),
    .lane_rd1_reg         (lane0_rd1_reg),
    .lane_rd1_elem        (lane0_rd1_elem),
    .lane_rd1_ready       (lane0_rd1_ready),
    .lane_rd1_rvalid      (lane0_rd1_rvalid),
    .lane_rd1_rdata       (lane0_rd1_rdata),
    .lane_rd2_valid       (lane0_rd2_valid),
    .lane_rd2_reg         (lane0_rd2_reg),
    .lane_rd2_elem        (lane0_rd2_elem),
    .lane_rd2_ready       (lane0_rd2_ready),
    .lane_rd2_rvalid      (lane0_rd2_rvalid),
    .lane_rd2_rdata       (lane0_rd2_rdata),
    .lane_wb0_valid       (lane0_wb0_valid),
    .lane_wb0_reg         (lane0_wb0_reg),
    .lane_wb0_elem        (lane0_wb0_elem),
    .lane_wb0_data        (lane0_wb0_data),
    .lane_wb0_ready       (lane0_wb0_ready),
    .lane_wb1_valid       (lane0_wb1_valid),
    .lane_wb1_reg         (lane0_wb1_reg),
    .lane_wb1_elem        (lane0_wb1_elem),
    .lane_wb1_data        (lane0_wb1_data),
    .lane_wb1_ready       (lane0_wb1_ready),
    .net_cmd_valid        (slice_cmd_valid[0]),
    .net_cmd_tag          (slice_cmd_tag[0*TAG_BITS +: TAG_BITS]),
    .net_cmd_op           (slice_cmd_op[0*2 +: 2]),
    .net_cmd_vd           (slice_cmd_vd[0*REG_BITS +: REG_BITS]),
    .net_cmd_vs           (slice_cmd_vs[0*REG_BITS +: REG_BITS]),
    .net_cmd_vi           (slice_cmd_vi[0*REG_BITS +: REG_BITS]),
    .net_cmd_vl           (slice_cmd_vl[0*VL_BITS +: VL_BITS]),
    .net_cmd_stride       (slice_cmd_stride[0*STRIDE_BITS +: STRIDE_BITS]),
    .net_cmd_offset       (slice_cmd_offset[0*STRIDE_BITS +: STRIDE_BITS]),
    .net_cmd_nf           (slice_cmd_nf[0*NF_BITS +: NF_BITS]),
    .net_cand_ready       (net_cand_ready[0]),
    .net_pass_valid       (net_pass_valid[0]),
    .net_rd_valid         (net_rd_valid[0*P +: P]),
    .net_rd_bank          (net_rd_bank[0*3*P +: 3*P]),
    .net_rd_addr          (net_rd_addr[0*7*P +: 7*P]),
    .net_rd_tag           (net_rd_tag[0*2*P +: 2*P]),
    .net_wr_valid         (net_wr_valid[0*P +: P]),
    .net_wr_zero          (net_wr_zero[0*P +: P]),
    .net_wr_bank          (net_wr_bank[0*3*P +: 3*P]),
    .net_wr_addr          (net_wr_addr[0*7*P +: 7*P]),
    .net_launch           (net_launch[0]),
    .net_swap_in          (net_swap_in[0]),
    .net_in_valid         (net_in_valid[0]),
    .net_swap_out         (net_swap_out[0]),
    .net_in_data          (net_in_data[0*64*P +: 64*P]),
    .net_cand_valid       (net_cand_valid[0*P +: P]),
    .net_cand_src_slice   (net_cand_src_slice[0*3*P +: 3*P]),
    .net_cand_src_bank    (net_cand_src_bank[0*3*P +: 3*P]),
    .net_cand_src_addr    (net_cand_src_addr[0*7*P +: 7*P]),
    .net_cand_dst_bank    (net_cand_dst_bank[0*3*P +: 3*P]),
    .net_cand_dst_addr    (net_cand_dst_addr[0*7*P +: 7*P]),
    .net_cand_zero        (net_cand_zero[0*P +: P]),
    .net_cand_tag         (net_cand_tag[0*2*P +: 2*P]),
    .net_pass_ready       (net_pass_ready[0*2 +: 2]),
    .net_out_data         (net_out_data[0*64*P +: 64*P])
  );

  vrf_slice u_slice1 (
    .vclk                 (vclk),
    .rst_n                (slice_rst_n[1]),
    .slice_id             (3'd1),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7:4]),
    .scan_out             (scan_out[7:4]),
    .lane_rd0_valid       (lane1_rd0_valid),
    .lane_rd0_reg         (lane1_rd0_reg),
    .lane_rd0_elem        (lane1_rd0_elem),
    .lane_rd0_ready       (lane1_rd0_ready),
    .lane_rd0_rvalid      (lane1_rd0_rvalid),
    .lane_rd0_rdata       (lane1_rd0_rdata),
    .lane_rd1_valid       (lane1_rd1_valid),
    .lane_rd1_reg         (lane1_rd1_reg),
    .lane_rd1_elem        (lane1_rd1_elem),
    .lane_rd1_ready       (lane1_rd1_ready),
    .lane_rd1_rvalid      (lane1_rd1_rvalid),
    .lane_rd1_rdata       (lane1_rd1_rdata),
    .lane_rd2_valid       (lane1_rd2_valid),
    .lane_rd2_reg         (lane1_rd2_reg),
    .lane_rd2_elem        (lane1_rd2_elem),
    .lane_rd2_ready       (lane1_rd2_ready),
    .lane_rd2_rvalid      (lane1_rd2_rvalid),
    .lane_rd2_rdata       (lane1_rd2_rdata),
    .lane_wb0_valid       (lane1_wb0_valid),
    .lane_wb0_reg         (lane1_wb0_reg),
    .lane_wb0_elem        (lane1_wb0_elem),
    .lane_wb0_data        (lane1_wb0_data),
    .lane_wb0_ready       (lane1_wb0_ready),
    .lane_wb1_valid       (lane1_wb1_valid),
    .lane_wb1_reg         (lane1_wb1_reg),
    .lane_wb1_elem        (lane1_wb1_elem),
    .lane_wb1_data        (lane1_wb1_data),
    .lane_wb1_ready       (lane1_wb1_ready),
    .net_cmd_valid        (slice_cmd_valid[1]),
    .net_cmd_tag          (slice_cmd_tag[1*TAG_BITS +: TAG_BITS]),
    .net_cmd_op           (slice_cmd_op[1*2 +: 2]),
    .net_cmd_vd           (slice_cmd_vd[1*REG_BITS +: REG_BITS]),
    .net_cmd_vs           (slice_cmd_vs[1*REG_BITS +: REG_BITS]),
    .net_cmd_vi           (slice_cmd_vi[1*REG_BITS +: REG_BITS]),
    .net_cmd_vl           (slice_cmd_vl[1*VL_BITS +: VL_BITS]),
    .net_cmd_stride       (slice_cmd_stride[1*STRIDE_BITS +: STRIDE_BITS]),
    .net_cmd_offset       (slice_cmd_offset[1*STRIDE_BITS +: STRIDE_BITS]),
    .net_cmd_nf           (slice_cmd_nf[1*NF_BITS +: NF_BITS]),
    .net_cand_ready       (net_cand_ready[1]),
    .net_pass_valid       (net_pass_valid[1]),
    .net_rd_valid         (net_rd_valid[1*P +: P]),
    .net_rd_bank          (net_rd_bank[1*3*P +: 3*P]),
    .net_rd_addr          (net_rd_addr[1*7*P +: 7*P]),
    .net_rd_tag           (net_rd_tag[1*2*P +: 2*P]),
    .net_wr_valid         (net_wr_valid[1*P +: P]),
    .net_wr_zero          (net_wr_zero[1*P +: P]),
    .net_wr_bank          (net_wr_bank[1*3*P +: 3*P]),
    .net_wr_addr          (net_wr_addr[1*7*P +: 7*P]),
    .net_launch           (net_launch[1]),
    .net_swap_in          (net_swap_in[1]),
    .net_in_valid         (net_in_valid[1]),
    .net_swap_out         (net_swap_out[1]),
    .net_in_data          (net_in_data[1*64*P +: 64*P]),
    .net_cand_valid       (net_cand_valid[1*P +: P]),
    .net_cand_src_slice   (net_cand_src_slice[1*3*P +: 3*P]),
    .net_cand_src_bank    (net_cand_src_bank[1*3*P +: 3*P]),
    .net_cand_src_addr    (net_cand_src_addr[1*7*P +: 7*P]),
    .net_cand_dst_bank    (net_cand_dst_bank[1*3*P +: 3*P]),
    .net_cand_dst_addr    (net_cand_dst_addr[1*7*P +: 7*P]),
    .net_cand_zero        (net_cand_zero[1*P +: P]),
    .net_cand_tag         (net_cand_tag[1*2*P +: 2*P]),
    .net_pass_ready       (net_pass_ready[1*2 +: 2]),
    .net_out_data         (net_out_data[1*64*P +: 64*P])
  );

  vrf_slice u_slice2 (
    .vclk                 (vclk),
    .rst_n                (slice_rst_n[2]),
    .slice_id             (3'd2),
    .scan_en              (scan_en),
    .scan_in              (scan_in[11:8]),
    .scan_out             (scan_out[11:8]),
    .lane_rd0_valid       (lane2_rd0_valid),
    .lane_rd0_reg         (lane2_rd0_reg),
    .lane_rd0_elem        (lane2_rd0_elem),
    .lane_rd0_ready       (lane2_rd0_ready),
    .lane_rd0_rvalid      (lane2_rd0_rvalid),
    .lane_rd0_rdata       (lane2_rd0_rdata),
    .lane_rd1_valid       (lane2_rd1_valid),
    .lane_rd1_reg         (lane2_rd1_reg),
    .lane_rd1_elem        (lane2_rd1_elem),
    .lane_rd1_ready       (lane2_rd1_ready),
    .lane_rd1_rvalid      (lane2_rd1_rvalid),
    .lane_rd1_rdata       (lane2_rd1_rdata),
    .lane_rd2_valid       (lane2_rd2_valid),
    .lane_rd2_reg         (lane2_rd2_reg),
    .lane_rd2_elem        (lane2_rd2_elem),
    .lane_rd2_ready       (lane2_rd2_ready),
    .lane_rd2_rvalid      (lane2_rd2_rvalid),
    .lane_rd2_rdata       (lane2_rd2_rdata),
    .lane_wb0_valid       (lane2_wb0_valid),
    .lane_wb0_reg         (lane2_wb0_reg),
    .lane_wb0_elem        (lane2_wb0_elem),
    .lane_wb0_data        (lane2_wb0_data),
    .lane_wb0_ready       (lane2_wb0_ready),
    .lane_wb1_valid       (lane2_wb1_valid),
    .lane_wb1_reg         (lane2_wb1_reg),
    .lane_wb1_elem        (lane2_wb1_elem),
    .lane_wb1_data        (lane2_wb1_data),
    .lane_wb1_ready       (lane2_wb1_ready),
    .net_cmd_valid        (slice_cmd_valid[2]),
    .net_cmd_tag          (slice_cmd_tag[2*TAG_BITS +: TAG_BITS]),
    .net_cmd_op           (slice_cmd_op[2*2 +: 2]),
    .net_cmd_vd           (slice_cmd_vd[2*REG_BITS +: REG_BITS]),
    .net_cmd_vs           (slice_cmd_vs[2*REG_BITS +: REG_BITS]),
    .net_cmd_vi           (slice_cmd_vi[2*REG_BITS +: REG_BITS]),
    .net_cmd_vl           (slice_cmd_vl[2*VL_BITS +: VL_BITS]),
    .net_cmd_stride       (slice_cmd_stride[2*STRIDE_BITS +: STRIDE_BITS]),
    .net_cmd_offset       (slice_cmd_offset[2*STRIDE_BITS +: STRIDE_BITS]),
    .net_cmd_nf           (slice_cmd_nf[2*NF_BITS +: NF_BITS]),
    .net_cand_ready       (net_cand_ready[2]),
    .net_pass_valid       (net_pass_valid[2]),
    .net_rd_valid         (net_rd_valid[2*P +: P]),
    .net_rd_bank          (net_rd_bank[2*3*P +: 3*P]),
    .net_rd_addr          (net_rd_addr[2*7*P +: 7*P]),
    .net_rd_tag           (net_rd_tag[2*2*P +: 2*P]),
    .net_wr_valid         (net_wr_valid[2*P +: P]),
    .net_wr_zero          (net_wr_zero[2*P +: P]),
    .net_wr_bank          (net_wr_bank[2*3*P +: 3*P]),
    .net_wr_addr          (net_wr_addr[2*7*P +: 7*P]),
    .net_launch           (net_launch[2]),
    .net_swap_in          (net_swap_in[2]),
    .net_in_valid         (net_in_valid[2]),
    .net_swap_out         (net_swap_out[2]),
    .net_in_data          (net_in_data[2*64*P +: 64*P]),
    .net_cand_valid       (net_cand_valid[2*P +: P]),
    .net_cand_src_slice   (net_cand_src_slice[2*3*P +: 3*P]),
    .net_cand_src_bank    (net_cand_src_bank[2*3*P +: 3*P]),
    .net_cand_src_addr    (net_cand_src_addr[2*7*P +: 7*P]),
    .net_cand_dst_bank    (net_cand_dst_bank[2*3*P +: 3*P]),
    .net_cand_dst_addr    (net_cand_dst_addr[2*7*P +: 7*P]),
    .net_cand_zero        (net_cand_zero[2*P +: P]),
    .net_cand_tag         (net_cand_tag[2*2*P +: 2*P]),
    .net_pass_ready       (net_pass_ready[2*2 +: 2]),
    .net_out_data         (net_out_data[2*64*P +: 64*P])
  );

  vrf_slice u_slice3 (
    .vclk                 (vclk),
    .rst_n                (slice_rst_n[3]),
    .slice_id             (3'd3),
    .scan_en              (scan_en),
    .scan_in              (scan_in[15:12]),
    .scan_out             (scan_out[15:12]),
    .lane_rd0_valid       (lane3_rd0_valid),
    .lane_rd0_reg         (lane3_rd0_reg),
    .lane_rd0_elem        (lane3_rd0_elem),
    .lane_rd0_ready       (lane3_rd0_ready),
    .lane_rd0_rvalid      (lane3_rd0_rvalid),
    .lane_rd0_rdata       (lane3_rd0_rdata),
    .lane_rd1_valid       (lane3_rd1_valid),
    .lane_rd1_reg         (lane3_rd1_reg),
    .lane_rd1_elem        (lane3_rd1_elem),
    .lane_rd1_ready       (lane3_rd1_ready),
    .lane_rd1_rvalid      (lane3_rd1_rvalid),
    .lane_rd1_rdata       (lane3_rd1_rdata),
    .lane_rd2_valid       (lane3_rd2_valid),
    .lane_rd2_reg         (lane3_rd2_reg),
    .lane_rd2_elem        (lane3_rd2_elem),
    .lane_rd2_ready       (lane3_rd2_ready),
    .lane_rd2_rvalid      (lane3_rd2_rvalid),
    .lane_rd2_rdata       (lane3_rd2_rdata),
    .lane_wb0_valid       (lane3_wb0_valid),
    .lane_wb0_reg         (lane3_wb0_reg),
    .lane_wb0_elem        (lane3_wb0_elem),
    .lane_wb0_data        (lane3_wb0_data),
    .lane_wb0_ready       (lane3_wb0_ready),
    .lane_wb1_valid       (lane3_wb1_valid),
    .lane_wb1_reg         (lane3_wb1_reg),
    .lane_wb1_elem        (lane3_wb1_elem),
    .lane_wb1_data        (lane3_wb1_data),
    .lane_wb1_ready       (lane3_wb1_ready),
    .net_cmd_valid        (slice_cmd_valid[3]),
    .net_cmd_tag          (slice_cmd_tag[3*TAG_BITS +: TAG_BITS]),
    .net_cmd_op           (slice_cmd_op[3*2 +: 2]),
    .net_cmd_vd           (slice_cmd_vd[3*REG_BITS +: REG_BITS]),
    .net_cmd_vs           (slice_cmd_vs[3*REG_BITS +: REG_BITS]),
    .net_cmd_vi           (slice_cmd_vi[3*REG_BITS +: REG_BITS]),
    .net_cmd_vl           (slice_cmd_vl[3*VL_BITS +: VL_BITS]),
    .net_cmd_stride       (slice_cmd_stride[3*STRIDE_BITS +: STRIDE_BITS]),
    .net_cmd_offset       (slice_cmd_offset[3*STRIDE_BITS +: STRIDE_BITS]),
    .net_cmd_nf           (slice_cmd_nf[3*NF_BITS +: NF_BITS]),
    .net_cand_ready       (net_cand_ready[3]),
    .net_pass_valid       (net_pass_valid[3]),
    .net_rd_valid         (net_rd_valid[3*P +: P]),
    .net_rd_bank          (net_rd_bank[3*3*P +: 3*P]),
    .net_rd_addr          (net_rd_addr[3*7*P +: 7*P]),
    .net_rd_tag           (net_rd_tag[3*2*P +: 2*P]),
    .net_wr_valid         (net_wr_valid[3*P +: P]),
    .net_wr_zero          (net_wr_zero[3*P +: P]),
    .net_wr_bank          (net_wr_bank[3*3*P +: 3*P]),
    .net_wr_addr          (net_wr_addr[3*7*P +: 7*P]),
    .net_launch           (net_launch[3]),
    .net_swap_in          (net_swap_in[3]),
    .net_in_valid         (net_in_valid[3]),
    .net_swap_out         (net_swap_out[3]),
    .net_in_data          (net_in_data[3*64*P +: 64*P]),
    .net_cand_valid       (net_cand_valid[3*P +: P]),
    .net_cand_src_slice   (net_cand_src_slice[3*3*P +: 3*P]),
    .net_cand_src_bank    (net_cand_src_bank[3*3*P +: 3*P]),
    .net_cand_src_addr    (net_cand_src_addr[3*7*P +: 7*P]),
    .net_cand_dst_bank    (net_cand_dst_bank[3*3*P +: 3*P]),
    .net_cand_dst_addr    (net_cand_dst_addr[3*7*P +: 7*P]),
    .net_cand_zero        (net_cand_zero[3*P +: P]),
    .net_cand_tag         (net_cand_tag[3*2*P +: 2*P]),
    .net_pass_ready       (net_pass_ready[3*2 +: 2]),
    .net_out_data         (net_out_data[3*64*P +: 64*P])
  );

  vrf_slice u_slice4 (
    .vclk                 (vclk),
    .rst_n                (slice_rst_n[4]),
    .slice_id             (3'd4),
    .scan_en              (scan_en),
    .scan_in              (scan_in[19:16]),
    .scan_out             (scan_out[19:16]),
    .lane_rd0_valid       (lane4_rd0_valid),
    .lane_rd0_reg         (lane4_rd0_reg),
    .lane_rd0_elem        (lane4_rd0_elem),
    .lane_rd0_ready       (lane4_rd0_ready),
    .lane_rd0_rvalid      (lane4_rd0_rvalid),
    .lane_rd0_rdata       (lane4_rd0_rdata),
    .lane_rd1_valid       (lane4_rd1_valid),
    .lane_rd1_reg         (lane4_rd1_reg),
    .lane_rd1_elem        (lane4_rd1_elem),
    .lane_rd1_ready       (lane4_rd1_ready),
    .lane_rd1_rvalid      (lane4_rd1_rvalid),
    .lane_rd1_rdata       (lane4_rd1_rdata),
    .lane_rd2_valid       (lane4_rd2_valid),
    .lane_rd2_reg         (lane4_rd2_reg),
    .lane_rd2_elem        (lane4_rd2_elem),
    .lane_rd2_ready       (lane4_rd2_ready),
    .lane_rd2_rvalid      (lane4_rd2_rvalid),
    .lane_rd2_rdata       (lane4_rd2_rdata),
    .lane_wb0_valid       (lane4_wb0_valid),
    .lane_wb0_reg         (lane4_wb0_reg),
    .lane_wb0_elem        (lane4_wb0_elem),
    .lane_wb0_data        (lane4_wb0_data),
    .lane_wb0_ready       (lane4_wb0_ready),
    .lane_wb1_valid       (lane4_wb1_valid),
    .lane_wb1_reg         (lane4_wb1_reg),
    .lane_wb1_elem        (lane4_wb1_elem),
    .lane_wb1_data        (lane4_wb1_data),
    .lane_wb1_ready       (lane4_wb1_ready),
    .net_cmd_valid        (slice_cmd_valid[4]),
    .net_cmd_tag          (slice_cmd_tag[4*TAG_BITS +: TAG_BITS]),
    .net_cmd_op           (slice_cmd_op[4*2 +: 2]),
    .net_cmd_vd           (slice_cmd_vd[4*REG_BITS +: REG_BITS]),
    .net_cmd_vs           (slice_cmd_vs[4*REG_BITS +: REG_BITS]),
    .net_cmd_vi           (slice_cmd_vi[4*REG_BITS +: REG_BITS]),
    .net_cmd_vl           (slice_cmd_vl[4*VL_BITS +: VL_BITS]),
    .net_cmd_stride       (slice_cmd_stride[4*STRIDE_BITS +: STRIDE_BITS]),
    .net_cmd_offset       (slice_cmd_offset[4*STRIDE_BITS +: STRIDE_BITS]),
    .net_cmd_nf           (slice_cmd_nf[4*NF_BITS +: NF_BITS]),
    .net_cand_ready       (net_cand_ready[4]),
    .net_pass_valid       (net_pass_valid[4]),
    .net_rd_valid         (net_rd_valid[4*P +: P]),
    .net_rd_bank          (net_rd_bank[4*3*P +: 3*P]),
    .net_rd_addr          (net_rd_addr[4*7*P +: 7*P]),
    .net_rd_tag           (net_rd_tag[4*2*P +: 2*P]),
    .net_wr_valid         (net_wr_valid[4*P +: P]),
    .net_wr_zero          (net_wr_zero[4*P +: P]),
    .net_wr_bank          (net_wr_bank[4*3*P +: 3*P]),
    .net_wr_addr          (net_wr_addr[4*7*P +: 7*P]),
    .net_launch           (net_launch[4]),
    .net_swap_in          (net_swap_in[4]),
    .net_in_valid         (net_in_valid[4]),
    .net_swap_out         (net_swap_out[4]),
    .net_in_data          (net_in_data[4*64*P +: 64*P]),
    .net_cand_valid       (net_cand_valid[4*P +: P]),
    .net_cand_src_slice   (net_cand_src_slice[4*3*P +: 3*P]),
    .net_cand_src_bank    (net_cand_src_bank[4*3*P +: 3*P]),
    .net_cand_src_addr    (net_cand_src_addr[4*7*P +: 7*P]),
    .net_cand_dst_bank    (net_cand_dst_bank[4*3*P +: 3*P]),
    .net_cand_dst_addr    (net_cand_dst_addr[4*7*P +: 7*P]),
    .net_cand_zero        (net_cand_zero[4*P +: P]),
    .net_cand_tag         (net_cand_tag[4*2*P +: 2*P]),
    .net_pass_ready       (net_pass_ready[4*2 +: 2]),
    .net_out_data         (net_out_data[4*64*P +: 64*P])
  );

  vrf_slice u_slice5 (
    .vclk                 (vclk),
    .rst_n                (slice_rst_n[5]),
    .slice_id             (3'd5),
    .scan_en              (scan_en),
    .scan_in              (scan_in[23:20]),
    .scan_out             (scan_out[23:20]),
    .lane_rd0_valid       (lane5_rd0_valid),
    .lane_rd0_reg         (lane5_rd0_reg),
    .lane_rd0_elem        (lane5_rd0_elem),
    .lane_rd0_ready       (lane5_rd0_ready),
    .lane_rd0_rvalid      (lane5_rd0_rvalid),
    .lane_rd0_rdata       (lane5_rd0_rdata),
    .lane_rd1_valid       (lane5_rd1_valid),
    .lane_rd1_reg         (lane5_rd1_reg),
    .lane_rd1_elem        (lane5_rd1_elem),
    .lane_rd1_ready       (lane5_rd1_ready),
    .lane_rd1_rvalid      (lane5_rd1_rvalid),
    .lane_rd1_rdata       (lane5_rd1_rdata),
    .lane_rd2_valid       (lane5_rd2_valid),
    .lane_rd2_reg         (lane5_rd2_reg),
    .lane_rd2_elem        (lane5_rd2_elem),
    .lane_rd2_ready       (lane5_rd2_ready),
    .lane_rd2_rvalid      (lane5_rd2_rvalid),
    .lane_rd2_rdata       (lane5_rd2_rdata),
    .lane_wb0_valid       (lane5_wb0_valid),
    .lane_wb0_reg         (lane5_wb0_reg),
    .lane_wb0_elem        (lane5_wb0_elem),
    .lane_wb0_data        (lane5_wb0_data),
    .lane_wb0_ready       (lane5_wb0_ready),
    .lane_wb1_valid       (lane5_wb1_valid),
    .lane_wb1_reg         (lane5_wb1_reg),
    .lane_wb1_elem        (lane5_wb1_elem),
    .lane_wb1_data        (lane5_wb1_data),
    .lane_wb1_ready       (lane5_wb1_ready),
    .net_cmd_valid        (slice_cmd_valid[5]),
    .net_cmd_tag          (slice_cmd_tag[5*TAG_BITS +: TAG_BITS]),
    .net_cmd_op           (slice_cmd_op[5*2 +: 2]),
    .net_cmd_vd           (slice_cmd_vd[5*REG_BITS +: REG_BITS]),
    .net_cmd_vs           (slice_cmd_vs[5*REG_BITS +: REG_BITS]),
    .net_cmd_vi           (slice_cmd_vi[5*REG_BITS +: REG_BITS]),
    .net_cmd_vl           (slice_cmd_vl[5*VL_BITS +: VL_BITS]),
    .net_cmd_stride       (slice_cmd_stride[5*STRIDE_BITS +: STRIDE_BITS]),
    .net_cmd_offset       (slice_cmd_offset[5*STRIDE_BITS +: STRIDE_BITS]),
    .net_cmd_nf           (slice_cmd_nf[5*NF_BITS +: NF_BITS]),
    .net_cand_ready       (net_cand_ready[5]),
    .net_pass_valid       (net_pass_valid[5]),
    .net_rd_valid         (net_rd_valid[5*P +: P]),
    .net_rd_bank          (net_rd_bank[5*3*P +: 3*P]),
    .net_rd_addr          (net_rd_addr[5*7*P +: 7*P]),
    .net_rd_tag           (net_rd_tag[5*2*P +: 2*P]),
    .net_wr_valid         (net_wr_valid[5*P +: P]),
    .net_wr_zero          (net_wr_zero[5*P +: P]),
    .net_wr_bank          (net_wr_bank[5*3*P +: 3*P]),
    .net_wr_addr          (net_wr_addr[5*7*P +: 7*P]),
    .net_launch           (net_launch[5]),
    .net_swap_in          (net_swap_in[5]),
    .net_in_valid         (net_in_valid[5]),
    .net_swap_out         (net_swap_out[5]),
    .net_in_data          (net_in_data[5*64*P +: 64*P]),
    .net_cand_valid       (net_cand_valid[5*P +: P]),
    .net_cand_src_slice   (net_cand_src_slice[5*3*P +: 3*P]),
    .net_cand_src_bank    (net_cand_src_bank[5*3*P +: 3*P]),
    .net_cand_src_addr    (net_cand_src_addr[5*7*P +: 7*P]),
    .net_cand_dst_bank    (net_cand_dst_bank[5*3*P +: 3*P]),
    .net_cand_dst_addr    (net_cand_dst_addr[5*7*P +: 7*P]),
    .net_cand_zero        (net_cand_zero[5*P +: P]),
    .net_cand_tag         (net_cand_tag[5*2*P +: 2*P]),
    .net_pass_ready       (net_pass_ready[5*2 +: 2]),
    .net_out_data         (net_out_data[5*64*P +: 64*P])
  );

  vrf_slice u_slice6 (
    .vclk                 (vclk),
    .rst_n                (slice_rst_n[6]),
    .slice_id             (3'd6),
    .scan_en              (scan_en),
    .scan_in              (scan_in[27:24]),
    .scan_out             (scan_out[27:24]),
    .lane_rd0_valid       (lane6_rd0_valid),
    .lane_rd0_reg         (lane6_rd0_reg),
    .lane_rd0_elem        (lane6_rd0_elem),
    .lane_rd0_ready       (lane6_rd0_ready),
    .lane_rd0_rvalid      (lane6_rd0_rvalid),
    .lane_rd0_rdata       (lane6_rd0_rdata),
    .lane_rd1_valid       (lane6_rd1_valid),
    .lane_rd1_reg         (lane6_rd1_reg),
    .lane_rd1_elem        (lane6_rd1_elem),
    .lane_rd1_ready       (lane6_rd1_ready),
    .lane_rd1_rvalid      (lane6_rd1_rvalid),
    .lane_rd1_rdata       (lane6_rd1_rdata),
    .lane_rd2_valid       (lane6_rd2_valid),
    .lane_rd2_reg         (lane6_rd2_reg),
    .lane_rd2_elem        (lane6_rd2_elem),
    .lane_rd2_ready       (lane6_rd2_ready),
    .lane_rd2_rvalid      (lane6_rd2_rvalid),
    .lane_rd2_rdata       (lane6_rd2_rdata),
    .lane_wb0_valid       (lane6_wb0_valid),
    .lane_wb0_reg         (lane6_wb0_reg),
    .lane_wb0_elem        (lane6_wb0_elem),
    .lane_wb0_data        (lane6_wb0_data),
    .lane_wb0_ready       (lane6_wb0_ready),
    .lane_wb1_valid       (lane6_wb1_valid),
    .lane_wb1_reg         (lane6_wb1_reg),
    .lane_wb1_elem        (lane6_wb1_elem),
    .lane_wb1_data        (lane6_wb1_data),
    .lane_wb1_ready       (lane6_wb1_ready),
    .net_cmd_valid        (slice_cmd_valid[6]),
    .net_cmd_tag          (slice_cmd_tag[6*TAG_BITS +: TAG_BITS]),
    .net_cmd_op           (slice_cmd_op[6*2 +: 2]),
    .net_cmd_vd           (slice_cmd_vd[6*REG_BITS +: REG_BITS]),
    .net_cmd_vs           (slice_cmd_vs[6*REG_BITS +: REG_BITS]),
    .net_cmd_vi           (slice_cmd_vi[6*REG_BITS +: REG_BITS]),
    .net_cmd_vl           (slice_cmd_vl[6*VL_BITS +: VL_BITS]),
    .net_cmd_stride       (slice_cmd_stride[6*STRIDE_BITS +: STRIDE_BITS]),
    .net_cmd_offset       (slice_cmd_offset[6*STRIDE_BITS +: STRIDE_BITS]),
    .net_cmd_nf           (slice_cmd_nf[6*NF_BITS +: NF_BITS]),
    .net_cand_ready       (net_cand_ready[6]),
    .net_pass_valid       (net_pass_valid[6]),
    .net_rd_valid         (net_rd_valid[6*P +: P]),
    .net_rd_bank          (net_rd_bank[6*3*P +: 3*P]),
    .net_rd_addr          (net_rd_addr[6*7*P +: 7*P]),
    .net_rd_tag           (net_rd_tag[6*2*P +: 2*P]),
    .net_wr_valid         (net_wr_valid[6*P +: P]),
    .net_wr_zero          (net_wr_zero[6*P +: P]),
    .net_wr_bank          (net_wr_bank[6*3*P +: 3*P]),
    .net_wr_addr          (net_wr_addr[6*7*P +: 7*P]),
    .net_launch           (net_launch[6]),
    .net_swap_in          (net_swap_in[6]),
    .net_in_valid         (net_in_valid[6]),
    .net_swap_out         (net_swap_out[6]),
    .net_in_data          (net_in_data[6*64*P +: 64*P]),
    .net_cand_valid       (net_cand_valid[6*P +: P]),
    .net_cand_src_slice   (net_cand_src_slice[6*3*P +: 3*P]),
    .net_cand_src_bank    (net_cand_src_bank[6*3*P +: 3*P]),
    .net_cand_src_addr    (net_cand_src_addr[6*7*P +: 7*P]),
    .net_cand_dst_bank    (net_cand_dst_bank[6*3*P +: 3*P]),
    .net_cand_dst_addr    (net_cand_dst_addr[6*7*P +: 7*P]),
    .net_cand_zero        (net_cand_zero[6*P +: P]),
    .net_cand_tag         (net_cand_tag[6*2*P +: 2*P]),
    .net_pass_ready       (net_pass_ready[6*2 +: 2]),
    .net_out_data         (net_out_data[6*64*P +: 64*P])
  );

  vrf_slice u_slice7 (
    .vclk                 (vclk),
    .rst_n                (slice_rst_n[7]),
    .slice_id             (3'd7),
    .scan_en              (scan_en),
    .scan_in              (scan_in[31:28]),
    .scan_out             (scan_out[31:28]),
    .lane_rd0_valid       (lane7_rd0_valid),
    .lane_rd0_reg         (lane7_rd0_reg),
    .lane_rd0_elem        (lane7_rd0_elem),
    .lane_rd0_ready       (lane7_rd0_ready),
    .lane_rd0_rvalid      (lane7_rd0_rvalid),
    .lane_rd0_rdata       (lane7_rd0_rdata),
    .lane_rd1_valid       (lane7_rd1_valid),
    .lane_rd1_reg         (lane7_rd1_reg),
    .lane_rd1_elem        (lane7_rd1_elem),
    .lane_rd1_ready       (lane7_rd1_ready),
    .lane_rd1_rvalid      (lane7_rd1_rvalid),
    .lane_rd1_rdata       (lane7_rd1_rdata),
    .lane_rd2_valid       (lane7_rd2_valid),
    .lane_rd2_reg         (lane7_rd2_reg),
    .lane_rd2_elem        (lane7_rd2_elem),
    .lane_rd2_ready       (lane7_rd2_ready),
    .lane_rd2_rvalid      (lane7_rd2_rvalid),
    .lane_rd2_rdata       (lane7_rd2_rdata),
    .lane_wb0_valid       (lane7_wb0_valid),
    .lane_wb0_reg         (lane7_wb0_reg),
    .lane_wb0_elem        (lane7_wb0_elem),
    .lane_wb0_data        (lane7_wb0_data),
    .lane_wb0_ready       (lane7_wb0_ready),
    .lane_wb1_valid       (lane7_wb1_valid),
    .lane_wb1_reg         (lane7_wb1_reg),
    .lane_wb1_elem        (lane7_wb1_elem),
    .lane_wb1_data        (lane7_wb1_data),
    .lane_wb1_ready       (lane7_wb1_ready),
    .net_cmd_valid        (slice_cmd_valid[7]),
    .net_cmd_tag          (slice_cmd_tag[7*TAG_BITS +: TAG_BITS]),
    .net_cmd_op           (slice_cmd_op[7*2 +: 2]),
    .net_cmd_vd           (slice_cmd_vd[7*REG_BITS +: REG_BITS]),
    .net_cmd_vs           (slice_cmd_vs[7*REG_BITS +: REG_BITS]),
    .net_cmd_vi           (slice_cmd_vi[7*REG_BITS +: REG_BITS]),
    .net_cmd_vl           (slice_cmd_vl[7*VL_BITS +: VL_BITS]),
    .net_cmd_stride       (slice_cmd_stride[7*STRIDE_BITS +: STRIDE_BITS]),
    .net_cmd_offset       (slice_cmd_offset[7*STRIDE_BITS +: STRIDE_BITS]),
    .net_cmd_nf           (slice_cmd_nf[7*NF_BITS +: NF_BITS]),
    .net_cand_ready       (net_cand_ready[7]),
    .net_pass_valid       (net_pass_valid[7]),
    .net_rd_valid         (net_rd_valid[7*P +: P]),
    .net_rd_bank          (net_rd_bank[7*3*P +: 3*P]),
    .net_rd_addr          (net_rd_addr[7*7*P +: 7*P]),
    .net_rd_tag           (net_rd_tag[7*2*P +: 2*P]),
    .net_wr_valid         (net_wr_valid[7*P +: P]),
    .net_wr_zero          (net_wr_zero[7*P +: P]),
    .net_wr_bank          (net_wr_bank[7*3*P +: 3*P]),
    .net_wr_addr          (net_wr_addr[7*7*P +: 7*P]),
    .net_launch           (net_launch[7]),
    .net_swap_in          (net_swap_in[7]),
    .net_in_valid         (net_in_valid[7]),
    .net_swap_out         (net_swap_out[7]),
    .net_in_data          (net_in_data[7*64*P +: 64*P]),
    .net_cand_valid       (net_cand_valid[7*P +: P]),
    .net_cand_src_slice   (net_cand_src_slice[7*3*P +: 3*P]),
    .net_cand_src_bank    (net_cand_src_bank[7*3*P +: 3*P]),
    .net_cand_src_addr    (net_cand_src_addr[7*7*P +: 7*P]),
    .net_cand_dst_bank    (net_cand_dst_bank[7*3*P +: 3*P]),
    .net_cand_dst_addr    (net_cand_dst_addr[7*7*P +: 7*P]),
    .net_cand_zero        (net_cand_zero[7*P +: P]),
    .net_cand_tag         (net_cand_tag[7*2*P +: 2*P]),
    .net_pass_ready       (net_pass_ready[7*2 +: 2]),
    .net_out_data         (net_out_data[7*64*P +: 64*P])
  );

  // top chains, tied until stitched
  assign scan_out[39:32] = '0;

endmodule
