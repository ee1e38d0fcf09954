// ============================================================================
// vrf_pass_selector.sv : single-cycle admission of window slots to a pass
// ============================================================================
module vrf_pass_selector
  import vrf_pkg::*;
#(
  parameter int WIDTH = 26
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // Only the slice, bank and zero fields of the candidate words are read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NET_WIDTH*WIDTH-1:0]             slot_data,
  input  logic [NUM_SLICES*NET_PORTS*WIDTH-1:0]  head_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [NUM_SLICES*NET_PORTS-1:0]        head_avail,

  // a pass leaves the allocated state at this edge
  input  logic                                   launch,

  output logic [NET_WIDTH-1:0]                   admit,
  output logic [NET_WIDTH-1:0]                   second_read,
  output logic                                   alloc,
  output logic [NET_WIDTH-1:0]                   load,
  output logic [NUM_SLICES*2-1:0]                pop_count,
  output logic [NET_WIDTH-1:0]                   slot_valid,
  output logic                                   passes_pending
);

  // Class order between new and retried slots.
  localparam logic RETRY_FIRST = 1'b0;

  localparam int SLOTS      = NET_WIDTH;
  localparam int P          = NET_PORTS;
  localparam int ITEMS      = 2 * SLOTS;
  localparam int COUNT_BITS = $clog2(PASS_DEPTH + 1);

  // candidate word fields
  localparam int SRC_SLICE_LSB = 0;
  localparam int SRC_BANK_LSB  = 3;
  localparam int DST_BANK_LSB  = 13;
  localparam int ZERO_BIT      = 23;

  // item of slot a for fill 0 (hold), 1 (FIFO head) or 2 (entry behind it)
  function automatic int item_of(input int a, input int fill);
    return (fill == 0) ? a : SLOTS + (a / P) * P + fill - 1;
  endfunction

  function automatic int max_fill(input int a);
    return (P == 2 && a % 2 == 1) ? 2 : 1;
  endfunction

  // ==========================================================================
  // Loop state
  // ==========================================================================
  // Everything the admission reads is kept ready in registers: the age
  // order, and per slot pair whether b blocks a on its source bank or counts
  // against a on its source slice (same bank or slice, and b ranks higher).
  logic [SLOTS-1:0]        valid_q;
  logic [SLOTS-1:0]        eligible_q;
  logic [SLOTS-1:0]        reader_q;
  logic [SLOTS-1:0]        zero_q;
  logic [NUM_BANKS-1:0]    bank_hot_q    [SLOTS];
  logic [SLOTS-1:0]        older_q       [SLOTS];
  logic [SLOTS-1:0]        same_slice_q  [SLOTS];
  logic [SLOTS-1:0]        same_bank_q   [SLOTS];
  logic [SLOTS-1:0]        bank_block_q  [SLOTS];
  logic [SLOTS-1:0]        slice_block_q [SLOTS];
  // read only with two slots per destination slice
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_SLICES-1:0]   same_dst_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [COUNT_BITS-1:0]   pending_q;
  logic                    pause_q;

  logic [SLOTS-1:0]        valid_next;
  logic [SLOTS-1:0]        eligible_next;
  logic [SLOTS-1:0]        reader_next;
  logic [SLOTS-1:0]        zero_next;
  logic [NUM_BANKS-1:0]    bank_hot_next    [SLOTS];
  logic [SLOTS-1:0]        older_next       [SLOTS];
  logic [SLOTS-1:0]        beats_next       [SLOTS];
  logic [SLOTS-1:0]        same_slice_next  [SLOTS];
  logic [SLOTS-1:0]        same_bank_next   [SLOTS];
  logic [SLOTS-1:0]        bank_block_next  [SLOTS];
  logic [SLOTS-1:0]        slice_block_next [SLOTS];
  logic [NUM_SLICES-1:0]   same_dst_next;

  // ==========================================================================
  // Admission
  // ==========================================================================
  logic [SLOTS-1:0] bank_winner;
  logic [SLOTS-1:0] slice_full;
  logic [SLOTS-1:0] slice_taken;

  // level 1: source bank winners
  for (genvar a = 0; a < SLOTS; a++) begin : g_level1
    logic [SLOTS-1:0] blockers;

    for (genvar b = 0; b < SLOTS; b++) begin : g_col
      assign blockers[b] = reader_q[b] & bank_block_q[b][a];
    end

    assign bank_winner[a] = reader_q[a] & ~|blockers;
  end

  // level 2: reads per source slice
  // The bank winners ahead of a slot in its source slice hold distinct banks,
  // and a bank has one exactly when a reader of it ranks above the slot. So
  // counting the banks of those readers gives the same answer without waiting
  // for level 1.
  for (genvar a = 0; a < SLOTS; a++) begin : g_level2
    logic [SLOTS-1:0] ahead;

    for (genvar b = 0; b < SLOTS; b++) begin : g_col
      assign ahead[b] = reader_q[b] & slice_block_q[b][a];
    end

    assign slice_taken[a] = |ahead;
    if (P == 2) begin : g_two
      logic [NUM_BANKS-1:0] ahead_bank;

      for (genvar k = 0; k < NUM_BANKS; k++) begin : g_bank
        logic [SLOTS-1:0] bank_ahead;

        for (genvar b = 0; b < SLOTS; b++) begin : g_col
          assign bank_ahead[b] = ahead[b] & bank_hot_q[b][k];
        end

        assign ahead_bank[k] = |bank_ahead;
      end

      assign slice_full[a] = at_least_two(SLOTS'(ahead_bank));
    end else begin : g_one
      assign slice_full[a] = |ahead;
    end
  end

  // Level 0 (one write per destination bank) is already in eligible_q.
  assign admit       = {SLOTS{~pause_q}} & ((eligible_q & zero_q) | (bank_winner & ~slice_full));
  assign second_read = slice_taken;
  assign alloc       = |admit;

  // ==========================================================================
  // Refill
  // ==========================================================================
  logic [SLOTS-1:0] free;
  logic [2:0]       fill_hot [SLOTS];

  assign free = admit | ~valid_q;

  for (genvar d = 0; d < NUM_SLICES; d++) begin : g_refill
    if (P == 2) begin : g_pair
      assign load[2*d]           = free[2*d] & head_avail[2*d];
      assign load[2*d+1]         = free[2*d+1] & (load[2*d] ? head_avail[2*d+1] : head_avail[2*d]);
      assign fill_hot[2*d]       = {1'b0, load[2*d], ~load[2*d]};
      assign fill_hot[2*d+1]     = {load[2*d+1] & load[2*d], load[2*d+1] & ~load[2*d], ~load[2*d+1]};
      assign pop_count[2*d +: 2] = {1'b0, load[2*d]} + {1'b0, load[2*d+1]};
    end else begin : g_single
      assign load[d]             = free[d] & head_avail[d];
      assign fill_hot[d]         = {1'b0, load[d], ~load[d]};
      assign pop_count[2*d +: 2] = {1'b0, load[d]};
    end
  end

  // ==========================================================================
  // Item fields
  // ==========================================================================
  // Items 0..SLOTS-1 are the slots as they stand; item SLOTS + d*P + m is
  // entry m of slice d's candidate FIFO.
  logic [2:0]       item_src_slice [ITEMS];
  logic [2:0]       item_src_bank  [ITEMS];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]       item_dst_bank  [ITEMS];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ITEMS-1:0] item_zero;

  for (genvar x = 0; x < ITEMS; x++) begin : g_item
    if (x < SLOTS) begin : g_old
      assign item_src_slice[x] = slot_data[x*WIDTH+SRC_SLICE_LSB +: 3];
      assign item_src_bank[x]  = slot_data[x*WIDTH+SRC_BANK_LSB +: 3];
      assign item_dst_bank[x]  = slot_data[x*WIDTH+DST_BANK_LSB +: 3];
      assign item_zero[x]      = slot_data[x*WIDTH+ZERO_BIT];
    end else begin : g_head
      assign item_src_slice[x] = head_data[(x-SLOTS)*WIDTH+SRC_SLICE_LSB +: 3];
      assign item_src_bank[x]  = head_data[(x-SLOTS)*WIDTH+SRC_BANK_LSB +: 3];
      assign item_dst_bank[x]  = head_data[(x-SLOTS)*WIDTH+DST_BANK_LSB +: 3];
      assign item_zero[x]      = head_data[(x-SLOTS)*WIDTH+ZERO_BIT];
    end
  end

  // ==========================================================================
  // Next state
  // ==========================================================================
  // A slot that stays valid was passed over, so it is retried, and a loaded
  // slot is new. The class order therefore follows from the loads alone, and
  // the age order breaks ties: a loaded slot is the youngest, and slots
  // loaded at one edge rank by number.
  assign valid_next = load | (valid_q & ~admit);

  for (genvar a = 0; a < SLOTS; a++) begin : g_zero
    assign zero_next[a] = fill_hot[a][0] ? zero_q[a] :
                          fill_hot[a][1] ? item_zero[item_of(a, 1)] :
                                           item_zero[item_of(a, max_fill(a))];
    assign bank_hot_next[a] = fill_hot[a][0] ? bank_hot_q[a] :
                              fill_hot[a][1] ? NUM_BANKS'(1) << item_src_bank[item_of(a, 1)] :
                                               NUM_BANKS'(1) << item_src_bank[item_of(a, max_fill(a))];
  end

  for (genvar a = 0; a < SLOTS; a++) begin : g_order_row
    for (genvar b = 0; b < SLOTS; b++) begin : g_order
      if (b > a) begin : g_upper
        logic prio;

        assign older_next[a][b] = load[b] | (~load[a] & older_q[a][b]);
        assign prio = load[a] ? (load[b] | ~RETRY_FIRST) : (load[b] ? RETRY_FIRST : older_q[a][b]);
        assign beats_next[a][b] = prio;
        assign beats_next[b][a] = ~prio;
      end else if (b == a) begin : g_self
        assign older_next[a][b] = 1'b0;
        assign beats_next[a][b] = 1'b0;
      end else begin : g_lower
        assign older_next[a][b] = 1'b0;
      end
    end
  end

  // Every item pair that a refill can bring together is compared in
  // parallel with the admission, so only the final pick waits for the loads.
  for (genvar a = 0; a < SLOTS; a++) begin : g_pair_row
    for (genvar b = 0; b < SLOTS; b++) begin : g_pair
      if (b > a) begin : g_upper
        logic [8:0] slice_option;
        logic [8:0] bank_option;
        logic [8:0] pick;
        logic       hold_both;

        for (genvar fa = 0; fa < 3; fa++) begin : g_fill_a
          for (genvar fb = 0; fb < 3; fb++) begin : g_fill_b
            localparam int ITEM_A = item_of(a, fa);
            localparam int ITEM_B = item_of(b, fb);

            if ((fa == 0 && fb == 0) || fa > max_fill(a) || fb > max_fill(b)) begin : g_none
              assign slice_option[3*fa+fb] = 1'b0;
              assign bank_option[3*fa+fb]  = 1'b0;
            end else begin : g_compare
              assign slice_option[3*fa+fb] = item_src_slice[ITEM_A] == item_src_slice[ITEM_B];
              assign bank_option[3*fa+fb]  = item_src_slice[ITEM_A] == item_src_slice[ITEM_B] &&
                                             item_src_bank[ITEM_A] == item_src_bank[ITEM_B];
            end
            assign pick[3*fa+fb] = fill_hot[a][fa] & fill_hot[b][fb];
          end
        end

        assign hold_both             = fill_hot[a][0] & fill_hot[b][0];
        assign same_slice_next[a][b] = hold_both ? same_slice_q[a][b] : |(pick & slice_option);
        assign same_bank_next[a][b]  = hold_both ? same_bank_q[a][b] : |(pick & bank_option);

        // the two slots of one destination slice
        if (P == 2 && b == a + 1 && a % 2 == 0) begin : g_dst
          logic [8:0] dst_option;

          for (genvar fa = 0; fa < 3; fa++) begin : g_fill_a
            for (genvar fb = 0; fb < 3; fb++) begin : g_fill_b
              localparam int ITEM_A = item_of(a, fa);
              localparam int ITEM_B = item_of(b, fb);

              if ((fa == 0 && fb == 0) || fa > max_fill(a) || fb > max_fill(b)) begin : g_none
                assign dst_option[3*fa+fb] = 1'b0;
              end else begin : g_compare
                assign dst_option[3*fa+fb] = item_dst_bank[ITEM_A] == item_dst_bank[ITEM_B];
              end
            end
          end

          assign same_dst_next[a/2] = hold_both ? same_dst_q[a/2] : |(pick & dst_option);
        end
      end else begin : g_lower
        assign same_slice_next[a][b] = 1'b0;
        assign same_bank_next[a][b]  = 1'b0;
      end
    end
  end

  if (P != 2) begin : g_no_dst
    assign same_dst_next = '0;
  end

  for (genvar a = 0; a < SLOTS; a++) begin : g_block_row
    for (genvar b = 0; b < SLOTS; b++) begin : g_block
      if (b == a) begin : g_self
        assign bank_block_next[b][a]  = 1'b0;
        assign slice_block_next[b][a] = 1'b0;
      end else begin : g_other
        localparam int LOW  = (a < b) ? a : b;
        localparam int HIGH = (a < b) ? b : a;

        assign bank_block_next[b][a]  = same_bank_next[LOW][HIGH] & beats_next[b][a];
        assign slice_block_next[b][a] = same_slice_next[LOW][HIGH] & beats_next[b][a];
      end
    end
  end

  // level 0 for the next window
  for (genvar a = 0; a < SLOTS; a++) begin : g_level0
    if (P == 2) begin : g_pair
      localparam int OTHER = a ^ 1;
      assign eligible_next[a] = valid_next[a] &
                                ~(valid_next[OTHER] & same_dst_next[a/2] & beats_next[OTHER][a]);
    end else begin : g_single
      assign eligible_next[a] = valid_next[a];
    end
  end

  assign reader_next = eligible_next & ~zero_next;

  // ==========================================================================
  // Passes allocated and not launched
  // ==========================================================================
  logic [COUNT_BITS-1:0] pending_launched;
  logic [COUNT_BITS-1:0] pending_next;
  logic                  pause_if_alloc;
  logic                  pause_if_none;

  assign pending_launched = pending_q - COUNT_BITS'(launch);
  assign pending_next     = pending_launched + COUNT_BITS'(alloc);
  assign pause_if_alloc   = int'(pending_launched) + 1 >= PASS_DEPTH;
  assign pause_if_none    = int'(pending_launched) >= PASS_DEPTH;

  // ==========================================================================
  // Registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q    <= '0;
      eligible_q <= '0;
      reader_q   <= '0;
      pending_q  <= '0;
      pause_q    <= 1'b0;
    end else begin
      valid_q    <= valid_next;
      eligible_q <= eligible_next;
      reader_q   <= reader_next;
      pending_q  <= pending_next;
      pause_q    <= alloc ? pause_if_alloc : pause_if_none;
    end
  end

  // Entries of empty slots are never read, so these need no reset.
  always_ff @(posedge clk) begin
    zero_q     <= zero_next;
    bank_hot_q <= bank_hot_next;
    same_dst_q <= same_dst_next;
    for (int a = 0; a < SLOTS; a++) begin
      older_q[a]       <= older_next[a];
      same_slice_q[a]  <= same_slice_next[a];
      same_bank_q[a]   <= same_bank_next[a];
      bank_block_q[a]  <= bank_block_next[a];
      slice_block_q[a] <= slice_block_next[a];
    end
  end

  assign slot_valid     = valid_q;
  assign passes_pending = pending_q != '0;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  // two or more bits set, as a tree of four groups of four
  function automatic logic at_least_two(input logic [SLOTS-1:0] bits);
    logic [15:0] padded;
    logic [3:0]  group_one;
    logic [3:0]  group_two;
    padded = 16'(bits);
    for (int g = 0; g < 4; g++) begin
      logic [3:0] q;
      q            = padded[4*g +: 4];
      group_one[g] = |q;
      group_two[g] = (q[0] & q[1]) | (q[0] & q[2]) | (q[0] & q[3]) |
                     (q[1] & q[2]) | (q[1] & q[3]) | (q[2] & q[3]);
    end
    return (|group_two) |
           (group_one[0] & group_one[1]) | (group_one[0] & group_one[2]) |
           (group_one[0] & group_one[3]) | (group_one[1] & group_one[2]) |
           (group_one[1] & group_one[3]) | (group_one[2] & group_one[3]);
  endfunction

endmodule
