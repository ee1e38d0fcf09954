// ============================================================================
// vrf_loop_step.sv : one step of the looping algorithm on a subnetwork
// ============================================================================
module vrf_loop_step #(
  parameter int SIZE = 16
) (
  input  logic [SIZE*$clog2(SIZE)-1:0] successor,
  input  logic [SIZE-1:0]              dead,
  input  logic [SIZE/2-1:0]            decided,
  input  logic [SIZE/2-1:0]            color,
  input  logic [$clog2(SIZE)-1:0]      current,
  input  logic                         current_color,
  input  logic                         walking,

  output logic [SIZE/2-1:0]            decided_next,
  output logic [SIZE/2-1:0]            color_next,
  output logic [$clog2(SIZE)-1:0]      current_next,
  output logic                         current_color_next,
  output logic                         walking_next
);

  localparam int BITS     = $clog2(SIZE);
  localparam int SWITCHES = SIZE / 2;

  // ==========================================================================
  // Follow the loop
  // ==========================================================================
  // The input that must take the other half is the one feeding the partner
  // output of the current input's output.
  logic [BITS-1:0]   partner_input;
  logic [BITS-2:0]   partner_switch;
  logic              follow;

  assign partner_input  = successor[current*BITS +: BITS];
  assign partner_switch = partner_input[BITS-1:1];
  assign follow         = walking & ~dead[current] & ~decided[partner_switch];

  // ==========================================================================
  // Start a new loop
  // ==========================================================================
  // Paths start from a switch at one of their ends, so that one walk covers
  // the whole path; closed loops start anywhere.
  logic [SWITCHES-1:0] open_end;
  logic [SWITCHES-1:0] open_any;
  logic [BITS-2:0]     start_end;
  logic [BITS-2:0]     start_any;
  logic [BITS-2:0]     start_switch;
  logic                start_dead;

  for (genvar s = 0; s < SWITCHES; s++) begin : g_open
    assign open_any[s] = ~decided[s];
    assign open_end[s] = ~decided[s] & (dead[2*s] | dead[2*s+1]);
  end

  always_comb begin
    start_end = '0;
    start_any = '0;
    for (int s = SWITCHES - 1; s >= 0; s--) begin
      if (open_end[s]) begin
        start_end = (BITS-1)'(s);
      end
      if (open_any[s]) begin
        start_any = (BITS-1)'(s);
      end
    end
  end

  assign start_switch = (|open_end) ? start_end : start_any;
  assign start_dead   = dead[{start_switch, 1'b0}];

  // ==========================================================================
  // Next state
  // ==========================================================================
  always_comb begin
    decided_next       = decided;
    color_next         = color;
    current_next       = current;
    current_color_next = current_color;
    walking_next       = walking;
    if (follow) begin
      decided_next[partner_switch] = 1'b1;
      color_next[partner_switch]   = partner_input[0] ? current_color : ~current_color;
      current_next                 = partner_input ^ BITS'(1);
    end else if (|open_any) begin
      decided_next[start_switch] = 1'b1;
      color_next[start_switch]   = 1'b0;
      current_next               = {start_switch, start_dead};
      current_color_next         = start_dead;
      walking_next               = 1'b1;
    end
  end

endmodule
