// ============================================================================
// vrf_read_latency_tb.sv : lane read latency under bank conflicts
// ============================================================================
module vrf_read_latency_tb;

  localparam int P             = vrf_pkg::NET_PORTS;
  localparam int LATENCY_MIN   = 4;
  localparam int LATENCY_LIMIT = 6;
  localparam int ROUNDS        = 8;
  localparam int LANE_ROUNDS   = 2;
  localparam int ROUND_CYCLES  = 600;

  // Permutes read v4, v12 and v20, which lanes read but never write, and
  // write v28 to v31, which lanes leave alone until the end.
  localparam int SOURCE_FIRST  = 4;
  localparam int TARGET_FIRST  = 28;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  logic [4:0]          port_valid;
  logic [2:0][4:0]     rd_reg;
  logic [2:0][4:0]     rd_elem;
  logic [2:0]          rd_rvalid;
  logic [2:0][63:0]    rd_rdata;
  logic [1:0][63:0]    wb_data;

  // port index: 0..2 reads, 3..4 write-backs
  logic [4:0][4:0]     port_reg;
  logic [4:0][4:0]     port_elem;
  logic [4:0]          port_ready;

  logic                cmd_valid;
  logic [1:0]          cmd_tag;
  logic [1:0]          cmd_op;
  logic [4:0]          cmd_vd;
  logic [4:0]          cmd_vs;
  logic [4:0]          cmd_vi;
  logic [P-1:0]        cand_valid;
  logic [P-1:0][2:0]   cand_src_slice;
  logic [P-1:0][2:0]   cand_src_bank;
  logic [P-1:0][6:0]   cand_src_addr;
  logic [P-1:0][2:0]   cand_dst_bank;
  logic [P-1:0][6:0]   cand_dst_addr;
  logic [P-1:0]        cand_zero;
  logic [P-1:0][1:0]   cand_tag;
  logic                pass_valid;
  logic [P-1:0]        pass_rd_valid;
  logic [P-1:0][2:0]   pass_rd_bank;
  logic [P-1:0][6:0]   pass_rd_addr;
  logic [P-1:0][1:0]   pass_rd_tag;
  logic [P-1:0]        pass_wr_valid;
  logic [P-1:0]        pass_wr_zero;
  logic [P-1:0][2:0]   pass_wr_bank;
  logic [P-1:0][6:0]   pass_wr_addr;
  logic                launch;
  logic                in_valid;
  logic [P-1:0][63:0]  in_data;
  logic [1:0]          pass_ready;
  logic [P-1:0][63:0]  out_data;
  logic [3:0]          scan_out;

  assign rd_reg  = {port_reg[2], port_reg[1], port_reg[0]};
  assign rd_elem = {port_elem[2], port_elem[1], port_elem[0]};

  vrf_slice dut (
    .vclk               (clk),
    .rst_n              (rst_n),
    .slice_id           (3'd0),
    .scan_en            (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out),
    .lane_rd0_valid     (port_valid[0]),
    .lane_rd0_reg       (rd_reg[0]),
    .lane_rd0_elem      (rd_elem[0]),
    .lane_rd0_ready     (port_ready[0]),
    .lane_rd0_rvalid    (rd_rvalid[0]),
    .lane_rd0_rdata     (rd_rdata[0]),
    .lane_rd1_valid     (port_valid[1]),
    .lane_rd1_reg       (rd_reg[1]),
    .lane_rd1_elem      (rd_elem[1]),
    .lane_rd1_ready     (port_ready[1]),
    .lane_rd1_rvalid    (rd_rvalid[1]),
    .lane_rd1_rdata     (rd_rdata[1]),
    .lane_rd2_valid     (port_valid[2]),
    .lane_rd2_reg       (rd_reg[2]),
    .lane_rd2_elem      (rd_elem[2]),
    .lane_rd2_ready     (port_ready[2]),
    .lane_rd2_rvalid    (rd_rvalid[2]),
    .lane_rd2_rdata     (rd_rdata[2]),
    .lane_wb0_valid     (port_valid[3]),
    .lane_wb0_reg       (port_reg[3]),
    .lane_wb0_elem      (port_elem[3]),
    .lane_wb0_data      (wb_data[0]),
    .lane_wb0_ready     (port_ready[3]),
    .lane_wb1_valid     (port_valid[4]),
    .lane_wb1_reg       (port_reg[4]),
    .lane_wb1_elem      (port_elem[4]),
    .lane_wb1_data      (wb_data[1]),
    .lane_wb1_ready     (port_ready[4]),
    .net_cmd_valid      (cmd_valid),
    .net_cmd_tag        (cmd_tag),
    .net_cmd_op         (cmd_op),
    .net_cmd_vd         (cmd_vd),
    .net_cmd_vs         (cmd_vs),
    .net_cmd_vi         (cmd_vi),
    .net_cmd_vl         (9'd256),
    .net_cmd_stride     (8'd1),
    .net_cmd_offset     (8'd0),
    .net_cmd_nf         (4'd1),
    .net_cand_ready     (1'b1),
    .net_pass_valid     (pass_valid),
    .net_rd_valid       (pass_rd_valid),
    .net_rd_bank        (pass_rd_bank),
    .net_rd_addr        (pass_rd_addr),
    .net_rd_tag         (pass_rd_tag),
    .net_wr_valid       (pass_wr_valid),
    .net_wr_zero        (pass_wr_zero),
    .net_wr_bank        (pass_wr_bank),
    .net_wr_addr        (pass_wr_addr),
    .net_launch         (launch),
    .net_swap_in        (1'b0),
    .net_in_valid       (in_valid),
    .net_swap_out       (1'b0),
    .net_in_data        (in_data),
    .net_cand_valid     (cand_valid),
    .net_cand_src_slice (cand_src_slice),
    .net_cand_src_bank  (cand_src_bank),
    .net_cand_src_addr  (cand_src_addr),
    .net_cand_dst_bank  (cand_dst_bank),
    .net_cand_dst_addr  (cand_dst_addr),
    .net_cand_zero      (cand_zero),
    .net_cand_tag       (cand_tag),
    .net_pass_ready     (pass_ready),
    .net_out_data       (out_data)
  );

  // ==========================================================================
  // Reference register file and bookkeeping
  // ==========================================================================
  logic [63:0] ref_mem [32][32];
  int          errors;
  int          edge_count;
  int          reads_checked;
  int          reads_accepted;
  int          histogram [16];
  string       first_error;

  typedef struct {
    logic [4:0]  reg_num;
    logic [4:0]  elem;
    logic [63:0] data;
    int          want;      // exact latency to check, 0 for none
  } request_t;

  typedef struct {
    logic [4:0]  reg_num;
    logic [4:0]  elem;
    logic [63:0] data;
    int          accept_edge;
    int          want;
  } expect_t;

  // plain ring buffers, because arrays of queues are not portable
  localparam int RING = 4096;
  request_t   queue [5][RING];
  expect_t    expected [3][RING];
  int         queue_head [5];
  int         queue_tail [5];
  int         expect_head [3];
  int         expect_tail [3];
  request_t   current [5];
  logic [4:0] busy;
  int         first_accept [3];
  int         last_accept [3];

  function automatic logic [63:0] word(input int r, input int j, input int salt);
    return {8'(r), 8'(j), 16'(salt), 32'(r * 7919 + j * 104729 + salt * 31)};
  endfunction

  function automatic logic [2:0] bank_of(input int r, input int j);
    return 3'((r + j) % 8);
  endfunction

  function automatic logic [6:0] addr_of(input int r, input int j);
    return 7'(4 * r + j / 8);
  endfunction

  task automatic fail(input string what);
    errors++;
    if (first_error == "") begin
      first_error = $sformatf("edge %0d: %s", edge_count, what);
    end
    if (errors <= 40) begin
      $display("ERROR at edge %0d: %s", edge_count, what);
    end
  endtask

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // ==========================================================================
  // Lane drivers and monitors, all at the falling edge
  // ==========================================================================
  // A request presented in cycle n is taken at edge n + 1 when ready is high
  // in cycle n, so the model is updated here: reads first, then wb0, wb1.
  always @(negedge clk) begin
    // responses of this cycle, sampled at the next edge
    for (int p = 0; p < 3; p++) begin
      if (rd_rvalid[p] === 1'b1) begin
        if (expect_head[p] == expect_tail[p]) begin
          fail($sformatf("rd%0d: response with none outstanding", p));
        end else begin
          expect_t item;
          int      latency;
          item    = expected[p][expect_head[p] % RING];
          expect_head[p]++;
          latency = edge_count + 1 - item.accept_edge;
          reads_checked++;
          histogram[latency > 15 ? 15 : latency]++;
          if (rd_rdata[p] !== item.data) begin
            fail($sformatf("rd%0d: v%0d local %0d accepted at edge %0d: data %h, expected %h",
                           p, item.reg_num, item.elem, item.accept_edge, rd_rdata[p], item.data));
          end
          if (latency < LATENCY_MIN || latency > LATENCY_LIMIT) begin
            fail($sformatf("rd%0d: v%0d local %0d (bank %0d) accepted at edge %0d returned at edge %0d, latency %0d",
                           p, item.reg_num, item.elem, bank_of(item.reg_num, item.elem),
                           item.accept_edge, edge_count + 1, latency));
          end
          if (item.want != 0 && latency != item.want) begin
            fail($sformatf("rd%0d: v%0d local %0d accepted at edge %0d: latency %0d, expected %0d",
                           p, item.reg_num, item.elem, item.accept_edge, latency, item.want));
          end
        end
      end else if (rst_n === 1'b1 && rd_rvalid[p] !== 1'b0) begin
        fail($sformatf("rd%0d: rvalid unknown", p));
      end
    end

    check_read_ready();

    // requests
    for (int p = 0; p < 5; p++) begin
      if (!busy[p] && queue_head[p] != queue_tail[p]) begin
        current[p] = queue[p][queue_head[p] % RING];
        queue_head[p]++;
        busy[p]    = 1'b1;
      end
      port_valid[p] = busy[p];
      port_reg[p]   = busy[p] ? current[p].reg_num : 5'd0;
      port_elem[p]  = busy[p] ? current[p].elem : 5'd0;
      if (p >= 3) begin
        wb_data[p - 3] = busy[p] ? current[p].data : 64'd0;
      end
      if (busy[p] && port_ready[p] === 1'b1) begin
        busy[p] = 1'b0;
        if (p < 3) begin
          expect_t item;
          item.reg_num     = current[p].reg_num;
          item.elem        = current[p].elem;
          item.data        = ref_mem[current[p].reg_num][current[p].elem];
          item.accept_edge = edge_count + 1;
          item.want        = current[p].want;
          expected[p][expect_tail[p] % RING] = item;
          expect_tail[p]++;
          last_accept[p] = edge_count + 1;
          if (first_accept[p] < 0) begin
            first_accept[p] = edge_count + 1;
          end
          reads_accepted++;
        end else begin
          ref_mem[current[p].reg_num][current[p].elem] = current[p].data;
        end
      end
    end
  end

  // ==========================================================================
  // Permute traffic at the network side
  // ==========================================================================
  // Passes read the source registers and write the target registers, so the
  // launch data is known exactly. Deliveries follow launches in pass order.
  int                  seed;
  bit                  perm_enable;
  bit                  index_enable;
  int                  hot_bank;
  int                  perm_percent;
  int                  passes_pushed;
  int                  passes_launched;
  int                  passes_delivered;
  int                  passes_checked;
  int                  index_commands;
  int                  index_candidates;
  bit                  index_active;
  int                  index_started;
  logic [1:0]          index_tag;
  bit                  launch_check;
  logic [P-1:0]        launch_check_valid;
  logic [P-1:0][63:0]  launch_want;

  logic [P-1:0]        pass_source_valid [RING];
  logic [P-1:0][63:0]  pass_source_word  [RING];
  logic [P-1:0]        pass_target_valid [RING];
  int                  pass_target_reg   [RING][P];
  int                  pass_target_elem  [RING][P];

  always @(negedge clk) begin
    int launched_before;

    // launch data of the previous cycle
    if (launch_check) begin
      passes_checked++;
      for (int k = 0; k < P; k++) begin
        if (launch_check_valid[k] && out_data[k] !== launch_want[k]) begin
          fail($sformatf("pass launch item %0d: %h, expected %h", k, out_data[k], launch_want[k]));
        end
      end
    end
    launch_check = 1'b0;

    pass_valid    = 1'b0;
    pass_rd_valid = '0;
    pass_wr_valid = '0;
    launch        = 1'b0;
    in_valid      = 1'b0;
    in_data       = '0;
    cmd_valid     = 1'b0;

    // launch the oldest pass once its reads have landed
    launched_before = passes_launched;
    if (passes_launched < passes_pushed && pass_ready[0] === 1'b1) begin
      launch             = 1'b1;
      launch_check       = 1'b1;
      launch_check_valid = pass_source_valid[passes_launched % RING];
      launch_want        = pass_source_word[passes_launched % RING];
      passes_launched++;
    end

    // deliver one launched pass
    if (passes_delivered < launched_before) begin
      int n;
      n        = passes_delivered % RING;
      in_valid = 1'b1;
      for (int k = 0; k < P; k++) begin
        in_data[k] = word(40 + k, passes_delivered % 32, passes_delivered);
        if (pass_target_valid[n][k]) begin
          ref_mem[pass_target_reg[n][k]][pass_target_elem[n][k]] = in_data[k];
        end
      end
      passes_delivered++;
    end

    // new pass, reads on the banks that the lane reads use
    if (perm_enable && passes_pushed - passes_delivered < 8 && $urandom_range(99) < perm_percent) begin
      int n;
      int first_bank;
      n          = passes_pushed % RING;
      pass_valid = 1'b1;
      first_bank = (hot_bank + $urandom_range(3)) & 7;
      for (int k = 0; k < P; k++) begin
        int r;
        int j;
        r = SOURCE_FIRST + 8 * $urandom_range(2);
        j = (8 * $urandom_range(3) + first_bank + k - r) & 31;
        pass_rd_valid[k] = $urandom_range(9) < 8;
        pass_rd_bank[k]  = bank_of(r, j);
        pass_rd_addr[k]  = addr_of(r, j);
        pass_rd_tag[k]   = 2'd0;
        pass_source_valid[n][k] = pass_rd_valid[k];
        pass_source_word[n][k]  = ref_mem[r][j];

        r = TARGET_FIRST + $urandom_range(3);
        j = (8 * $urandom_range(3) + first_bank + k - r) & 31;
        pass_wr_valid[k] = $urandom_range(1);
        pass_wr_zero[k]  = 1'b0;
        pass_wr_bank[k]  = bank_of(r, j);
        pass_wr_addr[k]  = addr_of(r, j);
        pass_target_valid[n][k] = pass_wr_valid[k];
        pass_target_reg[n][k]   = r;
        pass_target_elem[n][k]  = j;
      end
      passes_pushed++;
    end

    // index reads of a gather, one command at a time
    for (int k = 0; k < P; k++) begin
      if (cand_valid[k] === 1'b1) begin
        index_candidates++;
      end
    end
    if (index_active && index_candidates >= 32) begin
      index_active = 1'b0;
      index_commands++;
    end
    if (index_active && edge_count - index_started > 3000) begin
      fail("gather index reads never finished");
      index_active = 1'b0;
    end
    if (index_enable && !index_active && $urandom_range(99) < 4) begin
      index_active     = 1'b1;
      index_candidates = 0;
      index_started    = edge_count;
      index_tag        = (index_tag == 2'd3) ? 2'd1 : index_tag + 2'd1;
      cmd_valid        = 1'b1;
      cmd_tag          = index_tag;
      cmd_op           = 2'd2;
      cmd_vd           = 5'(TARGET_FIRST);
      cmd_vs           = 5'(SOURCE_FIRST + 1);
      cmd_vi           = 5'(SOURCE_FIRST + 8 * $urandom_range(2));
    end
  end

  // ==========================================================================
  // Read ready reference
  // ==========================================================================
  // Grants show only in the responses, so the ready of cycle c is checked at
  // the falling edge of cycle c + 2, once every read granted before cycle c
  // has returned. The reads still outstanding then and accepted at edge c or
  // earlier are exactly the reads that waited in cycle c.
  localparam int HISTORY      = 8;

  // A permute or index read can hold the ports up to two cycles after it
  // loses its bank, so ready is held to the exact rule only when the seven
  // cycles up to the check have no pass or gather in flight.
  localparam int QUIET_CYCLES = 7;

  logic [2:0] ready_history [HISTORY];
  bit         reset_history [HISTORY];
  logic       reset_at_edge = 1'b1;
  int         quiet_run;
  int         ready_cycles;
  int         ready_exact_cycles;
  int         ready_reset_cycles;

  always @(posedge clk) begin
    reset_at_edge <= !rst_n;
  end

  task automatic check_read_ready();
    int         cycle;
    int         count;
    int         waiting    [3];
    int         most;
    int         wait_port  [12];
    int         wait_edge  [12];
    int         wait_bank  [12];
    int         bank_count [8];
    logic [2:0] ready;
    bit         exact;
    bit         oldest;
    bit         admit;
    string      text;

    // this cycle
    ready_history[edge_count % HISTORY] = port_ready[2:0];
    reset_history[edge_count % HISTORY] = reset_at_edge;
    quiet_run = (perm_enable || index_enable || !permutes_idle()) ? 0 : quiet_run + 1;

    cycle = edge_count - 2;
    if (cycle < 1) begin
      return;
    end
    ready = ready_history[cycle % HISTORY];
    exact = quiet_run >= QUIET_CYCLES;

    if (reset_history[cycle % HISTORY]) begin
      ready_reset_cycles++;
      if (ready !== 3'b000) begin
        fail($sformatf("read ready %b in cycle %0d, in reset", ready, cycle));
      end
      return;
    end

    // waiting reads
    count      = 0;
    bank_count = '{default: 0};
    text       = "";
    for (int p = 0; p < 3; p++) begin
      waiting[p] = 0;
      for (int n = expect_head[p]; n != expect_tail[p] && waiting[p] < 4; n++) begin
        expect_t item;
        item = expected[p][n % RING];
        if (item.accept_edge > cycle) begin
          break;
        end
        wait_port[count] = p;
        wait_edge[count] = item.accept_edge;
        wait_bank[count] = bank_of(item.reg_num, item.elem);
        bank_count[wait_bank[count]]++;
        text = {text, $sformatf(" rd%0d v%0d local %0d bank %0d edge %0d;", p, item.reg_num,
                                item.elem, wait_bank[count], item.accept_edge)};
        count++;
        waiting[p]++;
      end
    end

    // one waiting read per port, so the skid buffer never fills
    for (int p = 0; p < 3; p++) begin
      if (waiting[p] > 1) begin
        fail($sformatf("rd%0d: %0d reads wait in cycle %0d, so its skid buffer is full, waiting:%s",
                       p, waiting[p], cycle, text));
      end
    end

    most = 0;
    for (int b = 0; b < 8; b++) begin
      most = (bank_count[b] > most) ? bank_count[b] : most;
    end

    // admission per port
    for (int p = 0; p < 3; p++) begin
      oldest = 1'b1;
      for (int k = 0; k < count; k++) begin
        for (int m = 0; m < count; m++) begin
          if (wait_port[k] == p && wait_port[m] != p && wait_bank[m] == wait_bank[k] &&
              (wait_edge[m] < wait_edge[k] || (wait_edge[m] == wait_edge[k] && wait_port[m] < p))) begin
            oldest = 1'b0;
          end
        end
      end
      admit = oldest;

      if (ready[p] !== 1'b0 && ready[p] !== 1'b1) begin
        fail($sformatf("rd%0d: ready unknown in cycle %0d", p, cycle));
      end else if (ready[p] && !admit) begin
        fail($sformatf("rd%0d: ready high in cycle %0d against the admission rule (most named bank %0d), waiting:%s",
                       p, cycle, most, text));
      end else if (!ready[p] && admit && exact && waiting[p] < 2) begin
        fail($sformatf("rd%0d: ready low in cycle %0d with the admission rule met (most named bank %0d), waiting:%s",
                       p, cycle, most, text));
      end
    end

    ready_cycles++;
    if (exact) begin
      ready_exact_cycles++;
    end
  endtask

  // ==========================================================================
  // Test tasks (called just after a rising edge)
  // ==========================================================================
  task automatic step(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic read(input int p, input int r, input int j, input int want);
    request_t item;
    item.reg_num = 5'(r);
    item.elem    = 5'(j);
    item.data    = '0;
    item.want    = want;
    queue[p][queue_tail[p] % RING] = item;
    queue_tail[p]++;
  endtask

  task automatic write(input int p, input int r, input int j, input logic [63:0] data);
    request_t item;
    item.reg_num = 5'(r);
    item.elem    = 5'(j);
    item.data    = data;
    item.want    = 0;
    queue[3 + p][queue_tail[3 + p] % RING] = item;
    queue_tail[3 + p]++;
  endtask

  function automatic bit port_idle(input int p);
    return !busy[p] && queue_head[p] == queue_tail[p];
  endfunction

  function automatic bit lanes_idle();
    bit idle;
    idle = 1'b1;
    for (int p = 0; p < 5; p++) begin
      idle = idle && port_idle(p);
    end
    for (int p = 0; p < 3; p++) begin
      idle = idle && (expect_head[p] == expect_tail[p]);
    end
    return idle;
  endfunction

  function automatic bit permutes_idle();
    return !index_active && passes_delivered == passes_pushed && !launch_check;
  endfunction

  task automatic drain();
    int guard;
    guard = 0;
    while (!(lanes_idle() && permutes_idle()) && guard < 4000) begin
      step(1);
      guard++;
    end
    if (guard >= 4000) begin
      fail("traffic did not drain");
    end
    step(3);
  endtask

  task automatic clear_statistics();
    reads_checked  = 0;
    reads_accepted = 0;
    for (int n = 0; n < 16; n++) begin
      histogram[n] = 0;
    end
  endtask

  function automatic string histogram_text();
    string text;
    text = "";
    for (int n = LATENCY_MIN; n < 16; n++) begin
      if (histogram[n] != 0) begin
        text = {text, $sformatf(" %0d:%0d", n, histogram[n])};
      end
    end
    return text;
  endfunction

  // ==========================================================================
  // Lock-step streams
  // ==========================================================================
  // Each port steps through consecutive local elements on its own bank, so
  // every port must take one read per cycle at latency 4.
  task automatic conflict_free(input int r0, input int r1, input int r2);
    int regs [3];
    int errors_before;
    regs = '{r0, r1, r2};
    errors_before = errors;
    clear_statistics();
    first_accept = '{default: -1};
    for (int j = 0; j < 32; j++) begin
      for (int p = 0; p < 3; p++) begin
        read(p, regs[p], j, LATENCY_MIN);
      end
    end
    drain();
    for (int p = 0; p < 3; p++) begin
      if (last_accept[p] - first_accept[p] != 31) begin
        fail($sformatf("stream v%0d on rd%0d: 32 reads took %0d edges", regs[p], p,
                       last_accept[p] - first_accept[p] + 1));
      end
    end
    $display("CASE conflict-free streams v%0d v%0d v%0d: %s (%0d reads, latency%s)", r0, r1, r2,
             errors == errors_before ? "PASS" : "FAIL", reads_checked, histogram_text());
  endtask

  // Each port names the same bank in two successive requests: local elements
  // 0, 8, 16, 24, 1, 9, ... of three registers that share the bank mapping.
  task automatic same_bank_pairs(input int r0, input int r1, input int r2, input int count,
                                 input int ports);
    int regs [3];
    int order [32];
    int errors_before;
    regs = '{r0, r1, r2};
    for (int n = 0; n < 32; n++) begin
      order[n] = 8 * (n % 4) + n / 4;
    end
    errors_before = errors;
    clear_statistics();
    for (int n = 0; n < count; n++) begin
      for (int p = 0; p < ports; p++) begin
        read(p, regs[p], order[n], 0);
      end
    end
    drain();
    $display("CASE same-bank pairs v%0d v%0d v%0d, %0d ports, %0d reads each: %s (latency%s)",
             r0, r1, r2, ports, count, errors == errors_before ? "PASS" : "FAIL", histogram_text());
  endtask

  // ==========================================================================
  // Constrained-random conflict traffic
  // ==========================================================================
  task automatic random_round(input int round, input bit lane_only);
    int  reg_base;
    int  elem_base;
    int  read_percent;
    int  write_percent;
    int  gap_percent;
    int  first_edge;
    int  accepted_before;
    int  errors_before;
    int  round_checked;
    bit  gathers;

    void'($urandom(7001 * seed + 977 * round));
    reg_base      = $urandom_range(7);
    if (reg_base == SOURCE_FIRST) begin
      reg_base = SOURCE_FIRST - 1;
    end
    elem_base     = $urandom_range(7);
    read_percent  = 60 + $urandom_range(40);
    write_percent = 10 + $urandom_range(40);
    gap_percent   = (round % 2 == 0) ? 0 : $urandom_range(30);
    perm_percent  = (round % 4 == 3) ? 0 : 20 + $urandom_range(60);
    hot_bank      = (reg_base + elem_base) % 8;
    gathers       = round % 4 != 2;
    if (lane_only) begin
      perm_percent = 0;
      gathers      = 1'b0;
    end
    perm_enable   = perm_percent != 0;
    index_enable  = gathers;

    errors_before   = errors;
    accepted_before = reads_accepted;
    round_checked   = reads_checked;
    first_edge      = edge_count;

    for (int c = 0; c < ROUND_CYCLES; c++) begin
      for (int p = 0; p < 5; p++) begin
        int r;
        int j;
        if (!port_idle(p) || $urandom_range(99) < gap_percent) begin
          continue;
        end
        // few banks: registers that agree mod 8, elements that agree mod 8
        j = (elem_base + 8 * $urandom_range(3) + (($urandom_range(3) == 0) ? 1 : 0)) & 31;
        if (p < 3) begin
          if ($urandom_range(99) >= read_percent) begin
            continue;
          end
          case ($urandom_range(5))
            0:       r = SOURCE_FIRST + 8 * $urandom_range(2);
            1:       r = (reg_base + 1 + 8 * $urandom_range(3)) & 31;
            default: r = (reg_base + 8 * $urandom_range(3)) & 31;
          endcase
          if (r >= TARGET_FIRST || (r % 8) == SOURCE_FIRST) begin
            r = SOURCE_FIRST + 8 * $urandom_range(2);
          end
          read(p, r, j, 0);
        end else begin
          if ($urandom_range(99) >= write_percent) begin
            continue;
          end
          r = (reg_base + 8 * $urandom_range(3)) & 31;
          if (r >= TARGET_FIRST || (r % 8) == SOURCE_FIRST) begin
            continue;
          end
          write(p - 3, r, j, word(r, j, 1000 * round + c));
        end
      end
      step(1);
    end
    perm_enable  = 1'b0;
    index_enable = 1'b0;
    drain();

    $display("CASE random round %0d (banks near %0d, reads %0d%%, writes %0d%%, gaps %0d%%, passes %0d%%, gathers %s): %s, %0d reads, %.2f accepted per cycle, latency%s",
             round, hot_bank, read_percent, write_percent, gap_percent,
             perm_percent, gathers ? "on" : "off", errors == errors_before ? "PASS" : "FAIL",
             reads_checked - round_checked,
             real'(reads_accepted - accepted_before) / real'(edge_count - first_edge),
             histogram_text());
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  initial begin
    int all_checked;
    int all_histogram [16];

    seed = 1;
    void'($value$plusargs("seed=%d", seed));

    errors           = 0;
    first_error      = "";
    edge_count       = 0;
    busy             = '0;
    queue_head       = '{default: 0};
    queue_tail       = '{default: 0};
    expect_head      = '{default: 0};
    expect_tail      = '{default: 0};
    first_accept     = '{default: -1};
    last_accept      = '{default: 0};
    perm_enable      = 1'b0;
    index_enable     = 1'b0;
    perm_percent     = 0;
    hot_bank         = 0;
    passes_pushed    = 0;
    passes_launched  = 0;
    passes_delivered = 0;
    passes_checked   = 0;
    index_commands   = 0;
    index_active     = 1'b0;
    index_tag        = 2'd0;
    launch_check     = 1'b0;
    rst_n            = 1'b0;
    cmd_tag          = '0;
    cmd_op           = '0;
    cmd_vd           = '0;
    cmd_vs           = '0;
    cmd_vi           = '0;
    pass_rd_bank     = '0;
    pass_rd_addr     = '0;
    pass_rd_tag      = '0;
    pass_wr_zero     = '0;
    pass_wr_bank     = '0;
    pass_wr_addr     = '0;
    clear_statistics();

    quiet_run          = 0;
    ready_cycles       = 0;
    ready_exact_cycles = 0;
    ready_reset_cycles = 0;

    for (int r = 0; r < 32; r++) begin
      for (int j = 0; j < 32; j++) begin
        ref_mem[r][j] = 'x;
      end
    end

    step(6);
    rst_n = 1'b1;
    step(2);

    // preload
    for (int r = 0; r < 32; r++) begin
      for (int j = 0; j < 32; j += 2) begin
        write(0, r, j, word(r, j, 0));
        write(1, r, j + 1, word(r, j + 1, 0));
      end
    end
    drain();

    // ------------------------------------------------------------------------
    conflict_free(0, 1, 2);
    conflict_free(5, 14, 23);
    conflict_free(7, 9, 27);

    // ------------------------------------------------------------------------
    // v2, v10 and v18 in bank 2, then the whole registers
    same_bank_pairs(2, 10, 18, 8, 3);
    same_bank_pairs(2, 10, 18, 32, 3);
    same_bank_pairs(3, 11, 27, 32, 3);
    same_bank_pairs(6, 14, 22, 32, 2);

    // ------------------------------------------------------------------------
    for (int p = 0; p < 16; p++) begin
      all_histogram[p] = 0;
    end
    all_checked = 0;
    // The last rounds run lane traffic alone, so that read ready can be held
    // to the admission rule in every cycle.
    for (int round = 0; round < ROUNDS + LANE_ROUNDS; round++) begin
      clear_statistics();
      random_round(round, round >= ROUNDS);
      all_checked += reads_checked;
      for (int n = 0; n < 16; n++) begin
        all_histogram[n] += histogram[n];
      end
    end
    for (int n = 0; n < 16; n++) begin
      histogram[n] = all_histogram[n];
    end
    $display("  random rounds: %0d reads, %0d passes launched, %0d gathers, latency%s",
             all_checked, passes_checked, index_commands, histogram_text());

    // permute targets read back
    clear_statistics();
    for (int r = TARGET_FIRST; r < 32; r++) begin
      for (int j = 0; j < 32; j++) begin
        read((r + j) % 3, r, j, 0);
      end
    end
    drain();

    $display("  read ready: %0d cycles checked, %0d of them exactly, %0d in reset",
             ready_cycles + ready_reset_cycles, ready_exact_cycles, ready_reset_cycles);

    // ------------------------------------------------------------------------
    if (errors == 0) begin
      $display("UNIT PASS: every lane read returned within %0d cycles with its element's value, read ready kept the admission rule in %0d cycles",
               LATENCY_LIMIT, ready_cycles + ready_reset_cycles);
    end else begin
      $display("UNIT FAIL: %0d errors, first at %s", errors, first_error);
      $error("read latency testbench failed");
    end
    $finish;
  end

endmodule
