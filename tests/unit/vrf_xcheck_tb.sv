// ============================================================================
// vrf_xcheck_tb.sv : control outputs of vrf_top known after reset
// ============================================================================
`timescale 1ns / 1ps

// Ports of one lane, declared under the top's names for the .* connection
`define LANE(l) \
  logic        lane``l``_rd0_valid, lane``l``_rd1_valid, lane``l``_rd2_valid; \
  logic [4:0]  lane``l``_rd0_reg, lane``l``_rd1_reg, lane``l``_rd2_reg; \
  logic [4:0]  lane``l``_rd0_elem, lane``l``_rd1_elem, lane``l``_rd2_elem; \
  logic        lane``l``_rd0_ready, lane``l``_rd1_ready, lane``l``_rd2_ready; \
  logic        lane``l``_rd0_rvalid, lane``l``_rd1_rvalid, lane``l``_rd2_rvalid; \
  logic [63:0] lane``l``_rd0_rdata, lane``l``_rd1_rdata, lane``l``_rd2_rdata; \
  logic        lane``l``_wb0_valid, lane``l``_wb1_valid; \
  logic [4:0]  lane``l``_wb0_reg, lane``l``_wb1_reg; \
  logic [4:0]  lane``l``_wb0_elem, lane``l``_wb1_elem; \
  logic [63:0] lane``l``_wb0_data, lane``l``_wb1_data; \
  logic        lane``l``_wb0_ready, lane``l``_wb1_ready; \
  assign lane_control[l] = {lane``l``_rd0_ready, lane``l``_rd1_ready, lane``l``_rd2_ready, \
                            lane``l``_rd0_rvalid, lane``l``_rd1_rvalid, lane``l``_rd2_rvalid, \
                            lane``l``_wb0_ready, lane``l``_wb1_ready}; \
  always_comb begin \
    lane``l``_rd0_valid = 1'b0; \
    lane``l``_rd1_valid = 1'b0; \
    lane``l``_rd2_valid = 1'b0; \
    lane``l``_wb0_valid = 1'b0; \
    lane``l``_wb1_valid = 1'b0; \
    {lane``l``_rd0_reg, lane``l``_rd0_elem, lane``l``_rd1_reg, lane``l``_rd1_elem} = {20{data_level}}; \
    {lane``l``_rd2_reg, lane``l``_rd2_elem} = {10{data_level}}; \
    {lane``l``_wb0_reg, lane``l``_wb0_elem, lane``l``_wb0_data} = {74{data_level}}; \
    {lane``l``_wb1_reg, lane``l``_wb1_elem, lane``l``_wb1_data} = {74{data_level}}; \
  end

module vrf_xcheck_tb;

  localparam int VCLK_RESET   = 64;
  localparam int PCLK_RESET   = 8;
  localparam int CHECK_CYCLES = 400;

  // Held at X with +x_inputs, at 0 otherwise
  logic data_level;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic vclk = 1'b0;
  logic pclk = 1'b0;

  always #0.5 vclk = ~vclk;

  // The APB clock starts off any vclk edge, as an asynchronous clock may
  initial begin
    #1.37;
    forever #5 pclk = ~pclk;
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic [7:0][7:0] lane_control;

  `LANE(0)
  `LANE(1)
  `LANE(2)
  `LANE(3)
  `LANE(4)
  `LANE(5)
  `LANE(6)
  `LANE(7)

  logic        cmd_valid;
  logic        cmd_ready;
  logic [1:0]  cmd_op;
  logic [4:0]  cmd_vd;
  logic [4:0]  cmd_vs;
  logic [4:0]  cmd_vi;
  logic [8:0]  cmd_vl;
  logic [7:0]  cmd_stride;
  logic [7:0]  cmd_offset;
  logic [3:0]  cmd_nf;
  logic [3:0]  cmd_tag;
  logic        cmd_done;
  logic [3:0]  cmd_done_tag;

  logic        prst_n;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        vrst_n;
  logic        scan_en;
  logic        test_mode;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  always_comb begin
    cmd_valid = 1'b0;
    {cmd_op, cmd_vd, cmd_vs, cmd_vi, cmd_vl} = {26{data_level}};
    {cmd_stride, cmd_offset, cmd_nf, cmd_tag} = {24{data_level}};
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    {apb_pwrite, apb_paddr, apb_pwdata} = {45{data_level}};
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = {40{data_level}};
  end

  vrf_top dut (.*);

  // ==========================================================================
  // Resets at their minimum length, then idle
  // ==========================================================================

  logic vclk_checked = 1'b0;
  logic pclk_checked = 1'b0;
  int   errors = 0;

  initial begin
    data_level = $test$plusargs("x_inputs") ? 1'bx : 1'b0;
    vrst_n = 1'b0;
    repeat (VCLK_RESET) @(posedge vclk);
    vrst_n <= 1'b1;
  end

  initial begin
    prst_n = 1'b0;
    repeat (PCLK_RESET) @(posedge pclk);
    prst_n <= 1'b1;
  end

  // Checked from the edge at which the specification defines each output
  initial begin
    repeat (8) @(posedge vclk);
    vclk_checked = 1'b1;
  end

  initial begin
    repeat (4) @(posedge pclk);
    pclk_checked = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(negedge vclk) begin
    if (vclk_checked) begin
      for (int lane = 0; lane < 8; lane++) begin
        if ($isunknown(lane_control[lane])) begin
          errors++;
          if (errors <= 20) $display("%0.1f ns: lane %0d rd0-2 ready, rd0-2 rvalid, wb0-1 ready = %b",
                                     $realtime, lane, lane_control[lane]);
        end
      end
      if ($isunknown({cmd_ready, cmd_done, cmd_done_tag})) begin
        errors++;
        if (errors <= 20) $display("%0.1f ns: cmd_ready %b, cmd_done %b, cmd_done_tag %b",
                                   $realtime, cmd_ready, cmd_done, cmd_done_tag);
      end
    end
    if (pclk_checked && $isunknown({apb_pready, apb_pslverr})) begin
      errors++;
      if (errors <= 20) $display("%0.1f ns: apb_pready %b, apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
    end
  end

  initial begin
    repeat (VCLK_RESET + CHECK_CYCLES) @(posedge vclk);
    if (!prst_n) begin
      $display("XCHECK FAIL: prst_n still low at the end");
      $fatal(1);
    end
    if (errors == 0) begin
      $display("XCHECK PASS: 72 control outputs known for %0d vclk cycles after reset, data inputs %s",
               CHECK_CYCLES, data_level === 1'bx ? "at X" : "at 0");
    end else begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output, data inputs %s",
               errors, data_level === 1'bx ? "at X" : "at 0");
      $fatal(1);
    end
    $finish;
  end

endmodule

`undef LANE
