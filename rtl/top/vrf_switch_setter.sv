// ============================================================================
// vrf_switch_setter.sv : Benes switch settings by the looping algorithm
// ============================================================================
module vrf_switch_setter
  import vrf_pkg::*;
#(
  parameter int PAYLOAD = 20
) (
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            scan_en,

  input  logic                                            in_valid,
  input  logic [NET_WIDTH*$clog2(NET_WIDTH)-1:0]          in_forward,
  input  logic [NET_WIDTH*$clog2(NET_WIDTH)-1:0]          in_inverse,
  input  logic [NET_WIDTH-1:0]                            in_in_used,
  input  logic [NET_WIDTH-1:0]                            in_out_used,
  input  logic [PAYLOAD-1:0]                              in_payload,

  // stage g, switch q at bit g*NET_WIDTH/2 + q; crossed when set
  output logic                                            out_valid,
  output logic [(2*$clog2(NET_WIDTH)-1)*NET_WIDTH/2-1:0]  out_settings,
  output logic [PAYLOAD-1:0]                              out_payload
);

  localparam int LEVELS   = $clog2(NET_WIDTH);
  localparam int STAGES   = 2 * LEVELS - 1;
  localparam int SWITCHES = NET_WIDTH / 2;
  localparam int SETTINGS = STAGES * SWITCHES;
  localparam int CARRY    = PAYLOAD + SETTINGS;

  // Walk steps per cycle by subnetwork size. One step at 16 inputs and two
  // at 8 leave room for the wires of the spine. At 4 inputs the walk is
  // short enough to run unregistered into the settings queue.
  function automatic int steps_of(input int size);
    return (size >= 16) ? 1 : 2;
  endfunction

  function automatic bit last_reg_of(input int size);
    return size > 4;
  endfunction

  // ==========================================================================
  // Levels of the recursion, subnetworks of NET_WIDTH >> l inputs
  // ==========================================================================
  // Each level carries the settings found so far beside the payload.
  logic                 level_valid    [LEVELS];
  logic [CARRY-1:0]     level_carry    [LEVELS];
  logic [NET_WIDTH*LEVELS-1:0] level_forward [LEVELS];
  logic [NET_WIDTH*LEVELS-1:0] level_inverse [LEVELS];
  logic [NET_WIDTH-1:0] level_in_used  [LEVELS];
  logic [NET_WIDTH-1:0] level_out_used [LEVELS];

  assign level_valid[0]    = in_valid;
  assign level_carry[0]    = {in_payload, {SETTINGS{1'b0}}};
  assign level_forward[0]  = in_forward;
  assign level_inverse[0]  = in_inverse;
  assign level_in_used[0]  = in_in_used;
  assign level_out_used[0] = in_out_used;

  for (genvar l = 0; l < LEVELS - 1; l++) begin : g_level
    localparam int SIZE  = NET_WIDTH >> l;
    localparam int COUNT = 1 << l;
    localparam int BITS  = LEVELS - l;
    localparam int IN_STAGE  = l;
    localparam int OUT_STAGE = STAGES - 1 - l;

    logic                          out_valid_level;
    logic [SWITCHES-1:0]           in_swap;
    logic [SWITCHES-1:0]           out_swap;
    logic [NET_WIDTH*(BITS-1)-1:0] child_forward;
    logic [NET_WIDTH*(BITS-1)-1:0] child_inverse;
    logic [NET_WIDTH-1:0]          child_in_used;
    logic [NET_WIDTH-1:0]          child_out_used;
    logic [CARRY-1:0]              carry;
    logic [CARRY-1:0]              carry_out;

    vrf_loop_level #(
      .SIZE     (SIZE),
      .COUNT    (COUNT),
      .STEPS    (steps_of(SIZE)),
      .LAST_REG (last_reg_of(SIZE)),
      .PAYLOAD  (CARRY)
    ) u_level (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .in_valid       (level_valid[l]),
      .in_forward     (level_forward[l][NET_WIDTH*BITS-1:0]),
      .in_inverse     (level_inverse[l][NET_WIDTH*BITS-1:0]),
      .in_in_used     (level_in_used[l]),
      .in_out_used    (level_out_used[l]),
      .in_payload     (level_carry[l]),
      .out_valid      (out_valid_level),
      .out_in_swap    (in_swap),
      .out_out_swap   (out_swap),
      .child_forward  (child_forward),
      .child_inverse  (child_inverse),
      .child_in_used  (child_in_used),
      .child_out_used (child_out_used),
      .out_payload    (carry)
    );

    always_comb begin
      carry_out = carry;
      carry_out[IN_STAGE*SWITCHES +: SWITCHES]  = in_swap;
      carry_out[OUT_STAGE*SWITCHES +: SWITCHES] = out_swap;
    end

    assign level_valid[l+1]    = out_valid_level;
    assign level_carry[l+1]    = carry_out;
    assign level_forward[l+1]  = (NET_WIDTH*LEVELS)'(child_forward);
    assign level_inverse[l+1]  = (NET_WIDTH*LEVELS)'(child_inverse);
    assign level_in_used[l+1]  = child_in_used;
    assign level_out_used[l+1] = child_out_used;
  end

  // ==========================================================================
  // Middle stage, subnetworks of two inputs
  // ==========================================================================
  localparam int MIDDLE = LEVELS - 1;

  logic [SWITCHES-1:0] middle_swap;
  logic [CARRY-1:0]    final_carry;

  for (genvar q = 0; q < SWITCHES; q++) begin : g_middle
    logic used_upper;
    logic used_lower;
    logic target_upper;
    logic target_lower;

    assign used_upper   = level_in_used[LEVELS-1][2*q];
    assign used_lower   = level_in_used[LEVELS-1][2*q+1];
    assign target_upper = level_forward[LEVELS-1][2*q];
    assign target_lower = level_forward[LEVELS-1][2*q+1];
    assign middle_swap[q] = used_upper ? target_upper : (used_lower & ~target_lower);
  end

  always_comb begin
    final_carry = level_carry[LEVELS-1];
    final_carry[MIDDLE*SWITCHES +: SWITCHES] = middle_swap;
  end

  assign out_valid    = level_valid[LEVELS-1];
  assign out_settings = final_carry[SETTINGS-1:0];
  assign out_payload  = final_carry[CARRY-1:SETTINGS];

endmodule
