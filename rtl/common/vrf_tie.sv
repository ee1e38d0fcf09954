// ============================================================================
// vrf_tie.sv : constant bit from a kept tie cell
// ============================================================================
module vrf_tie #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  // The LVT ties are placed as instantiated: the flow splits the fanout of the
  // RVT ties per load, and an ECO must find this constant at one cell.
  if (VALUE) begin : g_cell
    (* keep = "true" *) TIEHIx1_ASAP7_75t_L u_tie (
      .H (value)
    );
  end else begin : g_cell
    (* keep = "true" *) TIELOx1_ASAP7_75t_L u_tie (
      .L (value)
    );
  end

endmodule
