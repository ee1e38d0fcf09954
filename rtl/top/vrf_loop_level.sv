// ============================================================================
// vrf_loop_level.sv : outer switch settings of one Benes recursion level
// ============================================================================
module vrf_loop_level #(
  parameter int SIZE     = 16,
  parameter int COUNT    = 1,
  parameter int STEPS    = 2,
  parameter bit LAST_REG = 1'b1,
  parameter int PAYLOAD  = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // permutation of each subnetwork
  input  logic                                 in_valid,
  input  logic [COUNT*SIZE*$clog2(SIZE)-1:0]   in_forward,
  input  logic [COUNT*SIZE*$clog2(SIZE)-1:0]   in_inverse,
  input  logic [COUNT*SIZE-1:0]                in_in_used,
  input  logic [COUNT*SIZE-1:0]                in_out_used,
  input  logic [PAYLOAD-1:0]                   in_payload,

  // switch settings and the permutations of the halves
  output logic                                 out_valid,
  output logic [COUNT*SIZE/2-1:0]              out_in_swap,
  output logic [COUNT*SIZE/2-1:0]              out_out_swap,
  output logic [COUNT*SIZE*($clog2(SIZE)-1)-1:0] child_forward,
  output logic [COUNT*SIZE*($clog2(SIZE)-1)-1:0] child_inverse,
  output logic [COUNT*SIZE-1:0]                child_in_used,
  output logic [COUNT*SIZE-1:0]                child_out_used,
  output logic [PAYLOAD-1:0]                   out_payload
);

  localparam int BITS     = $clog2(SIZE);
  localparam int SWITCHES = SIZE / 2;
  localparam int CYCLES   = (SWITCHES + STEPS - 1) / STEPS;
  localparam int PERM     = COUNT * SIZE * BITS;

  // ==========================================================================
  // Pipeline stages, index 0 after the successor look-up
  // ==========================================================================
  logic                      valid_stage         [CYCLES+1];
  logic [PERM-1:0]           forward_stage       [CYCLES+1];
  logic [PERM-1:0]           inverse_stage       [CYCLES+1];
  logic [COUNT*SIZE-1:0]     in_used_stage       [CYCLES+1];
  logic [COUNT*SIZE-1:0]     out_used_stage      [CYCLES+1];
  logic [PERM-1:0]           successor_stage     [CYCLES+1];
  logic [COUNT*SIZE-1:0]     dead_stage          [CYCLES+1];
  logic [PAYLOAD-1:0]        payload_stage       [CYCLES+1];
  logic [COUNT*SWITCHES-1:0] decided_stage       [CYCLES+1];
  logic [COUNT*SWITCHES-1:0] color_stage         [CYCLES+1];
  logic [COUNT*BITS-1:0]     current_stage       [CYCLES+1];
  logic [COUNT-1:0]          current_color_stage [CYCLES+1];

  // ==========================================================================
  // Successor of every input
  // ==========================================================================
  // successor(i) = inverse(forward(i) ^ 1); an input is a dead end when it
  // is unused or the partner of its output is unused.
  logic [PERM-1:0]       successor;
  logic [COUNT*SIZE-1:0] dead;

  for (genvar u = 0; u < COUNT; u++) begin : g_successor
    for (genvar i = 0; i < SIZE; i++) begin : g_input
      logic [BITS-1:0] partner_output;

      assign partner_output = in_forward[(u*SIZE+i)*BITS +: BITS] ^ BITS'(1);
      assign successor[(u*SIZE+i)*BITS +: BITS] = in_inverse[(u*SIZE+int'(partner_output))*BITS +: BITS];
      assign dead[u*SIZE+i] = ~in_in_used[u*SIZE+i] | ~in_out_used[u*SIZE+int'(partner_output)];
    end
  end

  logic                  entry_clk;
  logic                  entry_valid_q;
  logic [PERM-1:0]       entry_forward_q;
  logic [PERM-1:0]       entry_inverse_q;
  logic [COUNT*SIZE-1:0] entry_in_used_q;
  logic [COUNT*SIZE-1:0] entry_out_used_q;
  logic [PERM-1:0]       entry_successor_q;
  logic [COUNT*SIZE-1:0] entry_dead_q;
  logic [PAYLOAD-1:0]    entry_payload_q;

  vrf_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= in_valid;
    end
  end

  always_ff @(posedge entry_clk) begin
    entry_forward_q   <= in_forward;
    entry_inverse_q   <= in_inverse;
    entry_in_used_q   <= in_in_used;
    entry_out_used_q  <= in_out_used;
    entry_successor_q <= successor;
    entry_dead_q      <= dead;
    entry_payload_q   <= in_payload;
  end

  assign valid_stage[0]         = entry_valid_q;
  assign forward_stage[0]       = entry_forward_q;
  assign inverse_stage[0]       = entry_inverse_q;
  assign in_used_stage[0]       = entry_in_used_q;
  assign out_used_stage[0]      = entry_out_used_q;
  assign successor_stage[0]     = entry_successor_q;
  assign dead_stage[0]          = entry_dead_q;
  assign payload_stage[0]       = entry_payload_q;
  assign decided_stage[0]       = '0;
  assign color_stage[0]         = '0;
  assign current_stage[0]       = '0;
  assign current_color_stage[0] = '0;

  // ==========================================================================
  // Walk, STEPS switches per cycle
  // ==========================================================================
  // The first step of every subnetwork starts a loop, so the walk is under
  // way from the second step on. The last cycle registers only what the split
  // reads, and with LAST_REG clear it is not registered at all.
  for (genvar c = 0; c < CYCLES; c++) begin : g_cycle
    localparam int FIRST       = c * STEPS;
    localparam int CYCLE_STEPS = (SWITCHES - FIRST < STEPS) ? SWITCHES - FIRST : STEPS;

    logic [COUNT*SWITCHES-1:0] decided_end;
    logic [COUNT*SWITCHES-1:0] color_end;
    logic [COUNT*BITS-1:0]     current_end;
    logic [COUNT-1:0]          current_color_end;

    for (genvar u = 0; u < COUNT; u++) begin : g_subnet
      logic [SWITCHES-1:0] decided_chain       [CYCLE_STEPS+1];
      logic [SWITCHES-1:0] color_chain         [CYCLE_STEPS+1];
      logic [BITS-1:0]     current_chain       [CYCLE_STEPS+1];
      logic                current_color_chain [CYCLE_STEPS+1];
      logic                walking_chain       [CYCLE_STEPS+1];

      assign decided_chain[0]       = decided_stage[c][u*SWITCHES +: SWITCHES];
      assign color_chain[0]         = color_stage[c][u*SWITCHES +: SWITCHES];
      assign current_chain[0]       = current_stage[c][u*BITS +: BITS];
      assign current_color_chain[0] = current_color_stage[c][u];
      assign walking_chain[0]       = c > 0;

      for (genvar j = 0; j < CYCLE_STEPS; j++) begin : g_step
        vrf_loop_step #(
          .SIZE (SIZE)
        ) u_step (
          .successor          (successor_stage[c][u*SIZE*BITS +: SIZE*BITS]),
          .dead               (dead_stage[c][u*SIZE +: SIZE]),
          .decided            (decided_chain[j]),
          .color              (color_chain[j]),
          .current            (current_chain[j]),
          .current_color      (current_color_chain[j]),
          .walking            (walking_chain[j]),
          .decided_next       (decided_chain[j+1]),
          .color_next         (color_chain[j+1]),
          .current_next       (current_chain[j+1]),
          .current_color_next (current_color_chain[j+1]),
          .walking_next       (walking_chain[j+1])
        );
      end

      assign decided_end[u*SWITCHES +: SWITCHES] = decided_chain[CYCLE_STEPS];
      assign color_end[u*SWITCHES +: SWITCHES]   = color_chain[CYCLE_STEPS];
      assign current_end[u*BITS +: BITS]         = current_chain[CYCLE_STEPS];
      assign current_color_end[u]                = current_color_chain[CYCLE_STEPS];
    end

    if (LAST_REG || c < CYCLES - 1) begin : g_register
      logic                      cycle_clk;
      logic                      valid_q;
      logic [PERM-1:0]           forward_q;
      logic [PERM-1:0]           inverse_q;
      logic [COUNT*SIZE-1:0]     in_used_q;
      logic [COUNT*SIZE-1:0]     out_used_q;
      logic [PAYLOAD-1:0]        payload_q;
      logic [COUNT*SWITCHES-1:0] color_q;

      vrf_clock_gate u_cycle_gate (
        .clk         (clk),
        .enable      (valid_stage[c]),
        .test_enable (scan_en),
        .gated_clk   (cycle_clk)
      );

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= valid_stage[c];
        end
      end

      always_ff @(posedge cycle_clk) begin
        forward_q  <= forward_stage[c];
        inverse_q  <= inverse_stage[c];
        in_used_q  <= in_used_stage[c];
        out_used_q <= out_used_stage[c];
        payload_q  <= payload_stage[c];
        color_q    <= color_end;
      end

      assign valid_stage[c+1]    = valid_q;
      assign forward_stage[c+1]  = forward_q;
      assign inverse_stage[c+1]  = inverse_q;
      assign in_used_stage[c+1]  = in_used_q;
      assign out_used_stage[c+1] = out_used_q;
      assign payload_stage[c+1]  = payload_q;
      assign color_stage[c+1]    = color_q;

      if (c < CYCLES - 1) begin : g_walk
        logic [PERM-1:0]           successor_q;
        logic [COUNT*SIZE-1:0]     dead_q;
        logic [COUNT*SWITCHES-1:0] decided_q;
        logic [COUNT*BITS-1:0]     current_q;
        logic [COUNT-1:0]          current_color_q;

        always_ff @(posedge cycle_clk) begin
          successor_q     <= successor_stage[c];
          dead_q          <= dead_stage[c];
          decided_q       <= decided_end;
          current_q       <= current_end;
          current_color_q <= current_color_end;
        end

        assign successor_stage[c+1]     = successor_q;
        assign dead_stage[c+1]          = dead_q;
        assign decided_stage[c+1]       = decided_q;
        assign current_stage[c+1]       = current_q;
        assign current_color_stage[c+1] = current_color_q;
      end else begin : g_walk_done
        assign successor_stage[c+1]     = successor_stage[c];
        assign dead_stage[c+1]          = dead_stage[c];
        assign decided_stage[c+1]       = decided_end;
        assign current_stage[c+1]       = current_end;
        assign current_color_stage[c+1] = current_color_end;
      end
    end else begin : g_through
      assign valid_stage[c+1]         = valid_stage[c];
      assign forward_stage[c+1]       = forward_stage[c];
      assign inverse_stage[c+1]       = inverse_stage[c];
      assign in_used_stage[c+1]       = in_used_stage[c];
      assign out_used_stage[c+1]      = out_used_stage[c];
      assign payload_stage[c+1]       = payload_stage[c];
      assign color_stage[c+1]         = color_end;
      assign successor_stage[c+1]     = successor_stage[c];
      assign dead_stage[c+1]          = dead_stage[c];
      assign decided_stage[c+1]       = decided_end;
      assign current_stage[c+1]       = current_end;
      assign current_color_stage[c+1] = current_color_end;
    end
  end

  // ==========================================================================
  // Split into halves
  // ==========================================================================
  // Input 2s takes half color[s], input 2s+1 the other one. Half 0 is the
  // upper subnetwork, which a straight switch feeds from its input 0.
  logic [PERM-1:0]           forward_end;
  logic [PERM-1:0]           inverse_end;
  logic [COUNT*SIZE-1:0]     in_used_end;
  logic [COUNT*SIZE-1:0]     out_used_end;
  logic [COUNT*SWITCHES-1:0] color_end;

  assign forward_end  = forward_stage[CYCLES];
  assign inverse_end  = inverse_stage[CYCLES];
  assign in_used_end  = in_used_stage[CYCLES];
  assign out_used_end = out_used_stage[CYCLES];
  assign color_end    = color_stage[CYCLES];

  for (genvar u = 0; u < COUNT; u++) begin : g_split
    logic [SWITCHES-1:0] color;

    assign color = color_end[u*SWITCHES +: SWITCHES];

    for (genvar s = 0; s < SWITCHES; s++) begin : g_input_switch
      assign out_in_swap[u*SWITCHES+s] = color[s];

      for (genvar v = 0; v < 2; v++) begin : g_half
        localparam int CHILD = 2 * u + v;
        logic [BITS-1:0] input_index;

        assign input_index = {(BITS-1)'(s), color[s] ^ 1'(v)};
        assign child_forward[(CHILD*SWITCHES+s)*(BITS-1) +: BITS-1] =
          forward_end[(u*SIZE+int'(input_index))*BITS+1 +: BITS-1];
        assign child_in_used[CHILD*SWITCHES+s] = in_used_end[u*SIZE+int'(input_index)];
      end
    end

    for (genvar d = 0; d < SWITCHES; d++) begin : g_output_switch
      logic [BITS-1:0] source_even;
      logic [BITS-1:0] source_odd;
      logic            half_even;
      logic            half_odd;
      logic            used_even;
      logic            used_odd;

      assign source_even = inverse_end[(u*SIZE+2*d)*BITS +: BITS];
      assign source_odd  = inverse_end[(u*SIZE+2*d+1)*BITS +: BITS];
      assign half_even   = color[source_even[BITS-1:1]] ^ source_even[0];
      assign half_odd    = color[source_odd[BITS-1:1]] ^ source_odd[0];
      assign used_even   = out_used_end[u*SIZE+2*d];
      assign used_odd    = out_used_end[u*SIZE+2*d+1];

      assign out_out_swap[u*SWITCHES+d] = used_even ? half_even : (used_odd & ~half_odd);

      for (genvar v = 0; v < 2; v++) begin : g_half
        localparam int CHILD = 2 * u + v;
        logic take_even;
        logic take_odd;

        assign take_even = used_even && half_even == 1'(v);
        assign take_odd  = used_odd && half_odd == 1'(v);
        assign child_inverse[(CHILD*SWITCHES+d)*(BITS-1) +: BITS-1] =
          take_even ? source_even[BITS-1:1] : source_odd[BITS-1:1];
        assign child_out_used[CHILD*SWITCHES+d] = take_even | take_odd;
      end
    end
  end

  assign out_valid   = valid_stage[CYCLES];
  assign out_payload = payload_stage[CYCLES];

endmodule
