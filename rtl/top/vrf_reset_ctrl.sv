// ============================================================================
// vrf_reset_ctrl.sv : reset synchronizers and the vclk reset pipeline
// ============================================================================
module vrf_reset_ctrl (
  input  logic       vclk,
  input  logic       pclk,
  input  logic       vrst_n,
  input  logic       prst_n,
  input  logic       test_mode,
  output logic [7:0] slice_rst_n,
  output logic       top_rst_n,
  output logic       ctl_rst_n,
  output logic       apb_rst_n
);

  // ==========================================================================
  // vclk
  // ==========================================================================

  logic vrst_sync;
  logic pipe_in;
  logic stage_a_q;
  logic stage_b_q;
  logic [7:0] slice_q;
  logic top_q;
  logic ctl_q;

  vrf_sync u_vrst_sync (
    .clk      (vclk),
    .data_in  (vrst_n),
    .data_out (vrst_sync)
  );

  // The synchronizer is bypassed in test mode so that the reset can be
  // controlled from the pin during capture.
  assign pipe_in = test_mode ? vrst_n : vrst_sync;

  // stage A at the west end, stage B at the spine centre
  always_ff @(posedge vclk) begin
    stage_a_q <= pipe_in;
    stage_b_q <= stage_a_q;
  end

  // one register per slice and one for the top, equal depth
  always_ff @(posedge vclk) begin
    slice_q <= {8{stage_b_q}};
    top_q   <= stage_b_q;
  end

  // command logic, one stage behind its ready
  always_ff @(posedge vclk) begin
    ctl_q <= top_q;
  end

  assign slice_rst_n = slice_q;
  assign top_rst_n   = top_q;
  assign ctl_rst_n   = ctl_q;

  // ==========================================================================
  // pclk
  // ==========================================================================

  logic prst_sync;

  vrf_sync u_prst_sync (
    .clk      (pclk),
    .data_in  (prst_n),
    .data_out (prst_sync)
  );

  assign apb_rst_n = test_mode ? prst_n : prst_sync;

endmodule
