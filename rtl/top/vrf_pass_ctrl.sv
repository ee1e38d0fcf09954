// ============================================================================
// vrf_pass_ctrl.sv : settings queue and launch of allocated passes
// ============================================================================
module vrf_pass_ctrl
  import vrf_pkg::*;
#(
  parameter int SETTINGS = 56,
  parameter int PAYLOAD  = 20
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // settings of the next pass in allocation order
  input  logic                    set_valid,
  input  logic [SETTINGS-1:0]     set_settings,
  input  logic [PAYLOAD-1:0]      set_payload,

  input  logic [NUM_SLICES*2-1:0] net_pass_ready,

  // a pass leaves the allocated state at this edge
  output logic                    launch_next,

  // launched pass, valid for the cycle after the launch edge
  output logic                    launch,
  output logic [SETTINGS-1:0]     launch_settings,
  output logic [PAYLOAD-1:0]      launch_payload,
  output logic [NUM_SLICES-1:0]   net_launch,
  output logic [NUM_SLICES-1:0]   net_swap_in,

  output logic                    queued
);

  localparam int ENTRY      = SETTINGS + PAYLOAD;
  localparam int PTR_BITS   = PASS_PTR_BITS;
  localparam int COUNT_BITS = PASS_PTR_BITS + 1;

  // ==========================================================================
  // Settings queue
  // ==========================================================================
  logic [PTR_BITS-1:0]   write_ptr_q;
  logic [PTR_BITS-1:0]   read_ptr_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [ENTRY-1:0]      entry_value [PASS_DEPTH];
  logic [ENTRY-1:0]      head;

  for (genvar e = 0; e < PASS_DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [ENTRY-1:0] entry_q;

    vrf_clock_gate u_gate (
      .clk         (clk),
      .enable      (set_valid && write_ptr_q == PTR_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {set_payload, set_settings};
    end

    assign entry_value[e] = entry_q;
  end

  // An empty queue passes the new settings straight to the launch, so a pass
  // whose slices are ready launches in the cycle its settings arrive.
  assign head = (count_q == '0) ? {set_payload, set_settings} : entry_value[read_ptr_q];

  // ==========================================================================
  // Launch
  // ==========================================================================
  // The slices' ready bits do not yet show a launch of the previous edge,
  // so after a launch the next pass is judged by bit 1.
  logic                  launch_q;
  logic [NUM_SLICES-1:0] ready_first;
  logic [NUM_SLICES-1:0] ready_second;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_ready
    assign ready_first[s]  = net_pass_ready[2*s];
    assign ready_second[s] = net_pass_ready[2*s+1];
  end

  assign launch_next = (count_q != '0 || set_valid) && (launch_q ? &ready_second : &ready_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
      launch_q    <= 1'b0;
      net_launch  <= '0;
      net_swap_in <= '0;
    end else begin
      write_ptr_q <= write_ptr_q + PTR_BITS'(set_valid);
      read_ptr_q  <= read_ptr_q + PTR_BITS'(launch_next);
      count_q     <= count_q + COUNT_BITS'(set_valid) - COUNT_BITS'(launch_next);
      launch_q    <= launch_next;
      net_launch  <= {NUM_SLICES{launch_next}};
      if (NET_PORTS == 2) begin
        net_swap_in <= launch_next ? head[NUM_SLICES-1:0] : '0;
      end
    end
  end

  // ==========================================================================
  // Launched pass
  // ==========================================================================
  logic launch_clk;

  vrf_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (launch_next),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_settings <= head[SETTINGS-1:0];
    launch_payload  <= head[ENTRY-1:SETTINGS];
  end

  assign launch = launch_q;
  assign queued = count_q != '0;

endmodule
