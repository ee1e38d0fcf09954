// ============================================================================
// vrf_bank_arbiter.sv : bank port grants and bank request registers
// ============================================================================
module vrf_bank_arbiter #(
  parameter int P          = vrf_pkg::NET_PORTS,
  parameter int READ_PORTS = vrf_pkg::READ_PORTS,
  parameter int WB_PORTS   = vrf_pkg::WB_PORTS,
  parameter int ENTRIES    = 2 * (READ_PORTS + WB_PORTS),
  parameter int READS      = 2 * READ_PORTS,
  parameter int WRITES     = 2 * WB_PORTS,
  parameter int OUTPUTS    = READ_PORTS + P + 2
) (
  input  logic                             clk,
  input  logic                             rst_q_n,
  input  logic                             scan_en,

  // lane entries
  input  logic [ENTRIES-1:0]               lane_valid,
  input  logic [ENTRIES-1:0]               lane_head,
  input  logic [ENTRIES-1:0]               lane_blocked,
  input  logic [READS-1:0]                 lane_forward,
  input  logic [READS-1:0][WRITES-1:0]     lane_forward_source,
  input  logic [ENTRIES-1:0][7:0]          lane_bank,
  input  logic [ENTRIES-1:0][6:0]          lane_addr,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]  lane_bank_older,
  input  logic [WB_PORTS-1:0][63:0]        lane_data,
  output logic [ENTRIES-1:0]               lane_grant,

  // permute source reads
  input  logic [P-1:0]                     perm_valid,
  input  logic [P-1:0][2:0]                perm_bank,
  input  logic [P-1:0][6:0]                perm_addr,
  output logic [P-1:0]                     perm_grant,

  // index reads
  input  logic [1:0]                       index_valid,
  input  logic [1:0][2:0]                  index_bank,
  input  logic [1:0][6:0]                  index_addr,
  output logic [1:0]                       index_grant,

  // banks that a lane read takes in this cycle
  output logic [7:0]                       lane_bank_busy,

  // permute writes of the oldest write entry, taken on write_strobe
  input  logic                             write_strobe,
  input  logic [P-1:0]                     write_valid,
  input  logic [P-1:0]                     write_zero,
  input  logic [P-1:0][2:0]                write_bank,
  input  logic [P-1:0][6:0]                write_addr,
  input  logic [P-1:0][63:0]               write_data,

  // crossbar selects: lane read ports, permute outputs, index outputs
  output logic [OUTPUTS-1:0][7:0]          read_select,
  output logic [READ_PORTS-1:0][WRITES-1:0] forward_select,

  // bank request registers
  output logic [7:0]                       bank_read_enable,
  output logic [7:0][6:0]                  bank_read_addr,
  output logic [7:0]                       bank_write_enable,
  output logic [7:0][6:0]                  bank_write_addr,
  output logic [7:0][63:0]                 bank_write_data
);

  localparam int FIRST_WB    = 2 * READ_PORTS;
  localparam int PERM_OUTPUT = READ_PORTS;
  localparam int INDEX_OUTPUT = READ_PORTS + P;

  logic [ENTRIES-1:0] eligible;

  // heads that no interlock holds back
  assign eligible = lane_valid & lane_head & ~lane_blocked;

  // ==========================================================================
  // Read port
  // ==========================================================================
  logic [ENTRIES-1:0]  read_pick;
  logic [ENTRIES-1:0]  read_older;
  logic [7:0]          lane_busy;
  logic [P-1:0][7:0]   perm_on;
  logic [P-1:0][7:0]   perm_take;
  logic [7:0]          perm_busy;
  logic [1:0][7:0]     index_on;
  logic [1:0][7:0]     index_take;
  logic [7:0]          index_busy;
  logic [7:0]          index_free;
  logic [READS-1:0]    bank_reads;
  logic [READS-1:0]    forward_pick;

  // A read behind a waiting write-back to its element takes no bank, so it
  // is granted as soon as it is its port's head.
  assign bank_reads   = eligible[READS-1:0] & ~lane_forward;
  assign forward_pick = eligible[READS-1:0] & lane_forward;

  // oldest eligible lane read of each bank
  always_comb begin
    read_pick  = '0;
    read_older = '0;
    lane_busy  = '0;
    for (int y = 0; y < FIRST_WB; y++) begin
      for (int x = 0; x < FIRST_WB; x++) begin
        read_older[y] = read_older[y] | (bank_reads[x] & lane_bank_older[x][y]);
      end
      read_pick[y] = bank_reads[y] & ~read_older[y];
      lane_busy    = lane_busy | (bank_reads[y] ? lane_bank[y] : 8'h00);
    end
  end

  // permute reads take a bank that no lane read wants, k = 0 first
  always_comb begin
    perm_busy = '0;
    for (int k = 0; k < P; k++) begin
      perm_on[k]   = perm_valid[k] ? (8'b1 << perm_bank[k]) : 8'h00;
      perm_take[k] = perm_on[k] & ~lane_busy & ~perm_busy;
      perm_busy    = perm_busy | perm_on[k];
      perm_grant[k] = |perm_take[k];
    end
  end

  // index reads come last
  always_comb begin
    index_busy = '0;
    index_free = ~lane_busy & ~perm_busy;
    for (int k = 0; k < 2; k++) begin
      index_on[k]    = index_valid[k] ? (8'b1 << index_bank[k]) : 8'h00;
      index_take[k]  = index_on[k] & index_free & ~index_busy;
      index_busy     = index_busy | index_on[k];
      index_grant[k] = |index_take[k];
    end
  end

  // read address select
  logic [7:0]      read_enable_next;
  logic [7:0][6:0] read_addr_next;

  always_comb begin
    read_enable_next = lane_busy | perm_busy | index_busy;
    read_addr_next   = '0;
    for (int b = 0; b < 8; b++) begin
      for (int y = 0; y < FIRST_WB; y++) begin
        read_addr_next[b] = read_addr_next[b] | ((read_pick[y] & lane_bank[y][b]) ? lane_addr[y] : 7'd0);
      end
      for (int k = 0; k < P; k++) begin
        read_addr_next[b] = read_addr_next[b] | (perm_take[k][b] ? perm_addr[k] : 7'd0);
      end
      for (int k = 0; k < 2; k++) begin
        read_addr_next[b] = read_addr_next[b] | (index_take[k][b] ? index_addr[k] : 7'd0);
      end
    end
  end

  // crossbar selects
  always_comb begin
    for (int p = 0; p < READ_PORTS; p++) begin
      read_select[p] = ((read_pick[2 * p] ? lane_bank[2 * p] : 8'h00)
                      | (read_pick[2 * p + 1] ? lane_bank[2 * p + 1] : 8'h00));
    end
    for (int k = 0; k < P; k++) begin
      read_select[PERM_OUTPUT + k] = perm_take[k];
    end
    for (int k = 0; k < 2; k++) begin
      read_select[INDEX_OUTPUT + k] = index_take[k];
    end
  end

  // forwarding selects, one write-back entry per lane read port
  always_comb begin
    for (int p = 0; p < READ_PORTS; p++) begin
      forward_select[p] = ((forward_pick[2 * p] ? lane_forward_source[2 * p] : '0)
                         | (forward_pick[2 * p + 1] ? lane_forward_source[2 * p + 1] : '0));
    end
  end

  // ==========================================================================
  // Write port
  // ==========================================================================
  logic [P-1:0][7:0]   permute_on;
  logic [7:0]          permute_banks;
  logic [ENTRIES-1:0]  write_pick;
  logic [ENTRIES-1:0]  write_older;
  logic [ENTRIES-1:0]  write_conflict;
  logic [ENTRIES-1:0]  write_grant;

  // banks of the permute writes, known before the strobe arrives
  always_comb begin
    permute_banks = '0;
    for (int m = 0; m < P; m++) begin
      permute_on[m] = write_valid[m] ? (8'b1 << write_bank[m]) : 8'h00;
      permute_banks = permute_banks | permute_on[m];
    end
  end

  // oldest eligible write-back of each bank; permute writes come first
  always_comb begin
    write_pick     = '0;
    write_older    = '0;
    write_conflict = '0;
    for (int y = FIRST_WB; y < ENTRIES; y++) begin
      for (int x = FIRST_WB; x < ENTRIES; x++) begin
        write_older[y] = write_older[y] | (eligible[x] & lane_bank_older[x][y]);
      end
      write_pick[y]     = eligible[y] & ~write_older[y];
      write_conflict[y] = |(lane_bank[y] & permute_banks);
    end
    write_grant = write_pick & ~({ENTRIES{write_strobe}} & write_conflict);
  end

  assign lane_grant = read_pick | write_grant | ENTRIES'(forward_pick);

  // write select
  logic [7:0]       write_enable_next;
  logic [7:0][6:0]  write_addr_next;
  logic [7:0][63:0] write_data_next;

  always_comb begin
    write_enable_next = write_strobe ? permute_banks : 8'h00;
    write_addr_next   = '0;
    write_data_next   = '0;
    for (int b = 0; b < 8; b++) begin
      for (int m = 0; m < P; m++) begin
        if (write_strobe & permute_on[m][b]) begin
          write_addr_next[b] = write_addr_next[b] | write_addr[m];
          write_data_next[b] = write_data_next[b] | (write_zero[m] ? 64'd0 : write_data[m]);
        end
      end
      for (int y = FIRST_WB; y < ENTRIES; y++) begin
        if (write_pick[y] & lane_bank[y][b]) begin
          write_enable_next[b] = 1'b1;
        end
        if (write_grant[y] & lane_bank[y][b]) begin
          write_addr_next[b] = write_addr_next[b] | lane_addr[y];
        end
      end
      for (int w = 0; w < WB_PORTS; w++) begin
        if (|(write_grant[FIRST_WB + 2 * w +: 2] & {lane_bank[FIRST_WB + 2 * w + 1][b], lane_bank[FIRST_WB + 2 * w][b]})) begin
          write_data_next[b] = write_data_next[b] | lane_data[w];
        end
      end
    end
  end

  // ==========================================================================
  // Bank request registers
  // ==========================================================================
  logic [7:0]      read_enable_q;
  logic [7:0][6:0] read_addr_q;
  logic [7:0]      write_enable_q;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      read_enable_q  <= '0;
      write_enable_q <= '0;
    end else begin
      read_enable_q  <= read_enable_next;
      write_enable_q <= write_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q <= read_addr_next;
  end

  for (genvar b = 0; b < 8; b++) begin : g_write
    logic        gated_clk;
    logic [6:0]  write_addr_q;
    logic [63:0] write_data_q;

    vrf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable_next[b]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      write_addr_q <= write_addr_next[b];
      write_data_q <= write_data_next[b];
    end

    assign bank_write_addr[b] = write_addr_q;
    assign bank_write_data[b] = write_data_q;
  end

  assign lane_bank_busy    = lane_busy;
  assign bank_read_enable  = read_enable_q;
  assign bank_read_addr    = read_addr_q;
  assign bank_write_enable = write_enable_q;

endmodule
