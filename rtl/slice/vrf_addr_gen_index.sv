// ============================================================================
// vrf_addr_gen_index.sv : index reads and reorder buffer of gathers
// ============================================================================
module vrf_addr_gen_index
  import vrf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n_q,
  input  logic                        scan_en,

  input  logic                        start,
  input  logic                        active,
  input  logic                        fence_ok,
  input  logic [REG_BITS-1:0]         vi,
  input  logic [VL_BITS-1:0]          vl,
  input  logic [LOCAL_BITS:0]         count,

  output logic [1:0]                  idx_req_valid,
  output logic [2*BANK_BITS-1:0]      idx_req_bank,
  output logic [2*ADDR_BITS-1:0]      idx_req_addr,
  input  logic [1:0]                  idx_req_grant,
  input  logic [7:0]                  lane_bank_busy,
  input  logic [1:0]                  idx_rsp_valid,
  input  logic [2*ELEM_BITS-1:0]      idx_rsp_data,
  output logic                        idx_wait_long,

  output logic [1:0]                  offer_valid,
  output logic [1:0]                  offer_zero,
  output logic [2*ELEM_IDX_BITS-1:0]  offer_index,
  output logic [2*LOCAL_BITS-1:0]     offer_j,
  input  logic [1:0]                  accept
);

  localparam int ENTRIES     = 16;
  localparam int ENTRY_BITS  = 4;
  localparam int WAIT_LIMIT  = 4;
  localparam int RSP_LATENCY = 3;

  // --------------------------------------------------------------------------
  // Request slots
  // --------------------------------------------------------------------------
  // Slot k takes the walk positions of parity k. Two positions of different
  // parity name different banks, so the two slots never meet on one bank.
  logic [LOCAL_BITS:0]    head_q;
  logic [LOCAL_BITS:0]    issue_q      [2];
  logic                   req_valid_q  [2];
  logic [BANK_BITS-1:0]   req_bank_q   [2];
  logic [ADDR_BITS-1:0]   req_addr_q   [2];
  logic [ENTRY_BITS-1:0]  req_entry_q  [2];
  logic [2:0]             wait_q       [2];
  logic                   wait_long_q;
  logic                   load         [2];
  logic                   granted      [2];
  logic                   lane_taken   [2];
  logic                   valid_next   [2];
  logic [2:0]             wait_next    [2];

  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic [LOCAL_BITS:0] ahead;
    logic                room;
    logic                free;

    assign ahead   = issue_q[k] - head_q;
    assign room    = (ahead < (LOCAL_BITS+1)'(ENTRIES));
    assign granted[k] = req_valid_q[k] & idx_req_grant[k];
    assign lane_taken[k] = req_valid_q[k] & ~idx_req_grant[k] & lane_bank_busy[req_bank_q[k]];
    assign free    = ~req_valid_q[k] | idx_req_grant[k];
    assign load[k] = active & fence_ok & free & room & (issue_q[k] < count);

    always_comb begin
      valid_next[k] = req_valid_q[k];
      wait_next[k]  = wait_q[k];
      if (load[k]) begin
        valid_next[k] = 1'b1;
        wait_next[k]  = 3'd0;
      end else if (granted[k]) begin
        valid_next[k] = 1'b0;
        wait_next[k]  = 3'd0;
      end else if (lane_taken[k] && wait_q[k] < 3'(WAIT_LIMIT)) begin
        wait_next[k] = wait_q[k] + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        issue_q[k]     <= (LOCAL_BITS+1)'(k);
        req_valid_q[k] <= 1'b0;
        req_bank_q[k]  <= '0;
        req_addr_q[k]  <= '0;
        req_entry_q[k] <= '0;
        wait_q[k]      <= 3'd0;
      end else begin
        req_valid_q[k] <= valid_next[k];
        wait_q[k]      <= wait_next[k];
        if (start) begin
          issue_q[k] <= (LOCAL_BITS+1)'(k);
        end else if (load[k]) begin
          issue_q[k]     <= issue_q[k] + 6'd2;
          req_bank_q[k]  <= issue_q[k][2:0] + vi[2:0];
          req_addr_q[k]  <= {vi, issue_q[k][4:3]};
          req_entry_q[k] <= issue_q[k][ENTRY_BITS-1:0];
        end
      end
    end

    assign idx_req_valid[k]                         = req_valid_q[k];
    assign idx_req_bank[k*BANK_BITS +: BANK_BITS]   = req_bank_q[k];
    assign idx_req_addr[k*ADDR_BITS +: ADDR_BITS]   = req_addr_q[k];
  end

  // Only cycles in which a lane read takes the bank count, and the hold
  // stands only while lane reads still take it. Lane reads cannot help an
  // index read that waits behind permute source reads.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      wait_long_q <= 1'b0;
    end else begin
      wait_long_q <= (lane_taken[0] & (wait_next[0] == 3'(WAIT_LIMIT)))
                   | (lane_taken[1] & (wait_next[1] == 3'(WAIT_LIMIT)));
    end
  end

  assign idx_wait_long = wait_long_q;

  // --------------------------------------------------------------------------
  // Response tracking
  // --------------------------------------------------------------------------
  // Read data returns a fixed three cycles after the grant, so the entry of
  // each granted request moves down a short shift register beside it.
  // Entry k * RSP_LATENCY + stage holds request k at that stage. The array is
  // kept one-dimensional so that its registers have one name in every tool.
  logic [ENTRY_BITS-1:0] flight_q [2*RSP_LATENCY];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      flight_q[k*RSP_LATENCY] <= req_entry_q[k];
      for (int stage = 1; stage < RSP_LATENCY; stage++) begin
        flight_q[k*RSP_LATENCY+stage] <= flight_q[k*RSP_LATENCY+stage-1];
      end
    end
  end

  // index past vl: every bit above the ninth, then the low nine
  logic rsp_zero [2];

  for (genvar k = 0; k < 2; k++) begin : g_check
    logic [ELEM_BITS-1:0] data;

    assign data        = idx_rsp_data[k*ELEM_BITS +: ELEM_BITS];
    assign rsp_zero[k] = (|data[ELEM_BITS-1:VL_BITS]) | (data[VL_BITS-1:0] >= vl);
  end

  // --------------------------------------------------------------------------
  // Reorder buffer, one entry per walk position modulo 16
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0]       done_q;
  logic [ENTRIES-1:0]       written;
  logic [ENTRIES-1:0]       retired;
  logic [ENTRIES-1:0]       entry_zero;
  logic [ELEM_IDX_BITS-1:0] entry_index [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    localparam int K = entry % 2;
    logic                     entry_clk;
    logic                     zero_q;
    logic [ELEM_IDX_BITS-1:0] index_q;

    assign written[entry] = idx_rsp_valid[K] & (flight_q[K*RSP_LATENCY+RSP_LATENCY-1] == ENTRY_BITS'(entry));

    vrf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (written[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      zero_q  <= rsp_zero[K];
      index_q <= idx_rsp_data[K*ELEM_BITS +: ELEM_IDX_BITS];
    end

    assign entry_zero[entry]  = zero_q;
    assign entry_index[entry] = index_q;
  end

  logic [ENTRY_BITS-1:0] head_entry;
  logic [ENTRY_BITS-1:0] after_entry;

  assign head_entry  = head_q[ENTRY_BITS-1:0];
  assign after_entry = head_entry + 4'd1;

  always_comb begin
    retired = '0;
    retired[head_entry]  = accept[0];
    retired[after_entry] = accept[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      done_q <= '0;
      head_q <= '0;
    end else begin
      done_q <= (done_q & ~retired) | written;
      if (start) begin
        head_q <= '0;
      end else begin
        head_q <= head_q + {5'd0, accept[0]} + {5'd0, accept[1]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Candidates in walk order
  // --------------------------------------------------------------------------
  assign offer_valid[0] = done_q[head_entry];
  assign offer_valid[1] = done_q[head_entry] & done_q[after_entry];
  assign offer_zero[0]  = entry_zero[head_entry];
  assign offer_zero[1]  = entry_zero[after_entry];
  assign offer_index    = {entry_index[after_entry], entry_index[head_entry]};
  assign offer_j        = {head_q[LOCAL_BITS-1:0] + 5'd1, head_q[LOCAL_BITS-1:0]};

endmodule
