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

  // Class order between new and retried slots, given to its tie cell
  localparam logic RETRY_FIRST = 1'b0;

  localparam int SLOTS      = NET_WIDTH;
  localparam int P          = NET_PORTS;
  localparam int ITEMS      = 2 * SLOTS;
  localparam int COUNT_BITS = $clog2(PASS_DEPTH + 1);
  localparam int CASES      = 1 << P;
  localparam int GROUPS     = 4;
  localparam int GROUP_SIZE = SLOTS / GROUPS;
  localparam int COPIES     = GROUPS + 2;
  localparam int PORT_COPY  = GROUPS;
  localparam int LOAD_COPY  = GROUPS + 1;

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

  // the copy of slot a's decisions that serves its pairs with slot b
  function automatic int copy_for(input int b);
    return b / GROUP_SIZE;
  endfunction

  // ==========================================================================
  // Loop state
  // ==========================================================================
  // Everything the admission reads is kept ready in registers: per slot
  // whether it reads and the bits of its source bank gated by that, and per
  // slot pair whether b blocks a on its source bank or counts against a on
  // its source slice (same bank or slice, and b ranks higher). Since exactly
  // one slot of a pair ranks higher, the two block bits of a pair together
  // give the field compare, which is therefore not kept apart.
  logic [SLOTS-1:0]        valid_q;
  logic [SLOTS-1:0]        reader_q;
  logic [SLOTS-1:0]        zero_ready_q;
  logic [2:0]              bank_one_q    [SLOTS];
  logic [2:0]              bank_naught_q [SLOTS];
  logic [SLOTS-1:0]        older_q       [SLOTS];
  logic [SLOTS-1:0]        bank_block_q  [SLOTS];
  logic [SLOTS-1:0]        slice_block_q [SLOTS];
  // read only with two slots per destination slice
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_SLICES-1:0]   same_dst_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [COUNT_BITS-1:0]   pending_q;
  logic [COPIES-1:0]       pause_q;

  logic [SLOTS-1:0]        valid_next;
  logic [SLOTS-1:0]        reader_next;
  logic [SLOTS-1:0]        zero_ready_next;
  logic [2:0]              bank_one_next    [SLOTS];
  logic [2:0]              bank_naught_next [SLOTS];
  logic [SLOTS-1:0]        older_next       [SLOTS];
  logic [SLOTS-1:0]        bank_block_next  [SLOTS];
  logic [SLOTS-1:0]        slice_block_next [SLOTS];
  logic [NUM_SLICES-1:0]   same_dst_next;

  // ==========================================================================
  // Admission
  // ==========================================================================
  // Level 2 asks whether the readers ahead of a slot in its source slice
  // name two banks or more. That holds exactly when some bit of the bank
  // number is 1 for one of them and 0 for another, so three pairs of OR
  // trees answer it without waiting for level 1. Level 0 is already in the
  // registered reader and zero bits.
  (* keep = "true" *) logic [SLOTS-1:0] bank_winner;
  (* keep = "true" *) logic [SLOTS-1:0] slice_full;
  logic [SLOTS-1:0] slice_taken;

  for (genvar a = 0; a < SLOTS; a++) begin : g_admission
    logic [SLOTS-1:0] blockers;
    logic [SLOTS-1:0] ahead_one    [3];
    logic [SLOTS-1:0] ahead_naught [3];
    // bits 2:1 are read only with two slots per destination slice
    /* verilator lint_off UNUSEDSIGNAL */
    logic [2:0]       any_one;
    logic [2:0]       any_naught;
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar b = 0; b < SLOTS; b++) begin : g_col
      if (b == a) begin : g_self
        assign blockers[b] = 1'b0;
        for (genvar i = 0; i < 3; i++) begin : g_bit
          assign ahead_one[i][b]    = 1'b0;
          assign ahead_naught[i][b] = 1'b0;
        end
      end else begin : g_other
        assign blockers[b] = reader_q[b] & bank_block_q[b][a];
        for (genvar i = 0; i < 3; i++) begin : g_bit
          assign ahead_one[i][b]    = slice_block_q[b][a] & bank_one_q[b][i];
          assign ahead_naught[i][b] = slice_block_q[b][a] & bank_naught_q[b][i];
        end
      end
    end

    for (genvar i = 0; i < 3; i++) begin : g_bit
      assign any_one[i]    = |ahead_one[i];
      assign any_naught[i] = |ahead_naught[i];
    end

    assign bank_winner[a] = reader_q[a] & ~|blockers;
    assign slice_taken[a] = any_one[0] | any_naught[0];
    if (P == 2) begin : g_two
      assign slice_full[a] = |(any_one & any_naught);
    end else begin : g_one
      assign slice_full[a] = slice_taken[a];
    end
  end

  // Each slot decision is built several times over from the kept level
  // results, one copy per group of slots that reads it, so that the
  // next-state logic sees no wide fan-out. Synthesis must not merge them.
  // The pause register is copied to match.
  (* dont_touch = "true" *) logic [COPIES*SLOTS-1:0] decision;

  for (genvar c = 0; c < COPIES; c++) begin : g_decision
    assign decision[c*SLOTS +: SLOTS] = {SLOTS{~pause_q[c]}} &
                                        (zero_ready_q | (bank_winner & ~slice_full));
  end

  assign admit       = decision[PORT_COPY*SLOTS +: SLOTS];
  assign second_read = slice_taken;
  assign alloc       = |admit;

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
  // Refill cases
  // ==========================================================================
  // The refill of a destination slice hangs only on its own P slot
  // decisions. Case k (bit m for slot d*P+m admitted) is worked out for
  // every k from registers alone, and the decisions then pick one.
  logic [CASES-1:0] case_load [SLOTS];
  logic [1:0]       case_fill [SLOTS][CASES];

  for (genvar d = 0; d < NUM_SLICES; d++) begin : g_case
    for (genvar k = 0; k < CASES; k++) begin : g_k
      localparam int FIRST = d * P;

      logic first_load;

      assign first_load               = (k[0] | ~valid_q[FIRST]) & head_avail[FIRST];
      assign case_load[FIRST][k]      = first_load;
      assign case_fill[FIRST][k]      = {1'b0, first_load};
      if (P == 2) begin : g_pair
        logic second_load;

        assign second_load = (k[1] | ~valid_q[FIRST+1]) &
                             (first_load ? head_avail[FIRST+1] : head_avail[FIRST]);
        assign case_load[FIRST+1][k] = second_load;
        assign case_fill[FIRST+1][k] = second_load ? (first_load ? 2'd2 : 2'd1) : 2'd0;
      end
    end
  end

  // pick the case of slot a's slice with copy c of its decisions
  function automatic logic pick_case(input logic [CASES-1:0] value, input int a, input int c,
                                     input logic [COPIES*SLOTS-1:0] decisions);
    int first;
    int k;
    first = (a / P) * P;
    k     = 0;
    for (int m = 0; m < P; m++) begin
      k = k | (int'(decisions[c*SLOTS+first+m]) << m);
    end
    return value[k];
  endfunction

  // ==========================================================================
  // Slot next state
  // ==========================================================================
  // A slot that stays valid was passed over, so it is retried, and a loaded
  // slot is new. The class order therefore follows from the loads alone, and
  // the age order breaks ties: a loaded slot is the youngest, and slots
  // loaded at one edge rank by number.
  //
  // The class order comes from a kept tie cell, so that synthesis cannot fold
  // it into the precomputed next states and a revision changes that cell
  // alone. It enters only the class bit of a slot for each fill, which is set
  // when the slot's class ranks first.
  logic retry_first;

  vrf_tie #(.VALUE(RETRY_FIRST)) u_class_order (
    .value (retry_first)
  );

  function automatic logic class_bit(input int fill, input logic retry_ahead);
    return (fill == 0) ? retry_ahead : ~retry_ahead;
  endfunction

  function automatic logic first_ranks(input int fill_a, input int fill_b, input logic older,
                                       input logic retry_ahead);
    if (fill_a != 0 && fill_b != 0) begin
      return 1'b1;
    end else if (fill_a != 0 || fill_b != 0) begin
      return class_bit(fill_a, retry_ahead);
    end
    return older;
  endfunction

  logic [CASES-1:0] case_valid  [SLOTS];
  logic [CASES-1:0] case_zero   [SLOTS];
  logic [2:0]       case_bank   [SLOTS][CASES];
  logic [CASES-1:0] case_usable [SLOTS];

  for (genvar a = 0; a < SLOTS; a++) begin : g_slot_case
    localparam int M = a % P;

    for (genvar k = 0; k < CASES; k++) begin : g_k
      always_comb begin
        case (case_fill[a][k])
          2'd1:    begin
            case_zero[a][k] = item_zero[item_of(a, 1)];
            case_bank[a][k] = item_src_bank[item_of(a, 1)];
          end
          2'd2:    begin
            case_zero[a][k] = item_zero[item_of(a, max_fill(a))];
            case_bank[a][k] = item_src_bank[item_of(a, max_fill(a))];
          end
          default: begin
            case_zero[a][k] = item_zero[a];
            case_bank[a][k] = item_src_bank[a];
          end
        endcase
      end

      assign case_valid[a][k] = case_load[a][k] | (valid_q[a] & ~k[M]);
    end
  end

  // level 0 for the next window: of the two slots of a slice naming one
  // destination bank, only the one that ranks higher stays usable
  for (genvar d = 0; d < NUM_SLICES; d++) begin : g_level0
    if (P == 2) begin : g_pair
      localparam int E = 2 * d;
      localparam int O = 2 * d + 1;

      for (genvar k = 0; k < CASES; k++) begin : g_k
        logic same_dst;
        logic first_wins;

        always_comb begin
          same_dst   = same_dst_q[d];
          first_wins = older_q[E][O];
          for (int fe = 0; fe < 2; fe++) begin
            for (int fo = 0; fo < 3; fo++) begin
              if (int'(case_fill[E][k]) == fe && int'(case_fill[O][k]) == fo) begin
                first_wins = first_ranks(fe, fo, older_q[E][O], retry_first);
                if (fe != 0 || fo != 0) begin
                  same_dst = item_dst_bank[item_of(E, fe)] == item_dst_bank[item_of(O, fo)];
                end
              end
            end
          end
        end

        assign case_usable[E][k] = case_valid[E][k] &
                                   ~(case_valid[O][k] & same_dst & ~first_wins);
        assign case_usable[O][k] = case_valid[O][k] &
                                   ~(case_valid[E][k] & same_dst & first_wins);
      end

      always_comb begin
        logic [CASES-1:0] value;
        for (int k = 0; k < CASES; k++) begin
          value[k] = same_dst_q[d];
          for (int fe = 0; fe < 2; fe++) begin
            for (int fo = 0; fo < 3; fo++) begin
              if ((fe != 0 || fo != 0) &&
                  int'(case_fill[E][k]) == fe && int'(case_fill[O][k]) == fo) begin
                value[k] = item_dst_bank[item_of(E, fe)] == item_dst_bank[item_of(O, fo)];
              end
            end
          end
        end
        same_dst_next[d] = pick_case(value, E, copy_for(E), decision);
      end
    end else begin : g_single
      assign case_usable[d] = case_valid[d];
      assign same_dst_next[d] = 1'b0;
    end
  end

  for (genvar a = 0; a < SLOTS; a++) begin : g_slot_next
    localparam int C = copy_for(a);

    always_comb begin
      logic [CASES-1:0] reader_case;
      logic [CASES-1:0] zero_ready_case;
      logic [CASES-1:0] one_case    [3];
      logic [CASES-1:0] naught_case [3];
      for (int k = 0; k < CASES; k++) begin
        reader_case[k]     = case_usable[a][k] & ~case_zero[a][k];
        zero_ready_case[k] = case_usable[a][k] & case_zero[a][k];
        for (int i = 0; i < 3; i++) begin
          one_case[i][k]    = reader_case[k] & case_bank[a][k][i];
          naught_case[i][k] = reader_case[k] & ~case_bank[a][k][i];
        end
      end
      valid_next[a]      = pick_case(case_valid[a], a, C, decision);
      reader_next[a]     = pick_case(reader_case, a, C, decision);
      zero_ready_next[a] = pick_case(zero_ready_case, a, C, decision);
      for (int i = 0; i < 3; i++) begin
        bank_one_next[a][i]    = pick_case(one_case[i], a, C, decision);
        bank_naught_next[a][i] = pick_case(naught_case[i], a, C, decision);
      end
    end
  end

  // ==========================================================================
  // Refill
  // ==========================================================================
  // The window and the FIFOs take separate copies.
  for (genvar a = 0; a < SLOTS; a++) begin : g_load
    assign load[a] = pick_case(case_load[a], a, LOAD_COPY, decision);
  end

  for (genvar d = 0; d < NUM_SLICES; d++) begin : g_pop
    for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_bit
      logic [CASES-1:0] value;

      for (genvar k = 0; k < CASES; k++) begin : g_k
        if (P == 2) begin : g_pair
          assign value[k] = (bit_index == 0) ? case_load[2*d][k] ^ case_load[2*d+1][k]
                                             : case_load[2*d][k] & case_load[2*d+1][k];
        end else begin : g_single
          assign value[k] = bit_index == 0 && case_load[d][k];
        end
      end

      assign pop_count[2*d+bit_index] = pick_case(value, d * P, PORT_COPY, decision);
    end
  end

  // ==========================================================================
  // Pair next state
  // ==========================================================================
  // Per slot and copy, the fill that the decisions choose, one-hot. Each
  // pair entry is worked out for every fill of its two slots and picked by
  // these, and the copies keep that fan-out local.
  (* dont_touch = "true" *) logic [3*GROUPS*SLOTS-1:0] fill_hot;

  for (genvar c = 0; c < GROUPS; c++) begin : g_fill_copy
    for (genvar a = 0; a < SLOTS; a++) begin : g_slot
      for (genvar f = 0; f < 3; f++) begin : g_fill
        logic [CASES-1:0] value;

        for (genvar k = 0; k < CASES; k++) begin : g_k
          assign value[k] = int'(case_fill[a][k]) == f;
        end

        assign fill_hot[(c*SLOTS+a)*3+f] = pick_case(value, a, c, decision);
      end
    end
  end

  for (genvar a = 0; a < SLOTS; a++) begin : g_pair_row
    for (genvar b = 0; b < SLOTS; b++) begin : g_pair
      if (b > a && P == 2 && b == a + 1 && a % 2 == 0) begin : g_inside
        // both slots of one slice: the cases of that slice pick directly
        always_comb begin
          logic [CASES-1:0] older_case;
          logic [CASES-1:0] first_case;
          logic [CASES-1:0] slice_case;
          logic [CASES-1:0] bank_case;
          for (int k = 0; k < CASES; k++) begin
            older_case[k] = older_q[a][b];
            first_case[k] = older_q[a][b];
            slice_case[k] = slice_block_q[a][b] | slice_block_q[b][a];
            bank_case[k]  = bank_block_q[a][b] | bank_block_q[b][a];
            for (int fa = 0; fa < 2; fa++) begin
              for (int fb = 0; fb < 3; fb++) begin
                if ((fa != 0 || fb != 0) &&
                    int'(case_fill[a][k]) == fa && int'(case_fill[b][k]) == fb) begin
                  older_case[k] = fb != 0;
                  first_case[k] = first_ranks(fa, fb, 1'b0, retry_first);
                  slice_case[k] = item_src_slice[item_of(a, fa)] == item_src_slice[item_of(b, fb)];
                  bank_case[k]  = slice_case[k] &&
                                  item_src_bank[item_of(a, fa)] == item_src_bank[item_of(b, fb)];
                end
              end
            end
          end
          older_next[a][b]       = pick_case(older_case, a, copy_for(a), decision);
          bank_block_next[a][b]  = pick_case(bank_case & first_case, a, copy_for(a), decision);
          bank_block_next[b][a]  = pick_case(bank_case & ~first_case, a, copy_for(a), decision);
          slice_block_next[a][b] = pick_case(slice_case & first_case, a, copy_for(a), decision);
          slice_block_next[b][a] = pick_case(slice_case & ~first_case, a, copy_for(a), decision);
        end
      end else if (b > a) begin : g_across
        localparam int COPY_A = copy_for(b);
        localparam int COPY_B = copy_for(a);

        logic [8:0] select;
        logic [8:0] older_option;
        logic [8:0] first_option;
        logic [8:0] slice_option;
        logic [8:0] bank_option;

        for (genvar fa = 0; fa < 3; fa++) begin : g_fill_a
          for (genvar fb = 0; fb < 3; fb++) begin : g_fill_b
            localparam int ITEM_A = item_of(a, fa);
            localparam int ITEM_B = item_of(b, fb);

            if (fa > max_fill(a) || fb > max_fill(b)) begin : g_none
              assign select[3*fa+fb]       = 1'b0;
              assign older_option[3*fa+fb] = 1'b0;
              assign first_option[3*fa+fb] = 1'b0;
              assign slice_option[3*fa+fb] = 1'b0;
              assign bank_option[3*fa+fb]  = 1'b0;
            end else begin : g_some
              assign select[3*fa+fb] = fill_hot[(COPY_A*SLOTS+a)*3+fa] &
                                       fill_hot[(COPY_B*SLOTS+b)*3+fb];
              if (fa == 0 && fb == 0) begin : g_hold
                assign older_option[3*fa+fb] = older_q[a][b];
                assign first_option[3*fa+fb] = older_q[a][b];
                assign slice_option[3*fa+fb] = slice_block_q[a][b] | slice_block_q[b][a];
                assign bank_option[3*fa+fb]  = bank_block_q[a][b] | bank_block_q[b][a];
              end else begin : g_fill
                assign older_option[3*fa+fb] = fb != 0;
                assign first_option[3*fa+fb] = first_ranks(fa, fb, 1'b0, retry_first);
                assign slice_option[3*fa+fb] = item_src_slice[ITEM_A] == item_src_slice[ITEM_B];
                assign bank_option[3*fa+fb]  = item_src_slice[ITEM_A] == item_src_slice[ITEM_B] &&
                                               item_src_bank[ITEM_A] == item_src_bank[ITEM_B];
              end
            end
          end
        end

        assign older_next[a][b]       = |(select & older_option);
        assign bank_block_next[a][b]  = |(select & bank_option & first_option);
        assign bank_block_next[b][a]  = |(select & bank_option & ~first_option);
        assign slice_block_next[a][b] = |(select & slice_option & first_option);
        assign slice_block_next[b][a] = |(select & slice_option & ~first_option);
      end else if (b == a) begin : g_self
        assign older_next[a][b]       = 1'b0;
        assign bank_block_next[a][b]  = 1'b0;
        assign slice_block_next[a][b] = 1'b0;
      end else begin : g_lower
        assign older_next[a][b] = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Passes allocated and not launched
  // ==========================================================================
  // launch comes from the slices' ready bits across the spine band, so both
  // results are formed ahead of it and launch only selects between them.
  logic [COUNT_BITS-1:0] pending_less;
  logic [COUNT_BITS-1:0] pending_kept;
  logic [COUNT_BITS-1:0] pending_launched;
  logic [COUNT_BITS-1:0] pending_next;
  logic                  pause_kept;
  logic                  pause_launched;
  logic                  pause_next;

  assign pending_less     = pending_q - COUNT_BITS'(1);
  assign pending_kept     = pending_q + COUNT_BITS'(alloc);
  assign pending_launched = pending_less + COUNT_BITS'(alloc);
  assign pause_kept       = int'(pending_q) + int'(alloc) >= PASS_DEPTH;
  assign pause_launched   = int'(pending_less) + int'(alloc) >= PASS_DEPTH;
  assign pending_next     = launch ? pending_launched : pending_kept;
  assign pause_next       = launch ? pause_launched : pause_kept;

  // ==========================================================================
  // Registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q      <= '0;
      reader_q     <= '0;
      zero_ready_q <= '0;
      pending_q    <= '0;
      pause_q      <= '0;
      for (int a = 0; a < SLOTS; a++) begin
        bank_one_q[a]    <= '0;
        bank_naught_q[a] <= '0;
      end
    end else begin
      valid_q      <= valid_next;
      reader_q     <= reader_next;
      zero_ready_q <= zero_ready_next;
      pending_q    <= pending_next;
      pause_q      <= {COPIES{pause_next}};
      for (int a = 0; a < SLOTS; a++) begin
        bank_one_q[a]    <= bank_one_next[a];
        bank_naught_q[a] <= bank_naught_next[a];
      end
    end
  end

  // Pair bits of empty slots are never read, so these need no reset.
  always_ff @(posedge clk) begin
    same_dst_q <= same_dst_next;
    for (int a = 0; a < SLOTS; a++) begin
      older_q[a]       <= older_next[a];
      bank_block_q[a]  <= bank_block_next[a];
      slice_block_q[a] <= slice_block_next[a];
    end
  end

  assign slot_valid     = valid_q;
  assign passes_pending = pending_q != '0;

endmodule
