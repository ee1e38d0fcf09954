// ============================================================================
// vrf_read_hold_tb.sv : lane reads beside gathers that wait on one bank
// ============================================================================
`timescale 1ns / 1ps

module vrf_read_hold_tb;

  localparam int LANES         = 8;
  localparam int READ_PORTS    = 3;
  localparam int WB_PORTS      = 2;
  localparam int PORTS         = READ_PORTS + WB_PORTS;
  localparam int LATENCY_MIN   = 4;
  localparam int LATENCY_LIMIT = 6;

  // the slice and bank that the one-bank permutes read
  localparam int SLICE         = 3;
  localparam int BANK          = 1;

  // Holds of a lane read port for a permute or index read that waits on a
  // bank the lane reads take must stay shorter than HOLD_LIMIT cycles.
  localparam int  HOLD_LIMIT   = 16;
  localparam real RATE_MIN     = 2.0;

  // lane SLICE streams reads of these registers, which no command names
  localparam int STREAM_FIRST  = 24;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic vclk = 1'b0;
  logic pclk = 1'b0;
  int   vcycle = 0;

  always #0.5 vclk = ~vclk;

  initial begin
    #3.1;
    forever begin
      #5.0 pclk = ~pclk;
    end
  end

  always @(posedge vclk) begin
    vcycle <= vcycle + 1;
  end

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  logic [LANES-1:0][READ_PORTS-1:0]        rd_valid;
  logic [LANES-1:0][READ_PORTS-1:0][4:0]   rd_reg;
  logic [LANES-1:0][READ_PORTS-1:0][4:0]   rd_elem;
  wire  [LANES-1:0][READ_PORTS-1:0]        rd_ready;
  wire  [LANES-1:0][READ_PORTS-1:0]        rd_rvalid;
  wire  [LANES-1:0][READ_PORTS-1:0][63:0]  rd_rdata;

  logic [LANES-1:0][WB_PORTS-1:0]          wb_valid;
  logic [LANES-1:0][WB_PORTS-1:0][4:0]     wb_reg;
  logic [LANES-1:0][WB_PORTS-1:0][4:0]     wb_elem;
  logic [LANES-1:0][WB_PORTS-1:0][63:0]    wb_data;
  wire  [LANES-1:0][WB_PORTS-1:0]          wb_ready;

  logic        vrst_n;
  logic        prst_n;
  logic        cmd_valid;
  wire         cmd_ready;
  logic [1:0]  cmd_op;
  logic [4:0]  cmd_vd;
  logic [4:0]  cmd_vs;
  logic [4:0]  cmd_vi;
  logic [8:0]  cmd_vl;
  logic [7:0]  cmd_stride;
  logic [7:0]  cmd_offset;
  logic [3:0]  cmd_nf;
  logic [3:0]  cmd_tag;
  wire         cmd_done;
  wire  [3:0]  cmd_done_tag;

  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [39:0] scan_in   = '0;
  wire  [39:0] scan_out;

  vrf_top dut (
    .vclk                  (vclk),
    .vrst_n                (vrst_n),
    .pclk                  (pclk),
    .prst_n                (prst_n),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .cmd_valid             (cmd_valid),
    .cmd_ready             (cmd_ready),
    .cmd_op                (cmd_op),
    .cmd_vd                (cmd_vd),
    .cmd_vs                (cmd_vs),
    .cmd_vi                (cmd_vi),
    .cmd_vl                (cmd_vl),
    .cmd_stride            (cmd_stride),
    .cmd_offset            (cmd_offset),
    .cmd_nf                (cmd_nf),
    .cmd_tag               (cmd_tag),
    .cmd_done              (cmd_done),
    .cmd_done_tag          (cmd_done_tag),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .lane0_rd0_valid       (rd_valid[0][0]),
    .lane0_rd0_reg         (rd_reg[0][0]),
    .lane0_rd0_elem        (rd_elem[0][0]),
    .lane0_rd0_ready       (rd_ready[0][0]),
    .lane0_rd0_rvalid      (rd_rvalid[0][0]),
    .lane0_rd0_rdata       (rd_rdata[0][0]),
    .lane0_rd1_valid       (rd_valid[0][1]),
    .lane0_rd1_reg         (rd_reg[0][1]),
    .lane0_rd1_elem        (rd_elem[0][1]),
    .lane0_rd1_ready       (rd_ready[0][1]),
    .lane0_rd1_rvalid      (rd_rvalid[0][1]),
    .lane0_rd1_rdata       (rd_rdata[0][1]),
    .lane0_rd2_valid       (rd_valid[0][2]),
    .lane0_rd2_reg         (rd_reg[0][2]),
    .lane0_rd2_elem        (rd_elem[0][2]),
    .lane0_rd2_ready       (rd_ready[0][2]),
    .lane0_rd2_rvalid      (rd_rvalid[0][2]),
    .lane0_rd2_rdata       (rd_rdata[0][2]),
    .lane0_wb0_valid       (wb_valid[0][0]),
    .lane0_wb0_reg         (wb_reg[0][0]),
    .lane0_wb0_elem        (wb_elem[0][0]),
    .lane0_wb0_data        (wb_data[0][0]),
    .lane0_wb0_ready       (wb_ready[0][0]),
    .lane0_wb1_valid       (wb_valid[0][1]),
    .lane0_wb1_reg         (wb_reg[0][1]),
    .lane0_wb1_elem        (wb_elem[0][1]),
    .lane0_wb1_data        (wb_data[0][1]),
    .lane0_wb1_ready       (wb_ready[0][1]),
    .lane1_rd0_valid       (rd_valid[1][0]),
    .lane1_rd0_reg         (rd_reg[1][0]),
    .lane1_rd0_elem        (rd_elem[1][0]),
    .lane1_rd0_ready       (rd_ready[1][0]),
    .lane1_rd0_rvalid      (rd_rvalid[1][0]),
    .lane1_rd0_rdata       (rd_rdata[1][0]),
    .lane1_rd1_valid       (rd_valid[1][1]),
    .lane1_rd1_reg         (rd_reg[1][1]),
    .lane1_rd1_elem        (rd_elem[1][1]),
    .lane1_rd1_ready       (rd_ready[1][1]),
    .lane1_rd1_rvalid      (rd_rvalid[1][1]),
    .lane1_rd1_rdata       (rd_rdata[1][1]),
    .lane1_rd2_valid       (rd_valid[1][2]),
    .lane1_rd2_reg         (rd_reg[1][2]),
    .lane1_rd2_elem        (rd_elem[1][2]),
    .lane1_rd2_ready       (rd_ready[1][2]),
    .lane1_rd2_rvalid      (rd_rvalid[1][2]),
    .lane1_rd2_rdata       (rd_rdata[1][2]),
    .lane1_wb0_valid       (wb_valid[1][0]),
    .lane1_wb0_reg         (wb_reg[1][0]),
    .lane1_wb0_elem        (wb_elem[1][0]),
    .lane1_wb0_data        (wb_data[1][0]),
    .lane1_wb0_ready       (wb_ready[1][0]),
    .lane1_wb1_valid       (wb_valid[1][1]),
    .lane1_wb1_reg         (wb_reg[1][1]),
    .lane1_wb1_elem        (wb_elem[1][1]),
    .lane1_wb1_data        (wb_data[1][1]),
    .lane1_wb1_ready       (wb_ready[1][1]),
    .lane2_rd0_valid       (rd_valid[2][0]),
    .lane2_rd0_reg         (rd_reg[2][0]),
    .lane2_rd0_elem        (rd_elem[2][0]),
    .lane2_rd0_ready       (rd_ready[2][0]),
    .lane2_rd0_rvalid      (rd_rvalid[2][0]),
    .lane2_rd0_rdata       (rd_rdata[2][0]),
    .lane2_rd1_valid       (rd_valid[2][1]),
    .lane2_rd1_reg         (rd_reg[2][1]),
    .lane2_rd1_elem        (rd_elem[2][1]),
    .lane2_rd1_ready       (rd_ready[2][1]),
    .lane2_rd1_rvalid      (rd_rvalid[2][1]),
    .lane2_rd1_rdata       (rd_rdata[2][1]),
    .lane2_rd2_valid       (rd_valid[2][2]),
    .lane2_rd2_reg         (rd_reg[2][2]),
    .lane2_rd2_elem        (rd_elem[2][2]),
    .lane2_rd2_ready       (rd_ready[2][2]),
    .lane2_rd2_rvalid      (rd_rvalid[2][2]),
    .lane2_rd2_rdata       (rd_rdata[2][2]),
    .lane2_wb0_valid       (wb_valid[2][0]),
    .lane2_wb0_reg         (wb_reg[2][0]),
    .lane2_wb0_elem        (wb_elem[2][0]),
    .lane2_wb0_data        (wb_data[2][0]),
    .lane2_wb0_ready       (wb_ready[2][0]),
    .lane2_wb1_valid       (wb_valid[2][1]),
    .lane2_wb1_reg         (wb_reg[2][1]),
    .lane2_wb1_elem        (wb_elem[2][1]),
    .lane2_wb1_data        (wb_data[2][1]),
    .lane2_wb1_ready       (wb_ready[2][1]),
    .lane3_rd0_valid       (rd_valid[3][0]),
    .lane3_rd0_reg         (rd_reg[3][0]),
    .lane3_rd0_elem        (rd_elem[3][0]),
    .lane3_rd0_ready       (rd_ready[3][0]),
    .lane3_rd0_rvalid      (rd_rvalid[3][0]),
    .lane3_rd0_rdata       (rd_rdata[3][0]),
    .lane3_rd1_valid       (rd_valid[3][1]),
    .lane3_rd1_reg         (rd_reg[3][1]),
    .lane3_rd1_elem        (rd_elem[3][1]),
    .lane3_rd1_ready       (rd_ready[3][1]),
    .lane3_rd1_rvalid      (rd_rvalid[3][1]),
    .lane3_rd1_rdata       (rd_rdata[3][1]),
    .lane3_rd2_valid       (rd_valid[3][2]),
    .lane3_rd2_reg         (rd_reg[3][2]),
    .lane3_rd2_elem        (rd_elem[3][2]),
    .lane3_rd2_ready       (rd_ready[3][2]),
    .lane3_rd2_rvalid      (rd_rvalid[3][2]),
    .lane3_rd2_rdata       (rd_rdata[3][2]),
    .lane3_wb0_valid       (wb_valid[3][0]),
    .lane3_wb0_reg         (wb_reg[3][0]),
    .lane3_wb0_elem        (wb_elem[3][0]),
    .lane3_wb0_data        (wb_data[3][0]),
    .lane3_wb0_ready       (wb_ready[3][0]),
    .lane3_wb1_valid       (wb_valid[3][1]),
    .lane3_wb1_reg         (wb_reg[3][1]),
    .lane3_wb1_elem        (wb_elem[3][1]),
    .lane3_wb1_data        (wb_data[3][1]),
    .lane3_wb1_ready       (wb_ready[3][1]),
    .lane4_rd0_valid       (rd_valid[4][0]),
    .lane4_rd0_reg         (rd_reg[4][0]),
    .lane4_rd0_elem        (rd_elem[4][0]),
    .lane4_rd0_ready       (rd_ready[4][0]),
    .lane4_rd0_rvalid      (rd_rvalid[4][0]),
    .lane4_rd0_rdata       (rd_rdata[4][0]),
    .lane4_rd1_valid       (rd_valid[4][1]),
    .lane4_rd1_reg         (rd_reg[4][1]),
    .lane4_rd1_elem        (rd_elem[4][1]),
    .lane4_rd1_ready       (rd_ready[4][1]),
    .lane4_rd1_rvalid      (rd_rvalid[4][1]),
    .lane4_rd1_rdata       (rd_rdata[4][1]),
    .lane4_rd2_valid       (rd_valid[4][2]),
    .lane4_rd2_reg         (rd_reg[4][2]),
    .lane4_rd2_elem        (rd_elem[4][2]),
    .lane4_rd2_ready       (rd_ready[4][2]),
    .lane4_rd2_rvalid      (rd_rvalid[4][2]),
    .lane4_rd2_rdata       (rd_rdata[4][2]),
    .lane4_wb0_valid       (wb_valid[4][0]),
    .lane4_wb0_reg         (wb_reg[4][0]),
    .lane4_wb0_elem        (wb_elem[4][0]),
    .lane4_wb0_data        (wb_data[4][0]),
    .lane4_wb0_ready       (wb_ready[4][0]),
    .lane4_wb1_valid       (wb_valid[4][1]),
    .lane4_wb1_reg         (wb_reg[4][1]),
    .lane4_wb1_elem        (wb_elem[4][1]),
    .lane4_wb1_data        (wb_data[4][1]),
    .lane4_wb1_ready       (wb_ready[4][1]),
    .lane5_rd0_valid       (rd_valid[5][0]),
    .lane5_rd0_reg         (rd_reg[5][0]),
    .lane5_rd0_elem        (rd_elem[5][0]),
    .lane5_rd0_ready       (rd_ready[5][0]),
    .lane5_rd0_rvalid      (rd_rvalid[5][0]),
    .lane5_rd0_rdata       (rd_rdata[5][0]),
    .lane5_rd1_valid       (rd_valid[5][1]),
    .lane5_rd1_reg         (rd_reg[5][1]),
    .lane5_rd1_elem        (rd_elem[5][1]),
    .lane5_rd1_ready       (rd_ready[5][1]),
    .lane5_rd1_rvalid      (rd_rvalid[5][1]),
    .lane5_rd1_rdata       (rd_rdata[5][1]),
    .lane5_rd2_valid       (rd_valid[5][2]),
    .lane5_rd2_reg         (rd_reg[5][2]),
    .lane5_rd2_elem        (rd_elem[5][2]),
    .lane5_rd2_ready       (rd_ready[5][2]),
    .lane5_rd2_rvalid      (rd_rvalid[5][2]),
    .lane5_rd2_rdata       (rd_rdata[5][2]),
    .lane5_wb0_valid       (wb_valid[5][0]),
    .lane5_wb0_reg         (wb_reg[5][0]),
    .lane5_wb0_elem        (wb_elem[5][0]),
    .lane5_wb0_data        (wb_data[5][0]),
    .lane5_wb0_ready       (wb_ready[5][0]),
    .lane5_wb1_valid       (wb_valid[5][1]),
    .lane5_wb1_reg         (wb_reg[5][1]),
    .lane5_wb1_elem        (wb_elem[5][1]),
    .lane5_wb1_data        (wb_data[5][1]),
    .lane5_wb1_ready       (wb_ready[5][1]),
    .lane6_rd0_valid       (rd_valid[6][0]),
    .lane6_rd0_reg         (rd_reg[6][0]),
    .lane6_rd0_elem        (rd_elem[6][0]),
    .lane6_rd0_ready       (rd_ready[6][0]),
    .lane6_rd0_rvalid      (rd_rvalid[6][0]),
    .lane6_rd0_rdata       (rd_rdata[6][0]),
    .lane6_rd1_valid       (rd_valid[6][1]),
    .lane6_rd1_reg         (rd_reg[6][1]),
    .lane6_rd1_elem        (rd_elem[6][1]),
    .lane6_rd1_ready       (rd_ready[6][1]),
    .lane6_rd1_rvalid      (rd_rvalid[6][1]),
    .lane6_rd1_rdata       (rd_rdata[6][1]),
    .lane6_rd2_valid       (rd_valid[6][2]),
    .lane6_rd2_reg         (rd_reg[6][2]),
    .lane6_rd2_elem        (rd_elem[6][2]),
    .lane6_rd2_ready       (rd_ready[6][2]),
    .lane6_rd2_rvalid      (rd_rvalid[6][2]),
    .lane6_rd2_rdata       (rd_rdata[6][2]),
    .lane6_wb0_valid       (wb_valid[6][0]),
    .lane6_wb0_reg         (wb_reg[6][0]),
    .lane6_wb0_elem        (wb_elem[6][0]),
    .lane6_wb0_data        (wb_data[6][0]),
    .lane6_wb0_ready       (wb_ready[6][0]),
    .lane6_wb1_valid       (wb_valid[6][1]),
    .lane6_wb1_reg         (wb_reg[6][1]),
    .lane6_wb1_elem        (wb_elem[6][1]),
    .lane6_wb1_data        (wb_data[6][1]),
    .lane6_wb1_ready       (wb_ready[6][1]),
    .lane7_rd0_valid       (rd_valid[7][0]),
    .lane7_rd0_reg         (rd_reg[7][0]),
    .lane7_rd0_elem        (rd_elem[7][0]),
    .lane7_rd0_ready       (rd_ready[7][0]),
    .lane7_rd0_rvalid      (rd_rvalid[7][0]),
    .lane7_rd0_rdata       (rd_rdata[7][0]),
    .lane7_rd1_valid       (rd_valid[7][1]),
    .lane7_rd1_reg         (rd_reg[7][1]),
    .lane7_rd1_elem        (rd_elem[7][1]),
    .lane7_rd1_ready       (rd_ready[7][1]),
    .lane7_rd1_rvalid      (rd_rvalid[7][1]),
    .lane7_rd1_rdata       (rd_rdata[7][1]),
    .lane7_rd2_valid       (rd_valid[7][2]),
    .lane7_rd2_reg         (rd_reg[7][2]),
    .lane7_rd2_elem        (rd_elem[7][2]),
    .lane7_rd2_ready       (rd_ready[7][2]),
    .lane7_rd2_rvalid      (rd_rvalid[7][2]),
    .lane7_rd2_rdata       (rd_rdata[7][2]),
    .lane7_wb0_valid       (wb_valid[7][0]),
    .lane7_wb0_reg         (wb_reg[7][0]),
    .lane7_wb0_elem        (wb_elem[7][0]),
    .lane7_wb0_data        (wb_data[7][0]),
    .lane7_wb0_ready       (wb_ready[7][0]),
    .lane7_wb1_valid       (wb_valid[7][1]),
    .lane7_wb1_reg         (wb_reg[7][1]),
    .lane7_wb1_elem        (wb_elem[7][1]),
    .lane7_wb1_data        (wb_data[7][1]),
    .lane7_wb1_ready       (wb_ready[7][1])
  );

  // ==========================================================================
  // Reference register file and bookkeeping
  // ==========================================================================
  logic [63:0] ref_mem [32][256];
  int          errors;
  string       first_error;
  bit          checking;
  int          reads_checked;
  int          max_latency;

  typedef struct {
    logic [4:0]  reg_num;
    logic [4:0]  elem;
    logic [63:0] data;
  } request_t;

  typedef struct {
    logic [4:0]  reg_num;
    logic [4:0]  elem;
    logic [63:0] data;
    int          accept_edge;
  } expect_t;

  typedef struct {
    logic [1:0] op;
    int         vd;
    int         vs;
    int         vi;
    int         vl;
    int         stride;
    int         offset;
    logic [3:0] tag;
  } command_t;

  // plain ring buffers, because arrays of queues are not portable
  localparam int RING = 1024;
  request_t queue       [LANES][PORTS][RING];
  int       queue_head  [LANES][PORTS];
  int       queue_tail  [LANES][PORTS];
  request_t current     [LANES][PORTS];
  bit       busy        [LANES][PORTS];
  expect_t  expected    [LANES][READ_PORTS][RING];
  int       expect_head [LANES][READ_PORTS];
  int       expect_tail [LANES][READ_PORTS];

  function automatic logic [63:0] word(input int r, input int i);
    return {8'(r), 8'(i), 16'hA5C3, 32'(r * 7919 + i * 104729)};
  endfunction

  task automatic fail(input string what);
    errors++;
    if (first_error == "") begin
      first_error = $sformatf("vclk edge %0d: %s", vcycle, what);
    end
    if (errors <= 40) begin
      $display("ERROR at vclk edge %0d: %s", vcycle, what);
    end
  endtask

  // ==========================================================================
  // Lane SLICE read stream and its hold measurement
  // ==========================================================================
  // Port p names bank other_banks[(n + 2p) mod 7] in its request n, so no request
  // names BANK and no port names its previous bank again. With share_bank
  // set, one port in three names BANK instead.
  int  other_banks [7];
  bit  stream_on;
  bit  share_bank;
  int  stream_count [READ_PORTS];
  bit  measuring;
  int  hold_run [READ_PORTS];
  int  hold_longest;
  int  hold_port;
  int  hold_end_edge;
  int  window_reads;
  int  window_start;
  int  window_end;

  function automatic request_t stream_request(input int p, input int n);
    request_t item;
    int       bank;
    int       r;
    bank         = (share_bank && (n + p) % 3 == 0) ? BANK : other_banks[(n + 2 * p) % 7];
    r            = STREAM_FIRST + (3 * n + p) % 8;
    item.reg_num = 5'(r);
    item.elem    = 5'(((bank - r) & 7) + 8 * ((n / 7) % 4));
    item.data    = '0;
    return item;
  endfunction

  // ==========================================================================
  // Commands
  // ==========================================================================
  localparam int COMMANDS = 16;

  command_t commands [COMMANDS];
  int       command_count;
  int       command_next;
  int       commands_done;
  logic [3:0] next_tag;

  // The gathers and strided permutes here never read a register that an
  // earlier command of the same run writes, so the result is known at
  // acceptance.
  function automatic void apply_command(input command_t c);
    logic [63:0] result [256];
    for (int i = 0; i < c.vl; i++) begin
      if (c.op == 2'd2) begin
        logic [63:0] index;
        index     = ref_mem[c.vi][i];
        result[i] = (index >= 64'(c.vl)) ? 64'd0 : ref_mem[c.vs][int'(index)];
      end else begin
        result[i] = ref_mem[c.vs][(c.offset + i * c.stride) % 256];
      end
    end
    for (int i = 0; i < c.vl; i++) begin
      ref_mem[c.vd][i] = result[i];
    end
  endfunction

  // ==========================================================================
  // Lane and command driver, at every falling vclk edge
  // ==========================================================================
  // What stands at the falling edge is sampled at the next rising edge, so a
  // request is taken here exactly when ready is high.
  always @(negedge vclk) begin
    int coming;
    coming = vcycle + 1;

    // responses
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < READ_PORTS; k++) begin
        if (rd_rvalid[l][k] === 1'b1) begin
          if (expect_head[l][k] == expect_tail[l][k]) begin
            fail($sformatf("lane %0d rd%0d: response with none outstanding", l, k));
          end else begin
            expect_t item;
            int      latency;
            item    = expected[l][k][expect_head[l][k] % RING];
            expect_head[l][k]++;
            latency = coming - item.accept_edge;
            reads_checked++;
            if (latency > max_latency) begin
              max_latency = latency;
            end
            if (rd_rdata[l][k] !== item.data) begin
              fail($sformatf("lane %0d rd%0d: v%0d[%0d] read %h, expected %h", l, k, item.reg_num,
                             8 * item.elem + l, rd_rdata[l][k], item.data));
            end
            if (latency < LATENCY_MIN || latency > LATENCY_LIMIT) begin
              fail($sformatf("lane %0d rd%0d: v%0d[%0d] accepted at edge %0d, latency %0d", l, k,
                             item.reg_num, 8 * item.elem + l, item.accept_edge, latency));
            end
          end
        end else if (checking && rd_rvalid[l][k] !== 1'b0) begin
          fail($sformatf("lane %0d rd%0d: rvalid unknown", l, k));
        end
      end
    end

    // holds of lane SLICE, every port always has a request up
    if (measuring) begin
      for (int k = 0; k < READ_PORTS; k++) begin
        if (rd_ready[SLICE][k] !== 1'b1) begin
          hold_run[k]++;
          if (hold_run[k] > hold_longest) begin
            hold_longest  = hold_run[k];
            hold_port     = k;
            hold_end_edge = coming;
          end
        end else begin
          hold_run[k] = 0;
        end
      end
    end

    // lane requests, reads before write-backs
    for (int l = 0; l < LANES; l++) begin
      for (int q = 0; q < PORTS; q++) begin
        logic ready;
        if (!busy[l][q]) begin
          if (l == SLICE && q < READ_PORTS && stream_on) begin
            current[l][q] = stream_request(q, stream_count[q]);
            stream_count[q]++;
            busy[l][q] = 1'b1;
          end else if (queue_head[l][q] != queue_tail[l][q]) begin
            current[l][q] = queue[l][q][queue_head[l][q] % RING];
            queue_head[l][q]++;
            busy[l][q] = 1'b1;
          end
        end
        if (q < READ_PORTS) begin
          rd_valid[l][q] = busy[l][q];
          rd_reg[l][q]   = busy[l][q] ? current[l][q].reg_num : 5'd0;
          rd_elem[l][q]  = busy[l][q] ? current[l][q].elem : 5'd0;
          ready          = rd_ready[l][q];
        end else begin
          wb_valid[l][q - READ_PORTS] = busy[l][q];
          wb_reg[l][q - READ_PORTS]   = busy[l][q] ? current[l][q].reg_num : 5'd0;
          wb_elem[l][q - READ_PORTS]  = busy[l][q] ? current[l][q].elem : 5'd0;
          wb_data[l][q - READ_PORTS]  = busy[l][q] ? current[l][q].data : 64'd0;
          ready                       = wb_ready[l][q - READ_PORTS];
        end
        if (busy[l][q] && ready === 1'b1) begin
          int i;
          busy[l][q] = 1'b0;
          i = 8 * int'(current[l][q].elem) + l;
          if (q < READ_PORTS) begin
            expect_t item;
            item.reg_num     = current[l][q].reg_num;
            item.elem        = current[l][q].elem;
            item.data        = ref_mem[current[l][q].reg_num][i];
            item.accept_edge = coming;
            expected[l][q][expect_tail[l][q] % RING] = item;
            expect_tail[l][q]++;
            if (measuring && l == SLICE) begin
              window_reads++;
            end
          end else begin
            ref_mem[current[l][q].reg_num][i] = current[l][q].data;
          end
        end
      end
    end

    // completions
    if (cmd_done === 1'b1) begin
      if (commands_done >= command_next) begin
        fail("cmd_done with no command outstanding");
      end else begin
        if (cmd_done_tag !== commands[commands_done].tag) begin
          fail($sformatf("cmd_done_tag %h, expected %h", cmd_done_tag, commands[commands_done].tag));
        end
        commands_done++;
        if (commands_done == command_count && measuring) begin
          measuring  = 1'b0;
          window_end = coming;
        end
      end
    end else if (checking && cmd_done !== 1'b0) begin
      fail("cmd_done unknown");
    end

    // command port
    cmd_valid = 1'b0;
    if (command_next < command_count) begin
      command_t c;
      c          = commands[command_next];
      cmd_valid  = 1'b1;
      cmd_op     = c.op;
      cmd_vd     = 5'(c.vd);
      cmd_vs     = 5'(c.vs);
      cmd_vi     = 5'(c.vi);
      cmd_vl     = 9'(c.vl);
      cmd_stride = 8'(c.stride);
      cmd_offset = 8'(c.offset);
      cmd_nf     = 4'd1;
      cmd_tag    = c.tag;
      if (cmd_ready === 1'b1) begin
        apply_command(c);
        if (command_next == 0) begin
          measuring    = 1'b1;
          window_start = coming;
          window_reads = 0;
          hold_run     = '{default: 0};
          hold_longest = 0;
        end
        command_next++;
      end
    end
  end

  // ==========================================================================
  // Bench tasks
  // ==========================================================================
  task automatic step(input int cycles);
    repeat (cycles) @(negedge vclk);
  endtask

  function automatic void push(input int l, input int q, input int r, input int j,
                               input logic [63:0] data);
    request_t item;
    item.reg_num = 5'(r);
    item.elem    = 5'(j);
    item.data    = data;
    queue[l][q][queue_tail[l][q] % RING] = item;
    queue_tail[l][q]++;
  endfunction

  task automatic write_register(input int r, input int kind);
    for (int i = 0; i < 256; i++) begin
      logic [63:0] data;
      case (kind)
        // indices into slice SLICE, bank BANK of v12 and v20
        1:       data = 64'(8 * (((BANK - 12) & 7) + 8 * (i % 4)) + SLICE);
        // spread indices
        2:       data = 64'((5 * i) % 256);
        default: data = word(r, i);
      endcase
      push(i % LANES, READ_PORTS + (i / LANES) % WB_PORTS, r, i / LANES, data);
    end
  endtask

  task automatic read_register(input int r);
    for (int i = 0; i < 256; i++) begin
      push(i % LANES, (i / LANES + r) % READ_PORTS, r, i / LANES, 64'd0);
    end
  endtask

  function automatic bit lanes_idle();
    for (int l = 0; l < LANES; l++) begin
      for (int q = 0; q < PORTS; q++) begin
        if (busy[l][q] || queue_head[l][q] != queue_tail[l][q]) begin
          return 1'b0;
        end
      end
      for (int k = 0; k < READ_PORTS; k++) begin
        if (expect_head[l][k] != expect_tail[l][k]) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (!lanes_idle() && waited < limit) begin
      step(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("lane traffic did not drain in %0d cycles", limit));
    end
    step(4);
  endtask

  function automatic command_t gather(input int vd, input int vs, input int vi);
    command_t c;
    c.op     = 2'd2;
    c.vd     = vd;
    c.vs     = vs;
    c.vi     = vi;
    c.vl     = 256;
    c.stride = 0;
    c.offset = 0;
    c.tag    = next_tag;
    next_tag = next_tag + 4'd1;
    return c;
  endfunction

  function automatic command_t strided(input int vd, input int vs, input int stride,
                                       input int offset);
    command_t c;
    c        = gather(vd, vs, 0);
    c.op     = 2'd0;
    c.stride = stride;
    c.offset = offset;
    return c;
  endfunction

  // Runs the listed commands beside the read stream of lane SLICE, then reads
  // back every destination register. Holds and rate are only reported when
  // the lane reads share the permutes' bank.
  task automatic run_case(input string name, input bit limits);
    int  waited;
    int  errors_before;
    real rate;
    errors_before = errors;
    commands_done = 0;
    command_next  = 0;
    stream_on     = 1'b1;
    step(16);

    command_count = 0;
    for (int n = 0; n < COMMANDS; n++) begin
      if (commands[n].vl != 0) begin
        command_count = n + 1;
      end
    end
    waited = 0;
    while (commands_done < command_count && waited < 40000) begin
      step(1);
      waited++;
    end
    if (commands_done < command_count) begin
      fail($sformatf("%s: %0d of %0d commands done", name, commands_done, command_count));
      measuring  = 1'b0;
      window_end = vcycle;
    end
    stream_on = 1'b0;
    drain(200);

    for (int n = 0; n < command_count; n++) begin
      read_register(commands[n].vd);
    end
    drain(2000);

    rate = real'(window_reads) / real'(window_end - window_start);
    if (limits && hold_longest >= HOLD_LIMIT) begin
      fail($sformatf("%s: lane %0d rd%0d held for %0d cycles in a row, up to edge %0d", name,
                     SLICE, hold_port, hold_longest, hold_end_edge));
    end
    if (limits && rate < RATE_MIN) begin
      fail($sformatf("%s: lane %0d took %0d reads in %0d cycles, %.2f per cycle", name, SLICE,
                     window_reads, window_end - window_start, rate));
    end
    $display("CASE %s: %s, longest hold %0d cycles (rd%0d, up to edge %0d), %0d reads in %0d cycles, %.2f per cycle",
             name, errors == errors_before ? "PASS" : "FAIL", hold_longest, hold_port,
             hold_end_edge, window_reads, window_end - window_start, rate);

    for (int n = 0; n < COMMANDS; n++) begin
      commands[n].vl = 0;
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  initial begin
    int source_elem;

    errors        = 0;
    first_error   = "";
    checking      = 1'b0;
    reads_checked = 0;
    max_latency   = 0;
    stream_on     = 1'b0;
    share_bank    = 1'b0;
    measuring     = 1'b0;
    stream_count  = '{default: 0};
    hold_run      = '{default: 0};
    hold_longest  = 0;
    hold_port     = 0;
    hold_end_edge = 0;
    window_reads  = 0;
    window_start  = 0;
    window_end    = 1;
    command_count = 0;
    command_next  = 0;
    commands_done = 0;
    next_tag      = 4'd0;
    cmd_valid     = 1'b0;
    cmd_op        = '0;
    cmd_vd        = '0;
    cmd_vs        = '0;
    cmd_vi        = '0;
    cmd_vl        = '0;
    cmd_stride    = '0;
    cmd_offset    = '0;
    cmd_nf        = '0;
    cmd_tag       = '0;
    rd_valid      = '0;
    rd_reg        = '0;
    rd_elem       = '0;
    wb_valid      = '0;
    wb_reg        = '0;
    wb_elem       = '0;
    wb_data       = '0;
    for (int b = 0; b < 8; b++) begin
      other_banks[(b < BANK) ? b : b - 1] = (b < BANK) ? b : b + 1;
    end
    for (int l = 0; l < LANES; l++) begin
      for (int q = 0; q < PORTS; q++) begin
        queue_head[l][q] = 0;
        queue_tail[l][q] = 0;
        busy[l][q]       = 1'b0;
      end
      for (int k = 0; k < READ_PORTS; k++) begin
        expect_head[l][k] = 0;
        expect_tail[l][k] = 0;
      end
    end
    for (int n = 0; n < COMMANDS; n++) begin
      commands[n].vl = 0;
    end
    for (int r = 0; r < 32; r++) begin
      for (int i = 0; i < 256; i++) begin
        ref_mem[r][i] = 'x;
      end
    end

    // both resets
    vrst_n = 1'b0;
    prst_n = 1'b0;
    step(80);
    prst_n = 1'b1;
    vrst_n = 1'b1;
    step(12);
    checking = 1'b1;

    // registers of the permutes and of the stream
    write_register(12, 0);
    write_register(15, 0);
    write_register(16, 0);
    write_register(20, 2);
    write_register(21, 1);
    for (int r = STREAM_FIRST; r < 32; r++) begin
      write_register(r, 0);
    end
    drain(2000);

    // ------------------------------------------------------------------------
    // two gathers whose 512 source reads all name BANK of slice SLICE, then
    // two whose index reads of v20 meet lane reads on other banks
    commands[0] = gather(0, 12, 21);
    commands[1] = gather(1, 20, 21);
    commands[2] = gather(2, 15, 20);
    commands[3] = gather(3, 16, 20);
    run_case("gathers on one bank, then spread gathers", 1'b1);

    // three stride-0 permutes of one element in BANK of slice SLICE, then a gather
    source_elem = 8 * ((BANK - 12) & 7) + SLICE;
    commands[0] = strided(4, 12, 0, source_elem);
    commands[1] = strided(5, 12, 0, source_elem);
    commands[2] = strided(6, 12, 0, source_elem);
    commands[3] = gather(7, 20, 21);
    run_case("stride-0 permutes, then a gather", 1'b1);

    // a stream of gathers on one bank
    for (int n = 0; n < 8; n++) begin
      commands[n] = gather((n < 4) ? n : n + 4, (n % 2 == 0) ? 12 : 20, 21);
    end
    run_case("eight gathers on one bank", 1'b1);

    // lane reads on the gathers' bank too: the holds must let the gathers through
    share_bank  = 1'b1;
    commands[0] = gather(0, 12, 21);
    commands[1] = gather(1, 20, 21);
    run_case("gathers on the bank that lane reads take", 1'b0);
    share_bank  = 1'b0;

    // ------------------------------------------------------------------------
    $display("%0d lane reads checked, longest latency %0d", reads_checked, max_latency);
    if (errors == 0) begin
      $display("UNIT PASS: lane %0d read beside permutes waiting on bank %0d with holds under %0d cycles",
               SLICE, BANK, HOLD_LIMIT);
    end else begin
      $display("UNIT FAIL: %0d errors, first at %s", errors, first_error);
      $error("read hold testbench failed");
    end
    $finish;
  end

  initial begin
    #400us;
    $display("UNIT FAIL: time-out");
    $error("time-out");
    $finish;
  end

endmodule
