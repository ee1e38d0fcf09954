// ============================================================================
// vrf_slice_fence_tb.sv : permute fence timing behind waiting lane reads
// ============================================================================
module vrf_slice_fence_tb;

  localparam int P = vrf_pkg::NET_PORTS;

  // Edges from the grant of the last marked lane read to its candidate: the
  // mark clears at the end of the grant cycle, the fence register one edge
  // later, and the candidate register two edges after that.
  localparam int FENCE_TO_CANDIDATE = 4;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================
  real  period_ns = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  logic [2:0]          rd_valid;
  logic [2:0][4:0]     rd_reg;
  logic [2:0][4:0]     rd_elem;
  logic [2:0]          rd_ready;
  logic [2:0]          rd_rvalid;
  logic [2:0][63:0]    rd_rdata;
  logic [1:0]          wb_ready;
  logic                cmd_valid;
  logic [P-1:0]        cand_valid;
  logic [P-1:0][2:0]   cand_src_slice;
  logic [P-1:0][2:0]   cand_src_bank;
  logic [P-1:0][6:0]   cand_src_addr;
  logic [P-1:0][2:0]   cand_dst_bank;
  logic [P-1:0][6:0]   cand_dst_addr;
  logic [P-1:0]        cand_zero;
  logic [P-1:0][1:0]   cand_tag;
  logic [1:0]          pass_ready;
  logic [P-1:0][63:0]  out_data;
  logic [3:0]          scan_out;

  vrf_slice dut (
    .vclk               (clk),
    .rst_n              (rst_n),
    .slice_id           (3'd0),
    .scan_en            (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out),
    .lane_rd0_valid     (rd_valid[0]),
    .lane_rd0_reg       (rd_reg[0]),
    .lane_rd0_elem      (rd_elem[0]),
    .lane_rd0_ready     (rd_ready[0]),
    .lane_rd0_rvalid    (rd_rvalid[0]),
    .lane_rd0_rdata     (rd_rdata[0]),
    .lane_rd1_valid     (rd_valid[1]),
    .lane_rd1_reg       (rd_reg[1]),
    .lane_rd1_elem      (rd_elem[1]),
    .lane_rd1_ready     (rd_ready[1]),
    .lane_rd1_rvalid    (rd_rvalid[1]),
    .lane_rd1_rdata     (rd_rdata[1]),
    .lane_rd2_valid     (rd_valid[2]),
    .lane_rd2_reg       (rd_reg[2]),
    .lane_rd2_elem      (rd_elem[2]),
    .lane_rd2_ready     (rd_ready[2]),
    .lane_rd2_rvalid    (rd_rvalid[2]),
    .lane_rd2_rdata     (rd_rdata[2]),
    .lane_wb0_valid     (1'b0),
    .lane_wb0_reg       (5'd0),
    .lane_wb0_elem      (5'd0),
    .lane_wb0_data      (64'd0),
    .lane_wb0_ready     (wb_ready[0]),
    .lane_wb1_valid     (1'b0),
    .lane_wb1_reg       (5'd0),
    .lane_wb1_elem      (5'd0),
    .lane_wb1_data      (64'd0),
    .lane_wb1_ready     (wb_ready[1]),
    .net_cmd_valid      (cmd_valid),
    .net_cmd_tag        (2'd1),
    .net_cmd_op         (vrf_pkg::OP_STRIDED),
    .net_cmd_vd         (5'd10),
    .net_cmd_vs         (5'd11),
    .net_cmd_vi         (5'd0),
    .net_cmd_vl         (9'd8),
    .net_cmd_stride     (8'd1),
    .net_cmd_offset     (8'd0),
    .net_cmd_nf         (4'd1),
    .net_cand_ready     (1'b1),
    .net_pass_valid     (1'b0),
    .net_rd_valid       ('0),
    .net_rd_bank        ('0),
    .net_rd_addr        ('0),
    .net_rd_tag         ('0),
    .net_wr_valid       ('0),
    .net_wr_zero        ('0),
    .net_wr_bank        ('0),
    .net_wr_addr        ('0),
    .net_launch         (1'b0),
    .net_swap_in        (1'b0),
    .net_in_valid       (1'b0),
    .net_swap_out       (1'b0),
    .net_in_data        ('0),
    .net_cand_valid     (cand_valid),
    .net_cand_src_slice (cand_src_slice),
    .net_cand_src_bank  (cand_src_bank),
    .net_cand_src_addr  (cand_src_addr),
    .net_cand_dst_bank  (cand_dst_bank),
    .net_cand_dst_addr  (cand_dst_addr),
    .net_cand_zero      (cand_zero),
    .net_cand_tag       (cand_tag),
    .net_pass_ready     (pass_ready),
    .net_out_data       (out_data)
  );

  // ==========================================================================
  // Edge count and monitors
  // ==========================================================================
  localparam int READ_LATENCY_MAX = 6;

  int edge_count = 0;
  int errors = 0;
  int last_rvalid_edge [3];
  int responses [3];
  int accepted [3];
  int accept_edges [3][2];
  int cand_edge = -1;
  int cand_count = 0;
  int accept_edge = -1;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // a request is taken at an edge where valid and ready were both high before it
  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 3; p++) begin
        if (rd_valid[p] === 1'b1 && rd_ready[p] === 1'b1 && accepted[p] < 2) begin
          accept_edges[p][accepted[p]] = edge_count + 1;
          accepted[p]++;
          if (accept_edge < 0) begin
            accept_edge = edge_count + 1;
          end
        end
      end
    end
  end

  // outputs are sampled at the falling edge, ahead of the edge that takes them
  always @(negedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 3; p++) begin
        if (rd_rvalid[p] === 1'b1) begin
          last_rvalid_edge[p] = edge_count + 1;
          if (responses[p] >= accepted[p]) begin
            errors++;
            $display("ERROR: rd%0d response at edge %0d with no read outstanding", p, edge_count + 1);
          end else if (edge_count + 1 - accept_edges[p][responses[p]] < 4
                       || edge_count + 1 - accept_edges[p][responses[p]] > READ_LATENCY_MAX) begin
            errors++;
            $display("ERROR: rd%0d read latency %0d, expected 4 to %0d", p,
                     edge_count + 1 - accept_edges[p][responses[p]], READ_LATENCY_MAX);
          end
          responses[p]++;
        end
      end
      for (int m = 0; m < P; m++) begin
        if (cand_valid[m] === 1'b1) begin
          cand_count++;
          if (cand_edge < 0) begin
            cand_edge = edge_count + 1;
          end
          if (cand_tag[m] != 2'd1 || cand_zero[m] || cand_src_slice[m] != 3'd0
              || cand_src_bank[m] != 3'd3 || cand_src_addr[m] != 7'd44
              || cand_dst_bank[m] != 3'd2 || cand_dst_addr[m] != 7'd40) begin
            errors++;
            $display("ERROR: candidate tag %0d src %0d/%0d/%0d dst %0d/%0d zero %0d", cand_tag[m],
                     cand_src_slice[m], cand_src_bank[m], cand_src_addr[m], cand_dst_bank[m],
                     cand_dst_addr[m], cand_zero[m]);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Lane reads of register r, local element j name bank (r + j) mod 8. Each
  // port holds its request until ready takes it, and then presents its next.
  int read_reg [3][2];
  int read_elem [3][2];

  function automatic logic [4:0] next_reg(input int p);
    next_reg = (accepted[p] < 2) ? 5'(read_reg[p][accepted[p]]) : 5'd0;
  endfunction

  function automatic logic [4:0] next_elem(input int p);
    next_elem = (accepted[p] < 2) ? 5'(read_elem[p][accepted[p]]) : 5'd0;
  endfunction

  task automatic issue();
    forever begin
      @(negedge clk);
      rd_valid = {accepted[2] < 2, accepted[1] < 2, accepted[0] < 2};
      rd_reg   = {next_reg(2), next_reg(1), next_reg(0)};
      rd_elem  = {next_elem(2), next_elem(1), next_elem(0)};
      if (rd_valid == 3'b000) begin
        break;
      end
    end
  endtask

  int broadcast_delay = 0;
  int expected_edge;

  initial begin
    void'($value$plusargs("broadcast_delay=%d", broadcast_delay));
    rd_valid  = '0;
    rd_reg    = '0;
    rd_elem   = '0;
    cmd_valid = 1'b0;

    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);

    // Two reads on each port, all of bank 1. The bank grants one a cycle, so
    // the read admission takes them over four edges, and the last is granted
    // five cycles after the first.
    read_reg  = '{'{1, 3}, '{2, 1}, '{1, 2}};
    read_elem = '{'{0, 6}, '{7, 0}, '{0, 7}};
    issue();

    // The broadcast is taken while the last reads still wait.
    repeat (broadcast_delay) @(negedge clk);
    cmd_valid = 1'b1;
    @(negedge clk);
    cmd_valid = 1'b0;

    repeat (40) @(negedge clk);

    for (int p = 0; p < 3; p++) begin
      if (responses[p] != 2) begin
        errors++;
        $display("ERROR: rd%0d returned %0d responses, expected 2", p, responses[p]);
      end
    end
    if (cand_count != 1) begin
      errors++;
      $display("ERROR: %0d candidates, expected 1", cand_count);
    end

    // Every read is marked, and the last is granted four edges before its
    // response. The fence holds the candidate at least until then, and the
    // set-up can hold it longer.
    expected_edge = 0;
    for (int p = 0; p < 3; p++) begin
      if (last_rvalid_edge[p] - 4 + FENCE_TO_CANDIDATE > expected_edge) begin
        expected_edge = last_rvalid_edge[p] - 4 + FENCE_TO_CANDIDATE;
      end
    end
    $display("FENCE broadcast delay %0d, last response at edge %0d, candidate at edge %0d",
             broadcast_delay, expected_edge - accept_edge, cand_edge - accept_edge);
    if (cand_edge < expected_edge) begin
      errors++;
      $display("ERROR: candidate at edge %0d, before the fence allows it at %0d", cand_edge, expected_edge);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2000.0 * period_ns);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
