// ============================================================================
// vrf_read_xbar.sv : bank read crossbar and its output registers
// ============================================================================
module vrf_read_xbar #(
  parameter int OUTPUTS = vrf_pkg::READ_PORTS + vrf_pkg::NET_PORTS + 2
) (
  input  logic                     clk,
  input  logic                     rst_q_n,
  input  logic                     scan_en,

  input  logic [OUTPUTS-1:0][7:0]  select,
  input  logic [7:0][63:0]         bank_data,

  output logic [OUTPUTS-1:0]       out_valid,
  output logic [OUTPUTS-1:0][63:0] out_data
);

  logic [OUTPUTS-1:0][7:0] select_e1_q;
  logic [OUTPUTS-1:0][7:0] select_e2_q;
  logic [OUTPUTS-1:0]      valid_q;

  // select pipeline, in step with the bank address and the macro read edge
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      select_e1_q <= '0;
      select_e2_q <= '0;
      valid_q     <= '0;
    end else begin
      select_e1_q <= select;
      select_e2_q <= select_e1_q;
      for (int o = 0; o < OUTPUTS; o++) begin
        valid_q[o] <= |select_e2_q[o];
      end
    end
  end

  // The macro data arrives late in the cycle, so only the one-hot AND-OR
  // stands between the macros and these registers.
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    logic        gated_clk;
    logic [63:0] data_next;
    logic [63:0] data_q;

    always_comb begin
      data_next = '0;
      for (int b = 0; b < 8; b++) begin
        data_next = data_next | (bank_data[b] & {64{select_e2_q[o][b]}});
      end
    end

    vrf_clock_gate u_gate (
      .clk         (clk),
      .enable      (|select_e2_q[o]),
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
