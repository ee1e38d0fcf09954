// ============================================================================
// vrf_pass_buffer.sv : permute pass buffer and outer network stages
// ============================================================================
module vrf_pass_buffer #(
  parameter int P = vrf_pkg::NET_PORTS
) (
  input  logic                              clk,
  input  logic                              rst_q_n,
  input  logic                              scan_en,

  // pass allocation
  input  logic                              pass_valid,
  input  logic [P-1:0]                      rd_valid,
  input  logic [P-1:0][2:0]                 rd_bank,
  input  logic [P-1:0][6:0]                 rd_addr,
  input  logic [P-1:0][1:0]                 rd_tag,
  input  logic [P-1:0]                      wr_valid,
  input  logic [P-1:0]                      wr_zero,
  input  logic [P-1:0][2:0]                 wr_bank,
  input  logic [P-1:0][6:0]                 wr_addr,
  input  logic [vrf_pkg::NUM_TAGS-1:0]      fence_clear,

  // source reads
  output logic [P-1:0]                      read_valid,
  output logic [P-1:0][2:0]                 read_bank,
  output logic [P-1:0][6:0]                 read_addr,
  input  logic [P-1:0]                      read_grant,
  input  logic [P-1:0][63:0]                read_data,
  input  logic [P-1:0]                      read_landed,
  input  logic [7:0]                        lane_bank_busy,
  output logic                              wait_long,

  // launch, stage 1
  input  logic                              launch,
  // verilator lint_off UNUSEDSIGNAL
  // The switch settings have no use when the network is eight wide.
  input  logic                              swap_in,
  input  logic                              swap_out,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]                        pass_ready,
  output logic [P-1:0][63:0]                out_data,

  // delivery, stage 7
  input  logic                              in_valid,
  input  logic [P-1:0][63:0]                in_data,
  output logic [P-1:0]                      write_valid,
  output logic [P-1:0]                      write_zero,
  output logic [P-1:0][2:0]                 write_bank,
  output logic [P-1:0][6:0]                 write_addr,
  output logic [P-1:0][63:0]                write_data
);

  localparam int DEPTH       = vrf_pkg::PASS_DEPTH;
  localparam int PTR_BITS    = vrf_pkg::PASS_PTR_BITS;
  localparam int ISSUE_BITS  = PTR_BITS + 3 + 7 + 2;
  localparam int WRITE_BITS  = 12 * P;

  // Write entries leave only when the network delivers them, which is some
  // cycles after launch, so the write queue holds twice the pass depth.
  localparam int WRITE_DEPTH = 2 * DEPTH;

  // ==========================================================================
  // Entry state
  // ==========================================================================
  logic [PTR_BITS-1:0]         push_ptr_q;
  logic [DEPTH-1:0]            launch_ptr_q;
  logic [DEPTH-1:0]            valid_q;
  logic [DEPTH-1:0][P-1:0]     need_q;
  logic [DEPTH-1:0][P-1:0]     done_q;
  logic [DEPTH-1:0]            push_at;
  logic [DEPTH-1:0]            launch_at;
  logic [DEPTH-1:0][P-1:0]     land;
  logic [DEPTH-1:0]            valid_next;
  logic [DEPTH-1:0][P-1:0]     need_next;
  logic [DEPTH-1:0][P-1:0]     done_next;
  logic [DEPTH-1:0]            ready_next;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      push_at[e]    = pass_valid & (push_ptr_q == PTR_BITS'(e));
      launch_at[e]  = launch & launch_ptr_q[e];
      valid_next[e] = push_at[e] | (valid_q[e] & ~launch_at[e]);
      need_next[e]  = push_at[e] ? rd_valid : need_q[e];
      done_next[e]  = push_at[e] ? '0 : (done_q[e] | land[e]);
      ready_next[e] = valid_next[e] & (&(~need_next[e] | done_next[e]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      push_ptr_q   <= '0;
      launch_ptr_q <= DEPTH'(1);
      valid_q      <= '0;
      need_q       <= '0;
      done_q       <= '0;
    end else begin
      push_ptr_q   <= push_ptr_q + PTR_BITS'(pass_valid);
      if (launch) begin
        launch_ptr_q <= {launch_ptr_q[DEPTH-2:0], launch_ptr_q[DEPTH-1]};
      end
      valid_q      <= valid_next;
      need_q       <= need_next;
      done_q       <= done_next;
    end
  end

  // ==========================================================================
  // Source reads
  // ==========================================================================
  logic [P-1:0]                      issue_valid;
  logic [P-1:0][ISSUE_BITS-1:0]      issue_head;
  logic [P-1:0][PTR_BITS-1:0]        issue_entry;
  logic [P-1:0][1:0]                 issue_tag;
  logic [P-1:0][PTR_BITS-1:0]        stage1_entry_q;
  logic [P-1:0][PTR_BITS-1:0]        stage2_entry_q;
  logic [P-1:0][DEPTH-1:0]           stage3_entry_q;
  logic [P-1:0][2:0]                 wait_count_q;
  logic [P-1:0]                      waiting;
  logic [P-1:0]                      lane_taken;

  // reads of each k issue in pass order from their own queue
  for (genvar k = 0; k < P; k++) begin : g_issue
    vrf_pass_fifo #(
      .WIDTH (ISSUE_BITS),
      .DEPTH (DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_q_n    (rst_q_n),
      .scan_en    (scan_en),
      .push       (pass_valid & rd_valid[k]),
      .push_data  ({push_ptr_q, rd_bank[k], rd_addr[k], rd_tag[k]}),
      .pop        (read_grant[k]),
      .head_valid (issue_valid[k]),
      .head_data  (issue_head[k])
    );

    assign {issue_entry[k], read_bank[k], read_addr[k], issue_tag[k]} = issue_head[k];
    assign read_valid[k] = issue_valid[k] & fence_clear[issue_tag[k]];
    assign waiting[k]    = read_valid[k] & ~read_grant[k];
    assign lane_taken[k] = waiting[k] & lane_bank_busy[read_bank[k]];
  end

  // Wait counters count only the cycles that a lane read takes the bank,
  // since a read that waits behind another permute read gains nothing from
  // a hold of the lane.
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      wait_count_q <= '0;
    end else begin
      for (int k = 0; k < P; k++) begin
        if (!waiting[k]) begin
          wait_count_q[k] <= 3'd0;
        end else if (lane_taken[k] && wait_count_q[k] != 3'd4) begin
          wait_count_q[k] <= wait_count_q[k] + 3'd1;
        end
      end
    end
  end

  // entry of each read in flight, in step with the crossbar
  always_ff @(posedge clk) begin
    stage1_entry_q <= issue_entry;
    stage2_entry_q <= stage1_entry_q;
    for (int k = 0; k < P; k++) begin
      stage3_entry_q[k] <= DEPTH'(1) << stage2_entry_q[k];
    end
  end

  // a source read that loses its bank to a lane read a fourth time holds the
  // lane read ports
  always_comb begin
    wait_long = 1'b0;
    for (int k = 0; k < P; k++) begin
      wait_long = wait_long | (lane_taken[k] & (wait_count_q[k] >= 3'd3));
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic [DEPTH-1:0][P-1:0][63:0] data;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    for (genvar k = 0; k < P; k++) begin : g_read
      logic        gated_clk;
      logic [63:0] data_q;

      assign land[e][k] = read_landed[k] & stage3_entry_q[k][e];

      vrf_clock_gate u_gate (
        .clk         (clk),
        .enable      (land[e][k]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data_q <= read_data[k];
      end

      assign data[e][k] = data_q;
    end
  end

  // ==========================================================================
  // Launch
  // ==========================================================================
  logic [DEPTH-1:0]        launch_ptr_1;
  logic [DEPTH-1:0]        launch_ptr_2;
  logic [2:0]              ready_at;
  logic [1:0]              pass_ready_q;
  logic [P-1:0][63:0]      launch_data;
  logic [P-1:0][63:0]      switched;
  logic [P-1:0][63:0]      out_data_q;
  logic                    out_clk;

  assign launch_ptr_1 = {launch_ptr_q[DEPTH-2:0], launch_ptr_q[DEPTH-1]};
  assign launch_ptr_2 = {launch_ptr_q[DEPTH-3:0], launch_ptr_q[DEPTH-1:DEPTH-2]};

  // readiness after the pop of a launch seen in this cycle
  assign ready_at[0] = |(launch_ptr_q & ready_next);
  assign ready_at[1] = |(launch_ptr_1 & ready_next);
  assign ready_at[2] = |(launch_ptr_2 & ready_next);

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      pass_ready_q <= 2'b00;
    end else begin
      pass_ready_q <= launch ? ready_at[2:1] : ready_at[1:0];
    end
  end

  assign pass_ready = pass_ready_q;

  // oldest entry data through the stage-1 switch
  always_comb begin
    launch_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      for (int k = 0; k < P; k++) begin
        launch_data[k] = launch_data[k] | (data[e][k] & {64{launch_ptr_q[e]}});
      end
    end
  end

  if (P == 2) begin : g_stage1
    assign switched[0] = swap_in ? launch_data[1] : launch_data[0];
    assign switched[1] = swap_in ? launch_data[0] : launch_data[1];
  end else begin : g_no_stage1
    assign switched = launch_data;
  end

  vrf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= switched;
  end

  assign out_data = out_data_q;

  // ==========================================================================
  // Delivery
  // ==========================================================================
  logic                    write_head_valid;
  logic [WRITE_BITS-1:0]   write_head;
  logic [P-1:0]            head_wr_valid;

  vrf_pass_fifo #(
    .WIDTH (WRITE_BITS),
    .DEPTH (WRITE_DEPTH)
  ) u_write_queue (
    .clk        (clk),
    .rst_q_n    (rst_q_n),
    .scan_en    (scan_en),
    .push       (pass_valid),
    .push_data  ({wr_valid, wr_zero, wr_bank, wr_addr}),
    .pop        (in_valid),
    .head_valid (write_head_valid),
    .head_data  (write_head)
  );

  assign {head_wr_valid, write_zero, write_bank, write_addr} = write_head;
  assign write_valid = head_wr_valid & {P{write_head_valid}};

  // stage-7 switch
  if (P == 2) begin : g_stage7
    assign write_data[0] = swap_out ? in_data[1] : in_data[0];
    assign write_data[1] = swap_out ? in_data[0] : in_data[1];
  end else begin : g_no_stage7
    assign write_data = in_data;
  end

endmodule
