// ============================================================================
// vrf_tb.sv : self-checking top-level testbench of the register file
// ============================================================================
`timescale 1ns/1ps

module vrf_tb;

  import vrf_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and run options
  // ==========================================================================
  real         vclk_period_ns;
  real         pclk_phase_ns;
  string       test_name;
  int          seed;
  bit          revision_b;

  logic        vclk;
  logic        pclk;
  logic        vrst_n;
  logic        prst_n;
  int          vcycle;
  event        tick;

  initial begin
    vclk_period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", vclk_period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    revision_b = $test$plusargs("revision_b");
    // pclk is offset from vclk so that no two edges meet
    pclk_phase_ns = 3.1 + 0.1 * (seed % 4);
  end

  initial begin
    vclk = 1'b0;
    #(0.001);
    forever begin
      #(vclk_period_ns / 2.0);
      vclk = ~vclk;
    end
  end

  initial begin
    pclk = 1'b0;
    #(pclk_phase_ns);
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  initial begin
    vcycle = 0;
  end

  always @(posedge vclk) begin
    vcycle = vcycle + 1;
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

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  logic        scan_en;
  logic        test_mode;
  logic [39:0] scan_in;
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

  vrf_ref_model model = new();

  // ==========================================================================
  // Bench state
  // ==========================================================================
  // requests waiting to be offered, per port
  vrf_tb_fifo #(lane_request_t) read_queue  [LANES][READ_PORTS];
  vrf_tb_fifo #(lane_request_t) write_queue [LANES][WB_PORTS];
  vrf_tb_fifo #(read_expect_t)  read_expect [LANES][READ_PORTS];
  bit            read_shown   [LANES][READ_PORTS];
  bit            write_shown  [LANES][WB_PORTS];
  int            reads_pushed    [LANES][READ_PORTS];
  int            reads_answered  [LANES][READ_PORTS];
  vrf_tb_fifo #(result_write_t) result_writes [LANES];
  int            port_gap_percent;

  // commands
  command_t      command_queue [$];
  bit            command_shown;
  bit            command_reserved;
  pending_done_t done_expect [$];
  int            register_block [REGS];
  logic [3:0]    next_tag;
  int            accept_edge_of [int];
  int            done_edge_of [int];

  // resets as the bench drives them
  int            vrst_fall_edge;
  int            vrst_release_edge;
  realtime       vrst_fall_time;
  realtime       vrst_release_time;
  realtime       prst_release_time;
  bit            outputs_judged;
  bit            apb_abort;
  int            first_accept_after_reset [LANES][READ_PORTS + WB_PORTS];
  int            first_command_after_reset;
  bit            held_at_release [LANES][READ_PORTS + WB_PORTS];
  bit            command_held_at_release;

  // statistics
  int            error_count;
  int            reads_checked;
  int            writes_accepted;
  int            commands_accepted;
  int            commands_done;
  int            read_latency_max;
  int            read_latency_histogram [16];
  int            chained_reads;
  int            write_edge [LANES][REGS * LOCAL_ELEMS];
  bit            latency_enforced;
  int            last_progress_edge;
  int            apb_transfers;

  // Loop bounds of the bench tasks are variables. With constant bounds the
  // compiler unrolls each loop at every call site, and the bench grows
  // a hundredfold.
  int            lane_count      = LANES;
  int            read_port_count = READ_PORTS;
  int            wb_port_count   = WB_PORTS;
  int            register_count  = REGS;
  int            local_count     = LOCAL_ELEMS;
  int            element_count   = ELEMS;

  event          apb_started;
  realtime       apb_start_time;
  realtime       apb_end_time;
  int            apb_waits;
  int            prst_low_edges;

  initial begin
    error_count        = 0;
    reads_checked      = 0;
    writes_accepted    = 0;
    commands_accepted  = 0;
    commands_done      = 0;
    read_latency_max   = 0;
    chained_reads      = 0;
    latency_enforced   = 1'b0;
    last_progress_edge = 0;
    apb_transfers      = 0;
    port_gap_percent   = 0;
    command_shown      = 1'b0;
    command_reserved   = 1'b0;
    next_tag           = 4'd0;
    outputs_judged     = 1'b0;
    apb_abort          = 1'b0;
    apb_waits          = 0;
    prst_low_edges     = 0;
    vrst_fall_edge     = 1;
    vrst_release_edge  = 1 << 30;
    vrst_fall_time     = 0.0;
    vrst_release_time  = 1.0e12;
    prst_release_time  = 0.0;
    first_command_after_reset = -1;
    for (int n = 0; n < 16; n++) begin
      read_latency_histogram[n] = 0;
    end
    for (int r = 0; r < REGS; r++) begin
      register_block[r] = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < READ_PORTS; k++) begin
        read_shown[l][k]     = 1'b0;
        read_queue[l][k]     = new();
        read_expect[l][k]    = new();
        reads_pushed[l][k]   = 0;
        reads_answered[l][k] = 0;
      end
      result_writes[l] = new();
      for (int e = 0; e < REGS * LOCAL_ELEMS; e++) begin
        write_edge[l][e] = -2;
      end
      for (int k = 0; k < WB_PORTS; k++) begin
        write_shown[l][k] = 1'b0;
        write_queue[l][k] = new();
      end
      for (int k = 0; k < READ_PORTS + WB_PORTS; k++) begin
        first_accept_after_reset[l][k] = -1;
      end
    end
  end

  // ==========================================================================
  // Failures
  // ==========================================================================
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR %0t vclk %0d: %s", $time, vcycle, message);
    end
    if (error_count == 200) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // ==========================================================================
  // Lane and command driver, at every falling vclk edge
  // ==========================================================================
  // Every output is registered, so what stands at the falling edge is what
  // the next rising edge samples, and each handshake is known as it is driven.
  always @(negedge vclk) begin
    int coming;
    logic [31:0] lane_registers;
    coming = vcycle + 1;
    watch_reset(coming);
    collect_responses(coming);
    collect_done(coming);
    drive_reads(coming, lane_registers);
    drive_writes(coming, lane_registers);
    drive_command(coming, lane_registers);
    watch_progress(coming);
    if (coming % 128 == 0) begin
      model.prune_log(coming);
    end
    -> tick;
  end

  function automatic bit offer_gap();
    return port_gap_percent > 0 && $urandom_range(99) < port_gap_percent;
  endfunction

  function automatic void drive_reads(input int coming, output logic [31:0] lane_registers);
    lane_request_t head;
    read_expect_t  entry;
    int            element;
    lane_registers = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < READ_PORTS; k++) begin
        if (!read_shown[l][k] && read_queue[l][k].size() > 0) begin
          head = read_queue[l][k].peek();
          if (register_block[head.vreg] == 0 && !offer_gap()) begin
            read_shown[l][k] = 1'b1;
          end
        end
        rd_valid[l][k] = read_shown[l][k];
        if (read_shown[l][k]) begin
          head = read_queue[l][k].peek();
          rd_reg[l][k]  = head.vreg;
          rd_elem[l][k] = head.local_elem;
          if (rd_ready[l][k] !== 1'b1) begin
            lane_registers[head.vreg] = 1'b1;
          end else begin
            element = 8 * int'(head.local_elem) + l;
            entry   = model.capture_read(int'(head.vreg), element, coming);
            read_expect[l][k].push(entry);
            if (write_edge[l][LOCAL_ELEMS * int'(head.vreg) + int'(head.local_elem)] == coming - 1) begin
              chained_reads++;
            end
            void'(read_queue[l][k].pop());
            read_shown[l][k] = 1'b0;
            note_accept(coming, l, k);
          end
        end
      end
    end
  endfunction

  // Writes of one edge follow its reads, and wb1 follows wb0.
  function automatic void drive_writes(input int coming, inout logic [31:0] lane_registers);
    lane_request_t head;
    int            element;
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < WB_PORTS; k++) begin
        if (!write_shown[l][k] && write_queue[l][k].size() > 0) begin
          head = write_queue[l][k].peek();
          if (register_block[head.vreg] == 0 && !offer_gap()) begin
            write_shown[l][k] = 1'b1;
          end
        end
        wb_valid[l][k] = write_shown[l][k];
        if (write_shown[l][k]) begin
          head = write_queue[l][k].peek();
          wb_reg[l][k]  = head.vreg;
          wb_elem[l][k] = head.local_elem;
          wb_data[l][k] = head.data;
          if (wb_ready[l][k] !== 1'b1) begin
            lane_registers[head.vreg] = 1'b1;
          end else begin
            element = 8 * int'(head.local_elem) + l;
            model.lane_write(int'(head.vreg), element, head.data, coming);
            write_edge[l][LOCAL_ELEMS * int'(head.vreg) + int'(head.local_elem)] = coming;
            void'(write_queue[l][k].pop());
            write_shown[l][k] = 1'b0;
            writes_accepted++;
            note_accept(coming, l, READ_PORTS + k);
          end
        end
      end
    end
  endfunction

  function automatic void note_accept(input int coming, input int lane, input int port);
    last_progress_edge = coming;
    if (coming >= vrst_release_edge && first_accept_after_reset[lane][port] < 0) begin
      first_accept_after_reset[lane][port] = coming;
    end
  endfunction

  // A command is offered only when no lane request left waiting names its
  // registers. One accepted at the same edge is ordered before the command.
  // Lanes offer nothing new to a register of a command from the time it heads
  // the queue until its cmd_done.
  function automatic void drive_command(input int coming, input logic [31:0] lane_registers);
    command_t      head;
    logic [31:0]   registers;
    pending_done_t pending;
    bit            blocking;
    if (command_queue.size() > 0) begin
      head      = command_queue[0];
      registers = command_registers(head);
      blocking  = !command_error(head) && head.vl != 9'd0;
      if (!command_reserved) begin
        command_reserved = 1'b1;
        if (blocking) begin
          for (int r = 0; r < REGS; r++) begin
            if (registers[r]) begin
              register_block[r]++;
            end
          end
        end
      end
      if (!command_shown && (lane_registers & registers) == '0 && !offer_gap()) begin
        command_shown = 1'b1;
      end
    end
    cmd_valid = command_shown;
    if (command_shown) begin
      cmd_op     = head.op;
      cmd_vd     = head.vd;
      cmd_vs     = head.vs;
      cmd_vi     = head.vi;
      cmd_vl     = head.vl;
      cmd_stride = head.stride;
      cmd_offset = head.offset;
      cmd_nf     = head.nf;
      cmd_tag    = head.tag;
      if (cmd_ready === 1'b1) begin
        pending.serial      = model.apply_command(head, coming);
        pending.tag         = head.tag;
        pending.accept_edge = coming;
        pending.registers   = registers;
        pending.blocking    = blocking;
        done_expect.push_back(pending);
        accept_edge_of[int'(pending.serial)] = coming;
        void'(command_queue.pop_front());
        command_shown    = 1'b0;
        command_reserved = 1'b0;
        commands_accepted++;
        last_progress_edge = coming;
        if (coming >= vrst_release_edge && first_command_after_reset < 0) begin
          first_command_after_reset = coming;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Response checks
  // ==========================================================================
  // Nothing is judged before the reset at start has acted.
  function automatic void collect_responses(input int coming);
    read_expect_t entry;
    int           latency;
    int           element;
    if (!outputs_judged) begin
      return;
    end
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < READ_PORTS; k++) begin
        if (rd_rvalid[l][k] === 1'b1) begin
          if (read_expect[l][k].size() == 0) begin
            fail($sformatf("lane %0d rd%0d: rvalid with no read outstanding", l, k));
            continue;
          end
          entry   = read_expect[l][k].pop();
          reads_answered[l][k]++;
          latency = coming - int'(entry.accept_edge);
          element = int'(entry.key) % ELEMS;
          last_progress_edge = coming;
          reads_checked++;
          read_latency_histogram[latency > 15 ? 15 : latency]++;
          if (latency > read_latency_max) begin
            read_latency_max = latency;
          end
          if (latency < READ_LATENCY_MIN) begin
            fail($sformatf("lane %0d rd%0d: latency %0d below the pipeline's %0d", l, k, latency,
                           READ_LATENCY_MIN));
          end
          if (latency_enforced && latency > READ_LATENCY_LIMIT) begin
            fail($sformatf("lane %0d rd%0d: v%0d[%0d] accepted at %0d, latency %0d over %0d", l, k,
                           int'(entry.key) / ELEMS, element, entry.accept_edge, latency,
                           READ_LATENCY_LIMIT));
          end
          if (!model.check_read(entry, rd_rdata[l][k])) begin
            fail($sformatf("lane %0d rd%0d: v%0d[%0d] accepted at %0d read %h, expected %h (%0d values allowed)",
                           l, k, int'(entry.key) / ELEMS, element, entry.accept_edge,
                           rd_rdata[l][k], entry.expected.values[0], entry.expected.count));
          end
        end else if (rd_rvalid[l][k] !== 1'b0) begin
          fail($sformatf("lane %0d rd%0d: rvalid unknown", l, k));
        end
      end
    end
  endfunction

  function automatic void collect_done(input int coming);
    pending_done_t pending;
    if (!outputs_judged) begin
      return;
    end
    if (cmd_done === 1'b1) begin
      if (done_expect.size() == 0) begin
        fail("cmd_done with no command outstanding");
        return;
      end
      pending = done_expect.pop_front();
      if (cmd_done_tag !== pending.tag) begin
        fail($sformatf("cmd_done_tag %h, expected %h (command accepted at %0d)", cmd_done_tag,
                       pending.tag, pending.accept_edge));
      end
      model.command_done(int'(pending.serial), coming);
      done_edge_of[int'(pending.serial)] = coming;
      release_registers(pending);
      commands_done++;
      last_progress_edge = coming;
    end else if (cmd_done !== 1'b0) begin
      fail("cmd_done unknown");
    end
  endfunction

  function automatic void release_registers(input pending_done_t pending);
    if (pending.blocking) begin
      for (int r = 0; r < REGS; r++) begin
        if (pending.registers[r]) begin
          register_block[r]--;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Reset checks
  // ==========================================================================
  function automatic bit any_ready();
    return (rd_ready !== '0) || (wb_ready !== '0) || (cmd_ready !== 1'b0);
  endfunction

  function automatic void watch_reset(input int coming);
    bit held;
    int  edge_in;
    int  edge_after;
    edge_in    = coming - vrst_fall_edge + 1;
    edge_after = coming - vrst_release_edge + 1;
    held       = coming >= vrst_fall_edge && coming < vrst_release_edge;
    if (held && edge_in == QUIET_EDGE) begin
      outputs_judged = 1'b1;
    end
    if (held && edge_in >= READY_LOW_EDGE && any_ready()) begin
      fail($sformatf("a ready is high at edge %0d of the vclk reset", edge_in));
    end
    if (held && edge_in >= QUIET_EDGE && (rd_rvalid !== '0 || cmd_done !== 1'b0)) begin
      fail($sformatf("rvalid or cmd_done high at edge %0d of the vclk reset", edge_in));
    end
    if (edge_after >= 1 && edge_after < READY_FIRST_EDGE && outputs_judged && any_ready()) begin
      fail($sformatf("a ready is high at edge %0d after the vclk reset ends", edge_after));
    end
  endfunction

  function automatic bit work_pending();
    if (command_queue.size() > 0 || done_expect.size() > 0) begin
      return 1'b1;
    end
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < READ_PORTS; k++) begin
        if (read_queue[l][k].size() > 0 || read_expect[l][k].size() > 0) begin
          return 1'b1;
        end
      end
      for (int k = 0; k < WB_PORTS; k++) begin
        if (write_queue[l][k].size() > 0) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void watch_progress(input int coming);
    if (vrst_n !== 1'b1 || !work_pending()) begin
      last_progress_edge = coming;
    end else if (coming - last_progress_edge > 4000) begin
      fail("no transfer, response or cmd_done for 4000 cycles");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // ==========================================================================
  // Bench tasks
  // ==========================================================================
  // Parallel branches are forked with join_none and joined by waiting on their
  // done flags. When Verilator splits a long initial block into functions, it
  // can leave a fork...join's sync variable out of scope and the C++ fails.
  bit [2:0]      branch_done;
  bit [1:0]      reset_done;

  task automatic wait_cycles(input int count);
    repeat (count) @(tick);
  endtask

  function automatic void push_read(input int lane, input int port, input int vreg,
                                    input int local_elem);
    lane_request_t request;
    request.vreg       = 5'(vreg);
    request.local_elem = 5'(local_elem);
    request.data       = '0;
    read_queue[lane][port].push(request);
    reads_pushed[lane][port]++;
  endfunction

  function automatic void push_write(input int lane, input int port, input int vreg,
                                     input int local_elem, input logic [63:0] data);
    lane_request_t request;
    request.vreg       = 5'(vreg);
    request.local_elem = 5'(local_elem);
    request.data       = data;
    write_queue[lane][port].push(request);
  endfunction

  function automatic command_t make_command(input logic [1:0] op, input int vd, input int vs,
                                            input int vi, input int vl, input int stride,
                                            input int offset, input int nf);
    command_t c;
    c.op     = op;
    c.vd     = 5'(vd);
    c.vs     = 5'(vs);
    c.vi     = 5'(vi);
    c.vl     = 9'(vl);
    c.stride = 8'(stride);
    c.offset = 8'(offset);
    c.nf     = 4'(nf);
    c.tag    = next_tag;
    next_tag = next_tag + 4'd1;
    return c;
  endfunction

  function automatic void push_command(input command_t c);
    command_queue.push_back(c);
  endfunction

  function automatic bit lanes_idle();
    for (int l = 0; l < lane_count; l++) begin
      for (int k = 0; k < read_port_count; k++) begin
        if (read_queue[l][k].size() > 0 || read_expect[l][k].size() > 0) begin
          return 1'b0;
        end
      end
      for (int k = 0; k < wb_port_count; k++) begin
        if (write_queue[l][k].size() > 0) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic bit commands_idle();
    return command_queue.size() == 0 && done_expect.size() == 0;
  endfunction

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (!(lanes_idle() && commands_idle())) begin
      @(tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles", limit));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  function automatic int queued_reads(input int lane);
    int count;
    count = 0;
    for (int k = 0; k < read_port_count; k++) begin
      count += read_queue[lane][k].size();
    end
    return count;
  endfunction

  // Index registers hold small values, so that most indices fall below vl.
  function automatic logic [63:0] random_data(input bit index_like);
    logic [63:0] data;
    if (index_like) begin
      case ($urandom_range(15))
        0:       data = {$urandom(), $urandom()};
        1:       data = 64'(256 + $urandom_range(300));
        default: data = 64'($urandom_range(255));
      endcase
    end else begin
      data = {$urandom(), $urandom()};
    end
    return data;
  endfunction

  task automatic write_register(input int vreg, input bit index_like);
    for (int j = 0; j < local_count; j++) begin
      for (int l = 0; l < lane_count; l++) begin
        push_write(l, j % WB_PORTS, vreg, j, random_data(index_like));
      end
    end
  endtask

  task automatic read_register(input int vreg);
    for (int j = 0; j < local_count; j++) begin
      for (int l = 0; l < lane_count; l++) begin
        push_read(l, (j + vreg) % READ_PORTS, vreg, j);
      end
    end
  endtask

  task automatic write_element(input int vreg, input int element, input logic [63:0] data);
    push_write(element % LANES, 0, vreg, element / LANES, data);
  endtask

  // Fills every register, registers in index_mask with index values
  task automatic fill_file(input logic [31:0] index_mask);
    for (int r = 0; r < register_count; r++) begin
      write_register(r, index_mask[r]);
    end
    wait_idle(4000);
  endtask

  task automatic check_file();
    for (int r = 0; r < register_count; r++) begin
      read_register(r);
    end
    wait_idle(4000);
  endtask

  task automatic check_registers(input logic [31:0] mask);
    for (int r = 0; r < register_count; r++) begin
      if (mask[r]) begin
        read_register(r);
      end
    end
    wait_idle(4000);
  endtask

  task automatic run_commands(input int limit);
    wait_idle(limit);
  endtask

  // Reads elements 0 to count - 1 of a register
  task automatic read_elements(input int vreg, input int count);
    for (int i = 0; i < count; i++) begin
      push_read(i % LANES, (i / LANES) % READ_PORTS, vreg, i / LANES);
    end
  endtask

  // ==========================================================================
  // Pass counts
  // ==========================================================================
  // A pass takes at most one read from each source bank and moves at most 16
  // elements, so the reads of the busiest bank bound the passes from below.
  // Indices come from the model, so vi must not change before the count.
  function automatic int passes_needed(input command_t commands [$]);
    int          reads [LANES * BANKS];
    int          src;
    int          peak;
    int          elements;
    bit          zero;
    element_t    index_state;
    logic [63:0] index;
    command_t    c;
    for (int n = 0; n < LANES * BANKS; n++) begin
      reads[n] = 0;
    end
    elements = 0;
    foreach (commands[m]) begin
      c = commands[m];
      if (command_error(c)) begin
        continue;
      end
      elements += int'(c.vl);
      for (int i = 0; i < int'(c.vl); i++) begin
        src = source_of(c, i, revision_b, zero);
        if (c.op == OP_INDEXED) begin
          index_state = model.element_state(int'(c.vi), i);
          index       = index_state.values[0];
          zero        = index >= 64'(c.vl);
          src         = int'(index[7:0]);
        end
        if (!zero) begin
          reads[(src % LANES) * BANKS + bank_of(int'(c.vs), src / LANES)]++;
        end
      end
    end
    peak = (elements + 15) / 16;
    for (int n = 0; n < LANES * BANKS; n++) begin
      if (reads[n] > peak) begin
        peak = reads[n];
      end
    end
    return peak;
  endfunction

  task automatic read_passes(output logic [31:0] passes);
    apb_read_check(ADDR_PASSES, 32'd0, 1'b0, 1'b0, passes);
  endtask

  // Passes launched for a group of commands run alone, against their bounds
  task automatic check_passes(input string label, input logic [31:0] passes_start, input int least,
                              input int elements);
    logic [31:0] after;
    int          passes;
    read_passes(after);
    passes = int'(after - passes_start);
    $display("%s: %0d passes for %0d elements, at least %0d", label, passes, elements, least);
    if (passes < least || passes > elements) begin
      fail($sformatf("%s: %0d passes, outside %0d to %0d", label, passes, least, elements));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Called right after a tick, so the new level is sampled at the next edge.
  task automatic vclk_reset_assert();
    vrst_n            = 1'b0;
    vrst_fall_edge    = vcycle + 1;
    vrst_release_edge = 1 << 30;
    vrst_fall_time    = $realtime;
    vrst_release_time = 1.0e12;
  endtask

  // Transfers cut short by the reset leave their elements uncertain, and
  // responses and cmd_done still owed are forgotten.
  task automatic vclk_reset_release();
    vrst_n            = 1'b1;
    vrst_release_edge = vcycle + 1;
    vrst_release_time = $realtime;
    for (int l = 0; l < lane_count; l++) begin
      for (int k = 0; k < read_port_count; k++) begin
        reads_answered[l][k] += read_expect[l][k].size();
        read_expect[l][k].clear();
        held_at_release[l][k] = read_shown[l][k];
      end
      for (int k = 0; k < wb_port_count; k++) begin
        held_at_release[l][read_port_count + k] = write_shown[l][k];
      end
      for (int k = 0; k < read_port_count + wb_port_count; k++) begin
        first_accept_after_reset[l][k] = -1;
      end
    end
    command_held_at_release = command_shown;
    foreach (done_expect[n]) begin
      release_registers(done_expect[n]);
    end
    done_expect.delete();
    model.vclk_reset(vrst_fall_edge);
    first_command_after_reset = -1;
  endtask

  task automatic vclk_reset(input int cycles);
    @(tick);
    vclk_reset_assert();
    wait_cycles(cycles - 1);
    vclk_reset_release();
  endtask

  // The APB master is reset with the slave, so a transfer in flight is dropped.
  task automatic pclk_reset_assert();
    prst_n      = 1'b0;
    apb_abort   = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Called at a falling pclk edge. prst_n is low for exactly that many rising edges.
  task automatic pclk_reset(input int cycles);
    pclk_reset_assert();
    repeat (cycles) @(negedge pclk);
    prst_n            = 1'b1;
    apb_abort         = 1'b0;
    prst_release_time = $realtime;
  endtask

  // Every request held across the reset must be taken by READY_LATEST_EDGE
  // after release. With lanes_held or command_held set, every such port must
  // have held one.
  task automatic check_ready_rise(input bit lanes_held, input bit command_held);
    int latest;
    int held;
    latest = vrst_release_edge + READY_LATEST_EDGE - 1;
    wait_cycles(READY_LATEST_EDGE + 2);
    held = 0;
    for (int l = 0; l < lane_count; l++) begin
      for (int k = 0; k < read_port_count + wb_port_count; k++) begin
        held += held_at_release[l][k];
        if (held_at_release[l][k] && (first_accept_after_reset[l][k] < vrst_release_edge
                                      || first_accept_after_reset[l][k] > latest)) begin
          fail($sformatf("lane %0d port %0d: held request not taken by edge %0d after the vclk reset",
                         l, k, READY_LATEST_EDGE));
        end
      end
    end
    if (command_held_at_release && (first_command_after_reset < vrst_release_edge
                                    || first_command_after_reset > latest)) begin
      fail($sformatf("held command not taken by edge %0d after the vclk reset",
                     READY_LATEST_EDGE));
    end
    if (lanes_held && held != LANES * (READ_PORTS + WB_PORTS)) begin
      fail($sformatf("only %0d lane ports held a request across the vclk reset", held));
    end
    if (command_held && !command_held_at_release) begin
      fail("the command port held no command across the vclk reset");
    end
  endtask

  // Reads every element that a reset left uncertain, and a sample of the rest
  task automatic sweep_after_reset(input int sample);
    int count;
    count = 0;
    for (int r = 0; r < register_count; r++) begin
      for (int i = 0; i < element_count; i++) begin
        if (!model.element_known(r, i) || $urandom_range(8191) < sample) begin
          push_read(i % LANES, count % READ_PORTS, r, i / LANES);
          count++;
        end
      end
    end
    wait_idle(8000);
    if (model.uncertain_count() != 0) begin
      fail($sformatf("%0d elements still uncertain after the sweep", model.uncertain_count()));
    end
  endtask

  // ==========================================================================
  // APB master, driving at falling pclk edges
  // ==========================================================================
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input bit aligned, output logic [31:0] rdata, output logic slverr,
                            output bit completed);
    int waited;
    completed = 1'b0;
    rdata     = 'x;
    slverr    = 'x;
    if (!aligned) begin
      @(negedge pclk);
    end
    if (apb_abort) begin
      return;
    end
    apb_psel       = 1'b1;
    apb_penable    = 1'b0;
    apb_pwrite     = write;
    apb_paddr      = address;
    apb_pwdata     = wdata;
    apb_start_time = $realtime;
    -> apb_started;
    @(negedge pclk);
    if (apb_abort) begin
      return;
    end
    apb_penable = 1'b1;
    waited      = 0;
    apb_waits   = 0;
    while (!apb_abort) begin
      #(PCLK_PERIOD_NS * 0.3);
      if (apb_abort) begin
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata     = apb_prdata;
        slverr    = apb_pslverr;
        completed = 1'b1;
        apb_waits = waited;
        break;
      end
      waited++;
      if (waited > APB_TIMEOUT_PCLK) begin
        fail($sformatf("APB transfer to %h not completed in %0d pclk cycles", address,
                       APB_TIMEOUT_PCLK));
        break;
      end
      @(negedge pclk);
    end
    apb_end_time = $realtime + PCLK_PERIOD_NS * 0.2;
    if (completed) begin
      @(negedge pclk);
      apb_transfers++;
    end
    if (!apb_abort) begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  function automatic bit apb_mapped(input logic [11:0] address);
    return address == ADDR_ID || address == ADDR_STATUS || address == ADDR_ERROR
           || address == ADDR_PASSES || address == ADDR_ELEMENTS;
  endfunction

  // Returns 2 for a transfer wholly inside a vclk reset as pclk sees it, 0 for
  // one clear of the last reset and 1 for one that meets an edge of it
  function automatic int apb_in_vclk_reset(input realtime start, input realtime finish);
    realtime seen;
    seen = APB_RESET_SEEN_PCLK * PCLK_PERIOD_NS + RESET_PIPELINE_VCLK * vclk_period_ns;
    if (start >= vrst_fall_time + seen && finish <= vrst_release_time) begin
      return 2;
    end
    if (finish < vrst_fall_time || start > vrst_release_time + seen) begin
      return 0;
    end
    return 1;
  endfunction

  // Wait states of the last transfer, unless a reset of either domain was near
  function automatic void apb_check_waits(input logic [11:0] address, input logic slverr);
    realtime settled;
    settled = prst_release_time + (APB_RESET_EDGES + 1) * PCLK_PERIOD_NS;
    if (apb_start_time < settled || apb_in_vclk_reset(apb_start_time, apb_end_time) != 0) begin
      return;
    end
    if ((address == ADDR_ID || !apb_mapped(address)) && apb_waits != 0) begin
      fail($sformatf("APB access to %h took %0d wait states, not none", address, apb_waits));
    end
    if (apb_mapped(address) && address != ADDR_ID && apb_waits > APB_VCLK_WAITS_MAX) begin
      fail($sformatf("APB access to %h took %0d wait states, over %0d", address, apb_waits,
                     APB_VCLK_WAITS_MAX));
    end
  endfunction

  // APB outputs while the APB logic is in reset
  always @(posedge pclk) begin
    if (prst_n === 1'b0) begin
      prst_low_edges = prst_low_edges + 1;
    end else begin
      prst_low_edges = 0;
    end
  end

  always @(negedge pclk) begin
    if (prst_low_edges > APB_RESET_EDGES && apb_pready !== 1'b0) begin
      fail($sformatf("apb_pready is %b at pclk edge %0d of the APB reset", apb_pready,
                     prst_low_edges + 1));
    end
  end

  // Waits until the APB side must have seen the last vclk reset end
  task automatic wait_apb_clear();
    realtime seen;
    seen = APB_RESET_SEEN_PCLK * PCLK_PERIOD_NS + RESET_PIPELINE_VCLK * vclk_period_ns;
    do begin
      @(negedge pclk);
    end while ($realtime <= vrst_release_time + seen);
  endtask

  // Reads a register and checks it. expected_valid 0 checks the response only.
  task automatic apb_read_serve(input logic [11:0] address, input logic [31:0] expected,
                                input bit expected_valid, input bit aligned,
                                output logic [31:0] rdata);
    logic slverr;
    bit   completed;
    int   reset_overlap;
    apb_access(1'b0, address, 32'd0, aligned, rdata, slverr, completed);
    if (!completed) begin
      return;
    end
    reset_overlap = apb_in_vclk_reset(apb_start_time, apb_end_time);
    apb_check_waits(address, slverr);
    if (!apb_mapped(address)) begin
      if (slverr !== 1'b1) begin
        fail($sformatf("APB read of unmapped %h without PSLVERR", address));
      end
    end else if (address == ADDR_ID) begin
      if (slverr !== 1'b0 || rdata !== ID_VALUE) begin
        fail($sformatf("ID read %h, PSLVERR %b", rdata, slverr));
      end
    end else if (reset_overlap == 2) begin
      if (slverr !== 1'b1) begin
        fail($sformatf("APB read of %h inside a vclk reset without PSLVERR", address));
      end
    end else if (reset_overlap == 0) begin
      if (slverr !== 1'b0) begin
        fail($sformatf("APB read of %h with PSLVERR outside any reset", address));
      end else if (expected_valid && rdata !== expected) begin
        fail($sformatf("APB read of %h gave %h, expected %h", address, rdata, expected));
      end
    end else if (slverr === 1'bx || (slverr === 1'b0 && $isunknown(rdata))) begin
      fail($sformatf("APB read of %h at a vclk reset edge returned unknowns", address));
    end
  endtask

  task automatic apb_write_serve(input logic [11:0] address, input logic [31:0] wdata,
                                 input bit aligned, output logic slverr);
    logic [31:0] rdata;
    bit          completed;
    int          reset_overlap;
    apb_access(1'b1, address, wdata, aligned, rdata, slverr, completed);
    if (!completed) begin
      return;
    end
    reset_overlap = apb_in_vclk_reset(apb_start_time, apb_end_time);
    apb_check_waits(address, slverr);
    if (!apb_mapped(address)) begin
      if (slverr !== 1'b1) begin
        fail($sformatf("APB write of unmapped %h without PSLVERR", address));
      end
    end else if (address == ADDR_ID && slverr !== 1'b0) begin
      fail("APB write of ID with PSLVERR");
    end else if (address != ADDR_ID && reset_overlap == 2 && slverr !== 1'b1) begin
      fail($sformatf("APB write of %h inside a vclk reset without PSLVERR", address));
    end else if (address != ADDR_ID && reset_overlap == 0 && slverr !== 1'b0) begin
      fail($sformatf("APB write of %h with PSLVERR outside any reset", address));
    end else if (slverr === 1'bx) begin
      fail($sformatf("APB write of %h returned an unknown PSLVERR", address));
    end
  endtask

  // ==========================================================================
  // APB requests
  // ==========================================================================
  // One process serves every APB request. Called directly from each test, the
  // master and its checks would be compiled again at every call.
  localparam int APB_RAW   = 0;
  localparam int APB_READ  = 1;
  localparam int APB_WRITE = 2;

  bit          apb_call_pending;
  int          apb_call_kind;
  logic [11:0] apb_call_address;
  logic [31:0] apb_call_data;
  bit          apb_call_expected_valid;
  bit          apb_call_aligned;
  logic [31:0] apb_call_rdata;
  logic        apb_call_slverr;
  bit          apb_call_completed;

  initial begin
    apb_call_pending = 1'b0;
    forever begin
      wait (apb_call_pending);
      case (apb_call_kind)
        APB_READ: begin
          apb_read_serve(apb_call_address, apb_call_data, apb_call_expected_valid,
                         apb_call_aligned, apb_call_rdata);
        end
        APB_WRITE: begin
          apb_write_serve(apb_call_address, apb_call_data, apb_call_aligned, apb_call_slverr);
        end
        default: begin
          apb_access(1'b0, apb_call_address, 32'd0, apb_call_aligned, apb_call_rdata,
                     apb_call_slverr, apb_call_completed);
        end
      endcase
      apb_call_pending = 1'b0;
    end
  end

  // Returns in the same time step when the server is idle, so an aligned
  // request still drives its setup phase at once.
  task automatic apb_call(input int kind, input logic [11:0] address, input logic [31:0] data,
                          input bit expected_valid, input bit aligned);
    wait (!apb_call_pending);
    apb_call_kind           = kind;
    apb_call_address        = address;
    apb_call_data           = data;
    apb_call_expected_valid = expected_valid;
    apb_call_aligned        = aligned;
    apb_call_pending        = 1'b1;
    wait (!apb_call_pending);
  endtask

  task automatic apb_read_check(input logic [11:0] address, input logic [31:0] expected,
                                input bit expected_valid, input bit aligned,
                                output logic [31:0] rdata);
    apb_call(APB_READ, address, expected, expected_valid, aligned);
    rdata = apb_call_rdata;
  endtask

  task automatic apb_write_check(input logic [11:0] address, input logic [31:0] wdata,
                                 input bit aligned, output logic slverr);
    apb_call(APB_WRITE, address, wdata, 1'b0, aligned);
    slverr = apb_call_slverr;
  endtask

  // A read with no check of its own
  task automatic apb_plain_read(input logic [11:0] address, output logic [31:0] rdata,
                                output logic slverr, output bit completed);
    apb_call(APB_RAW, address, 32'd0, 1'b0, 1'b0);
    rdata     = apb_call_rdata;
    slverr    = apb_call_slverr;
    completed = apb_call_completed;
  endtask

  // Registers as the model has them, read when no command is outstanding
  task automatic apb_check_quiet();
    logic [31:0] rdata;
    apb_read_check(ADDR_ID, ID_VALUE, 1'b1, 1'b0, rdata);
    apb_read_check(ADDR_STATUS, 32'd0, 1'b1, 1'b0, rdata);
    apb_read_check(ADDR_ERROR, model.error_value(), 1'b1, 1'b0, rdata);
    apb_read_check(ADDR_ELEMENTS, model.elements_value(), 1'b1, 1'b0, rdata);
    apb_read_check(ADDR_PASSES, 32'd0, 1'b0, 1'b0, rdata);
    if (apb_in_vclk_reset(apb_start_time, apb_end_time) == 0 && !model.passes_plausible(rdata)) begin
      fail($sformatf("PASSES reads %0d, outside %0d to %0d for the elements moved", rdata,
                     model.passes_least(), model.elements_written));
    end
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================
  localparam logic [31:0] INDEX_REGISTERS = 32'hF000_0000;

  // Permute whose sources spread over the slices (odd strides, segments, gathers)
  function automatic command_t spread_permute(input int vd, input int vs, input int vi);
    case ($urandom_range(2))
      0: return make_command(OP_STRIDED, vd, vs, 0, 256, 2 * $urandom_range(127) + 1,
                             $urandom_range(255), 1);
      1: return make_command(OP_SEGMENT, vd, vs, 0, 256, 0, 0, 1 << $urandom_range(3));
      default: return make_command(OP_INDEXED, vd, vs, vi, 256, 0, 0, 1);
    endcase
  endfunction

  function automatic int random_vl();
    case ($urandom_range(9))
      0:       return $urandom_range(1, 8);
      1, 2:    return $urandom_range(9, 32);
      3, 4:    return $urandom_range(33, 255);
      default: return 256;
    endcase
  endfunction

  // Any command, errors included when errors is set
  function automatic command_t random_command(input int vd_low, input int vd_high,
                                              input int vs_low, input int vs_high, input bit errors);
    int vd;
    int vs;
    int vi;
    command_t c;
    vd = $urandom_range(vd_low, vd_high);
    do begin
      vs = $urandom_range(vs_low, vs_high);
    end while (vs == vd);
    vi = 28 + $urandom_range(3);
    case ($urandom_range(5))
      0, 1: c = make_command(OP_STRIDED, vd, vs, vi, random_vl(), $urandom_range(255),
                             $urandom_range(255), $urandom_range(15));
      2, 3: c = make_command(OP_SEGMENT, vd, vs, vi, random_vl(), $urandom_range(255),
                             $urandom_range(255), $urandom_range(1, 8));
      default: c = make_command(OP_INDEXED, vd, vs, vi, random_vl(), $urandom_range(255),
                                $urandom_range(255), $urandom_range(15));
    endcase
    if (errors) begin
      case ($urandom_range(39))
        0: c.vs = c.vd;
        1: c.op = OP_RESERVED;
        2: c.vl = 9'($urandom_range(257, 511));
        3: begin
          c.op = OP_SEGMENT;
          c.nf = 4'($urandom_range(1) == 0 ? 0 : $urandom_range(9, 15));
        end
        4: begin
          c.op = OP_INDEXED;
          c.vi = c.vd;
        end
        5: c.vl = 9'd0;
        default: ;
      endcase
    end
    return c;
  endfunction

  // Random lane accesses. With tight set they crowd a few elements of
  // registers that share banks, so reads and writes meet on one element.
  int traffic_lane_low  = 0;
  int traffic_lane_high = 31;
  int traffic_vd_low    = 0;
  int traffic_vd_high   = 27;
  int traffic_vs_low    = 0;
  int traffic_vs_high   = 31;

  task automatic random_traffic(input int cycles, input bit tight, input int lane_percent,
                                input int command_percent, input bit errors);
    int tight_registers [6] = '{1, 9, 17, 2, 10, 28};
    int vreg;
    int local_elem;
    for (int t = 0; t < cycles; t++) begin
      for (int l = 0; l < lane_count; l++) begin
        if (queued_reads(l) < 4 && $urandom_range(99) < lane_percent) begin
          vreg       = tight ? tight_registers[$urandom_range(5)]
                             : $urandom_range(traffic_lane_low, traffic_lane_high);
          local_elem = tight ? $urandom_range(3) : $urandom_range(31);
          if ($urandom_range(9) < 6) begin
            push_read(l, $urandom_range(READ_PORTS - 1), vreg, local_elem);
          end else begin
            push_write(l, $urandom_range(WB_PORTS - 1), vreg, local_elem,
                       random_data(INDEX_REGISTERS[vreg]));
          end
        end
      end
      if (command_queue.size() < 2 && $urandom_range(99) < command_percent) begin
        push_command(random_command(traffic_vd_low, traffic_vd_high, traffic_vs_low,
                                    traffic_vs_high, errors));
      end
      @(tick);
    end
  endtask

  // Lanes as a vector pipe drives them: every lane runs the same instruction
  // over its elements, and no three operands are equal mod 8.
  task automatic pick_instruction(input int low, input int high, output int sources [3],
                                  output int dest, output int second);
    do begin
      for (int n = 0; n < 3; n++) begin
        sources[n] = $urandom_range(low, high);
      end
    end while (sources[0] % 8 == sources[1] % 8 && sources[1] % 8 == sources[2] % 8);
    dest   = $urandom_range(low, high);
    second = $urandom_range(2) == 0 ? $urandom_range(low, high) : -1;
  endtask

  task automatic lane_stream(input int cycles, input int low, input int high, input int depth,
                             input bit with_permutes, input int permute_low,
                             input int permute_high);
    int sources [3];
    int dest;
    int second;
    int element;
    bit room;
    pick_instruction(low, high, sources, dest, second);
    element = 0;
    for (int t = 0; t < cycles; t++) begin
      room = 1'b1;
      for (int l = 0; l < lane_count; l++) begin
        if (queued_reads(l) > depth) begin
          room = 1'b0;
        end
      end
      if (room) begin
        for (int l = 0; l < lane_count; l++) begin
          for (int k = 0; k < read_port_count; k++) begin
            push_read(l, k, sources[k], element);
          end
          hold_result(l, 0, dest, element);
          if (second >= 0) begin
            hold_result(l, 1, second, element);
          end
        end
        element++;
        if (element == LOCAL_ELEMS) begin
          element = 0;
          pick_instruction(low, high, sources, dest, second);
        end
      end
      if (with_permutes && command_queue.size() == 0 && done_expect.size() < 3
          && $urandom_range(3) == 0) begin
        push_permute_between(permute_low, permute_high);
      end
      release_results();
      @(tick);
    end
    while (results_waiting()) begin
      release_results();
      @(tick);
    end
  endtask

  // Each instruction takes the result of the one before it as operand 0, one
  // cycle after its write-back, as a pipe does when it chains. The operands
  // on ports 1 and 2 are never the destination, so no write-back can pass a
  // read of its own element.
  task automatic chained_stream(input int cycles, input int low, input int high, input int depth,
                                input int permute_low, input int permute_high);
    int sources [3];
    int previous [3];
    int dest;
    int second;
    int element;
    int last_reg;
    int last_elem;
    bit room;
    bit repeat_bank;
    last_reg  = -1;
    last_elem = 0;
    element   = 0;
    dest      = low;
    previous  = '{-1, -1, -1};
    for (int t = 0; t < cycles; t++) begin
      // The pipe stalls while its last write-back has not been accepted.
      room = 1'b1;
      for (int l = 0; l < lane_count; l++) begin
        if (queued_reads(l) > depth || write_queue[l][0].size() > 0) begin
          room = 1'b0;
        end
      end
      if (room) begin
        // The three operands of a cycle name three banks, and no port names
        // one bank in two successive requests, so the ports stream at one
        // request a cycle and each chained read follows its write-back by one.
        if (element == 0) begin
          do begin
            pick_instruction(low, high, sources, dest, second);
            repeat_bank = (dest + BANKS - 1) % BANKS == sources[1] % BANKS
                          || (dest + BANKS - 1) % BANKS == sources[2] % BANKS
                          || sources[1] % BANKS == sources[2] % BANKS;
            if (last_reg >= 0 && (dest + LOCAL_ELEMS + 1 - last_reg) % BANKS == 0) begin
              repeat_bank = 1'b1;
            end
            for (int k = 1; k < read_port_count; k++) begin
              if (previous[k] >= 0 && (sources[k] + LOCAL_ELEMS + 1 - previous[k]) % BANKS == 0) begin
                repeat_bank = 1'b1;
              end
            end
          end while (dest == sources[1] || dest == sources[2] || repeat_bank);
          previous = sources;
        end
        for (int l = 0; l < lane_count; l++) begin
          if (last_reg >= 0) begin
            push_read(l, 0, last_reg, last_elem);
          end
          push_read(l, 1, sources[1], element);
          push_read(l, 2, sources[2], element);
          push_write(l, 0, dest, element, random_data(INDEX_REGISTERS[dest]));
        end
        last_reg  = dest;
        last_elem = element;
        element   = (element + 1) % LOCAL_ELEMS;
      end
      if (command_queue.size() == 0 && done_expect.size() < 3 && $urandom_range(3) == 0) begin
        push_permute_between(permute_low, permute_high);
      end
      @(tick);
    end
  endtask

  // A result is written back only once the reads of its operands have
  // returned, as in a vector pipe. Offered together with them, a write-back
  // could be accepted ahead of a stalled read of its own element.
  function automatic void hold_result(input int lane, input int port, input int vreg,
                                      input int local_elem);
    result_write_t result;
    for (int k = 0; k < READ_PORTS; k++) begin
      result.reads_needed[k] = reads_pushed[lane][k];
    end
    result.port               = port[0];
    result.request.vreg       = 5'(vreg);
    result.request.local_elem = 5'(local_elem);
    result.request.data       = random_data(INDEX_REGISTERS[vreg]);
    result_writes[lane].push(result);
  endfunction

  function automatic void release_results();
    result_write_t result;
    bit            answered;
    for (int l = 0; l < lane_count; l++) begin
      while (result_writes[l].size() > 0) begin
        result   = result_writes[l].peek();
        answered = 1'b1;
        for (int k = 0; k < read_port_count; k++) begin
          if (reads_answered[l][k] < int'(result.reads_needed[k])) begin
            answered = 1'b0;
          end
        end
        if (!answered) begin
          break;
        end
        push_write(l, int'(result.port), int'(result.request.vreg), int'(result.request.local_elem),
                   result.request.data);
        void'(result_writes[l].pop());
      end
    end
  endfunction

  function automatic bit results_waiting();
    for (int l = 0; l < lane_count; l++) begin
      if (result_writes[l].size() > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void push_permute_between(input int low, input int high);
    int vd;
    int vs;
    vd = $urandom_range(low, high);
    do begin
      vs = $urandom_range(low, high);
    end while (vs == vd);
    push_command(spread_permute(vd, vs, 28 + $urandom_range(3)));
  endfunction

  // ==========================================================================
  // Permute rate
  // ==========================================================================
  // A pass is seen at the ports only through timing. The cycles from the
  // first pass to the last are taken as the cycles from the first command's
  // acceptance to the last cmd_done, less the acceptance-to-done time of a
  // lone one-pass permute, plus one. A burst that passes 16 elements every
  // cycle so gives 16.
  task automatic lone_permute(output int cycles);
    int serial;
    serial = model.next_serial;
    push_command(make_command(OP_STRIDED, 1, 0, 0, 16, 1, 0, 1));
    wait_idle(2000);
    cycles = done_edge_of[serial] - accept_edge_of[serial];
    $display("lone one-pass permute: %0d cycles from acceptance to cmd_done", cycles);
  endtask

  task automatic permute_burst(input command_t commands [$], input int lone, output real rate);
    int first;
    int last;
    int elements;
    int span;
    first    = model.next_serial;
    last     = first + commands.size() - 1;
    elements = 0;
    foreach (commands[n]) begin
      elements += int'(commands[n].vl);
      push_command(commands[n]);
    end
    wait_idle(commands.size() * 400);
    span = done_edge_of[last] - accept_edge_of[first] - lone + 1;
    rate = real'(elements) / real'(span);
    $display("burst of %0d permutes: %0d elements, accepted at %0d, last cmd_done at %0d, %0d cycles of passes",
             commands.size(), elements, accept_edge_of[first], done_edge_of[last], span);
  endtask

  // Spread permutes of distinct register pairs, so that no command waits on another
  function automatic void spread_burst(input int count, output command_t commands [$]);
    int vs;
    commands.delete();
    for (int n = 0; n < count; n++) begin
      vs = 2 * (n % 12);
      case (n % 4)
        0: commands.push_back(make_command(OP_STRIDED, vs + 1, vs, 0, 256, 1, (37 * n) % 256, 1));
        1: commands.push_back(make_command(OP_STRIDED, vs + 1, vs, 0, 256, 255, 255, 1));
        2: commands.push_back(make_command(OP_STRIDED, vs + 1, vs, 0, 256, 3, n % 256, 1));
        default: commands.push_back(make_command(OP_STRIDED, vs + 1, vs, 0, 256, 5 + 2 * (n % 8),
                                                 (11 * n) % 256, 1));
      endcase
    end
  endfunction

  // Segment permutes with nf taken in turn from the set bits of field_mask
  function automatic void segment_burst(input int count, input logic [8:0] field_mask,
                                        output command_t commands [$]);
    int vs;
    int nf;
    commands.delete();
    nf = 0;
    for (int n = 0; n < count; n++) begin
      vs = 2 * (n % 12);
      do begin
        nf = nf % 8 + 1;
      end while (!field_mask[nf]);
      commands.push_back(make_command(OP_SEGMENT, vs + 1, vs, 0, 256, 0, 0, nf));
    end
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic test_workload();
    command_t commands [$];
    int       lone;
    real      rate;
    latency_enforced = 1'b1;
    fill_file(INDEX_REGISTERS);
    lone_permute(lone);

    spread_burst(64, commands);
    permute_burst(commands, lone, rate);
    $display("FIGURE permute_elements_per_cycle %0.2f", rate);

    // nf of 2 and 4, which the network moves at full rate
    segment_burst(32, 9'b0_0001_0100, commands);
    permute_burst(commands, lone, rate);
    $display("FIGURE segment_elements_per_cycle %0.2f", rate);

    // lanes on v0 to v19 and permutes on v20 to v31, the activity for power
    lane_stream(3000, 0, 19, 6, 1'b1, 20, 27);
    wait_idle(4000);
    chained_stream(1000, 0, 19, 6, 20, 27);
    wait_idle(4000);
    check_file();
    apb_check_quiet();
    $display("FIGURE read_latency_cycles %0d", read_latency_max);

    // slice 0 under crowded lane ports and back-to-back commands
    latency_enforced = 1'b0;
    permute_behind_lane_reads(lone);
    pass_buffer_read_mix();
    same_edge_read_write();
    contexts_back_to_back();
    segment_short_fields();
    check_file();
  endtask

  // Lane 0 reads bank 2 of slice 0 on all three ports in every cycle while a
  // permute takes its sources from slice 0. With stride 64 every source is in
  // bank 2. With stride 32 the sources alternate between banks 2 and 6, so
  // each pass holds two reads of the slice and the one of bank 2 waits on
  // either input, depending on the offset. A permute read waits four cycles,
  // then ready is held low until the six reads in the skid buffers have
  // drained, so each source read of bank 2 takes at most HOLD_READ_CYCLES
  // with two cycles of margin.
  localparam int HOLD_READ_CYCLES = 12;

  task automatic permute_behind_lane_reads(input int lone);
    int strides [3] = '{64, 32, 32};
    int offsets [3] = '{40, 40, 72};
    int serial;
    int length;
    int bound;
    int start;
    int held;
    length = 48;
    for (int round = 0; round < 3; round++) begin
      serial = model.next_serial;
      push_command(make_command(OP_STRIDED, 22, 21, 0, length, strides[round], offsets[round], 1));
      bound = lone + HOLD_READ_CYCLES * length;
      start = vcycle;
      held  = 0;
      while (!done_edge_of.exists(serial) && vcycle - start <= bound) begin
        for (int k = 0; k < read_port_count; k++) begin
          if (read_queue[0][k].size() < 4) begin
            push_read(0, k, 16 + k, (2 - k) + 8 * $urandom_range(3));
          end
        end
        if (rd_ready[0] === '0) begin
          held++;
        end
        @(tick);
      end
      if (!done_edge_of.exists(serial)) begin
        fail($sformatf("stride-%0d permute behind lane reads of its bank not done %0d cycles after its offer",
                       strides[round], bound));
      end
      if (held == 0) begin
        fail("lane 0 read ready never low while a permute waits for its bank");
      end
      wait_idle(4000);
      $display("stride-%0d permute behind lane reads: %0d cycles from acceptance to cmd_done, bound %0d, %0d cycles held",
               strides[round], done_edge_of[serial] - accept_edge_of[serial], bound, held);
      read_elements(22, length);
      wait_idle(400);
    end
  endtask

  // Short permutes that gather from slice 0 or skip it, taken at random, so
  // that each pass buffer entry is used with a read of slice 0 after one
  // without and the other way round.
  task automatic pass_buffer_read_mix();
    int vd;
    for (int n = 0; n < 96; n++) begin
      vd = 1 + 2 * (n % 10);
      if ($urandom_range(1) == 0) begin
        push_command(make_command(OP_STRIDED, vd, vd - 1, 0, $urandom_range(1, 15), 8,
                                  8 * $urandom_range(31), 1));
      end else begin
        push_command(make_command(OP_STRIDED, vd, vd - 1, 0, $urandom_range(1, 15),
                                  2 * $urandom_range(1, 3), 2 * $urandom_range(127) + 1, 1));
      end
    end
    wait_idle(8000);
    check_registers(32'h000A_AAAA);
  endtask

  // In every lane rd1 and rd2 read one bank at one edge, rd0 at the next, and
  // at the edge after that rd0 and wb0 take one element of that bank. The
  // read waits behind the other three, and the write must wait for it. Extra
  // accepts on rd0 and wb0 move their skid slots, so that every pairing of
  // slots is met.
  task automatic same_edge_read_write();
    int bank;
    int row;
    for (int n = 0; n < 24; n++) begin
      bank = n % BANKS;
      row  = n / BANKS;
      for (int l = 0; l < lane_count; l++) begin
        if ($urandom_range(1) == 0) begin
          push_read(l, 0, 6, 31);
        end
        if ($urandom_range(1) == 0) begin
          push_write(l, 0, 7, 31, random_data(1'b0));
        end
      end
      wait_idle(200);

      for (int l = 0; l < lane_count; l++) begin
        push_read(l, 1, 1, (bank + 7) % BANKS + 8 * row);
        push_read(l, 2, 2, (bank + 6) % BANKS + 8 * row);
      end
      wait_cycles(1);
      for (int l = 0; l < lane_count; l++) begin
        push_read(l, 0, 3, (bank + 5) % BANKS + 8 * row);
      end
      wait_cycles(1);
      for (int l = 0; l < lane_count; l++) begin
        push_read(l, 0, 4, (bank + 4) % BANKS + 8 * row);
        push_write(l, 0, 4, (bank + 4) % BANKS + 8 * row, random_data(1'b0));
      end
      wait_idle(200);
    end
    check_registers(32'h0000_0090);
  endtask

  // Groups of four commands accepted back to back, so that each context is
  // set up while the one before it is still set up or walking, over lengths
  // on both sides of 8 and 16 and every field count.
  task automatic contexts_back_to_back();
    int vl_options [8] = '{1, 8, 9, 17, 100, 255, 256, 5};
    int lengths [$];
    int vl;
    for (int group = 0; group < 16; group++) begin
      lengths.delete();
      for (int n = 0; n < 4; n++) begin
        vl = vl_options[(3 * group + n) % 8];
        lengths.push_back(vl);
        if ((group + n) % 2 == 0) begin
          push_command(make_command(OP_SEGMENT, 2 * n + 1, 2 * n + 8 * (group % 2), 0, vl, 0, 0,
                                    1 + (group + 3 * n) % 8));
        end else begin
          push_command(make_command(OP_STRIDED, 2 * n + 1, 2 * n + 8 * (group % 2), 0, vl,
                                    $urandom_range(255), $urandom_range(255), 1));
        end
      end
      wait_idle(4000);
      foreach (lengths[n]) begin
        read_elements(2 * n + 1, lengths[n]);
      end
      wait_idle(2000);
    end
  endtask

  // Segment permutes of one to three elements per field, and some of any
  // length, four at a time. Field starts then fall on every low element of
  // every slice.
  task automatic segment_short_fields();
    int lengths [$];
    int vl;
    int nf;
    int count;
    count = 0;
    for (int n = 0; n < 60; n++) begin
      if (n < 42) begin
        nf = 2 + n / 6;
        case (n % 6)
          0:       vl = nf;
          1:       vl = 2 * nf - 1;
          2:       vl = 2 * nf;
          3:       vl = 3 * nf - 1;
          4:       vl = 3 * nf;
          default: vl = 3 * nf + 1;
        endcase
      end else begin
        nf = $urandom_range(2, 8);
        vl = $urandom_range(1, 256);
      end
      lengths.push_back(vl);
      push_command(make_command(OP_SEGMENT, 2 * count + 1, 2 * count + 8 * (n % 2), 0, vl, 0, 0,
                                nf));
      count++;
      if (count == 4) begin
        wait_idle(4000);
        foreach (lengths[m]) begin
          read_elements(2 * m + 1, lengths[m]);
        end
        wait_idle(2000);
        lengths.delete();
        count = 0;
      end
    end
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================
  task automatic test_random();
    fill_file(INDEX_REGISTERS);
    broadcasts_back_to_back();
    passes_behind_held_launch();
    port_gap_percent = 10;
    random_traffic(1500, 1'b1, 70, 20, 1'b1);
    random_traffic(1500, 1'b0, 60, 25, 1'b1);
    port_gap_percent = 0;
    random_traffic(1500, 1'b1, 90, 40, 1'b0);
    wait_idle(8000);
    check_file();
    apb_check_quiet();
  endtask

  // Four commands accepted on four edges in a row, while the address
  // generators still walk the command before them: segment set-ups take
  // longest, and short vl leaves some slices out. Each group of four writes
  // registers that no other command of the group touches.
  task automatic broadcasts_back_to_back();
    int vl_options [4] = '{256, 3, 200, 17};
    int lengths [$];
    for (int group = 0; group < 6; group++) begin
      lengths.delete();
      for (int n = 0; n < 4; n++) begin
        lengths.push_back(vl_options[(group + n) % 4]);
        case ((group + n) % 3)
          0: push_command(make_command(OP_SEGMENT, 2 * n + 1, 2 * n + 8 * (group % 2), 0,
                                       vl_options[(group + n) % 4], 0, 0, 3 + group % 5));
          1: push_command(make_command(OP_INDEXED, 2 * n + 1, 2 * n + 8 * (group % 2), 28 + n,
                                       vl_options[(group + n) % 4], 0, 0, 1));
          default: push_command(make_command(OP_STRIDED, 2 * n + 1, 2 * n + 8 * (group % 2), 0,
                                             vl_options[(group + n) % 4],
                                             2 * $urandom_range(127) + 1, $urandom_range(255), 1));
        endcase
      end
      wait_idle(4000);
      foreach (lengths[n]) begin
        read_elements(2 * n + 1, lengths[n]);
      end
      wait_idle(2000);
    end
  endtask

  // Full-rate permutes while every lane reads in bursts. A lane read delays
  // the permute read of its bank, so launches stall and the pass buffers
  // fill while earlier passes are still in the network. When the lanes
  // pause, the stalled passes leave back to back.
  task automatic passes_behind_held_launch();
    command_t commands [$];
    int       busy;
    for (int round = 0; round < 2; round++) begin
      spread_burst(12, commands);
      foreach (commands[n]) begin
        push_command(commands[n]);
      end
      busy = 0;
      while (!commands_idle()) begin
        if (busy % 48 < 20) begin
          for (int l = 0; l < lane_count; l++) begin
            for (int k = 0; k < read_port_count; k++) begin
              if (read_queue[l][k].size() < 2) begin
                push_read(l, k, 24 + k, $urandom_range(31));
              end
            end
          end
        end
        busy++;
        @(tick);
      end
      wait_idle(4000);
      check_registers(32'h00AA_AAAA);
    end
  endtask

  // ==========================================================================
  // Run: ordering
  // ==========================================================================
  task automatic test_ordering();
    logic [63:0] data;
    fill_file(INDEX_REGISTERS | 32'h0000_0008);

    // A read and a write of one element at one edge return the old value, also
    // when a read of another register in the bank wins first.
    for (int j = 0; j < 4; j++) begin
      for (int l = 0; l < lane_count; l++) begin
        push_read(l, 0, 0, j);
        push_read(l, 1, 8, j);
        push_write(l, 0, 8, j, random_data(1'b0));
        push_read(l, 2, 8, j);
      end
      wait_idle(200);
    end

    // wb0 and wb1 to one element at one edge
    for (int j = 0; j < 4; j++) begin
      for (int l = 0; l < lane_count; l++) begin
        push_write(l, 0, 1, j, random_data(1'b0));
        push_write(l, 1, 1, j, random_data(1'b0));
      end
      wait_cycles(3);
      read_register(1);
      wait_idle(200);
    end

    // wb1 then wb0 to one element a cycle apart, while a permute writes v9,
    // whose element j shares the bank of v1[j]
    for (int n = 0; n < 6; n++) begin
      push_command(make_command(OP_STRIDED, 9, 13 + n % 2, 0, 256, 1, n, 1));
    end
    for (int n = 0; n < 60; n++) begin
      for (int l = 0; l < lane_count; l++) begin
        push_write(l, 1, 1, n % 4, random_data(1'b0));
      end
      wait_cycles(1);
      for (int l = 0; l < lane_count; l++) begin
        push_write(l, 0, 1, n % 4, random_data(1'b0));
      end
      wait_cycles(1 + n % 3);
      for (int l = 0; l < lane_count; l++) begin
        push_read(l, n % 3, 1, n % 4);
      end
    end
    wait_idle(4000);

    // A write that waits behind reads of its bank, then a permute reading it
    for (int j = 0; j < 8; j++) begin
      for (int l = 0; l < lane_count; l++) begin
        push_read(l, 0, 9, j);
        push_read(l, 1, 17, j);
        push_read(l, 2, 1, j);
        push_write(l, j % 2, 1, j, random_data(1'b0));
      end
      push_command(make_command(OP_STRIDED, 2, 1, 0, 256, 1, 0, 1));
      wait_idle(2000);
      read_register(2);
      wait_idle(400);
    end

    // Index writes that wait behind permute writes, then a gather using them
    for (int n = 0; n < 8; n++) begin
      push_command(make_command(OP_STRIDED, 2, 5, 0, 256, 1, n, 1));
      wait_cycles(4 + 3 * n);
      push_write(0, 0, 11, 0, random_data(1'b0));
      push_write(0, 1, 19, 0, random_data(1'b0));
      wait_cycles(1);
      push_write(0, 0, 27, 0, random_data(1'b0));
      push_write(0, 1, 3, 0, 64'($urandom_range(1, 7)));
      wait_cycles(1);
      push_command(make_command(OP_INDEXED, 6, 7, 3, 8, 0, 0, 1));
      wait_idle(2000);
      read_register(6);
      wait_idle(400);
    end

    // Two gathers writing one register in a row (WAW)
    for (int i = 0; i < 8; i++) begin
      write_element(3, i, 64'd0);
    end
    wait_idle(200);
    push_command(make_command(OP_INDEXED, 1, 2, 3, 8, 0, 0, 1));
    push_command(make_command(OP_STRIDED, 1, 4, 0, 8, 1, 0, 1));
    wait_idle(2000);
    read_register(1);
    wait_idle(400);

    // A command writing a register that a slow gather still reads (WAR)
    push_command(make_command(OP_STRIDED, 2, 1, 0, 256, 0, 5, 1));
    push_command(make_command(OP_STRIDED, 1, 3, 0, 256, 1, 0, 1));
    wait_idle(4000);
    check_registers(32'h0000_0006);

    // A command reading what the one before writes (RAW)
    push_command(make_command(OP_STRIDED, 5, 6, 0, 256, 64, 1, 1));
    push_command(make_command(OP_STRIDED, 7, 5, 0, 256, 1, 3, 1));
    wait_idle(4000);
    check_registers(32'h0000_00A0);

    // Back-to-back commands whose elements meet on one destination bank
    push_command(make_command(OP_STRIDED, 3, 8, 0, 20, 1, 0, 1));
    push_command(make_command(OP_STRIDED, 5, 9, 0, 256, 1, 0, 1));
    wait_idle(2000);
    check_registers(32'h0000_0028);
    for (int n = 0; n < 40; n++) begin
      push_command(make_command(OP_STRIDED, 10 + n % 6, 16 + n % 5, 0, $urandom_range(1, 24),
                                2 * $urandom_range(127) + 1, $urandom_range(255), 1));
    end
    wait_idle(4000);
    check_registers(32'h0000_FC00);

    // Lane reads of a destination from its cmd_done edge on
    for (int n = 0; n < 4; n++) begin
      push_command(make_command(OP_STRIDED, 12, 13, 0, 256, 1, n, 1));
      for (int l = 0; l < lane_count; l++) begin
        push_read(l, 0, 12, n);
        push_read(l, 1, 12, 31 - n);
      end
      wait_idle(2000);
    end

    source_reads_held();
    write_behind_permute_writes();
    check_file();
  endtask

  // Lane 4 keeps reading bank 2 of its slice while a stride-64 permute takes
  // all its sources from that bank, a different element of it for each
  // destination slice mod 4. Permute reads wait for the lane reads, so the
  // pass buffers fill and each pass is launched as soon as its data lands.
  // Data launched before it lands is then that of an earlier pass. Reads are
  // granted in pairs between the lane bursts, so the second permute moves
  // one pass further to put every buffer entry first in a pair.
  task automatic source_reads_held();
    int          serial;
    int          length;
    logic [31:0] passes_start;
    command_t    commands [$];
    for (int round = 0; round < 2; round++) begin
      length = 127 + round;
      read_passes(passes_start);
      commands.delete();
      commands.push_back(make_command(OP_STRIDED, 22, 21, 0, length, 64, 44, 1));
      serial = model.next_serial;
      push_command(commands[0]);
      while (!done_edge_of.exists(serial)) begin
        for (int k = 0; k < read_port_count; k++) begin
          if (read_queue[4][k].size() < 4) begin
            push_read(4, k, 16 + k, (2 - k) + 8 * $urandom_range(3));
          end
        end
        @(tick);
      end
      wait_idle(4000);
      check_passes("stride-64 permute under lane reads", passes_start, passes_needed(commands),
                   length);
      read_elements(22, length);
      wait_idle(400);
    end
  endtask

  // Each lane writes an element of v1 back and reads it at the next edge,
  // while permutes write v9, v17 and v25, whose elements share the banks of
  // v1. Permute writes take the bank first, so such a read can take longer
  // than 6 cycles. Its value is checked, not its latency.
  task automatic write_behind_permute_writes();
    for (int n = 0; n < 6; n++) begin
      push_command(make_command(OP_STRIDED, 9 + 8 * (n % 3), 4 + n % 3, 0, 256, 2 * (n % 3) + 1,
                                7 * n, 1));
    end
    wait_cycles(16);
    for (int n = 0; n < 48; n++) begin
      for (int l = 0; l < lane_count; l++) begin
        push_write(l, n % 2, 1, (n + l) % 8, random_data(1'b0));
      end
      wait_cycles(1);
      for (int l = 0; l < lane_count; l++) begin
        push_read(l, n % 3, 1, (n + l) % 8);
      end
    end
    wait_idle(4000);
    check_registers(32'h0202_0202);
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================
  task automatic test_latency();
    int patterns [3][3] = '{'{0, 1, 2}, '{0, 8, 1}, '{0, 8, 16}};
    int longest;
    latency_enforced = 1'b1;
    fill_file(INDEX_REGISTERS);
    for (int p = 0; p < 3; p++) begin
      longest = read_latency_max;
      read_latency_max = 0;
      for (int rep = 0; rep < 40; rep++) begin
        // broadcasts and stride-64 gathers keep one bank of a slice busy
        if (command_queue.size() == 0 && done_expect.size() < 2) begin
          push_command(make_command(OP_STRIDED, 25 + rep % 6, 24, 0, 256, rep % 2 == 0 ? 0 : 64,
                                    (5 * rep) % 256, 1));
        end
        for (int j = 0; j < local_count; j++) begin
          for (int l = 0; l < lane_count; l++) begin
            for (int k = 0; k < read_port_count; k++) begin
              push_read(l, k, patterns[p][k], j);
            end
            push_write(l, 0, 3 + 8 * (rep % 2), j, random_data(1'b0));
            push_write(l, 1, 4 + 8 * (rep % 2), (j + 7) % LOCAL_ELEMS, random_data(1'b0));
          end
          wait_cycles(1);
        end
      end
      wait_idle(4000);
      $display("operands (v%0d, v%0d, v%0d): longest read latency %0d", patterns[p][0],
               patterns[p][1], patterns[p][2], read_latency_max);
      if (longest > read_latency_max) begin
        read_latency_max = longest;
      end
    end
    check_file();
  endtask

  // ==========================================================================
  // Run: segment
  // ==========================================================================
  localparam real SEGMENT_RATE_FLOOR = 15.0;

  task automatic test_segment();
    command_t commands [$];
    int       fields [4] = '{3, 5, 6, 7};
    int       lone;
    real      rate;
    int       vd;
    fill_file(32'd0);

    // source indices past 255
    vd = 1;
    for (int vl = 253; vl <= 256; vl++) begin
      foreach (fields[n]) begin
        push_command(make_command(OP_SEGMENT, vd, 0, 0, vl, 0, 0, fields[n]));
        wait_idle(2000);
        read_register(vd);
        vd = vd == 20 ? 1 : vd + 1;
      end
    end
    wait_idle(2000);

    // short and odd lengths, one field included
    for (int n = 0; n < 24; n++) begin
      push_command(make_command(OP_SEGMENT, 21 + n % 4, 25 + n % 3, 0, $urandom_range(1, 256), 0, 0,
                                $urandom_range(1, 8)));
    end
    wait_idle(8000);
    check_file();

    lone_permute(lone);
    for (int nf = 1; nf <= 8; nf *= 2) begin
      segment_burst(32, 9'(1 << nf), commands);
      permute_burst(commands, lone, rate);
      $display("segment nf=%0d: %0.2f elements per cycle", nf, rate);
      if (nf <= 4 && rate < SEGMENT_RATE_FLOOR) begin
        fail($sformatf("segment nf=%0d runs at %0.2f elements per cycle, under %0.1f", nf, rate,
                       SEGMENT_RATE_FLOOR));
      end
    end
    check_file();
  endtask

  // ==========================================================================
  // Run: starvation
  // ==========================================================================
  // Destination slices 0 and 7 gather from one bank of source slice 0 in
  // every command, while the other slices spread, so their slots keep
  // retrying against new ones. Every command must still finish.
  localparam int STARVATION_BOUND = 600;

  task automatic test_starvation();
    int first;
    int previous;
    int hot [4] = '{0, 64, 128, 192};
    fill_file(32'd0);
    for (int i = 0; i < element_count; i++) begin
      if (i % 8 == 0 || i % 8 == 7) begin
        write_element(2, i, 64'(hot[$urandom_range(3)]));
      end else begin
        write_element(2, i, 64'((i * 37 + 11) % 256));
      end
    end
    wait_idle(2000);

    for (int round = 0; round < 2; round++) begin
      first = model.next_serial;
      for (int n = 0; n < 8; n++) begin
        push_command(make_command(OP_INDEXED, 3 + n, 1, 2, 256, 0, 0, 1));
        if (round == 1) begin
          push_command(make_command(OP_STRIDED, 20 + n % 4, 24 + n % 4, 0, 256, 1, n, 1));
        end
      end
      wait_idle(20000);
      previous = accept_edge_of[first];
      for (int s = first; s < model.next_serial; s++) begin
        $display("round %0d command %0d: accepted at %0d, done at %0d", round, s - first,
                 accept_edge_of[s], done_edge_of[s]);
        if (done_edge_of[s] - previous > STARVATION_BOUND) begin
          fail($sformatf("command %0d done %0d cycles after the one before it", s - first,
                         done_edge_of[s] - previous));
        end
        previous = done_edge_of[s];
      end
    end

    one_element_gathers();
    hot_bank_pairs();
    check_file();
  endtask

  // Two gathers of one element, back to back. Sources in one bank move one
  // element per cycle, so each command is done within the time of a lone
  // pass and one cycle per further element of the pair after it is
  // accepted, plus one cycle because cmd_done reports one command a cycle.
  // Each pass reads the bank once, so the pair takes exactly 512 passes.
  task automatic one_element_gathers();
    int          lone;
    int          first;
    int          bound;
    int          waited;
    int          longest;
    logic [31:0] passes_start;
    command_t    commands [$];
    lone_permute(lone);
    wait_idle(400);
    read_passes(passes_start);
    commands.delete();
    commands.push_back(make_command(OP_STRIDED, 16, 14, 0, 256, 0, 77, 1));
    commands.push_back(make_command(OP_STRIDED, 17, 14, 0, 256, 0, 77, 1));
    first = model.next_serial;
    foreach (commands[n]) begin
      push_command(commands[n]);
    end
    wait_idle(4000);
    bound   = lone + 2 * 256;
    longest = 0;
    for (int s = first; s < first + 2; s++) begin
      waited = done_edge_of[s] - accept_edge_of[s];
      $display("gather %0d of one element: accepted at %0d, done at %0d, %0d cycles", s - first,
               accept_edge_of[s], done_edge_of[s], waited);
      if (waited > longest) begin
        longest = waited;
      end
      if (waited > bound) begin
        fail($sformatf("gather %0d of one element done %0d cycles after it was accepted, over %0d",
                       s - first, waited, bound));
      end
    end
    $display("longest wait of an element of the two gathers: %0d cycles, bound %0d", longest, bound);
    check_passes("two gathers of one element", passes_start, passes_needed(commands), 512);
    check_registers(32'h0003_0000);
  endtask

  // Every destination slice alternates two reads of one hot bank (slice 3,
  // bank 6 of v14) with two reads elsewhere, and ends with four hot reads.
  // Both slots of a slice then often wait on the hot bank while the next
  // candidates in its FIFO read other banks. Only one hot read is admitted
  // per pass, which the pass count shows.
  task automatic hot_bank_pairs();
    int          rows [4] = '{0, 8, 16, 24};
    int          local_elem;
    int          element;
    logic [31:0] passes_start;
    command_t    commands [$];
    for (int i = 0; i < element_count; i++) begin
      local_elem = i / LANES;
      if (local_elem % 4 < 2 || local_elem >= 28) begin
        element = 8 * rows[$urandom_range(3)] + 3;
      end else begin
        do begin
          element = $urandom_range(255);
        end while (element % 8 == 3);
      end
      write_element(13, i, 64'(element));
    end
    wait_idle(2000);
    read_passes(passes_start);
    commands.delete();
    commands.push_back(make_command(OP_INDEXED, 15, 14, 13, 256, 0, 0, 1));
    push_command(commands[0]);
    wait_idle(4000);
    check_passes("pairs of reads of one hot bank", passes_start, passes_needed(commands), 256);
    check_registers(32'h0000_8000);
  endtask

  // ==========================================================================
  // Run: reset_vclk
  // ==========================================================================
  bit apb_polling;
  bit apb_poll_finished;
  bit stream_finished;

  // Reads registers over APB until apb_polling falls
  task automatic apb_poll();
    logic [31:0] rdata;
    logic [11:0] addresses [4] = '{ADDR_STATUS, ADDR_ID, ADDR_PASSES, ADDR_ERROR};
    int          n;
    n = 0;
    apb_poll_finished = 1'b0;
    while (apb_polling) begin
      apb_read_check(addresses[n % 4], 32'd0, 1'b0, 1'b0, rdata);
      n++;
    end
    apb_poll_finished = 1'b1;
  endtask

  // Enough requests on every port that valid stays high across reset entry
  task automatic hold_every_port(input int depth, input int low, input int high);
    for (int l = 0; l < lane_count; l++) begin
      for (int n = 0; n < depth; n++) begin
        for (int k = 0; k < read_port_count; k++) begin
          push_read(l, k, $urandom_range(low, high), $urandom_range(31));
        end
        for (int k = 0; k < wb_port_count; k++) begin
          push_write(l, k, $urandom_range(low, high), $urandom_range(31), random_data(1'b0));
        end
      end
    end
  endtask

  task automatic hold_commands(input int count, input int vl);
    for (int n = 0; n < count; n++) begin
      push_command(make_command(OP_STRIDED, 16 + n % 6, 22 + n % 4, 0, vl, 1, n, 1));
    end
  endtask

  // Lanes keep to v0 to v15 and commands to v16 to v31, so that no held
  // request waits behind a command.
  task automatic split_traffic();
    traffic_lane_low  = 0;
    traffic_lane_high = 15;
    traffic_vd_low    = 16;
    traffic_vd_high   = 27;
    traffic_vs_low    = 16;
    traffic_vs_high   = 31;
  endtask

  task automatic test_reset_vclk();
    fill_file(INDEX_REGISTERS);
    split_traffic();
    apb_polling       = 1'b1;
    apb_poll_finished = 1'b0;
    fork
      apb_poll();
    join_none
    for (int n = 0; n < 4; n++) begin
      random_traffic(150 + 37 * n, 1'b0, 60, 15, 1'b0);
      hold_every_port(24, 0, 15);
      hold_commands(12, 256);
      wait_cycles(2);
      vclk_reset(n == 3 ? VRST_MIN_CYCLES + 150 : VRST_MIN_CYCLES);
      check_ready_rise(1'b1, 1'b1);
      wait_idle(8000);
      sweep_after_reset(256);
    end
    apb_polling = 1'b0;
    wait (apb_poll_finished);
    check_file();
    apb_check_quiet();
  endtask

  // ==========================================================================
  // Run: reset_pclk
  // ==========================================================================
  // Length of an undisturbed read of a vclk register, in cycles of either clock
  task automatic apb_transfer_length(output int pclk_cycles, output int vclk_cycles);
    logic [31:0] rdata;
    apb_read_check(ADDR_PASSES, 32'd0, 1'b0, 1'b0, rdata);
    pclk_cycles = int'((apb_end_time - apb_start_time) / PCLK_PERIOD_NS + 0.999);
    vclk_cycles = int'((apb_end_time - apb_start_time) / vclk_period_ns + 0.999);
    $display("APB read of a vclk register: %0d pclk cycles, %0d vclk cycles", pclk_cycles,
             vclk_cycles);
  endtask

  // An APB access starting in the first cycle after prst_n rises
  task automatic apb_first_access(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    apb_read_check(address, expected, 1'b1, 1'b1, rdata);
  endtask

  // Re-reads ERROR after a write that a reset may have cut short
  task automatic settle_error_clear();
    logic [31:0] rdata;
    logic        slverr;
    bit          completed;
    repeat (APB_RESET_SEEN_PCLK + 2) @(negedge pclk);
    apb_plain_read(ADDR_ERROR, rdata, slverr, completed);
    if (completed && slverr === 1'b0 && rdata[0] === 1'b0) begin
      model.clear_error();
    end
    apb_read_check(ADDR_ERROR, model.error_value(), 1'b1, 1'b0, rdata);
  endtask

  task automatic test_reset_pclk();
    int          pclk_cycles;
    int          vclk_cycles;
    logic [31:0] rdata;
    logic        slverr;
    fill_file(INDEX_REGISTERS);

    // ERROR holds a value that only a vclk reset may clear
    push_command(make_command(OP_RESERVED, 1, 2, 0, 16, 0, 0, 1));
    wait_idle(400);
    apb_transfer_length(pclk_cycles, vclk_cycles);

    stream_finished = 1'b0;
    fork
      begin
        lane_stream(3000, 0, 19, 6, 1'b1, 20, 27);
        stream_finished = 1'b1;
      end
    join_none

    // a reset from each pclk cycle of a read, then of a write
    for (int write = 0; write < 2; write++) begin
      for (int k = 0; k <= pclk_cycles + 1; k++) begin
        branch_done = '0;
        fork
          begin
            if (write == 1) begin
              apb_write_check(ADDR_ERROR, 32'd0, 1'b0, slverr);
            end else begin
              apb_read_check(ADDR_ERROR, model.error_value(), 1'b1, 1'b0, rdata);
            end
            branch_done[0] = 1'b1;
          end
          begin
            @(apb_started);
            repeat (k) @(negedge pclk);
            pclk_reset(PRST_MIN_CYCLES);
            branch_done[1] = 1'b1;
          end
        join_none
        wait (branch_done[1:0] == 2'b11);
        apb_first_access(ADDR_ERROR, model.error_value());
        apb_first_access(ADDR_ID, ID_VALUE);
      end
    end

    // a clearing write cut short may or may not take effect
    for (int k = 0; k <= pclk_cycles + 1; k++) begin
      branch_done = '0;
      fork
        begin
          apb_write_check(ADDR_ERROR, 32'd1, 1'b0, slverr);
          branch_done[0] = 1'b1;
        end
        begin
          @(apb_started);
          repeat (k) @(negedge pclk);
          pclk_reset(PRST_MIN_CYCLES);
          branch_done[1] = 1'b1;
        end
      join_none
      wait (branch_done[1:0] == 2'b11);
      settle_error_clear();
      push_command(make_command(OP_RESERVED, 1, 2, 0, 16, 0, 0, 1));
    end
    wait (stream_finished);
    wait_idle(8000);
    check_file();
    apb_check_quiet();
  endtask

  // ==========================================================================
  // Run: reset_both
  // ==========================================================================
  task automatic test_reset_both();
    int          pclk_cycles;
    int          vclk_cycles;
    logic [31:0] rdata;
    logic        slverr;
    fill_file(INDEX_REGISTERS);
    split_traffic();

    // random start state, then each reset alone at its minimum in mid-traffic
    random_traffic(200, 1'b0, 70, 20, 1'b1);
    branch_done = '0;
    fork
      begin
        random_traffic(300, 1'b0, 70, 20, 1'b0);
        branch_done[0] = 1'b1;
      end
      begin
        wait_cycles(120);
        vclk_reset(VRST_MIN_CYCLES);
        branch_done[1] = 1'b1;
      end
      begin
        #(200.0 * vclk_period_ns);
        @(negedge pclk);
        pclk_reset(PRST_MIN_CYCLES);
        apb_first_access(ADDR_ID, ID_VALUE);
        branch_done[2] = 1'b1;
      end
    join_none
    wait (branch_done == 3'b111);
    wait_idle(8000);
    sweep_after_reset(128);

    // both together, at once, vclk first and pclk first
    for (int order = 0; order < 3; order++) begin
      branch_done = '0;
      fork
        begin
          random_traffic(200, 1'b0, 70, 20, 1'b0);
          branch_done[0] = 1'b1;
        end
        begin
          wait_cycles(100 + (order == 2 ? 30 : 0));
          hold_every_port(4, 0, 15);
          vclk_reset(VRST_MIN_CYCLES);
          branch_done[1] = 1'b1;
        end
        begin
          #((100.0 + (order == 1 ? 30.0 : 0.0)) * vclk_period_ns);
          @(negedge pclk);
          pclk_reset(PRST_MIN_CYCLES);
          apb_first_access(ADDR_ID, ID_VALUE);
          apb_first_access(ADDR_ERROR, 32'd0);
          branch_done[2] = 1'b1;
        end
      join_none
      wait (branch_done == 3'b111);
      wait_idle(8000);
      sweep_after_reset(128);
    end
    push_command(make_command(OP_RESERVED, 1, 2, 0, 16, 0, 9, 1));
    wait_idle(400);
    apb_transfer_length(pclk_cycles, vclk_cycles);

    // a vclk reset from each vclk cycle of an APB transfer to a vclk register
    for (int k = 0; k <= vclk_cycles + 2; k++) begin
      branch_done = '0;
      fork
        begin
          if (k % 2 == 1) begin
            apb_write_check(ADDR_ERROR, 32'd1, 1'b0, slverr);
          end else begin
            apb_read_check(ADDR_ERROR, 32'd0, 1'b0, 1'b0, rdata);
          end
          branch_done[0] = 1'b1;
        end
        begin
          @(apb_started);
          @(tick);
          wait_cycles(k);
          hold_every_port(READY_LOW_EDGE + 6, 0, 15);
          hold_commands(10, 32);
          vclk_reset_assert();
          wait_cycles(VRST_MIN_CYCLES - 1);
          vclk_reset_release();
          branch_done[1] = 1'b1;
        end
      join_none
      wait (branch_done[1:0] == 2'b11);
      check_ready_rise(1'b1, 1'b1);
      if (k % 2 == 0) begin
        wait_apb_clear();
        apb_read_check(ADDR_ERROR, 32'd0, 1'b1, 1'b0, rdata);
      end
      wait_idle(4000);
      if (k % 4 == 3) begin
        push_command(make_command(OP_RESERVED, 1, 2, 0, 16, 0, 0, 1));
      end
    end
    sweep_after_reset(128);

    // a pclk reset, then both, from each pclk cycle of such a transfer
    for (int both = 0; both < 2; both++) begin
      for (int k = 0; k <= pclk_cycles + 1; k++) begin
        branch_done = '0;
        fork
          begin
            apb_read_check(ADDR_ERROR, model.error_value(), 1'b1, 1'b0, rdata);
            branch_done[0] = 1'b1;
          end
          begin
            @(apb_started);
            repeat (k) @(negedge pclk);
            reset_done = '0;
            fork
              begin
                pclk_reset(PRST_MIN_CYCLES);
                reset_done[0] = 1'b1;
              end
              begin
                if (both == 1) begin
                  vclk_reset(VRST_MIN_CYCLES);
                end
                reset_done[1] = 1'b1;
              end
            join_none
            wait (reset_done == 2'b11);
            branch_done[1] = 1'b1;
          end
        join_none
        wait (branch_done[1:0] == 2'b11);
        apb_first_access(ADDR_ERROR, model.error_value());
        if (both == 1) begin
          wait_apb_clear();
          apb_read_check(ADDR_ERROR, model.error_value(), 1'b1, 1'b0, rdata);
          push_command(make_command(OP_RESERVED, 1, 2, 0, 16, 0, 0, 1));
        end
        wait_idle(4000);
      end
    end
    sweep_after_reset(512);
    check_file();
    apb_check_quiet();
  endtask

  // ==========================================================================
  // Run: apb
  // ==========================================================================
  task automatic test_apb();
    logic [31:0] rdata;
    logic        slverr;
    logic [11:0] unmapped [12] = '{12'h014, 12'h018, 12'h020, 12'h100, 12'h800, 12'hFFC,
                                   12'h001, 12'h002, 12'h003, 12'h006, 12'h00B, 12'h011};
    logic [11:0] read_only [4] = '{ADDR_ID, ADDR_STATUS, ADDR_PASSES, ADDR_ELEMENTS};
    fill_file(INDEX_REGISTERS);
    apb_check_quiet();

    // unmapped addresses answer PSLVERR and change nothing
    foreach (unmapped[n]) begin
      apb_read_check(unmapped[n], 32'd0, 1'b0, 1'b0, rdata);
      apb_write_check(unmapped[n], 32'hFFFF_FFFF, 1'b0, slverr);
    end
    apb_check_quiet();

    // writes to read-only registers change nothing and raise no error
    foreach (read_only[n]) begin
      apb_write_check(read_only[n], 32'hFFFF_FFFF, 1'b0, slverr);
    end
    apb_check_quiet();

    // counters after permutes
    for (int n = 0; n < 6; n++) begin
      push_command(make_command(OP_STRIDED, 1 + n, 10 + n, 0, 40 * n + 16, 1, n, 1));
    end
    wait_idle(4000);
    apb_check_quiet();

    // STATUS while commands queue behind a slow broadcast to one register
    for (int n = 0; n < 8; n++) begin
      push_command(make_command(OP_STRIDED, 20, 21 + n % 3, 0, 256, 0, n, 1));
    end
    wait_cycles(20);
    for (int n = 0; n < 6; n++) begin
      apb_read_check(ADDR_STATUS, 32'd0, 1'b0, 1'b0, rdata);
      if (!commands_idle() && (rdata[0] !== 1'b1 || rdata[31:7] !== '0 || rdata[3:1] > 3'd4
                               || rdata[6:4] > 3'd4)) begin
        fail($sformatf("STATUS %h while commands are outstanding", rdata));
      end
    end
    wait_idle(8000);
    apb_check_quiet();

    // sticky ERROR bit and tag, kept by a 0 and cleared by a 1
    push_command(make_command(OP_STRIDED, 4, 4, 0, 16, 1, 0, 1));
    wait_idle(400);
    apb_check_quiet();
    apb_write_check(ADDR_ERROR, 32'd0, 1'b0, slverr);
    apb_check_quiet();
    apb_write_check(ADDR_ERROR, 32'd1, 1'b0, slverr);
    model.clear_error();
    apb_check_quiet();

    // access during a long vclk reset
    push_command(make_command(OP_INDEXED, 3, 2, 3, 16, 0, 0, 1));
    wait_idle(400);
    branch_done = '0;
    fork
      begin
        vclk_reset(600);
        branch_done[0] = 1'b1;
      end
      begin
        #(100.0 * vclk_period_ns);
        for (int n = 0; n < 4; n++) begin
          apb_read_check(ADDR_ERROR, 32'd0, 1'b0, 1'b0, rdata);
          apb_read_check(ADDR_ID, ID_VALUE, 1'b1, 1'b0, rdata);
          apb_write_check(ADDR_ERROR, 32'd1, 1'b0, slverr);
          apb_read_check(ADDR_ELEMENTS, 32'd0, 1'b0, 1'b0, rdata);
        end
        branch_done[1] = 1'b1;
      end
    join_none
    wait (branch_done[1:0] == 2'b11);
    repeat (APB_RESET_SEEN_PCLK + 2) @(negedge pclk);
    wait_cycles(READY_LATEST_EDGE);
    apb_check_quiet();
    check_file();
    apb_check_quiet();
  endtask

  // ==========================================================================
  // Run: errors
  // ==========================================================================
  task automatic test_errors();
    command_t    bad [$];
    logic [31:0] rdata;
    logic        slverr;
    int          stalls;
    fill_file(INDEX_REGISTERS);

    bad.push_back(make_command(OP_STRIDED, 5, 5, 0, 256, 1, 0, 1));
    bad.push_back(make_command(OP_INDEXED, 6, 7, 6, 64, 0, 0, 1));
    bad.push_back(make_command(OP_RESERVED, 8, 9, 28, 64, 1, 0, 1));
    bad.push_back(make_command(OP_SEGMENT, 10, 11, 0, 64, 0, 0, 0));
    bad.push_back(make_command(OP_SEGMENT, 12, 13, 0, 64, 0, 0, 9));
    bad.push_back(make_command(OP_SEGMENT, 14, 15, 0, 64, 0, 0, 15));
    bad.push_back(make_command(OP_STRIDED, 16, 17, 0, 257, 1, 0, 1));
    bad.push_back(make_command(OP_INDEXED, 18, 19, 29, 511, 1, 0, 1));

    // each error alone
    foreach (bad[n]) begin
      push_command(bad[n]);
      wait_idle(400);
      apb_check_quiet();
      apb_write_check(ADDR_ERROR, 32'd1, 1'b0, slverr);
      model.clear_error();
    end
    apb_check_quiet();

    // errors behind slow commands
    for (int n = 0; n < 8; n++) begin
      push_command(make_command(OP_STRIDED, 20 + n % 2, 22, 0, 256, n % 2 == 0 ? 0 : 64, n, 1));
      push_command(make_command(bad[n].op, bad[n].vd, bad[n].vs, bad[n].vi, bad[n].vl,
                                bad[n].stride, bad[n].offset, bad[n].nf));
    end
    wait_idle(8000);
    apb_check_quiet();

    // vl of zero
    apb_write_check(ADDR_ERROR, 32'd1, 1'b0, slverr);
    model.clear_error();
    for (int n = 0; n < 4; n++) begin
      push_command(make_command(n[1:0] == 2'd3 ? OP_STRIDED : 2'(n), 24, 25, 26, 0, 1, 0, 2));
    end
    wait_idle(400);
    apb_check_quiet();

    // vd equal to vi is legal outside indexed commands
    push_command(make_command(OP_STRIDED, 27, 26, 27, 256, 1, 0, 1));
    push_command(make_command(OP_SEGMENT, 26, 25, 26, 256, 0, 0, 3));
    wait_idle(2000);
    apb_check_quiet();

    // commands accepted while one to three others wait behind a hazard
    for (int n = 0; n < 3; n++) begin
      push_command(make_command(OP_STRIDED, 2, 3, 0, 256, 0, n, 1));
      push_command(make_command(OP_STRIDED, 4, 2, 0, 64, 1, n, 1));
      push_command(make_command(OP_SEGMENT, 6, 7, 0, 100 + n, 0, 0, 2 + n));
      push_command(make_command(OP_INDEXED, 8, 9, 29, 64, 0, 0, 1));
      push_command(make_command(OP_STRIDED, 10, 11, 0, 32 + n, 3, n, 1));
    end
    wait_idle(8000);
    check_registers(32'h0000_0554);
    apb_check_quiet();

    // a full command queue
    stalls = 0;
    for (int n = 0; n < 12; n++) begin
      push_command(make_command(OP_STRIDED, 2, 3 + n % 2, 0, 256, 0, n, 1));
    end
    while (!commands_idle()) begin
      @(tick);
      if (cmd_valid && cmd_ready !== 1'b1) begin
        stalls++;
      end
    end
    if (stalls == 0) begin
      fail("cmd_ready never fell with twelve slow commands offered");
    end
    $display("command port held off for %0d cycles", stalls);
    check_file();
    apb_check_quiet();
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================
  task automatic start_up();
    vrst_n      = 1'b0;
    prst_n      = 1'b0;
    rd_valid    = '0;
    rd_reg      = '0;
    rd_elem     = '0;
    wb_valid    = '0;
    wb_reg      = '0;
    wb_elem     = '0;
    wb_data     = '0;
    cmd_valid   = 1'b0;
    cmd_op      = '0;
    cmd_vd      = '0;
    cmd_vs      = '0;
    cmd_vi      = '0;
    cmd_vl      = '0;
    cmd_stride  = '0;
    cmd_offset  = '0;
    cmd_nf      = '0;
    cmd_tag     = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    vrst_fall_edge = 1;

    // both resets from time zero, vclk's long enough to cover pclk's
    branch_done = '0;
    fork
      begin
        repeat (PRST_MIN_CYCLES) @(negedge pclk);
        prst_n            = 1'b1;
        prst_release_time = $realtime;
        branch_done[0]    = 1'b1;
      end
      begin
        wait_cycles(VRST_MIN_CYCLES - 1);
        vclk_reset_release();
        branch_done[1] = 1'b1;
      end
    join_none
    wait (branch_done[1:0] == 2'b11);
    wait_cycles(READY_LATEST_EDGE);
    repeat (APB_RESET_SEEN_PCLK) @(negedge pclk);
    if (rd_ready !== '1 || wb_ready !== '1 || cmd_ready !== 1'b1) begin
      fail("a ready is still low after the reset at start");
    end
  endtask

  initial begin
    int watchdog_cycles;
    #0;
    void'($urandom(seed));
    model.revision_b = revision_b;
    $display("test %s, seed %0d, vclk %0.3f ns, pclk %0.1f ns, revision %s", test_name, seed,
             vclk_period_ns, PCLK_PERIOD_NS, revision_b ? "B" : "A");
    // about twice the longest run, so that a hang ends well inside the budget
    watchdog_cycles = test_name == "reset_both" ? 50000 : 30000;
    fork
      begin
        #(watchdog_cycles * vclk_period_ns);
        $display("watchdog: %s still running after %0d vclk cycles", test_name, watchdog_cycles);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    start_up();
    case (test_name)
      "workload":    test_workload();
      "random":      test_random();
      "ordering":    test_ordering();
      "latency":     test_latency();
      "segment":     test_segment();
      "starvation":  test_starvation();
      "reset_vclk":  test_reset_vclk();
      "reset_pclk":  test_reset_pclk();
      "reset_both":  test_reset_both();
      "apb":         test_apb();
      "errors":      test_errors();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(8000);

    $display("reads checked %0d, writes %0d, commands %0d accepted and %0d done, APB transfers %0d",
             reads_checked, writes_accepted, commands_accepted, commands_done, apb_transfers);
    $display("read latency: longest %0d, by cycles 4:%0d 5:%0d 6:%0d 7:%0d 8+:%0d", read_latency_max,
             read_latency_histogram[4], read_latency_histogram[5], read_latency_histogram[6],
             read_latency_histogram[7], reads_over(8));
    $display("chained reads %0d (accepted one edge after a write-back of their element)", chained_reads);
    $display("vclk cycles %0d", vcycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

  function automatic int reads_over(input int latency);
    int count;
    count = 0;
    for (int n = latency; n < 16; n++) begin
      count += read_latency_histogram[n];
    end
    return count;
  endfunction

endmodule
