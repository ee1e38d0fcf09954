// ============================================================================
// vrf_pass_fifo.sv : queue with a registered head entry
// ============================================================================
module vrf_pass_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_q_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int PTR_BITS = $clog2(DEPTH);

  // pointers carry one wrap bit
  logic [PTR_BITS:0]   write_ptr_q;
  logic [PTR_BITS:0]   read_ptr_q;
  logic                head_valid_q;
  logic [WIDTH-1:0]    head_q;
  logic                stored;
  logic                head_free;
  logic                head_load;
  logic                take_stored;
  logic                store;
  logic [WIDTH-1:0]    stored_data;
  logic [WIDTH-1:0]    head_next;

  // The head is refilled from the store, or straight from the push when the
  // store is empty, so the head multiplexer select does not wait for pop.
  assign stored      = write_ptr_q != read_ptr_q;
  assign head_free   = ~head_valid_q | pop;
  assign take_stored = head_free & stored;
  assign head_load   = head_free & (stored | push);
  assign store       = push & ~(head_free & ~stored);
  assign head_next   = stored ? stored_data : push_data;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      write_ptr_q  <= '0;
      read_ptr_q   <= '0;
      head_valid_q <= 1'b0;
    end else begin
      if (store) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (take_stored) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      head_valid_q <= ~head_free | stored | push;
    end
  end

  // head register
  logic head_clk;

  vrf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= head_next;
  end

  // store
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] entry_q;

    vrf_clock_gate u_gate (
      .clk         (clk),
      .enable      (store && (write_ptr_q[PTR_BITS-1:0] == PTR_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_q <= push_data;
    end

    assign entry[i] = entry_q;
  end

  assign stored_data = entry[read_ptr_q[PTR_BITS-1:0]];
  assign head_valid  = head_valid_q;
  assign head_data   = head_q;

endmodule
