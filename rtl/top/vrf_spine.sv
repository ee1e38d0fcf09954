// ============================================================================
// vrf_spine.sv : pass selection, switch setting and inner network
// ============================================================================
module vrf_spine
  import vrf_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  // control logic
  input  logic                                      bcast_valid,
  input  logic [TAG_BITS-1:0]                       bcast_tag,
  input  logic [VL_BITS-1:0]                        bcast_count,
  output logic [NUM_TAGS-1:0]                       tag_done,
  output logic                                      pass_launched,
  output logic [4:0]                                elements_written,
  output logic                                      busy,

  // candidates from the slices
  input  logic [NUM_SLICES*NET_PORTS-1:0]           net_cand_valid,
  input  logic [NUM_SLICES*NET_PORTS*SLICE_BITS-1:0] net_cand_src_slice,
  input  logic [NUM_SLICES*NET_PORTS*BANK_BITS-1:0] net_cand_src_bank,
  input  logic [NUM_SLICES*NET_PORTS*ADDR_BITS-1:0] net_cand_src_addr,
  input  logic [NUM_SLICES*NET_PORTS*BANK_BITS-1:0] net_cand_dst_bank,
  input  logic [NUM_SLICES*NET_PORTS*ADDR_BITS-1:0] net_cand_dst_addr,
  input  logic [NUM_SLICES*NET_PORTS-1:0]           net_cand_zero,
  input  logic [NUM_SLICES*NET_PORTS*TAG_BITS-1:0]  net_cand_tag,
  output logic [NUM_SLICES-1:0]                     net_cand_ready,

  // passes to the slices
  output logic [NUM_SLICES-1:0]                     net_pass_valid,
  output logic [NUM_SLICES*NET_PORTS-1:0]           net_rd_valid,
  output logic [NUM_SLICES*NET_PORTS*BANK_BITS-1:0] net_rd_bank,
  output logic [NUM_SLICES*NET_PORTS*ADDR_BITS-1:0] net_rd_addr,
  output logic [NUM_SLICES*NET_PORTS*TAG_BITS-1:0]  net_rd_tag,
  output logic [NUM_SLICES*NET_PORTS-1:0]           net_wr_valid,
  output logic [NUM_SLICES*NET_PORTS-1:0]           net_wr_zero,
  output logic [NUM_SLICES*NET_PORTS*BANK_BITS-1:0] net_wr_bank,
  output logic [NUM_SLICES*NET_PORTS*ADDR_BITS-1:0] net_wr_addr,
  input  logic [NUM_SLICES*2-1:0]                   net_pass_ready,

  // network
  output logic [NUM_SLICES-1:0]                     net_launch,
  output logic [NUM_SLICES-1:0]                     net_swap_in,
  input  logic [NUM_SLICES*NET_PORTS*ELEM_BITS-1:0] net_out_data,
  output logic [NUM_SLICES-1:0]                     net_in_valid,
  output logic [NUM_SLICES-1:0]                     net_swap_out,
  output logic [NUM_SLICES*NET_PORTS*ELEM_BITS-1:0] net_in_data
);

  localparam int P          = NET_PORTS;
  localparam int SLOTS      = NET_WIDTH;
  localparam int WIDTH      = 26;
  localparam int INDEX_BITS = $clog2(NET_WIDTH);
  localparam int SETTINGS   = (2 * INDEX_BITS - 1) * NET_WIDTH / 2;
  localparam int COUNT_BITS = 5;
  localparam int PAYLOAD    = NUM_TAGS * COUNT_BITS;

  // ==========================================================================
  // Candidate FIFOs
  // ==========================================================================
  // candidate word: tag, zero, dst_addr, dst_bank, src_addr, src_bank, src_slice
  logic [NUM_SLICES*P*WIDTH-1:0] head_data;
  logic [NUM_SLICES*P-1:0]       head_avail;
  logic [NUM_SLICES*2-1:0]       pop_count;
  logic [NUM_SLICES-1:0]         fifo_not_empty;

  for (genvar d = 0; d < NUM_SLICES; d++) begin : g_fifo
    logic [P*WIDTH-1:0] push_data;

    for (genvar m = 0; m < P; m++) begin : g_item
      localparam int I = d * P + m;

      assign push_data[m*WIDTH +: WIDTH] = {
        net_cand_tag[I*TAG_BITS +: TAG_BITS],
        net_cand_zero[I],
        net_cand_dst_addr[I*ADDR_BITS +: ADDR_BITS],
        net_cand_dst_bank[I*BANK_BITS +: BANK_BITS],
        net_cand_src_addr[I*ADDR_BITS +: ADDR_BITS],
        net_cand_src_bank[I*BANK_BITS +: BANK_BITS],
        net_cand_src_slice[I*SLICE_BITS +: SLICE_BITS]
      };
    end

    vrf_cand_fifo #(
      .WIDTH (WIDTH),
      .DEPTH (8),
      .PORTS (P)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push_valid (net_cand_valid[d*P +: P]),
      .push_data  (push_data),
      .pop_count  (pop_count[2*d +: 2]),
      .head_data  (head_data[d*P*WIDTH +: P*WIDTH]),
      .head_avail (head_avail[d*P +: P]),
      .cand_ready (net_cand_ready[d]),
      .not_empty  (fifo_not_empty[d])
    );
  end

  // ==========================================================================
  // Window and pass selector
  // ==========================================================================
  logic [SLOTS*WIDTH-1:0] slot_data;
  logic [SLOTS-1:0]       load;
  logic [SLOTS-1:0]       admit;
  logic [SLOTS-1:0]       second_read;
  logic [SLOTS-1:0]       slot_valid;
  logic                   alloc;
  logic                   passes_pending;
  logic                   launch_next;

  vrf_window #(
    .WIDTH (WIDTH)
  ) u_window (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (load),
    .head_data (head_data),
    .slot_data (slot_data)
  );

  vrf_pass_selector #(
    .WIDTH (WIDTH)
  ) u_selector (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_data      (slot_data),
    .head_data      (head_data),
    .head_avail     (head_avail),
    .launch         (launch_next),
    .admit          (admit),
    .second_read    (second_read),
    .alloc          (alloc),
    .load           (load),
    .pop_count      (pop_count),
    .slot_valid     (slot_valid),
    .passes_pending (passes_pending)
  );

  // ==========================================================================
  // Requests and permutation
  // ==========================================================================
  logic                          perm_valid;
  logic [SLOTS*INDEX_BITS-1:0]   perm_forward;
  logic [SLOTS*INDEX_BITS-1:0]   perm_inverse;
  logic [SLOTS-1:0]              perm_in_used;
  logic [SLOTS-1:0]              perm_out_used;
  logic [PAYLOAD-1:0]            perm_tag_count;
  logic                          format_busy;

  vrf_pass_format #(
    .WIDTH      (WIDTH),
    .COUNT_BITS (COUNT_BITS)
  ) u_format (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .alloc          (alloc),
    .admit          (admit),
    .second_read    (second_read),
    .slot_data      (slot_data),
    .net_pass_valid (net_pass_valid),
    .net_rd_valid   (net_rd_valid),
    .net_rd_bank    (net_rd_bank),
    .net_rd_addr    (net_rd_addr),
    .net_rd_tag     (net_rd_tag),
    .net_wr_valid   (net_wr_valid),
    .net_wr_zero    (net_wr_zero),
    .net_wr_bank    (net_wr_bank),
    .net_wr_addr    (net_wr_addr),
    .perm_valid     (perm_valid),
    .perm_forward   (perm_forward),
    .perm_inverse   (perm_inverse),
    .perm_in_used   (perm_in_used),
    .perm_out_used  (perm_out_used),
    .perm_tag_count (perm_tag_count),
    .busy           (format_busy)
  );

  // ==========================================================================
  // Switch settings
  // ==========================================================================
  logic                set_valid;
  logic [SETTINGS-1:0] set_settings;
  logic [PAYLOAD-1:0]  set_payload;

  vrf_switch_setter #(
    .PAYLOAD (PAYLOAD)
  ) u_setter (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (perm_valid),
    .in_forward   (perm_forward),
    .in_inverse   (perm_inverse),
    .in_in_used   (perm_in_used),
    .in_out_used  (perm_out_used),
    .in_payload   (perm_tag_count),
    .out_valid    (set_valid),
    .out_settings (set_settings),
    .out_payload  (set_payload)
  );

  // ==========================================================================
  // Launch and network
  // ==========================================================================
  logic                launch;
  logic [SETTINGS-1:0] launch_settings;
  logic [PAYLOAD-1:0]  launch_payload;
  logic                deliver_valid;
  logic [PAYLOAD-1:0]  deliver_payload;
  logic                network_busy;
  logic                settings_queued;

  vrf_pass_ctrl #(
    .SETTINGS (SETTINGS),
    .PAYLOAD  (PAYLOAD)
  ) u_pass_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .set_valid       (set_valid),
    .set_settings    (set_settings),
    .set_payload     (set_payload),
    .net_pass_ready  (net_pass_ready),
    .launch_next     (launch_next),
    .launch          (launch),
    .launch_settings (launch_settings),
    .launch_payload  (launch_payload),
    .net_launch      (net_launch),
    .net_swap_in     (net_swap_in),
    .queued          (settings_queued)
  );

  vrf_network #(
    .PAYLOAD (PAYLOAD)
  ) u_network (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .launch          (launch),
    .launch_settings (launch_settings),
    .launch_payload  (launch_payload),
    .net_out_data    (net_out_data),
    .net_in_valid    (net_in_valid),
    .net_in_data     (net_in_data),
    .net_swap_out    (net_swap_out),
    .deliver_valid   (deliver_valid),
    .deliver_payload (deliver_payload),
    .busy            (network_busy)
  );

  // ==========================================================================
  // Element counts per tag
  // ==========================================================================
  vrf_tag_counter #(
    .COUNT_BITS (COUNT_BITS)
  ) u_tag_counter (
    .clk              (clk),
    .rst_n            (rst_n),
    .bcast_valid      (bcast_valid),
    .bcast_tag        (bcast_tag),
    .bcast_count      (bcast_count),
    .deliver_valid    (deliver_valid),
    .deliver_count    (deliver_payload),
    .tag_done         (tag_done),
    .elements_written (elements_written)
  );

  assign pass_launched = launch;

  // ==========================================================================
  // Busy
  // ==========================================================================
  logic busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= (|net_cand_valid) | (|fifo_not_empty) | (|slot_valid) | passes_pending |
                format_busy | settings_queued | network_busy | deliver_valid;
    end
  end

  assign busy = busy_q;

endmodule
