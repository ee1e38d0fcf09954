// ============================================================================
// vrf_slice_forward_tb.sv : forwarding and ordering cases of the lane slice
// ============================================================================
module vrf_slice_forward_tb;

  localparam int P = vrf_pkg::NET_PORTS;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  logic [4:0]          port_valid;
  logic [2:0][4:0]     rd_reg;
  logic [2:0][4:0]     rd_elem;
  logic [2:0]          rd_ready;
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
  logic                swap_in;
  logic                in_valid;
  logic                swap_out;
  logic [P-1:0][63:0]  in_data;
  logic [1:0]          pass_ready;
  logic [P-1:0][63:0]  out_data;
  logic [3:0]          scan_out;

  assign rd_reg    = {port_reg[2], port_reg[1], port_reg[0]};
  assign rd_elem   = {port_elem[2], port_elem[1], port_elem[0]};

  vrf_slice dut (
    .vclk               (clk),
    .rst_n              (rst_n),
    .slice_id           (3'd2),
    .scan_en            (scan_en),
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
    .net_swap_in        (swap_in),
    .net_in_valid       (in_valid),
    .net_swap_out       (swap_out),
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
  int          max_latency;
  int          reads_checked;
  bit          check_in_reset = 1'b0;

  typedef struct {
    logic [4:0]  reg_num;
    logic [4:0]  elem;
    logic [63:0] data;
    int          want;      // exact latency to check, 0 for none
  } request_t;

  typedef struct {
    logic [63:0] data;
    int          accept_edge;
    int          want;
  } expect_t;

  // plain ring buffers, because arrays of queues are not portable
  localparam int RING = 4096;
  request_t queue [5][RING];
  expect_t  expected [3][RING];
  int       queue_head [5];
  int       queue_tail [5];
  int       expect_head [3];
  int       expect_tail [3];
  request_t current [5];
  logic [4:0] busy;
  logic [4:0] accepted_now;
  int       last_latency [3];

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
    $display("ERROR at edge %0d: %s", edge_count, what);
  endtask

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // candidates by destination element, for destination register cmd_vd
  logic [31:0]       cand_seen;
  logic [31:0][2:0]  cand_slice_of;
  logic [31:0][2:0]  cand_bank_of;
  logic [31:0][6:0]  cand_addr_of;
  logic [31:0]       cand_zero_of;

  always @(negedge clk) begin
    for (int m = 0; m < P; m++) begin
      if (cand_valid[m] === 1'b1) begin
        int j;
        j = 8 * (cand_dst_addr[m] - 4 * cmd_vd) + ((cand_dst_bank[m] - cmd_vd) & 7);
        if (cand_dst_addr[m][6:2] != cmd_vd || j < 0 || j > 31) begin
          fail($sformatf("candidate for destination %0d/%0d", cand_dst_bank[m], cand_dst_addr[m]));
        end else begin
          cand_seen[j]     = 1'b1;
          cand_slice_of[j] = cand_src_slice[m];
          cand_bank_of[j]  = cand_src_bank[m];
          cand_addr_of[j]  = cand_src_addr[m];
          cand_zero_of[j]  = cand_zero[m];
        end
      end
    end
  end

  // ==========================================================================
  // Lane drivers and monitors, all at the falling edge
  // ==========================================================================
  // A request presented in cycle n is taken at edge n + 1 when ready is high
  // in cycle n, so the model is updated here: reads first, then wb0, wb1.
  always @(negedge clk) begin
    // responses of this cycle, sampled at the next edge
    for (int p = 0; p < 3; p++) begin
      if (rd_rvalid[p] === 1'b1 && (dut.rst_q_n === 1'b1 || check_in_reset)) begin
        if (expect_head[p] == expect_tail[p]) begin
          fail($sformatf("rd%0d: response with none outstanding", p));
        end else begin
          expect_t item;
          int      latency;
          item    = expected[p][expect_head[p] % RING];
          expect_head[p]++;
          latency = edge_count + 1 - item.accept_edge;
          last_latency[p] = latency;
          reads_checked++;
          if (latency > max_latency) begin
            max_latency = latency;
          end
          if (rd_rdata[p] !== item.data) begin
            fail($sformatf("rd%0d: data %h, expected %h", p, rd_rdata[p], item.data));
          end
          if (item.want != 0 && latency != item.want) begin
            fail($sformatf("rd%0d: latency %0d, expected %0d", p, latency, item.want));
          end
        end
      end
    end

    // ready must be low in every cycle of the logic reset
    if (dut.rst_q_n !== 1'b1 && port_ready !== 5'b00000) begin
      fail($sformatf("ready %b during reset", port_ready));
    end

    // requests
    accepted_now = '0;
    for (int p = 0; p < 5; p++) begin
      if (!busy[p] && queue_head[p] != queue_tail[p]) begin
        current[p] = queue[p][queue_head[p] % RING];
        queue_head[p]++;
        busy[p]    = 1'b1;
      end
      port_valid[p]  = busy[p];
      port_reg[p]  = busy[p] ? current[p].reg_num : 5'd0;
      port_elem[p] = busy[p] ? current[p].elem : 5'd0;
      if (p >= 3) begin
        wb_data[p - 3] = busy[p] ? current[p].data : 64'd0;
      end
      if (busy[p] && port_ready[p] === 1'b1) begin
        accepted_now[p] = 1'b1;
        busy[p]         = 1'b0;
        if (p < 3) begin
          expect_t item;
          item.data        = ref_mem[current[p].reg_num][current[p].elem];
          item.accept_edge = edge_count + 1;
          item.want        = current[p].want;
          expected[p][expect_tail[p] % RING] = item;
          expect_tail[p]++;
        end else begin
          ref_mem[current[p].reg_num][current[p].elem] = current[p].data;
        end
      end
    end
  end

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

  function automatic bit lanes_idle();
    bit idle;
    idle = (busy == '0);
    for (int p = 0; p < 5; p++) begin
      idle = idle && (queue_head[p] == queue_tail[p]);
    end
    for (int p = 0; p < 3; p++) begin
      idle = idle && (expect_head[p] == expect_tail[p]);
    end
    return idle;
  endfunction

  task automatic drain();
    int guard;
    guard = 0;
    while (!lanes_idle() && guard < 2000) begin
      step(1);
      guard++;
    end
    if (guard >= 2000) begin
      fail("lane traffic did not drain");
    end
    step(3);
  endtask

  // every element of the indexed command reading vi = 3 must have arrived
  task automatic check_gather();
    int guard;
    guard = 0;
    while (cand_seen !== '1 && guard < 200) begin
      step(1);
      guard++;
    end
    if (cand_seen !== '1) fail($sformatf("indexed command: candidates %b", cand_seen));
    for (int j = 0; j < 32; j++) begin
      int idx;
      idx = int'(ref_mem[3][j]);
      if (cand_zero_of[j] !== 1'b0 || cand_slice_of[j] !== 3'(idx % 8)
          || cand_bank_of[j] !== 3'((idx / 8 + cmd_vs) % 8)
          || cand_addr_of[j] !== 7'(4 * cmd_vs + idx / 64)) begin
        fail($sformatf("gather element %0d: slice %0d bank %0d addr %0d zero %b, index %0d",
                       j, cand_slice_of[j], cand_bank_of[j], cand_addr_of[j], cand_zero_of[j], idx));
      end
    end
  endtask

  function automatic logic fence_clear_seen();
    return dut.u_order.fence_clear[1];
  endfunction

  task automatic broadcast(input int tag, input int op, input int vi);
    cand_seen = '0;
    cmd_valid = 1'b1;
    cmd_tag   = 2'(tag);
    cmd_op    = 2'(op);
    cmd_vi    = 5'(vi);
    step(1);
    cmd_valid = 1'b0;
  endtask

  // one pass: reads (r, j) per k, writes (r, j) per m; r < 0 means none
  task automatic push_pass(input int src_r [2], input int src_j [2], input int tag,
                           input int dst_r [2], input int dst_j [2], input bit zero [2]);
    pass_valid = 1'b1;
    for (int k = 0; k < P; k++) begin
      pass_rd_valid[k] = src_r[k] >= 0;
      pass_rd_bank[k]  = src_r[k] >= 0 ? bank_of(src_r[k], src_j[k]) : 3'd0;
      pass_rd_addr[k]  = src_r[k] >= 0 ? addr_of(src_r[k], src_j[k]) : 7'd0;
      pass_rd_tag[k]   = 2'(tag);
      pass_wr_valid[k] = dst_r[k] >= 0;
      pass_wr_zero[k]  = zero[k];
      pass_wr_bank[k]  = dst_r[k] >= 0 ? bank_of(dst_r[k], dst_j[k]) : 3'd0;
      pass_wr_addr[k]  = dst_r[k] >= 0 ? addr_of(dst_r[k], dst_j[k]) : 7'd0;
    end
    step(1);
    pass_valid    = 1'b0;
    pass_rd_valid = '0;
    pass_wr_valid = '0;
  endtask

  task automatic wait_pass_ready(input int limit);
    int guard;
    guard = 0;
    while (pass_ready[0] !== 1'b1 && guard < limit) begin
      step(1);
      guard++;
    end
    if (guard >= limit) begin
      fail("pass never became ready");
    end
  endtask

  // launch and check the stage-1 output one cycle later
  task automatic launch_pass(input bit swap, input logic [63:0] want [2], input bit check [2]);
    launch  = 1'b1;
    swap_in = swap;
    step(1);
    launch  = 1'b0;
    swap_in = 1'b0;
    for (int m = 0; m < P; m++) begin
      int k;
      k = (P == 2 && swap) ? 1 - m : m;
      if (check[k] && out_data[m] !== want[k]) begin
        fail($sformatf("launch: out item %0d %h, expected %h", m, out_data[m], want[k]));
      end
    end
  endtask

  // deliver network data; item m goes to write m after the stage-7 switch
  task automatic deliver(input bit swap, input logic [63:0] items [2]);
    in_valid = 1'b1;
    swap_out = swap;
    for (int m = 0; m < P; m++) begin
      in_data[m] = items[m];
    end
    step(1);
    in_valid = 1'b0;
    swap_out = 1'b0;
    in_data  = '0;
  endtask

  // ==========================================================================
  // ==========================================================================
  // Forwarding cases
  // ==========================================================================
  int    forward_count;
  int    case_errors;
  string case_name;
  int    hold_r [16];
  int    hold_j [16];
  int    hold_count;

  always @(posedge clk) begin
    if (dut.rst_q_n === 1'b1 && dut.u_arbiter.forward_pick !== '0) begin
      forward_count <= forward_count + 1;
    end
  end

  task automatic begin_case(input string name);
    case_name     = name;
    case_errors   = errors;
    forward_count = 0;
    max_latency   = 0;
  endtask

  task automatic end_case(input int min_forwards);
    if (forward_count < min_forwards) begin
      fail($sformatf("%s: %0d forwarding cycles, expected at least %0d", case_name, forward_count, min_forwards));
    end
    $display("CASE %-40s %s (forwarding cycles %0d, longest latency %0d)", case_name,
             errors == case_errors ? "PASS" : "FAIL", forward_count, max_latency);
  endtask

  // permute writes into bank 3, in registers 28 to 30
  task automatic plan_bank3(input int count);
    hold_count = count;
    for (int n = 0; n < count; n++) begin
      hold_r[n] = 28 + (n / 4) % 3;
      hold_j[n] = (8 * (n % 4) + 3 - hold_r[n]) & 31;
    end
  endtask

  task automatic launch_holds();
    int src_r [2];
    int src_j [2];
    int dst_r [2];
    int dst_j [2];
    bit zero [2];
    bit check [2];
    logic [63:0] want [2];
    for (int n = 0; n < hold_count; n++) begin
      src_r = '{-1, -1};        src_j = '{0, 0};
      dst_r = '{hold_r[n], -1}; dst_j = '{hold_j[n], 0};
      zero  = '{0, 0};
      push_pass(src_r, src_j, 0, dst_r, dst_j, zero);
    end
    for (int n = 0; n < hold_count; n++) begin
      wait_pass_ready(10);
      want  = '{64'd0, 64'd0};
      check = '{0, 0};
      launch_pass(1'b0, want, check);
    end
  endtask

  // delivery n in the current cycle; the caller steps
  task automatic drive_hold(input int n, input int salt, input bit model);
    in_valid   = 1'b1;
    swap_out   = 1'b0;
    in_data    = '0;
    in_data[0] = word(hold_r[n], hold_j[n], salt);
    if (model) ref_mem[hold_r[n]][hold_j[n]] = in_data[0];
  endtask

  task automatic stop_holds();
    in_valid = 1'b0;
    in_data  = '0;
  endtask

  function automatic logic [63:0] bank3_word12();
    return dut.u_bank3.u_macro.mem[12];
  endfunction

  initial begin
    int guard;
    bit saw_hold;
    logic [63:0] old_word;
    logic [63:0] peek;
    int seen_response;

    errors        = 0;
    edge_count    = 0;
    max_latency   = 0;
    reads_checked = 0;
    forward_count = 0;
    busy          = '0;
    queue_head    = '{default: 0};
    queue_tail    = '{default: 0};
    expect_head   = '{default: 0};
    expect_tail   = '{default: 0};
    rst_n         = 1'b0;
    cmd_valid     = 1'b0;
    cmd_tag       = '0;
    cmd_op        = '0;
    cmd_vi        = '0;
    cmd_vd        = 5'd1;
    cmd_vs        = 5'd2;
    cand_seen     = '0;
    pass_valid    = 1'b0;
    pass_rd_valid = '0;
    pass_rd_bank  = '0;
    pass_rd_addr  = '0;
    pass_rd_tag   = '0;
    pass_wr_valid = '0;
    pass_wr_zero  = '0;
    pass_wr_bank  = '0;
    pass_wr_addr  = '0;
    launch        = 1'b0;
    swap_in       = 1'b0;
    in_valid      = 1'b0;
    swap_out      = 1'b0;
    in_data       = '0;
    for (int r = 0; r < 32; r++) begin
      for (int j = 0; j < 32; j++) begin
        ref_mem[r][j] = 'x;
      end
    end
    step(6);
    rst_n = 1'b1;
    step(2);

    for (int r = 0; r < 32; r++) begin
      for (int j = 0; j < 32; j += 2) begin
        write(0, r, j, word(r, j, 0));
        write(1, r, j + 1, word(r, j + 1, 0));
      end
    end
    drain();

    // ------------------------------------------------------------------------
    // wb0 and wb1 of one element at one edge, read one edge later: wb1's word
    begin_case("wb0_wb1_same_edge_then_read");
    plan_bank3(8);
    launch_holds();
    write(0, 3, 0, word(3, 0, 101));
    write(1, 3, 0, word(3, 0, 102));
    step(1);
    for (int n = 0; n < 8; n++) begin
      drive_hold(n, 200 + n, 1);
      if (n == 0) read(0, 3, 0, 4);
      step(1);
    end
    stop_holds();
    drain();
    read(0, 3, 0, 4);
    drain();
    end_case(1);

    // successive edges, both port orders, reads at every edge in between
    begin_case("wb0_then_wb1_successive_edges");
    plan_bank3(8);
    launch_holds();
    write(0, 3, 0, word(3, 0, 111));
    step(1);
    for (int n = 0; n < 8; n++) begin
      drive_hold(n, 210 + n, 1);
      if (n == 0) begin
        write(1, 3, 0, word(3, 0, 112));
        read(1, 3, 0, 4);
      end
      if (n == 1) read(0, 3, 0, 4);
      step(1);
    end
    stop_holds();
    drain();
    read(2, 3, 0, 4);
    drain();
    end_case(2);

    begin_case("wb1_then_wb0_successive_edges");
    plan_bank3(8);
    launch_holds();
    write(1, 3, 0, word(3, 0, 121));
    step(1);
    for (int n = 0; n < 8; n++) begin
      drive_hold(n, 220 + n, 1);
      if (n == 0) begin
        write(0, 3, 0, word(3, 0, 122));
        read(1, 3, 0, 4);
      end
      if (n == 1) read(0, 3, 0, 4);
      step(1);
    end
    stop_holds();
    drain();
    read(2, 3, 0, 4);
    drain();
    end_case(2);

    begin_case("four_write_backs_two_edges");
    plan_bank3(8);
    launch_holds();
    write(0, 3, 0, word(3, 0, 131));
    write(1, 3, 0, word(3, 0, 132));
    step(1);
    for (int n = 0; n < 8; n++) begin
      drive_hold(n, 230 + n, 1);
      if (n == 0) begin
        write(0, 3, 0, word(3, 0, 133));
        write(1, 3, 0, word(3, 0, 134));
        read(2, 3, 0, 4);
      end
      if (n == 1) read(0, 3, 0, 4);
      step(1);
    end
    stop_holds();
    drain();
    read(1, 3, 0, 4);
    drain();
    end_case(2);

    begin_case("three_write_backs_three_edges");
    plan_bank3(8);
    launch_holds();
    write(0, 3, 0, word(3, 0, 141));
    step(1);
    for (int n = 0; n < 8; n++) begin
      drive_hold(n, 240 + n, 1);
      if (n == 0) begin
        write(1, 3, 0, word(3, 0, 142));
        read(0, 3, 0, 4);
      end
      if (n == 1) begin
        write(0, 3, 0, word(3, 0, 143));
        read(1, 3, 0, 4);
      end
      if (n == 2) read(2, 3, 0, 4);
      step(1);
    end
    stop_holds();
    drain();
    read(0, 3, 0, 4);
    drain();
    end_case(3);

    begin_case("one_port_two_slots_then_read");
    plan_bank3(8);
    launch_holds();
    write(1, 3, 0, word(3, 0, 151));
    step(1);
    for (int n = 0; n < 8; n++) begin
      drive_hold(n, 250 + n, 1);
      if (n == 0) write(1, 3, 0, word(3, 0, 152));
      if (n == 1) read(2, 3, 0, 4);
      step(1);
    end
    stop_holds();
    drain();
    read(2, 3, 0, 4);
    drain();
    end_case(1);

    // ------------------------------------------------------------------------
    // read at the same edge as its write-back: the old word
    begin_case("read_same_edge_as_write_back");
    plan_bank3(8);
    launch_holds();
    write(0, 3, 0, word(3, 0, 161));
    read(0, 3, 0, 4);
    step(1);
    for (int n = 0; n < 8; n++) begin
      drive_hold(n, 260 + n, 1);
      step(1);
    end
    stop_holds();
    drain();
    read(0, 3, 0, 4);
    drain();
    end_case(0);

    begin_case("read_same_edge_as_younger_write_back");
    plan_bank3(8);
    launch_holds();
    write(0, 3, 0, word(3, 0, 171));
    step(1);
    for (int n = 0; n < 8; n++) begin
      drive_hold(n, 270 + n, 1);
      if (n == 0) begin
        write(1, 3, 0, word(3, 0, 172));
        read(0, 3, 0, 4);
      end
      step(1);
    end
    stop_holds();
    drain();
    read(0, 3, 0, 4);
    drain();
    end_case(1);

    // ------------------------------------------------------------------------
    // read accepted at each edge around the write-back's grant, with the write
    // port streaming so that slots are reloaded at the earliest edge
    for (int v = 0; v < 3; v++) begin
      for (int d = 0; d < 9; d++) begin
        begin_case($sformatf("grant_sweep_variant%0d_offset%0d", v, d));
        plan_bank3(6);
        launch_holds();
        if (v == 2) write(1, 11, 0, word(11, 0, 300 + d));
        write(v == 2 ? 1 : 0, 3, 0, word(3, 0, 310 + 10 * v + d));
        if (v >= 1) begin
          write(v == 2 ? 1 : 0, 5, 1, word(5, 1, 400 + d));
          write(v == 2 ? 1 : 0, 6, 2, word(6, 2, 400 + d));
          write(v == 2 ? 1 : 0, 3, 0, word(3, 0, 500 + 10 * v + d));
          write(v == 2 ? 1 : 0, 7, 3, word(7, 3, 400 + d));
        end
        step(1);
        for (int n = 0; n < 12; n++) begin
          if (n < 6) drive_hold(n, 280 + n, 1);
          else stop_holds();
          if (n == d) read(d % 3, 3, 0, 0);
          if (n == d + 1) read((d + 1) % 3, 3, 0, 0);
          step(1);
        end
        stop_holds();
        drain();
        if (max_latency > 6) fail($sformatf("latency %0d", max_latency));
        read(0, 3, 0, 4);
        drain();
        end_case(0);
      end
    end

    // ------------------------------------------------------------------------
    // write-after-read: the forwarded read keeps the older write-back's word
    begin_case("write_after_forwarded_read");
    plan_bank3(8);
    launch_holds();
    write(0, 3, 0, word(3, 0, 601));
    step(1);
    for (int n = 0; n < 8; n++) begin
      drive_hold(n, 290 + n, 1);
      if (n == 0) begin
        read(0, 3, 0, 4);
        write(1, 3, 0, word(3, 0, 602));
      end
      if (n == 1) begin
        read(1, 3, 0, 4);
        write(1, 3, 0, word(3, 0, 603));
      end
      step(1);
    end
    stop_holds();
    drain();
    read(0, 3, 0, 4);
    drain();
    end_case(2);

    // write-after-read without permutes: the write-back waits for a bank read,
    // and later reads forward from it, one in the cycle of its grant
    begin_case("write_after_read_grant_same_cycle");
    read(0, 11, 0, 4);
    read(1, 19, 0, 5);
    read(2, 3, 0, 6);
    step(1);
    write(0, 3, 0, word(3, 0, 611));
    step(1);
    read(0, 3, 0, 4);
    step(1);
    read(1, 3, 0, 4);
    step(1);
    read(2, 3, 0, 4);
    drain();
    read(0, 3, 0, 4);
    drain();
    end_case(2);

    // ------------------------------------------------------------------------
    begin_case("three_ports_one_element");
    plan_bank3(8);
    launch_holds();
    write(0, 3, 0, word(3, 0, 621));
    step(1);
    for (int n = 0; n < 8; n++) begin
      drive_hold(n, 300 + n, 1);
      if (n == 0) begin
        read(0, 3, 0, 4);
        read(1, 3, 0, 4);
        read(2, 3, 0, 4);
      end
      if (n == 1) begin
        read(0, 3, 0, 4);
        read(1, 11, 0, 4);
        read(2, 3, 0, 4);
      end
      step(1);
    end
    stop_holds();
    drain();
    end_case(2);

    // ------------------------------------------------------------------------
    // permute write of the same element while the lane write-back waits
    begin_case("permute_write_same_element");
    plan_bank3(8);
    hold_r[3] = 3;
    hold_j[3] = 0;
    launch_holds();
    write(0, 3, 0, word(3, 0, 631));
    step(1);
    for (int n = 0; n < 8; n++) begin
      // the lane write-back is performed after the permute write, so its word remains
      drive_hold(n, 310 + n, n != 3);
      if (n == 0) read(0, 3, 0, 4);
      if (n == 6) read(1, 3, 0, 4);
      step(1);
    end
    stop_holds();
    drain();
    read(2, 3, 0, 4);
    drain();
    if (bank3_word12() !== word(3, 0, 631)) fail($sformatf("v3[0] holds %h", bank3_word12()));
    end_case(2);

    // permute source read of the element, command broadcast after the write-back
    begin_case("source_read_behind_fence");
    plan_bank3(8);
    launch_holds();
    write(0, 3, 0, word(3, 0, 641));
    step(1);
    for (int n = 0; n < 8; n++) begin
      drive_hold(n, 320 + n, 1);
      cmd_valid     = n == 1;
      cmd_tag       = 2'd1;
      cmd_op        = 2'd0;
      pass_valid    = n == 2;
      pass_rd_valid = (n == 2) ? 2'b01 : 2'b00;
      pass_rd_bank  = '0;
      pass_rd_addr  = '0;
      pass_rd_bank[0] = bank_of(3, 0);
      pass_rd_addr[0] = addr_of(3, 0);
      pass_rd_tag   = '{default: 2'd1};
      pass_wr_valid = '0;
      if (n == 0) read(0, 3, 0, 4);
      step(1);
      if (n == 2 && dut.u_order.fence_clear[1] !== 1'b0) fail("fence of tag 1 not raised");
    end
    cmd_valid     = 1'b0;
    pass_valid    = 1'b0;
    pass_rd_valid = '0;
    stop_holds();
    begin
      logic [63:0] want [2];
      bit check [2];
      logic [63:0] items [2];
      wait_pass_ready(30);
      want  = '{word(3, 0, 641), 64'd0};
      check = '{1, 0};
      launch_pass(1'b0, want, check);
      items = '{64'd0, 64'd0};
      deliver(1'b0, items);
    end
    drain();
    end_case(1);

    // ------------------------------------------------------------------------
    // read ports held by a waiting source read while the write-back waits
    begin_case("ready_hold_with_forwarding");
    plan_bank3(12);
    launch_holds();
    write(0, 3, 0, word(3, 0, 651));
    step(1);
    saw_hold = 0;
    for (int n = 0; n < 16; n++) begin
      if (n < 12) drive_hold(n, 330 + n, 1);
      else stop_holds();
      if (n == 0) begin
        for (int k = 0; k < 8; k++) begin
          read(0, 1, 0, 0);
          read(1, 9, 0, 0);
          read(2, 17, 0, 0);
          if (k == 0) read(0, 3, 0, 0);
        end
      end
      pass_valid    = n == 1;
      pass_rd_valid = (n == 1) ? 2'b01 : 2'b00;
      pass_rd_bank  = '0;
      pass_rd_addr  = '0;
      pass_rd_bank[0] = bank_of(25, 0);
      pass_rd_addr[0] = addr_of(25, 0);
      pass_rd_tag   = '{default: 2'd0};
      pass_wr_valid = '0;
      step(1);
      if (dut.perm_wait_long === 1'b1) saw_hold = 1;
    end
    pass_valid    = 1'b0;
    pass_rd_valid = '0;
    stop_holds();
    begin
      logic [63:0] want [2];
      bit check [2];
      logic [63:0] items [2];
      wait_pass_ready(40);
      want  = '{ref_mem[25][0], 64'd0};
      check = '{1, 0};
      launch_pass(1'b0, want, check);
      items = '{64'd0, 64'd0};
      deliver(1'b0, items);
    end
    drain();
    if (!saw_hold) $display("  note: ready hold not raised");
    end_case(1);

    // ------------------------------------------------------------------------
    // reset at each cycle around a forwarded read
    for (int o = 0; o < 10; o++) begin
      begin_case($sformatf("reset_at_offset%0d", o));
      plan_bank3(8);
      launch_holds();
      old_word = ref_mem[3][0];
      write(0, 3, 0, word(3, 0, 700 + o));
      step(1);
      seen_response  = reads_checked;
      check_in_reset = 1'b1;
      // permute writes go on until the logic reset has taken effect
      for (int n = 0; n < 8 && n <= o + 1; n++) begin
        if (n == o) rst_n = 1'b0;
        drive_hold(n, 340 + n, 1);
        if (n == 0) read(0, 3, 0, 0);
        step(1);
      end
      stop_holds();
      if (rst_n) begin
        rst_n = 1'b0;
      end
      // rst_q falls at the edge after this one; the pipeline is clear one later
      step(2);
      for (int k = 0; k < 6; k++) begin
        if (rd_rvalid !== 3'b000) fail("response after the read pipeline was cleared");
        step(1);
      end
      for (int p = 0; p < 3; p++) expect_head[p] = expect_tail[p];
      for (int p = 0; p < 5; p++) queue_head[p] = queue_tail[p];
      busy = '0;
      peek = bank3_word12();
      if (peek !== old_word && peek !== word(3, 0, 700 + o)) begin
        fail($sformatf("v3[0] holds %h after reset", peek));
      end
      $display("  offset %0d: forwarded read %s, v3[0] %s after reset", o,
               reads_checked > seen_response ? "answered" : "cleared",
               peek === old_word ? "kept its old word" : "took the write-back");
      // Stricter than the interface specification's reset section: a write-back
      // whose word a read has returned must not be discarded.
      if ($test$plusargs("reset_strict") && reads_checked > seen_response && peek === old_word) begin
        fail("the forwarded read returned the write-back's word, and the reset discarded the write-back");
      end
      ref_mem[3][0] = peek;
      for (int r = 28; r <= 30; r++) begin
        for (int j = 0; j < 32; j++) begin
          if (((r + j) % 8) == 3) ref_mem[r][j] = dut.u_bank3.u_macro.mem[4 * r + j / 8];
        end
      end
      // first access after reset
      read(1, 3, 0, 0);
      rst_n = 1'b1;
      check_in_reset = 1'b0;
      drain();
      end_case(0);
    end

    // forwarding in the first cycles after reset
    begin_case("chain_right_after_reset");
    rst_n = 1'b0;
    step(6);
    read(0, 11, 0, 0);
    read(1, 19, 0, 0);
    read(2, 3, 0, 0);
    rst_n = 1'b1;
    step(1);
    while (accepted_now == '0) step(1);
    write(0, 3, 0, word(3, 0, 801));
    step(1);
    read(0, 3, 0, 4);
    step(1);
    read(1, 3, 0, 4);
    step(1);
    read(2, 3, 0, 4);
    drain();
    read(0, 3, 0, 4);
    drain();
    end_case(2);

    // ------------------------------------------------------------------------
    // random lane traffic beside permute writes to other registers
    begin_case("random_with_permute_writes");
    for (int round = 0; round < 60; round++) begin
      int delivered;
      hold_count = 12;
      for (int n = 0; n < 12; n++) begin
        hold_r[n] = 28 + $urandom_range(0, 3);
        hold_j[n] = $urandom_range(0, 31);
      end
      launch_holds();
      delivered = 0;
      for (int c = 0; c < 40; c++) begin
        if (delivered < 12 && $urandom_range(0, 9) < 8) begin
          drive_hold(delivered, 1000 + 12 * round + delivered, 1);
          delivered++;
        end else begin
          stop_holds();
        end
        for (int p = 0; p < 5; p++) begin
          if (queue_head[p] == queue_tail[p] && $urandom_range(0, 2) == 0) begin
            int r;
            int j;
            r = 8 * $urandom_range(0, 1) + $urandom_range(0, 2);
            j = $urandom_range(0, 3);
            if (p < 3) read(p, r, j, 0);
            else write(p - 3, r, j, word(r, j, 2000 + 40 * round + c));
          end
        end
        step(1);
      end
      stop_holds();
      drain();
    end
    $display("  random: %0d reads checked", reads_checked);
    end_case(1);

    // few elements in two banks, permute writes into the same two banks
    begin_case("random_dense_two_banks");
    for (int round = 0; round < 150; round++) begin
      int delivered;
      hold_count = 12;
      for (int n = 0; n < 12; n++) begin
        hold_r[n] = 28 + $urandom_range(0, 3);
        hold_j[n] = (8 * $urandom_range(0, 3) + $urandom_range(0, 1) - hold_r[n]) & 31;
      end
      launch_holds();
      delivered = 0;
      for (int c = 0; c < 30; c++) begin
        if (delivered < 12 && $urandom_range(0, 9) < 9) begin
          drive_hold(delivered, 3000 + 12 * round + delivered, 1);
          delivered++;
        end else begin
          stop_holds();
        end
        for (int p = 0; p < 5; p++) begin
          if (queue_head[p] == queue_tail[p] && $urandom_range(0, 1) == 0) begin
            int r;
            int j;
            r = 8 * $urandom_range(0, 1);
            j = $urandom_range(0, 1);
            if (p < 3) read(p, r, j, 0);
            else write(p - 3, r, j, word(r, j, 5000 + 30 * round + c));
          end
        end
        step(1);
      end
      stop_holds();
      drain();
    end
    $display("  random dense: %0d reads checked", reads_checked);
    end_case(10);

    // traffic that meets the bank rule of the latency limit: rd1 and rd2 never
    // name one bank in two successive requests, so every read returns in 6
    begin_case("random_latency_rule");
    begin
      int last_bank [3];
      last_bank = '{-1, -1, -1};
      for (int round = 0; round < 100; round++) begin
        int delivered;
        hold_count = 12;
        for (int n = 0; n < 12; n++) begin
          hold_r[n] = 28 + $urandom_range(0, 3);
          hold_j[n] = (8 * $urandom_range(0, 3) + $urandom_range(0, 3) - hold_r[n]) & 31;
        end
        launch_holds();
        delivered = 0;
        for (int c = 0; c < 30; c++) begin
          if (delivered < 12 && $urandom_range(0, 9) < 9) begin
            drive_hold(delivered, 6000 + 12 * round + delivered, 1);
            delivered++;
          end else begin
            stop_holds();
          end
          for (int p = 0; p < 5; p++) begin
            if (queue_head[p] == queue_tail[p] && $urandom_range(0, 1) == 0) begin
              int r;
              int j;
              r = 8 * $urandom_range(0, 2) + $urandom_range(0, 1);
              j = $urandom_range(0, 3);
              if (p == 1 || p == 2) begin
                while (((r + j) % 8) == last_bank[p]) j = $urandom_range(0, 3);
              end
              if (p < 3) begin
                last_bank[p] = (r + j) % 8;
                read(p, r, j, 0);
              end else begin
                write(p - 3, r, j, word(r, j, 7000 + 30 * round + c));
              end
            end
          end
          step(1);
        end
        stop_holds();
        drain();
      end
    end
    if (max_latency > 6) fail($sformatf("latency %0d under the bank rule", max_latency));
    end_case(10);

    // ------------------------------------------------------------------------
    // scan_en pulsed in functional operation while a write-back waits
    // (outside functional operation: reported, not counted)
    begin
      int errors_before;
      logic [63:0] seen;
      errors_before = errors;
      plan_bank3(8);
      launch_holds();
      write(0, 3, 0, word(3, 0, 901));
      step(1);
      for (int n = 0; n < 8; n++) begin
        drive_hold(n, 350 + n, 1);
        scan_en = n == 1;
        if (n == 3) read(0, 3, 0, 4);
        step(1);
      end
      scan_en = 1'b0;
      stop_holds();
      drain();
      $display("NOTE scan_en pulse: %0d mismatches while scan_en was high for one cycle", errors - errors_before);
      errors = errors_before;
      ref_mem[3][0] = bank3_word12();
    end

    if (errors == 0) begin
      $display("FORWARD PASS (%0d reads checked)", reads_checked);
    end else begin
      $display("FORWARD FAIL (%0d errors)", errors);
      $fatal(1, "forwarding testbench failed");
    end
    $finish;
  end

endmodule
