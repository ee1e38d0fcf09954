// ============================================================================
// vrf_slice.sv : lane slice with eight banks and outer network stages
// ============================================================================
module vrf_slice (
  input  logic                                           vclk,
  input  logic                                           rst_n,
  input  logic [2:0]                                     slice_id,
  input  logic                                           scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Scan chains are stitched after placement.
  input  logic [3:0]                                     scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]                                     scan_out,

  // lane read ports
  input  logic                                           lane_rd0_valid,
  input  logic [4:0]                                     lane_rd0_reg,
  input  logic [4:0]                                     lane_rd0_elem,
  output logic                                           lane_rd0_ready,
  output logic                                           lane_rd0_rvalid,
  output logic [63:0]                                    lane_rd0_rdata,
  input  logic                                           lane_rd1_valid,
  input  logic [4:0]                                     lane_rd1_reg,
  input  logic [4:0]                                     lane_rd1_elem,
  output logic                                           lane_rd1_ready,
  output logic                                           lane_rd1_rvalid,
  output logic [63:0]                                    lane_rd1_rdata,
  input  logic                                           lane_rd2_valid,
  input  logic [4:0]                                     lane_rd2_reg,
  input  logic [4:0]                                     lane_rd2_elem,
  output logic                                           lane_rd2_ready,
  output logic                                           lane_rd2_rvalid,
  output logic [63:0]                                    lane_rd2_rdata,

  // lane write-back ports
  input  logic                                           lane_wb0_valid,
  input  logic [4:0]                                     lane_wb0_reg,
  input  logic [4:0]                                     lane_wb0_elem,
  input  logic [63:0]                                    lane_wb0_data,
  output logic                                           lane_wb0_ready,
  input  logic                                           lane_wb1_valid,
  input  logic [4:0]                                     lane_wb1_reg,
  input  logic [4:0]                                     lane_wb1_elem,
  input  logic [63:0]                                    lane_wb1_data,
  output logic                                           lane_wb1_ready,

  // command broadcast
  input  logic                                           net_cmd_valid,
  input  logic [vrf_pkg::TAG_BITS-1:0]                   net_cmd_tag,
  input  logic [1:0]                                     net_cmd_op,
  input  logic [4:0]                                     net_cmd_vd,
  input  logic [4:0]                                     net_cmd_vs,
  input  logic [4:0]                                     net_cmd_vi,
  input  logic [vrf_pkg::VL_BITS-1:0]                    net_cmd_vl,
  input  logic [vrf_pkg::STRIDE_BITS-1:0]                net_cmd_stride,
  input  logic [vrf_pkg::STRIDE_BITS-1:0]                net_cmd_offset,
  input  logic [vrf_pkg::NF_BITS-1:0]                    net_cmd_nf,
  input  logic                                           net_cand_ready,

  // pass allocation
  input  logic                                           net_pass_valid,
  input  logic [vrf_pkg::NET_PORTS-1:0]                  net_rd_valid,
  input  logic [3*vrf_pkg::NET_PORTS-1:0]                net_rd_bank,
  input  logic [7*vrf_pkg::NET_PORTS-1:0]                net_rd_addr,
  input  logic [2*vrf_pkg::NET_PORTS-1:0]                net_rd_tag,
  input  logic [vrf_pkg::NET_PORTS-1:0]                  net_wr_valid,
  input  logic [vrf_pkg::NET_PORTS-1:0]                  net_wr_zero,
  input  logic [3*vrf_pkg::NET_PORTS-1:0]                net_wr_bank,
  input  logic [7*vrf_pkg::NET_PORTS-1:0]                net_wr_addr,

  // launch and delivery
  input  logic                                           net_launch,
  input  logic                                           net_swap_in,
  input  logic                                           net_in_valid,
  input  logic                                           net_swap_out,
  input  logic [64*vrf_pkg::NET_PORTS-1:0]               net_in_data,

  // candidates
  output logic [vrf_pkg::NET_PORTS-1:0]                  net_cand_valid,
  output logic [3*vrf_pkg::NET_PORTS-1:0]                net_cand_src_slice,
  output logic [3*vrf_pkg::NET_PORTS-1:0]                net_cand_src_bank,
  output logic [7*vrf_pkg::NET_PORTS-1:0]                net_cand_src_addr,
  output logic [3*vrf_pkg::NET_PORTS-1:0]                net_cand_dst_bank,
  output logic [7*vrf_pkg::NET_PORTS-1:0]                net_cand_dst_addr,
  output logic [vrf_pkg::NET_PORTS-1:0]                  net_cand_zero,
  output logic [2*vrf_pkg::NET_PORTS-1:0]                net_cand_tag,

  // pass state and launch data
  output logic [1:0]                                     net_pass_ready,
  output logic [64*vrf_pkg::NET_PORTS-1:0]               net_out_data
);

  localparam int P          = vrf_pkg::NET_PORTS;
  localparam int READ_PORTS = vrf_pkg::READ_PORTS;
  localparam int WB_PORTS   = vrf_pkg::WB_PORTS;
  localparam int PORTS      = READ_PORTS + WB_PORTS;
  localparam int ENTRIES    = 2 * PORTS;
  localparam int READS      = 2 * READ_PORTS;
  localparam int WRITES     = 2 * WB_PORTS;
  localparam int OUTPUTS    = READ_PORTS + P + 2;

  assign scan_out = '0;

  // ==========================================================================
  // Reset
  // ==========================================================================
  logic rst_q_n;

  always_ff @(posedge vclk) begin
    rst_q_n <= rst_n;
  end

  // ==========================================================================
  // Lane ports
  // ==========================================================================
  logic [PORTS-1:0]             port_valid;
  logic [PORTS-1:0][4:0]        port_reg;
  logic [PORTS-1:0][4:0]        port_elem;
  logic [PORTS-1:0][63:0]       port_data;
  logic [PORTS-1:0]             port_ready;
  logic [PORTS-1:0]             port_hold;
  logic [PORTS-1:0][9:0]        load_key;
  logic [PORTS-1:0][7:0]        load_bank;

  logic [ENTRIES-1:0]           entry_load;
  logic [ENTRIES-1:0]           entry_valid;
  logic [ENTRIES-1:0]           entry_head;
  logic [ENTRIES-1:0][9:0]      entry_key;
  logic [ENTRIES-1:0][7:0]      entry_bank;
  logic [ENTRIES-1:0][6:0]      entry_addr;
  // verilator lint_off UNUSEDSIGNAL
  // Read ports hold no data.
  logic [PORTS-1:0][63:0]       head_data;
  logic [PORTS-1:0][1:0][63:0]  slot_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [ENTRIES-1:0]           entry_blocked;
  logic [READS-1:0]             entry_forward;
  logic [READS-1:0][WRITES-1:0] entry_forward_source;
  logic [ENTRIES-1:0]           entry_grant;
  logic [ENTRIES-1:0][ENTRIES-1:0] entry_bank_older;

  logic                         perm_wait_long;
  logic                         idx_wait_long;
  logic [READ_PORTS-1:0]        read_admit;
  logic [7:0]                   lane_bank_busy;
  logic [vrf_pkg::NUM_TAGS-1:0] fence_clear;

  assign port_valid = {lane_wb1_valid, lane_wb0_valid, lane_rd2_valid, lane_rd1_valid, lane_rd0_valid};
  assign port_reg   = {lane_wb1_reg, lane_wb0_reg, lane_rd2_reg, lane_rd1_reg, lane_rd0_reg};
  assign port_elem  = {lane_wb1_elem, lane_wb0_elem, lane_rd2_elem, lane_rd1_elem, lane_rd0_elem};
  assign port_data  = {lane_wb1_data, lane_wb0_data, 64'd0, 64'd0, 64'd0};

  assign lane_rd0_ready = port_ready[0];
  assign lane_rd1_ready = port_ready[1];
  assign lane_rd2_ready = port_ready[2];
  assign lane_wb0_ready = port_ready[3];
  assign lane_wb1_ready = port_ready[4];

  // Lane reads stop while a permute source read or an index read keeps
  // losing its bank to them, because lane reads rank above both at the banks,
  // and while a new read could not be granted in time.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    if (p < READ_PORTS) begin : g_read_hold
      assign port_hold[p] = perm_wait_long | idx_wait_long | ~read_admit[p];
    end else begin : g_wb_hold
      assign port_hold[p] = 1'b0;
    end

    vrf_lane_skid #(
      .WITH_DATA (p >= READ_PORTS)
    ) u_skid (
      .clk       (vclk),
      .rst_n     (rst_n),
      .rst_q_n   (rst_q_n),
      .scan_en   (scan_en),
      .hold      (port_hold[p]),
      .in_valid  (port_valid[p]),
      .in_reg    (port_reg[p]),
      .in_elem   (port_elem[p]),
      .in_data   (port_data[p]),
      .in_ready  (port_ready[p]),
      .load      (entry_load[2*p +: 2]),
      .load_key  (load_key[p]),
      .load_bank (load_bank[p]),
      .valid     (entry_valid[2*p +: 2]),
      .head      (entry_head[2*p +: 2]),
      .key       (entry_key[2*p +: 2]),
      .bank      (entry_bank[2*p +: 2]),
      .addr      (entry_addr[2*p +: 2]),
      .head_data (head_data[p]),
      .slot_data (slot_data[p]),
      .pop       (entry_grant[2*p +: 2])
    );
  end

  vrf_lane_order u_order (
    .clk            (vclk),
    .rst_q_n        (rst_q_n),
    .load           (entry_load),
    .load_key       (load_key),
    .load_bank      (load_bank),
    .valid          (entry_valid),
    .head           (entry_head),
    .key            (entry_key),
    .bank           (entry_bank),
    .pop            (entry_grant),
    .cmd_valid      (net_cmd_valid),
    .cmd_tag        (net_cmd_tag),
    .blocked        (entry_blocked),
    .forward        (entry_forward),
    .forward_source (entry_forward_source),
    .bank_older     (entry_bank_older),
    .read_admit     (read_admit),
    .fence_clear    (fence_clear)
  );

  // ==========================================================================
  // Address generator
  // ==========================================================================
  logic [1:0]       idx_req_valid;
  logic [1:0][2:0]  idx_req_bank;
  logic [1:0][6:0]  idx_req_addr;
  logic [1:0]       idx_req_grant;
  logic [1:0]       idx_rsp_valid;
  logic [1:0][63:0] idx_rsp_data;

  vrf_addr_gen u_addr_gen (
    .clk            (vclk),
    .rst_n_q        (rst_q_n),
    .scan_en        (scan_en),
    .slice_id       (slice_id),
    .cmd_valid      (net_cmd_valid),
    .cmd_tag        (net_cmd_tag),
    .cmd_op         (net_cmd_op),
    .cmd_vd         (net_cmd_vd),
    .cmd_vs         (net_cmd_vs),
    .cmd_vi         (net_cmd_vi),
    .cmd_vl         (net_cmd_vl),
    .cmd_stride     (net_cmd_stride),
    .cmd_offset     (net_cmd_offset),
    .cmd_nf         (net_cmd_nf),
    .fence_clear    (fence_clear),
    .idx_req_valid  (idx_req_valid),
    .idx_req_bank   (idx_req_bank),
    .idx_req_addr   (idx_req_addr),
    .idx_req_grant  (idx_req_grant),
    .lane_bank_busy (lane_bank_busy),
    .idx_rsp_valid  (idx_rsp_valid),
    .idx_rsp_data   (idx_rsp_data),
    .cand_valid     (net_cand_valid),
    .cand_src_slice (net_cand_src_slice),
    .cand_src_bank  (net_cand_src_bank),
    .cand_src_addr  (net_cand_src_addr),
    .cand_dst_bank  (net_cand_dst_bank),
    .cand_dst_addr  (net_cand_dst_addr),
    .cand_zero      (net_cand_zero),
    .cand_tag       (net_cand_tag),
    .cand_ready     (net_cand_ready),
    .idx_wait_long  (idx_wait_long)
  );

  // ==========================================================================
  // Pass buffer
  // ==========================================================================
  logic [P-1:0]        perm_valid;
  logic [P-1:0][2:0]   perm_bank;
  logic [P-1:0][6:0]   perm_addr;
  logic [P-1:0]        perm_grant;
  logic [P-1:0][63:0]  perm_data;
  logic [P-1:0]        perm_landed;
  logic [P-1:0]        write_valid;
  logic [P-1:0]        write_zero;
  logic [P-1:0][2:0]   write_bank;
  logic [P-1:0][6:0]   write_addr;
  logic [P-1:0][63:0]  write_data;

  vrf_pass_buffer #(
    .P (P)
  ) u_pass (
    .clk         (vclk),
    .rst_q_n     (rst_q_n),
    .scan_en     (scan_en),
    .pass_valid  (net_pass_valid),
    .rd_valid    (net_rd_valid),
    .rd_bank     (net_rd_bank),
    .rd_addr     (net_rd_addr),
    .rd_tag      (net_rd_tag),
    .wr_valid    (net_wr_valid),
    .wr_zero     (net_wr_zero),
    .wr_bank     (net_wr_bank),
    .wr_addr     (net_wr_addr),
    .fence_clear (fence_clear),
    .read_valid  (perm_valid),
    .read_bank   (perm_bank),
    .read_addr   (perm_addr),
    .read_grant  (perm_grant),
    .read_data   (perm_data),
    .read_landed (perm_landed),
    .lane_bank_busy (lane_bank_busy),
    .wait_long   (perm_wait_long),
    .launch      (net_launch),
    .swap_in     (net_swap_in),
    .swap_out    (net_swap_out),
    .pass_ready  (net_pass_ready),
    .out_data    (net_out_data),
    .in_valid    (net_in_valid),
    .in_data     (net_in_data),
    .write_valid (write_valid),
    .write_zero  (write_zero),
    .write_bank  (write_bank),
    .write_addr  (write_addr),
    .write_data  (write_data)
  );

  // ==========================================================================
  // Bank arbitration
  // ==========================================================================
  logic [OUTPUTS-1:0][7:0]  read_select;
  logic [READ_PORTS-1:0][WRITES-1:0] forward_select;
  logic [7:0]               bank_read_enable;
  logic [7:0][6:0]          bank_read_addr;
  logic [7:0][63:0]         bank_read_data;
  logic [7:0]               bank_write_enable;
  logic [7:0][6:0]          bank_write_addr;
  logic [7:0][63:0]         bank_write_data;

  vrf_bank_arbiter #(
    .P (P)
  ) u_arbiter (
    .clk                 (vclk),
    .rst_q_n             (rst_q_n),
    .scan_en             (scan_en),
    .lane_valid          (entry_valid),
    .lane_head           (entry_head),
    .lane_blocked        (entry_blocked),
    .lane_forward        (entry_forward),
    .lane_forward_source (entry_forward_source),
    .lane_bank           (entry_bank),
    .lane_addr           (entry_addr),
    .lane_bank_older     (entry_bank_older),
    .lane_data           (head_data[PORTS-1:READ_PORTS]),
    .lane_grant          (entry_grant),
    .perm_valid          (perm_valid),
    .perm_bank           (perm_bank),
    .perm_addr           (perm_addr),
    .perm_grant          (perm_grant),
    .index_valid         (idx_req_valid),
    .index_bank          (idx_req_bank),
    .index_addr          (idx_req_addr),
    .index_grant         (idx_req_grant),
    .lane_bank_busy      (lane_bank_busy),
    .write_strobe        (net_in_valid),
    .write_valid         (write_valid),
    .write_zero          (write_zero),
    .write_bank          (write_bank),
    .write_addr          (write_addr),
    .write_data          (write_data),
    .read_select         (read_select),
    .forward_select      (forward_select),
    .bank_read_enable    (bank_read_enable),
    .bank_read_addr      (bank_read_addr),
    .bank_write_enable   (bank_write_enable),
    .bank_write_addr     (bank_write_addr),
    .bank_write_data     (bank_write_data)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================
  vrf_bank u_bank0 (
    .clk          (vclk),
    .read_enable  (bank_read_enable[0]),
    .read_addr    (bank_read_addr[0]),
    .read_data    (bank_read_data[0]),
    .write_enable (bank_write_enable[0]),
    .write_addr   (bank_write_addr[0]),
    .write_data   (bank_write_data[0])
  );

  vrf_bank u_bank1 (
    .clk          (vclk),
    .read_enable  (bank_read_enable[1]),
    .read_addr    (bank_read_addr[1]),
    .read_data    (bank_read_data[1]),
    .write_enable (bank_write_enable[1]),
    .write_addr   (bank_write_addr[1]),
    .write_data   (bank_write_data[1])
  );

  vrf_bank u_bank2 (
    .clk          (vclk),
    .read_enable  (bank_read_enable[2]),
    .read_addr    (bank_read_addr[2]),
    .read_data    (bank_read_data[2]),
    .write_enable (bank_write_enable[2]),
    .write_addr   (bank_write_addr[2]),
    .write_data   (bank_write_data[2])
  );

  vrf_bank u_bank3 (
    .clk          (vclk),
    .read_enable  (bank_read_enable[3]),
    .read_addr    (bank_read_addr[3]),
    .read_data    (bank_read_data[3]),
    .write_enable (bank_write_enable[3]),
    .write_addr   (bank_write_addr[3]),
    .write_data   (bank_write_data[3])
  );

  vrf_bank u_bank4 (
    .clk          (vclk),
    .read_enable  (bank_read_enable[4]),
    .read_addr    (bank_read_addr[4]),
    .read_data    (bank_read_data[4]),
    .write_enable (bank_write_enable[4]),
    .write_addr   (bank_write_addr[4]),
    .write_data   (bank_write_data[4])
  );

  vrf_bank u_bank5 (
    .clk          (vclk),
    .read_enable  (bank_read_enable[5]),
    .read_addr    (bank_read_addr[5]),
    .read_data    (bank_read_data[5]),
    .write_enable (bank_write_enable[5]),
    .write_addr   (bank_write_addr[5]),
    .write_data   (bank_write_data[5])
  );

  vrf_bank u_bank6 (
    .clk          (vclk),
    .read_enable  (bank_read_enable[6]),
    .read_addr    (bank_read_addr[6]),
    .read_data    (bank_read_data[6]),
    .write_enable (bank_write_enable[6]),
    .write_addr   (bank_write_addr[6]),
    .write_data   (bank_write_data[6])
  );

  vrf_bank u_bank7 (
    .clk          (vclk),
    .read_enable  (bank_read_enable[7]),
    .read_addr    (bank_read_addr[7]),
    .read_data    (bank_read_data[7]),
    .write_enable (bank_write_enable[7]),
    .write_addr   (bank_write_addr[7]),
    .write_data   (bank_write_data[7])
  );

  // ==========================================================================
  // Read crossbar
  // ==========================================================================
  logic [OUTPUTS-1:0]       out_valid;
  logic [OUTPUTS-1:0][63:0] out_data;

  vrf_read_xbar #(
    .OUTPUTS (OUTPUTS)
  ) u_xbar (
    .clk            (vclk),
    .rst_q_n        (rst_q_n),
    .scan_en        (scan_en),
    .select         (read_select),
    .bank_data      (bank_read_data),
    .forward_select (forward_select),
    .forward_data   (slot_data[PORTS-1:READ_PORTS]),
    .out_valid      (out_valid),
    .out_data       (out_data)
  );

  assign lane_rd0_rvalid = out_valid[0];
  assign lane_rd0_rdata  = out_data[0];
  assign lane_rd1_rvalid = out_valid[1];
  assign lane_rd1_rdata  = out_data[1];
  assign lane_rd2_rvalid = out_valid[2];
  assign lane_rd2_rdata  = out_data[2];

  assign perm_landed   = out_valid[READ_PORTS +: P];
  assign perm_data     = out_data[READ_PORTS +: P];
  assign idx_rsp_valid = out_valid[READ_PORTS + P +: 2];
  assign idx_rsp_data  = out_data[READ_PORTS + P +: 2];

endmodule
