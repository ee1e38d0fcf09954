// ============================================================================
// vrf_slice_unit_tb.sv : self-checking unit testbench of the lane slice
// ============================================================================
module vrf_slice_unit_tb;

  localparam int P = vrf_pkg::NET_PORTS;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n;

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
      if (rd_rvalid[p] === 1'b1 && dut.rst_q_n === 1'b1) begin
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
  // Tests
  // ==========================================================================
  initial begin
    int src_r [2];
    int src_j [2];
    int dst_r [2];
    int dst_j [2];
    bit zero [2];
    bit check [2];
    logic [63:0] want [2];
    logic [63:0] items [2];
    int guard;
    int forwarded;
    bit saw_hold;

    errors        = 0;
    edge_count    = 0;
    max_latency   = 0;
    reads_checked = 0;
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
    if ($isunknown({port_ready, rd_rvalid, pass_ready, cand_valid})) begin
      fail("control output unknown in reset");
    end
    rst_n = 1'b1;
    step(2);

    // ------------------------------------------------------------------------
    $display("TEST preload and read back");
    for (int r = 0; r < 32; r++) begin
      for (int j = 0; j < 32; j += 2) begin
        write(0, r, j, word(r, j, 0));
        write(1, r, j + 1, word(r, j + 1, 0));
      end
    end
    drain();
    for (int r = 0; r < 32; r++) begin
      for (int j = 0; j < 32; j++) begin
        read((r + j) % 3, r, j, 0);
      end
    end
    drain();

    // ------------------------------------------------------------------------
    $display("TEST single read latency");
    for (int p = 0; p < 3; p++) begin
      read(p, 5, 7, 4);
      drain();
    end

    $display("TEST two and three operands in one bank");
    read(0, 0, 3, 4);
    read(1, 8, 3, 5);
    drain();
    read(0, 1, 4, 4);
    read(1, 9, 4, 5);
    read(2, 17, 4, 6);
    drain();

    $display("TEST operand streams");
    max_latency = 0;
    for (int j = 0; j < 32; j++) begin
      read(0, 2, j, 4);
    end
    drain();
    if (max_latency != 4) fail($sformatf("one stream: latency %0d", max_latency));
    max_latency = 0;
    for (int j = 0; j < 32; j++) begin
      read(0, 3, j, 0);
      read(1, 11, j, 0);
    end
    drain();
    if (max_latency != 5) fail($sformatf("two streams in one bank: latency %0d", max_latency));
    max_latency = 0;
    for (int j = 0; j < 32; j++) begin
      read(0, 4, j, 0);
      read(1, 12, j, 0);
      read(2, 20, j, 0);
    end
    drain();
    if (max_latency != 6) fail($sformatf("three streams in one bank: latency %0d", max_latency));
    $display("  streams done, %0d reads checked", reads_checked);

    // ------------------------------------------------------------------------
    $display("TEST same-edge read and write");
    // rd1 loses bank 3 to rd0, so wb0 must wait for it and rd1 sees the old word
    read(0, 11, 0, 4);
    read(1, 3, 0, 5);
    write(0, 3, 0, word(3, 0, 1));
    drain();
    read(0, 3, 0, 4);
    drain();

    $display("TEST write-back order");
    // wb1 waits behind three reads of its element; wb0 writes it one edge later
    read(0, 12, 0, 4);
    read(1, 20, 0, 5);
    read(2, 4, 0, 6);
    write(1, 4, 0, word(4, 0, 2));
    step(1);
    write(0, 4, 0, word(4, 0, 3));
    drain();
    read(0, 4, 0, 4);
    drain();
    if (ref_mem[4][0] !== word(4, 0, 3)) fail("write-back order model");
    // same edge: wb1 remains
    write(0, 6, 9, word(6, 9, 4));
    write(1, 6, 9, word(6, 9, 5));
    drain();
    read(2, 6, 9, 4);
    drain();
    if (ref_mem[6][9] !== word(6, 9, 5)) fail("same-edge write-back model");

    $display("TEST read after write");
    write(0, 7, 2, word(7, 2, 6));
    step(1);
    read(0, 7, 2, 0);
    read(1, 7, 2, 0);
    drain();

    // ------------------------------------------------------------------------
    $display("TEST random lane traffic");
    for (int n = 0; n < 3000; n++) begin
      int p;
      int r;
      int j;
      p = $urandom_range(0, 4);
      r = $urandom_range(0, 3) * 8 + $urandom_range(0, 1);
      j = $urandom_range(0, 3);
      if (p < 3) begin
        read(p, r, j, 0);
      end else begin
        write(p - 3, r, j, word(r, j, 100 + n));
      end
      if ($urandom_range(0, 3) == 0) begin
        step(1);
      end
    end
    drain();
    $display("  random done, %0d reads checked", reads_checked);

    // ------------------------------------------------------------------------
    $display("TEST fence on index reads");
    // v3 holds gather indices; wb0 rewrites v3[0] while it waits behind three
    // reads of bank 3, and the indexed command that reads vi = 3 is broadcast
    for (int j = 0; j < 32; j++) begin
      write(j % 2, 3, j, 64'(j + 64));
    end
    drain();
    // twelve passes that write bank 3 keep the write-back of v3[0] waiting
    for (int n = 0; n < 12; n++) begin
      src_r = '{-1, -1};           src_j = '{0, 0};
      dst_r = '{28 + n / 4, -1};   dst_j = '{(8 * (n % 4) + 3 - (28 + n / 4)) & 31, 0};
      zero  = '{0, 0};
      push_pass(src_r, src_j, 0, dst_r, dst_j, zero);
    end
    for (int n = 0; n < 12; n++) begin
      wait_pass_ready(10);
      want  = '{64'd0, 64'd0};
      check = '{0, 0};
      launch_pass(1'b0, want, check);
    end
    write(0, 3, 0, 64'd77);
    step(1);
    for (int n = 0; n < 12; n++) begin
      in_valid  = 1'b1;
      in_data   = '0;
      in_data[0] = word(28 + n / 4, n, 13);
      ref_mem[28 + n / 4][(8 * (n % 4) + 3 - (28 + n / 4)) & 31] = in_data[0];
      cmd_valid = n == 0;
      cmd_tag   = 2'd1;
      cmd_op    = 2'd2;
      cmd_vi    = 5'd3;
      if (n == 0) cand_seen = '0;
      step(1);
      if (n == 0 && fence_clear_seen() != 1'b0) fail("fence of tag 1 not raised");
    end
    in_valid  = 1'b0;
    cmd_valid = 1'b0;
    drain();
    check_gather();

    // ------------------------------------------------------------------------
    $display("TEST pass, straight switches");
    src_r = '{5, 6};  src_j = '{1, 2};
    dst_r = '{9, 9};  dst_j = '{3, 4};
    zero  = '{0, 0};
    push_pass(src_r, src_j, 0, dst_r, dst_j, zero);
    wait_pass_ready(20);
    want  = '{ref_mem[5][1], ref_mem[6][2]};
    check = '{1, 1};
    launch_pass(1'b0, want, check);
    step(3);
    items = '{word(9, 3, 8), word(9, 4, 8)};
    deliver(1'b0, items);
    ref_mem[9][3] = items[0];
    if (P == 2) ref_mem[9][4] = items[1];
    step(2);
    read(0, 9, 3, 4);
    read(1, 9, 4, 4);
    drain();

    $display("TEST pass, crossed switches, zero and empty writes");
    src_r = '{10, 10}; src_j = '{5, 13};   // one bank, k = 0 reads first
    dst_r = '{13, -1}; dst_j = '{6, 0};
    zero  = '{1, 0};
    push_pass(src_r, src_j, 2, dst_r, dst_j, zero);
    wait_pass_ready(20);
    want  = '{ref_mem[10][5], ref_mem[10][13]};
    check = '{1, 1};
    launch_pass(1'b1, want, check);
    items = '{word(0, 0, 9), word(0, 0, 10)};
    deliver(1'b1, items);
    ref_mem[13][6] = 64'd0;
    step(2);
    read(0, 13, 6, 4);
    drain();

    src_r = '{-1, 14}; src_j = '{0, 2};
    dst_r = '{15, 16}; dst_j = '{7, 8};
    zero  = '{0, 0};
    push_pass(src_r, src_j, 2, dst_r, dst_j, zero);
    wait_pass_ready(20);
    want  = '{64'd0, ref_mem[14][2]};
    check = '{0, 1};
    launch_pass(1'b1, want, check);
    items = '{word(15, 7, 11), word(16, 8, 11)};
    deliver(1'b1, items);
    // crossed: write 0 takes item 1
    if (P == 2) begin
      ref_mem[15][7] = items[1];
      ref_mem[16][8] = items[0];
    end else begin
      ref_mem[15][7] = items[0];
    end
    step(2);
    read(0, 15, 7, 4);
    read(1, 16, 8, 4);
    drain();

    $display("TEST passes back to back");
    for (int n = 0; n < 6; n++) begin
      src_r = '{20 + n, 21 + n}; src_j = '{n, n + 9};
      dst_r = '{-1, -1};         dst_j = '{0, 0};
      zero  = '{0, 0};
      push_pass(src_r, src_j, 0, dst_r, dst_j, zero);
    end
    step(10);
    if (pass_ready !== 2'b11) fail($sformatf("pass ready %b with six passes read", pass_ready));
    // one launch a cycle; the ready bits describe the entries after each pop
    for (int n = 0; n < 6; n++) begin
      logic [1:0] left;
      want  = '{ref_mem[20 + n][n], ref_mem[21 + n][n + 9]};
      check = '{1, 1};
      launch_pass(n % 2 == 1, want, check);
      left = {n < 4, n < 5};
      if (pass_ready !== left) fail($sformatf("pass ready %b after launch %0d", pass_ready, n));
    end
    for (int n = 0; n < 6; n++) begin
      items = '{64'd0, 64'd0};
      deliver(1'b0, items);
    end
    step(4);
    if (pass_ready !== 2'b00) fail("pass ready with an empty buffer");

    $display("TEST index reads beside source and lane reads");
    for (int n = 0; n < 40; n++) begin
      read(0, 3, n % 32, 0);
      read(1, 11 + n % 2, (n + 7) % 32, 0);
      read(2, 8 * (n % 4) + 5, (n + 1) % 32, 0);
    end
    for (int n = 0; n < 12; n++) begin
      pass_valid    = 1'b1;
      pass_rd_valid = '1;
      pass_wr_valid = '0;
      for (int k = 0; k < P; k++) begin
        pass_rd_bank[k] = bank_of(8 * k + n % 8, (n + 3 * k) % 32);
        pass_rd_addr[k] = addr_of(8 * k + n % 8, (n + 3 * k) % 32);
        pass_rd_tag[k]  = 2'd0;
      end
      cmd_valid = n == 0;
      cmd_tag   = 2'd2;
      cmd_op    = 2'd2;
      cmd_vi    = 5'd3;
      if (n == 0) cand_seen = '0;
      step(1);
    end
    pass_valid    = 1'b0;
    pass_rd_valid = '0;
    cmd_valid     = 1'b0;
    check_gather();
    for (int n = 0; n < 12; n++) begin
      wait_pass_ready(10);
      want  = '{ref_mem[n % 8][n % 32], ref_mem[8 + n % 8][(n + 3) % 32]};
      check = '{1, 1};
      launch_pass(n % 3 == 0, want, check);
    end
    for (int n = 0; n < 12; n++) begin
      items = '{64'd0, 64'd0};
      deliver(1'b0, items);
    end

    // ------------------------------------------------------------------------
    $display("TEST fence on source reads");
    read(0, 8, 8, 0);
    read(1, 16, 8, 0);
    read(2, 0, 8, 0);
    write(0, 0, 8, word(0, 8, 12));
    step(2);
    broadcast(3, 0, 0);
    src_r = '{0, -1}; src_j = '{8, 0};
    dst_r = '{-1, -1}; dst_j = '{0, 0};
    zero  = '{0, 0};
    push_pass(src_r, src_j, 3, dst_r, dst_j, zero);
    drain();
    wait_pass_ready(20);
    want  = '{word(0, 8, 12), 64'd0};
    check = '{1, 0};
    launch_pass(1'b0, want, check);
    items = '{64'd0, 64'd0};
    deliver(1'b0, items);

    $display("TEST lane read hold for a waiting source read");
    // three streams keep bank 1 busy; the source read must still get through
    for (int n = 0; n < 24; n++) begin
      read(0, 1, 0, 0);
      read(1, 9, 0, 0);
      read(2, 17, 0, 0);
    end
    step(6);
    src_r = '{25, -1}; src_j = '{0, 0};    // bank 1
    dst_r = '{-1, -1}; dst_j = '{0, 0};
    zero  = '{0, 0};
    push_pass(src_r, src_j, 0, dst_r, dst_j, zero);
    saw_hold = 0;
    guard = 0;
    while (pass_ready[0] !== 1'b1 && guard < 30) begin
      if (dut.perm_wait_long === 1'b1) saw_hold = 1;
      step(1);
      guard++;
    end
    if (pass_ready[0] !== 1'b1) fail("source read starved by lane reads");
    if (!saw_hold) fail("lane read hold never raised");
    $display("  source read data in after %0d cycles", guard);
    want  = '{ref_mem[25][0], 64'd0};
    check = '{1, 0};
    launch_pass(1'b0, want, check);
    items = '{64'd0, 64'd0};
    deliver(1'b0, items);
    drain();

    // ------------------------------------------------------------------------
    $display("TEST chained reads beside permute writes");
    // Permute writes take bank 3 in every cycle, so the write-backs of v3[0]
    // wait. Each read of v3[0] is accepted one edge after a write-back and
    // must return the youngest older value at the pipeline's latency.
    for (int n = 0; n < 12; n++) begin
      src_r = '{-1, -1};           src_j = '{0, 0};
      dst_r = '{28 + n / 4, -1};   dst_j = '{(8 * (n % 4) + 3 - (28 + n / 4)) & 31, 0};
      zero  = '{0, 0};
      push_pass(src_r, src_j, 0, dst_r, dst_j, zero);
    end
    for (int n = 0; n < 12; n++) begin
      wait_pass_ready(10);
      want  = '{64'd0, 64'd0};
      check = '{0, 0};
      launch_pass(1'b0, want, check);
    end
    max_latency = 0;
    forwarded   = 0;
    write(0, 3, 0, word(3, 0, 20));
    step(1);
    for (int n = 0; n < 12; n++) begin
      in_valid   = 1'b1;
      in_data    = '0;
      in_data[0] = word(28 + n / 4, n, 14);
      ref_mem[28 + n / 4][(8 * (n % 4) + 3 - (28 + n / 4)) & 31] = in_data[0];
      case (n)
        0: begin
          read(0, 3, 0, 4);
          write(1, 3, 0, word(3, 0, 21));
        end
        1: begin
          read(1, 3, 0, 4);
          write(0, 3, 0, word(3, 0, 22));
        end
        2: read(2, 3, 0, 4);
        6: read(0, 3, 0, 4);
        default: ;
      endcase
      step(1);
      if (dut.u_arbiter.forward_pick !== '0) begin
        forwarded++;
      end
      if (n < 11 && dut.entry_valid[9:6] == '0) begin
        fail($sformatf("write-backs of v3[0] performed %0d cycles into the permute writes", n));
      end
    end
    in_valid = 1'b0;
    in_data  = '0;
    drain();
    if (forwarded != 4) fail($sformatf("%0d forwarded reads, expected 4", forwarded));
    if (max_latency > 6) fail($sformatf("chained read latency %0d", max_latency));
    if (ref_mem[3][0] !== word(3, 0, 22)) fail("chained write-back model");
    // the write-backs are performed once the permute writes stop
    read(0, 3, 0, 4);
    for (int n = 0; n < 12; n++) begin
      read(1 + n % 2, 28 + n / 4, (8 * (n % 4) + 3 - (28 + n / 4)) & 31, 0);
    end
    drain();

    // ------------------------------------------------------------------------
    $display("TEST reset entry with valid held");
    // write-backs rewrite the words they already hold, so either outcome is right
    for (int n = 0; n < 12; n++) begin
      read(0, 1, n, 0);
      read(1, 2, n, 0);
      read(2, 3, n, 0);
      write(0, 4, n, ref_mem[4][n]);
      write(1, 5, n, ref_mem[5][n]);
    end
    step(3);
    rst_n = 1'b0;
    step(5);
    for (int p = 0; p < 3; p++) begin
      expect_head[p] = expect_tail[p];
    end
    for (int p = 0; p < 5; p++) begin
      queue_head[p] = queue_tail[p];
    end
    if (rd_rvalid !== 3'b000) fail("read response during reset");
    rst_n = 1'b1;
    // the held requests are taken in the first cycle after reset
    step(1);
    if (dut.rst_q_n !== 1'b1 || port_ready !== 5'b11111) fail("ready not high at the end of reset");
    drain();
    read(0, 30, 30, 4);
    drain();

    // ------------------------------------------------------------------------
    if (errors == 0) begin
      $display("UNIT PASS (%0d reads checked)", reads_checked);
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
      $fatal(1, "unit testbench failed");
    end
    $finish;
  end

endmodule
