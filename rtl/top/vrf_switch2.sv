// ============================================================================
// vrf_switch2.sv : two-by-two switch of the permute network
// ============================================================================
module vrf_switch2 #(
  parameter int WIDTH = 64
) (
  input  logic             crossed,
  input  logic [WIDTH-1:0] in_upper,
  input  logic [WIDTH-1:0] in_lower,
  output logic [WIDTH-1:0] out_upper,
  output logic [WIDTH-1:0] out_lower
);

  assign out_upper = crossed ? in_lower : in_upper;
  assign out_lower = crossed ? in_upper : in_lower;

endmodule
