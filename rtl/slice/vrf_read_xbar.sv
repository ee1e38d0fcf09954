// ============================================================================
// vrf_read_xbar.sv : bank read crossbar and its output registers
// ============================================================================
module vrf_read_xbar #(
  parameter int READ_PORTS = vrf_pkg::READ_PORTS,
  parameter int WRITES     = 2 * vrf_pkg::WB_PORTS,
  parameter int OUTPUTS    = READ_PORTS + vrf_pkg::NET_PORTS + 2
) (
  input  logic                     clk,
  input  logic                     rst_q_n,
  input  logic                     scan_en,

  input  logic [OUTPUTS-1:0][7:0]  select,
  input  logic [7:0][63:0]         bank_data,

  // write-back data forwarded to the lane read outputs
  input  logic [READ_PORTS-1:0][WRITES-1:0] forward_select,
  input  logic [WRITES-1:0][63:0]  forward_data,

  output logic [OUTPUTS-1:0]       out_valid,
  output logic [OUTPUTS-1:0][63:0] out_data
);

  logic [OUTPUTS-1:0][7:0] select_e1_q;
  logic [OUTPUTS-1:0][7:0] select_e2_q;
  logic [OUTPUTS-1:0]      forward_e2;
  logic [OUTPUTS-1:0]      valid_q;

  logic [READ_PORTS-1:0][WRITES-1:0] forward_e1_q;
  logic [READ_PORTS-1:0]             forward_e2_q;

  // select pipeline, in step with the bank address and the macro read edge
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      select_e1_q  <= '0;
      select_e2_q  <= '0;
      forward_e1_q <= '0;
      forward_e2_q <= '0;
      valid_q      <= '0;
    end else begin
      select_e1_q  <= select;
      select_e2_q  <= select_e1_q;
      forward_e1_q <= forward_select;
      for (int p = 0; p < READ_PORTS; p++) begin
        forward_e2_q[p] <= |forward_e1_q[p];
      end
      for (int o = 0; o < OUTPUTS; o++) begin
        valid_q[o] <= (|select_e2_q[o]) | forward_e2[o];
      end
    end
  end

  assign forward_e2 = OUTPUTS'(forward_e2_q);

  // ==========================================================================
  // Forwarded write-back data
  // ==========================================================================
  // The word is taken from the skid slot in the cycle after the grant, where
  // it still stands even if the write-back was performed at the same edge,
  // because a slot is loaded again at the earliest one edge after its pop.
  logic [READ_PORTS-1:0][63:0] forward_word;

  for (genvar p = 0; p < READ_PORTS; p++) begin : g_forward
    logic        gated_clk;
    logic [63:0] word_next;
    logic [63:0] word_q;

    always_comb begin
      word_next = '0;
      for (int w = 0; w < WRITES; w++) begin
        word_next = word_next | (forward_data[w] & {64{forward_e1_q[p][w]}});
      end
    end

    vrf_clock_gate u_gate (
      .clk         (clk),
      .enable      (|forward_e1_q[p]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word_q <= word_next;
    end

    assign forward_word[p] = word_q;
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================
  // The macro data arrives late in the cycle, so only the one-hot AND-OR
  // stands between the macros and these registers. A forwarded word is one
  // more term of it, from a register.
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    logic        gated_clk;
    logic [63:0] forward_term;
    logic [63:0] data_next;
    logic [63:0] data_q;

    if (o < READ_PORTS) begin : g_lane
      assign forward_term = forward_word[o] & {64{forward_e2_q[o]}};
    end else begin : g_network
      assign forward_term = '0;
    end

    always_comb begin
      data_next = forward_term;
      for (int b = 0; b < 8; b++) begin
        data_next = data_next | (bank_data[b] & {64{select_e2_q[o][b]}});
      end
    end

    vrf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((|select_e2_q[o]) | forward_e2[o]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= data_next;
    end

    assign out_data[o] = data_q;
  end

  assign out_valid = valid_q;

endmodule
