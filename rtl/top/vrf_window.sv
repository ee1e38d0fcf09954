// ============================================================================
// vrf_window.sv : candidate fields of the pass selector's slots
// ============================================================================
module vrf_window
  import vrf_pkg::*;
#(
  parameter int WIDTH = 26
) (
  input  logic                                   clk,
  input  logic                                   scan_en,

  input  logic [NET_WIDTH-1:0]                   load,
  input  logic [NUM_SLICES*NET_PORTS*WIDTH-1:0]  head_data,
  output logic [NET_WIDTH*WIDTH-1:0]             slot_data
);

  // Slot 2d takes the head of slice d. Slot 2d+1 takes the head, or the
  // entry behind it when slot 2d loads at the same edge.
  for (genvar a = 0; a < NET_WIDTH; a++) begin : g_slot
    localparam int SLICE = a / NET_PORTS;
    localparam int ITEM  = a % NET_PORTS;

    logic             slot_clk;
    logic [WIDTH-1:0] fill_data;
    logic [WIDTH-1:0] slot_q;

    if (ITEM == 0) begin : g_first
      assign fill_data = head_data[SLICE*NET_PORTS*WIDTH +: WIDTH];
    end else begin : g_second
      assign fill_data = load[a-1] ? head_data[(SLICE*NET_PORTS+1)*WIDTH +: WIDTH]
                                   : head_data[SLICE*NET_PORTS*WIDTH +: WIDTH];
    end

    vrf_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[a]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= fill_data;
    end

    assign slot_data[a*WIDTH +: WIDTH] = slot_q;
  end

endmodule
