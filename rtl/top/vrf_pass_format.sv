// ============================================================================
// vrf_pass_format.sv : slice requests and permutation of an admitted pass
// ============================================================================
module vrf_pass_format
  import vrf_pkg::*;
#(
  parameter int WIDTH      = 26,
  parameter int COUNT_BITS = 5
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  // selection of this cycle
  input  logic                                      alloc,
  input  logic [NET_WIDTH-1:0]                      admit,
  input  logic [NET_WIDTH-1:0]                      second_read,
  input  logic [NET_WIDTH*WIDTH-1:0]                slot_data,

  // slice requests
  output logic [NUM_SLICES-1:0]                     net_pass_valid,
  output logic [NUM_SLICES*NET_PORTS-1:0]           net_rd_valid,
  output logic [NUM_SLICES*NET_PORTS*BANK_BITS-1:0] net_rd_bank,
  output logic [NUM_SLICES*NET_PORTS*ADDR_BITS-1:0] net_rd_addr,
  output logic [NUM_SLICES*NET_PORTS*TAG_BITS-1:0]  net_rd_tag,
  output logic [NUM_SLICES*NET_PORTS-1:0]           net_wr_valid,
  output logic [NUM_SLICES*NET_PORTS-1:0]           net_wr_zero,
  output logic [NUM_SLICES*NET_PORTS*BANK_BITS-1:0] net_wr_bank,
  output logic [NUM_SLICES*NET_PORTS*ADDR_BITS-1:0] net_wr_addr,

  // permutation, input 2s+k onto output 2d+m
  output logic                                      perm_valid,
  output logic [NET_WIDTH*$clog2(NET_WIDTH)-1:0]    perm_forward,
  output logic [NET_WIDTH*$clog2(NET_WIDTH)-1:0]    perm_inverse,
  output logic [NET_WIDTH-1:0]                      perm_in_used,
  output logic [NET_WIDTH-1:0]                      perm_out_used,
  output logic [NUM_TAGS*COUNT_BITS-1:0]            perm_tag_count,

  output logic                                      busy
);

  localparam int SLOTS      = NET_WIDTH;
  localparam int P          = NET_PORTS;
  localparam int INDEX_BITS = $clog2(NET_WIDTH);

  // candidate word fields
  localparam int SRC_SLICE_LSB = 0;
  localparam int SRC_BANK_LSB  = 3;
  localparam int SRC_ADDR_LSB  = 6;
  localparam int DST_BANK_LSB  = 13;
  localparam int DST_ADDR_LSB  = 16;
  localparam int ZERO_BIT      = 23;
  localparam int TAG_LSB       = 24;

  // ==========================================================================
  // Pass register
  // ==========================================================================
  logic                     pass_valid_q;
  logic [SLOTS-1:0]         pass_admit_q;
  // read only with two reads per source slice
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLOTS-1:0]         pass_second_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLOTS*WIDTH-1:0]   pass_data_q;
  logic                     pass_clk;

  vrf_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (alloc),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid_q <= 1'b0;
      pass_admit_q <= '0;
    end else begin
      pass_valid_q <= alloc;
      pass_admit_q <= admit;
    end
  end

  always_ff @(posedge pass_clk) begin
    pass_second_q <= second_read;
    pass_data_q   <= slot_data;
  end

  // ==========================================================================
  // Reads per source slice
  // ==========================================================================
  logic [SLOTS-1:0]            reader;
  logic [SLOTS-1:0]            read_select [SLOTS];
  logic [SLOTS-1:0]            rd_valid;
  logic [BANK_BITS-1:0]        rd_bank  [SLOTS];
  logic [ADDR_BITS-1:0]        rd_addr  [SLOTS];
  logic [TAG_BITS-1:0]         rd_tag   [SLOTS];
  logic [INDEX_BITS-1:0]       forward  [SLOTS];
  logic [INDEX_BITS-1:0]       inverse  [SLOTS];

  for (genvar a = 0; a < SLOTS; a++) begin : g_reader
    assign reader[a] = pass_valid_q & pass_admit_q[a] & ~pass_data_q[a*WIDTH+ZERO_BIT];
    if (P == 2) begin : g_pair
      assign inverse[a] = {pass_data_q[a*WIDTH+SRC_SLICE_LSB +: 3], pass_second_q[a]};
    end else begin : g_single
      assign inverse[a] = pass_data_q[a*WIDTH+SRC_SLICE_LSB +: 3];
    end
  end

  // Input i = s*P + k takes the admitted read of slice s that ranks k-th.
  for (genvar i = 0; i < SLOTS; i++) begin : g_input
    for (genvar a = 0; a < SLOTS; a++) begin : g_slot
      assign read_select[i][a] = reader[a] && inverse[a] == INDEX_BITS'(i);
    end

    always_comb begin
      rd_bank[i] = '0;
      rd_addr[i] = '0;
      rd_tag[i]  = '0;
      forward[i] = '0;
      for (int a = 0; a < SLOTS; a++) begin
        rd_bank[i] = rd_bank[i] | ({BANK_BITS{read_select[i][a]}} & pass_data_q[a*WIDTH+SRC_BANK_LSB +: BANK_BITS]);
        rd_addr[i] = rd_addr[i] | ({ADDR_BITS{read_select[i][a]}} & pass_data_q[a*WIDTH+SRC_ADDR_LSB +: ADDR_BITS]);
        rd_tag[i]  = rd_tag[i] | ({TAG_BITS{read_select[i][a]}} & pass_data_q[a*WIDTH+TAG_LSB +: TAG_BITS]);
        forward[i] = forward[i] | ({INDEX_BITS{read_select[i][a]}} & INDEX_BITS'(a));
      end
    end

    assign rd_valid[i] = |read_select[i];
  end

  // ==========================================================================
  // Elements per tag
  // ==========================================================================
  logic [COUNT_BITS-1:0] tag_count [NUM_TAGS];

  always_comb begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      tag_count[t] = '0;
      for (int a = 0; a < SLOTS; a++) begin
        if (pass_valid_q && pass_admit_q[a] && pass_data_q[a*WIDTH+TAG_LSB +: TAG_BITS] == TAG_BITS'(t)) begin
          tag_count[t] = tag_count[t] + 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================
  logic format_clk;

  vrf_clock_gate u_format_gate (
    .clk         (clk),
    .enable      (pass_valid_q),
    .test_enable (scan_en),
    .gated_clk   (format_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      net_pass_valid <= '0;
      net_rd_valid   <= '0;
      net_wr_valid   <= '0;
      net_wr_zero    <= '0;
      perm_valid     <= 1'b0;
    end else begin
      net_pass_valid <= {NUM_SLICES{pass_valid_q}};
      net_rd_valid   <= rd_valid;
      perm_valid     <= pass_valid_q;
      for (int a = 0; a < SLOTS; a++) begin
        net_wr_valid[a] <= pass_valid_q & pass_admit_q[a];
        net_wr_zero[a]  <= pass_valid_q & pass_admit_q[a] & pass_data_q[a*WIDTH+ZERO_BIT];
      end
    end
  end

  always_ff @(posedge format_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      net_rd_bank[i*BANK_BITS +: BANK_BITS]   <= rd_bank[i];
      net_rd_addr[i*ADDR_BITS +: ADDR_BITS]   <= rd_addr[i];
      net_rd_tag[i*TAG_BITS +: TAG_BITS]      <= rd_tag[i];
      net_wr_bank[i*BANK_BITS +: BANK_BITS]   <= pass_data_q[i*WIDTH+DST_BANK_LSB +: BANK_BITS];
      net_wr_addr[i*ADDR_BITS +: ADDR_BITS]   <= pass_data_q[i*WIDTH+DST_ADDR_LSB +: ADDR_BITS];
      perm_forward[i*INDEX_BITS +: INDEX_BITS] <= forward[i];
      perm_inverse[i*INDEX_BITS +: INDEX_BITS] <= inverse[i];
      perm_in_used[i]                          <= rd_valid[i];
      perm_out_used[i]                         <= reader[i];
    end
    for (int t = 0; t < NUM_TAGS; t++) begin
      perm_tag_count[t*COUNT_BITS +: COUNT_BITS] <= tag_count[t];
    end
  end

  assign busy = pass_valid_q;

endmodule
