// ============================================================================
// vrf_lane_order.sv : acceptance order, interlocks and fences of lane entries
// ============================================================================
module vrf_lane_order #(
  parameter int READ_PORTS = vrf_pkg::READ_PORTS,
  parameter int WB_PORTS   = vrf_pkg::WB_PORTS,
  parameter int PORTS      = READ_PORTS + WB_PORTS,
  parameter int ENTRIES    = 2 * PORTS,
  parameter int READS      = 2 * READ_PORTS,
  parameter int WRITES     = 2 * WB_PORTS
) (
  input  logic                             clk,
  input  logic                             rst_q_n,

  input  logic [ENTRIES-1:0]               load,
  input  logic [PORTS-1:0][9:0]            load_key,
  input  logic [PORTS-1:0][7:0]            load_bank,
  input  logic [ENTRIES-1:0]               valid,
  input  logic [ENTRIES-1:0]               head,
  input  logic [ENTRIES-1:0][9:0]          key,
  input  logic [ENTRIES-1:0][7:0]          bank,
  input  logic [ENTRIES-1:0]               pop,

  input  logic                             cmd_valid,
  input  logic [vrf_pkg::TAG_BITS-1:0]     cmd_tag,

  output logic [ENTRIES-1:0]               blocked,
  output logic [READS-1:0]                 forward,
  output logic [READS-1:0][WRITES-1:0]     forward_source,
  output logic [ENTRIES-1:0][ENTRIES-1:0]  bank_older,
  output logic [READ_PORTS-1:0]            read_admit,
  output logic [vrf_pkg::NUM_TAGS-1:0]     fence_clear
);

  localparam int FIRST_WB = 2 * READ_PORTS;

  // hazard[x][y]: entry x was accepted first, names the same element as y,
  // and one of the two writes it
  logic [ENTRIES-1:0][ENTRIES-1:0] hazard;

  // bank_older as it will be after this edge
  logic [ENTRIES-1:0][ENTRIES-1:0] older_next;

  // ==========================================================================
  // Pairwise order
  // ==========================================================================
  // Both matrices are written when the younger entry of a pair is loaded.
  // Entries loaded at one edge are ordered by port number, which puts reads
  // ahead of write-backs and wb0 ahead of wb1.
  for (genvar x = 0; x < ENTRIES; x++) begin : g_first
    for (genvar y = 0; y < ENTRIES; y++) begin : g_second
      localparam bit SAME_PORT = (x / 2) == (y / 2);
      localparam bit X_WRITES  = x >= FIRST_WB;
      localparam bit Y_WRITES  = y >= FIRST_WB;
      localparam bit X_FIRST   = (x / 2) < (y / 2);

      // interlock
      if (!SAME_PORT && (X_WRITES || Y_WRITES)) begin : g_hazard
        logic [9:0] key_x;
        logic       hazard_q;

        assign key_x = load[x] ? load_key[x / 2] : key[x];

        always_ff @(posedge clk) begin
          if (!rst_q_n) begin
            hazard_q <= 1'b0;
          end else if (pop[x]) begin
            hazard_q <= 1'b0;
          end else if (load[y]) begin
            hazard_q <= (load[x] ? X_FIRST : valid[x]) & (key_x == load_key[y / 2]);
          end else if (load[x]) begin
            hazard_q <= 1'b0;
          end
        end

        assign hazard[x][y] = hazard_q;
      end else begin : g_no_hazard
        assign hazard[x][y] = 1'b0;
      end

      // same bank, same direction
      if (!SAME_PORT && (X_WRITES == Y_WRITES)) begin : g_bank
        logic [7:0] bank_x;
        logic       older_load;
        logic       older_q;

        assign bank_x     = load[x] ? load_bank[x / 2] : bank[x];
        assign older_load = (load[x] ? X_FIRST : 1'b1) & (|(bank_x & load_bank[y / 2]));

        always_ff @(posedge clk) begin
          if (load[y]) begin
            older_q <= older_load;
          end else if (load[x]) begin
            older_q <= 1'b0;
          end
        end

        assign bank_older[x][y] = older_q;
        assign older_next[x][y] = load[y] ? older_load : (~load[x] & older_q);
      end else begin : g_no_bank
        assign bank_older[x][y] = 1'b0;
        assign older_next[x][y] = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Interlocks and forwarding
  // ==========================================================================
  // A read is never held back. Behind an older waiting write-back to its
  // element it takes the data of that write-back instead of the bank.
  for (genvar y = 0; y < ENTRIES; y++) begin : g_blocked
    logic [ENTRIES-1:0] column;

    for (genvar x = 0; x < ENTRIES; x++) begin : g_row
      assign column[x] = hazard[x][y];
    end

    if (y < FIRST_WB) begin : g_read
      assign blocked[y] = 1'b0;
      assign forward[y] = |column;
    end else begin : g_write
      assign blocked[y] = |column;
    end
  end

  // younger[x][z]: write-back z waits and was accepted after x. Across ports
  // it is the write-back interlock, which holds only where both name one
  // element, and that is all the pick below needs.
  logic [WRITES-1:0][WRITES-1:0] younger;

  for (genvar x = 0; x < WRITES; x++) begin : g_younger_first
    for (genvar z = 0; z < WRITES; z++) begin : g_younger_second
      if (x == z) begin : g_self
        assign younger[x][z] = 1'b0;
      end else if ((x / 2) == (z / 2)) begin : g_same_port
        assign younger[x][z] = head[FIRST_WB + x] & valid[FIRST_WB + z];
      end else begin : g_other_port
        assign younger[x][z] = hazard[FIRST_WB + x][FIRST_WB + z];
      end
    end
  end

  // youngest older write-back of each read entry
  for (genvar y = 0; y < FIRST_WB; y++) begin : g_source
    for (genvar x = 0; x < WRITES; x++) begin : g_candidate
      logic [WRITES-1:0] overtaken;

      for (genvar z = 0; z < WRITES; z++) begin : g_later
        assign overtaken[z] = younger[x][z] & hazard[FIRST_WB + z][y];
      end

      assign forward_source[y][x] = hazard[FIRST_WB + x][y] & ~|overtaken;
    end
  end

  // ==========================================================================
  // Read admission
  // ==========================================================================
  // A read port takes a request at the next edge only if its read of the
  // next cycle, if any, is the oldest read of its bank then, and so is
  // granted in that cycle. Each read port then holds at most one waiting
  // read, every bank with a waiting read grants one in each cycle, and a bank
  // is named by at most three reads, so a new read finds at most two older
  // ones of its bank and waits at most two cycles, which holds the read
  // latency to 6.
  logic [READS-1:0] read_next;
  logic [READS-1:0] read_first;

  assign read_next = (valid[READS-1:0] & ~pop[READS-1:0]) | load[READS-1:0];

  // next cycle's reads with no older read of their bank
  for (genvar y = 0; y < READS; y++) begin : g_read_first
    logic [READS-1:0] older;

    for (genvar x = 0; x < READS; x++) begin : g_older
      assign older[x] = read_next[x] & older_next[x][y];
    end

    assign read_first[y] = ~|older;
  end

  for (genvar p = 0; p < READ_PORTS; p++) begin : g_admit
    assign read_admit[p] = ~|(read_next[2*p +: 2] & ~read_first[2*p +: 2]);
  end

  // ==========================================================================
  // Fence marks
  // ==========================================================================
  logic [vrf_pkg::NUM_TAGS-1:0]              cmd_hit;
  logic [ENTRIES-1:0][vrf_pkg::NUM_TAGS-1:0] mark_q;
  logic [vrf_pkg::NUM_TAGS-1:0]              marked;
  logic [vrf_pkg::NUM_TAGS-1:0]              fence_clear_q;

  assign cmd_hit = cmd_valid ? (vrf_pkg::NUM_TAGS'(1) << cmd_tag) : '0;

  // An entry loaded at the broadcast edge is marked too, which only delays
  // the command.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_mark
    always_ff @(posedge clk) begin
      if (!rst_q_n) begin
        mark_q[e] <= '0;
      end else if (load[e]) begin
        mark_q[e] <= cmd_hit;
      end else if (pop[e]) begin
        mark_q[e] <= '0;
      end else if (valid[e]) begin
        mark_q[e] <= mark_q[e] | cmd_hit;
      end
    end
  end

  always_comb begin
    marked = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      marked = marked | mark_q[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      fence_clear_q <= '1;
    end else begin
      fence_clear_q <= ~marked & ~cmd_hit;
    end
  end

  assign fence_clear = fence_clear_q;

endmodule
