// ============================================================================
// vrf_cand_fifo.sv : candidate FIFO of one destination slice
// ============================================================================
module vrf_cand_fifo #(
  parameter int WIDTH = 26,
  parameter int DEPTH = 8,
  parameter int PORTS = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // candidates from the slice, item 0 the older
  input  logic [PORTS-1:0]       push_valid,
  input  logic [PORTS*WIDTH-1:0] push_data,

  // window refill
  input  logic [1:0]             pop_count,
  output logic [PORTS*WIDTH-1:0] head_data,
  output logic [PORTS-1:0]       head_avail,

  output logic                   cand_ready,
  output logic                   not_empty
);

  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [PTR_BITS-1:0]   write_ptr_q;
  logic [COUNT_BITS-1:0] count_q;
  logic                  ready_q;

  logic [WIDTH-1:0]      entry_value [DEPTH];
  logic [DEPTH-1:0]      entry_write;
  logic [WIDTH-1:0]      entry_data [DEPTH];
  logic [DEPTH-1:0]      entry_clk;

  logic [COUNT_BITS-1:0] push_count;
  logic [COUNT_BITS-1:0] count_pushed;
  logic [COUNT_BITS-1:0] count_next;

  // ==========================================================================
  // Write side
  // ==========================================================================
  always_comb begin
    push_count = '0;
    for (int m = 0; m < PORTS; m++) begin
      push_count = push_count + COUNT_BITS'(push_valid[m]);
    end
  end

  // A valid item goes behind the valid items below it.
  always_comb begin
    logic [PTR_BITS-1:0] slot;
    entry_write = '0;
    for (int e = 0; e < DEPTH; e++) begin
      entry_data[e] = push_data[0 +: WIDTH];
    end
    slot = write_ptr_q;
    for (int m = 0; m < PORTS; m++) begin
      if (push_valid[m]) begin
        entry_write[slot] = 1'b1;
        entry_data[slot]  = push_data[m*WIDTH +: WIDTH];
        slot              = slot + 1'b1;
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [WIDTH-1:0] entry_q;

    vrf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry_q <= entry_data[e];
    end

    assign entry_value[e] = entry_q;
  end

  // ==========================================================================
  // Pointers and count
  // ==========================================================================
  assign count_pushed = count_q + push_count;
  assign count_next   = count_pushed - COUNT_BITS'(pop_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      count_q     <= '0;
    end else begin
      write_ptr_q <= write_ptr_q + PTR_BITS'(push_count);
      count_q     <= count_next;
    end
  end

  // Ready ignores this cycle's pops, which come from the selector loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (DEPTH - int'(count_pushed)) >= 2 * PORTS;
    end
  end

  assign cand_ready = ready_q;
  assign not_empty  = count_q != '0;

  // ==========================================================================
  // Head entries
  // ==========================================================================
  // The heads feed the selector loop, so the read pointer is also kept
  // one-hot, in two copies that serve the low and the high half of the word.
  // That leaves a plain AND-OR for the read and no decode.
  localparam int LOW_BITS = WIDTH / 2;

  logic [DEPTH-1:0] low_hot_q;
  logic [DEPTH-1:0] high_hot_q;
  logic [DEPTH-1:0] hot_next;

  always_comb begin
    case (pop_count)
      2'd1:    hot_next = {low_hot_q[DEPTH-2:0], low_hot_q[DEPTH-1]};
      2'd2:    hot_next = {low_hot_q[DEPTH-3:0], low_hot_q[DEPTH-1:DEPTH-2]};
      default: hot_next = low_hot_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_hot_q  <= DEPTH'(1);
      high_hot_q <= DEPTH'(1);
    end else begin
      low_hot_q  <= hot_next;
      high_hot_q <= hot_next;
    end
  end

  for (genvar m = 0; m < PORTS; m++) begin : g_head
    always_comb begin
      logic [WIDTH-1:0] word;
      word = '0;
      for (int e = 0; e < DEPTH; e++) begin
        word[LOW_BITS-1:0]     |= {LOW_BITS{low_hot_q[(e-m+DEPTH)%DEPTH]}} &
                                  entry_value[e][LOW_BITS-1:0];
        word[WIDTH-1:LOW_BITS] |= {WIDTH-LOW_BITS{high_hot_q[(e-m+DEPTH)%DEPTH]}} &
                                  entry_value[e][WIDTH-1:LOW_BITS];
      end
      head_data[m*WIDTH +: WIDTH] = word;
    end

    assign head_avail[m] = int'(count_q) > m;
  end

endmodule
