// ============================================================================
// vrf_network.sv : inner Benes stages of the permute network
// ============================================================================
module vrf_network
  import vrf_pkg::*;
#(
  parameter int PAYLOAD = 20
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  // pass launched at the previous edge
  input  logic                                          launch,
  input  logic [(2*$clog2(NET_WIDTH)-1)*NET_WIDTH/2-1:0] launch_settings,
  input  logic [PAYLOAD-1:0]                            launch_payload,

  input  logic [NUM_SLICES*NET_PORTS*ELEM_BITS-1:0]     net_out_data,
  output logic [NUM_SLICES-1:0]                         net_in_valid,
  output logic [NUM_SLICES*NET_PORTS*ELEM_BITS-1:0]     net_in_data,
  output logic [NUM_SLICES-1:0]                         net_swap_out,

  // pass at the network output, written at the next edge
  output logic                                          deliver_valid,
  output logic [PAYLOAD-1:0]                            deliver_payload,

  output logic                                          busy
);

  localparam int N         = NET_WIDTH;
  localparam int W         = ELEM_BITS;
  localparam int LEVELS    = $clog2(N);
  localparam int STAGES    = 2 * LEVELS - 1;
  localparam int SWITCHES  = N / 2;
  localparam int SETTINGS  = STAGES * SWITCHES;
  localparam int OUTER     = (NET_PORTS == 2) ? 1 : 0;
  localparam int FIRST     = OUTER;
  localparam int LAST      = STAGES - 1 - OUTER;
  localparam int CONTROL   = 1 + SETTINGS + PAYLOAD;

  // A register follows the last stage and every second stage before it.
  function automatic bit registered_after(input int g);
    return g == LAST || ((LAST - g) % 2 == 1);
  endfunction

  // Lines between stage g and g+1: halves are split apart on the way in
  // (blocks of NET_WIDTH >> g) and merged on the way out.
  function automatic int wired_from(input int g, input int line);
    int size;
    int base;
    int offset;
    size   = (g <= LEVELS - 2) ? (N >> g) : (4 << (g - (LEVELS - 1)));
    base   = line - line % size;
    offset = line % size;
    if (g <= LEVELS - 2) begin
      return base + 2 * (offset % (size / 2)) + offset / (size / 2);
    end else begin
      return base + (offset % 2) * (size / 2) + offset / 2;
    end
  endfunction

  // ==========================================================================
  // Control of the pass entering the spine stages
  // ==========================================================================
  logic                control_valid_q;
  logic [CONTROL-2:0]  control_q;
  logic                control_clk;

  vrf_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_valid_q <= 1'b0;
    end else begin
      control_valid_q <= launch;
    end
  end

  always_ff @(posedge control_clk) begin
    control_q <= {launch_payload, launch_settings};
  end

  // ==========================================================================
  // Stages
  // ==========================================================================
  // index g - FIRST holds the pass entering stage g
  localparam int SPAN = LAST - FIRST + 1;

  logic [N*W-1:0]     lines   [SPAN+1];
  logic               valid   [SPAN+1];
  logic [CONTROL-2:0] control [SPAN+1];
  logic [SPAN-1:0]    held;

  // Slice s drives line m*N/2 + s for N = 16 (its stage-1 outputs after
  // the first split), and line s for N = 8.
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_input
    for (genvar m = 0; m < NET_PORTS; m++) begin : g_item
      assign lines[0][(m*SWITCHES+s)*W +: W] = net_out_data[(s*NET_PORTS+m)*W +: W];
    end
  end

  assign valid[0]   = control_valid_q;
  assign control[0] = control_q;

  for (genvar g = FIRST; g <= LAST; g++) begin : g_stage
    localparam int K = g - FIRST;

    logic [N*W-1:0] switched;
    logic [N*W-1:0] wired;

    for (genvar q = 0; q < SWITCHES; q++) begin : g_switch
      vrf_switch2 #(
        .WIDTH (W)
      ) u_switch (
        .crossed   (control[K][g*SWITCHES+q]),
        .in_upper  (lines[K][(2*q)*W +: W]),
        .in_lower  (lines[K][(2*q+1)*W +: W]),
        .out_upper (switched[(2*q)*W +: W]),
        .out_lower (switched[(2*q+1)*W +: W])
      );
    end

    // The wiring after the last spine stage for N = 16 is the merge into the
    // stage-7 switches, so line 2d+m is item m of slice d.
    for (genvar line = 0; line < N; line++) begin : g_wire
      if (g < STAGES - 1) begin : g_between
        assign wired[line*W +: W] = switched[wired_from(g, line)*W +: W];
      end else begin : g_end
        assign wired[line*W +: W] = switched[line*W +: W];
      end
    end

    if (registered_after(g)) begin : g_register
      logic               valid_q;
      logic [CONTROL-2:0] control_stage_q;
      logic [N*W-1:0]     lines_q;
      logic               stage_clk;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= valid[K];
        end
      end

      vrf_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (valid[K]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        control_stage_q <= control[K];
      end

      // one gate per switch column, beside the slice it serves
      for (genvar q = 0; q < SWITCHES; q++) begin : g_column
        logic           column_clk;
        logic [2*W-1:0] column_q;

        vrf_clock_gate u_column_gate (
          .clk         (clk),
          .enable      (valid[K]),
          .test_enable (scan_en),
          .gated_clk   (column_clk)
        );

        always_ff @(posedge column_clk) begin
          column_q <= wired[2*q*W +: 2*W];
        end

        assign lines_q[2*q*W +: 2*W] = column_q;
      end

      assign lines[K+1]   = lines_q;
      assign valid[K+1]   = valid_q;
      assign control[K+1] = control_stage_q;
      assign held[K]      = valid_q;
    end else begin : g_through
      assign lines[K+1]   = wired;
      assign valid[K+1]   = valid[K];
      assign control[K+1] = control[K];
      assign held[K]      = 1'b0;
    end
  end

  // ==========================================================================
  // Outputs to the destination slices
  // ==========================================================================
  logic [NUM_SLICES-1:0] in_valid_q;
  logic [NUM_SLICES-1:0] swap_out_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= '0;
      swap_out_q <= '0;
    end else begin
      in_valid_q <= {NUM_SLICES{valid[SPAN-1]}};
      if (OUTER == 1) begin
        swap_out_q <= valid[SPAN-1] ? control[SPAN-1][(STAGES-1)*SWITCHES +: NUM_SLICES] : '0;
      end
    end
  end

  assign net_in_valid    = in_valid_q;
  assign net_swap_out    = swap_out_q;
  assign net_in_data     = lines[SPAN];
  assign deliver_valid   = valid[SPAN];
  assign deliver_payload = control[SPAN][CONTROL-2:SETTINGS];

  assign busy = control_valid_q | (|held);

endmodule
