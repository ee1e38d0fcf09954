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
  //
  // The ready bits of the end slices cross half the spine band, so launch_next
  // is built with them last: the bits of the slices nearest the spine's
  // centre are joined first, in a balanced tree, with the queue state and
  // launch_q, and the end slices' bits join at the last level. Every load
  // of launch_next has both of its results ready and lets launch_next only
  // select between them.
  logic                  launch_q;
  logic [NUM_SLICES-1:0] ready_first;
  logic [NUM_SLICES-1:0] ready_second;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_ready
    assign ready_first[s]  = net_pass_ready[2*s];
    assign ready_second[s] = net_pass_ready[2*s+1];
  end

  // Slices in order of their distance from the spine's centre, nearest
  // first: NUM_SLICES/2-1 and NUM_SLICES/2, then outwards in pairs.
  localparam int PAIRS = NUM_SLICES / 2;

  logic             pending;
  logic [PAIRS-2:0] pair_first;
  logic [PAIRS-2:0] pair_second;
  logic             near_first;
  logic             near_second;

  assign pending = count_q != '0 || set_valid;

  for (genvar p = 0; p < PAIRS - 1; p++) begin : g_pair
    assign pair_first[p]  = ready_first[PAIRS-1-p] & ready_first[PAIRS+p];
    assign pair_second[p] = ready_second[PAIRS-1-p] & ready_second[PAIRS+p];
  end

  // All but the outermost pair, with the queue state and launch_q
  assign near_first  = pending && !launch_q && &pair_first;
  assign near_second = pending &&  launch_q && &pair_second;

  // The outermost pair at the last level
  assign launch_next = (near_first  && ready_first[0]  && ready_first[NUM_SLICES-1])
                    || (near_second && ready_second[0] && ready_second[NUM_SLICES-1]);

  // Both results of each load, selected by launch_next
  logic [PTR_BITS-1:0]   read_ptr_kept;
  logic [PTR_BITS-1:0]   read_ptr_moved;
  logic [COUNT_BITS-1:0] count_kept;
  logic [COUNT_BITS-1:0] count_moved;
  logic [NUM_SLICES-1:0] swap_in_moved;

  assign read_ptr_kept  = read_ptr_q;
  assign read_ptr_moved = read_ptr_q + PTR_BITS'(1);
  assign count_kept     = count_q + COUNT_BITS'(set_valid);
  assign count_moved    = count_q + COUNT_BITS'(set_valid) - COUNT_BITS'(1);
  assign swap_in_moved  = head[NUM_SLICES-1:0];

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
      read_ptr_q  <= launch_next ? read_ptr_moved : read_ptr_kept;
      count_q     <= launch_next ? count_moved : count_kept;
      launch_q    <= launch_next;
      net_launch  <= {NUM_SLICES{launch_next}};
      if (NET_PORTS == 2) begin
        net_swap_in <= launch_next ? swap_in_moved : '0;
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
