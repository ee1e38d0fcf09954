// ============================================================================
// vrf_addr_gen_unit_tb.sv : unit testbench of the permute address generator
// ============================================================================
module vrf_addr_gen_unit_tb;
  import vrf_pkg::*;

  localparam int P            = NET_PORTS;
  localparam int MAX_COMMANDS = 4096;
  localparam int STALL_LIMIT  = 3000;

  // --------------------------------------------------------------------------
  // Clock, reset, options
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n_q;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  bit revision_b;
  bit quick;
  int seed;

  // --------------------------------------------------------------------------
  // Broadcast and per-slice ports
  // --------------------------------------------------------------------------
  logic                    cmd_valid;
  logic [TAG_BITS-1:0]     cmd_tag;
  logic [1:0]              cmd_op;
  logic [REG_BITS-1:0]     cmd_vd;
  logic [REG_BITS-1:0]     cmd_vs;
  logic [REG_BITS-1:0]     cmd_vi;
  logic [VL_BITS-1:0]      cmd_vl;
  logic [STRIDE_BITS-1:0]  cmd_stride;
  logic [STRIDE_BITS-1:0]  cmd_offset;
  logic [NF_BITS-1:0]      cmd_nf;

  logic [NUM_TAGS-1:0]            fence_clear    [NUM_SLICES];
  logic [1:0]                     idx_req_valid  [NUM_SLICES];
  logic [2*BANK_BITS-1:0]         idx_req_bank   [NUM_SLICES];
  logic [2*ADDR_BITS-1:0]         idx_req_addr   [NUM_SLICES];
  logic [1:0]                     idx_req_grant  [NUM_SLICES];
  logic [1:0]                     grant_random   [NUM_SLICES];
  logic [7:0]                     lane_bank_busy [NUM_SLICES];
  logic [1:0]                     lane_taken     [NUM_SLICES];
  logic [1:0]                     idx_rsp_valid  [NUM_SLICES];
  logic [2*ELEM_BITS-1:0]         idx_rsp_data   [NUM_SLICES];
  logic [P-1:0]                   cand_valid     [NUM_SLICES];
  logic [P*SLICE_BITS-1:0]        cand_src_slice [NUM_SLICES];
  logic [P*BANK_BITS-1:0]         cand_src_bank  [NUM_SLICES];
  logic [P*ADDR_BITS-1:0]         cand_src_addr  [NUM_SLICES];
  logic [P*BANK_BITS-1:0]         cand_dst_bank  [NUM_SLICES];
  logic [P*ADDR_BITS-1:0]         cand_dst_addr  [NUM_SLICES];
  logic [P-1:0]                   cand_zero      [NUM_SLICES];
  logic [P*TAG_BITS-1:0]          cand_tag       [NUM_SLICES];
  logic                           cand_ready     [NUM_SLICES];
  logic                           idx_wait_long  [NUM_SLICES];

  for (genvar d = 0; d < NUM_SLICES; d++) begin : g_slice
    vrf_addr_gen u_dut (
      .clk            (clk),
      .rst_n_q        (rst_n_q),
      .scan_en        (scan_en),
      .slice_id       (3'(d)),
      .cmd_valid      (cmd_valid),
      .cmd_tag        (cmd_tag),
      .cmd_op         (cmd_op),
      .cmd_vd         (cmd_vd),
      .cmd_vs         (cmd_vs),
      .cmd_vi         (cmd_vi),
      .cmd_vl         (cmd_vl),
      .cmd_stride     (cmd_stride),
      .cmd_offset     (cmd_offset),
      .cmd_nf         (cmd_nf),
      .fence_clear    (fence_clear[d]),
      .idx_req_valid  (idx_req_valid[d]),
      .idx_req_bank   (idx_req_bank[d]),
      .idx_req_addr   (idx_req_addr[d]),
      .idx_req_grant  (idx_req_grant[d]),
      .lane_bank_busy (lane_bank_busy[d]),
      .idx_rsp_valid  (idx_rsp_valid[d]),
      .idx_rsp_data   (idx_rsp_data[d]),
      .cand_valid     (cand_valid[d]),
      .cand_src_slice (cand_src_slice[d]),
      .cand_src_bank  (cand_src_bank[d]),
      .cand_src_addr  (cand_src_addr[d]),
      .cand_dst_bank  (cand_dst_bank[d]),
      .cand_dst_addr  (cand_dst_addr[d]),
      .cand_zero      (cand_zero[d]),
      .cand_tag       (cand_tag[d]),
      .cand_ready     (cand_ready[d]),
      .idx_wait_long  (idx_wait_long[d])
    );

    // The bank arbiter serves k = 0 first when both name one bank.
    always_comb begin
      idx_req_grant[d] = grant_random[d];
      if (idx_req_valid[d] == 2'b11 && idx_req_bank[d][2:0] == idx_req_bank[d][5:3] && grant_random[d][0]) begin
        idx_req_grant[d][1] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Commands and expected candidates
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [15:0] command;
    logic [7:0]  element;
    logic [2:0]  src_slice;
    logic [2:0]  src_bank;
    logic [6:0]  src_addr;
    logic [2:0]  dst_bank;
    logic [6:0]  dst_addr;
    logic        zero;
    logic [1:0]  tag;
  } candidate_t;

  candidate_t  expected [NUM_SLICES][$];

  logic [1:0]  command_op     [MAX_COMMANDS];
  logic [4:0]  command_vi     [MAX_COMMANDS];
  logic [8:0]  command_vl     [MAX_COMMANDS];
  logic [1:0]  command_tag    [MAX_COMMANDS];
  logic [63:0] index_data     [NUM_TAGS][256];
  int          remaining      [NUM_TAGS];
  bit          tag_busy       [NUM_TAGS];
  int          issued;
  int          checked;
  int          errors;
  int          wait_long_cycles;
  int          zero_seen;

  function automatic string show(input candidate_t item);
    return $sformatf("slice %0d bank %0d addr %0d -> bank %0d addr %0d zero %0d tag %0d",
                     item.src_slice, item.src_bank, item.src_addr, item.dst_bank, item.dst_addr,
                     item.zero, item.tag);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, message);
  endtask

  function automatic int rotation(input logic [1:0] op, input int nf, input int d);
    int mask;
    mask = 0;
    if (op == OP_SEGMENT) begin
      if (nf == 2) mask = 4;
      if (nf == 4) mask = 6;
      if (nf == 8) mask = 7;
    end
    return 4 * (d & mask);
  endfunction

  function automatic logic [63:0] random_index(input int vl);
    int kind;
    kind = $urandom_range(0, 9);
    if (kind < 5) return 64'($urandom_range(0, vl - 1));
    if (kind < 7) return 64'($urandom_range(vl, 255));
    if (kind < 8) return 64'($urandom_range(256, 511));
    if (kind < 9) return {32'($urandom), 32'($urandom)};
    return 64'(vl);
  endfunction

  task automatic broadcast(input logic [1:0] op, input int vl, input int nf, input int stride,
                           input int offset, input logic [4:0] vd, input logic [4:0] vs,
                           input logic [4:0] vi);
    int tag;
    int total;

    // wait for a free tag, with a random gap; inputs change at the falling edge
    @(negedge clk);
    repeat ($urandom_range(0, 3) == 0 ? $urandom_range(1, 12) : 0) @(negedge clk);
    forever begin
      tag = -1;
      for (int t = 0; t < NUM_TAGS; t++) begin
        if (!tag_busy[t] && tag < 0) tag = t;
      end
      if (tag >= 0) break;
      @(negedge clk);
    end

    command_op[issued]  = op;
    command_vi[issued]  = vi;
    command_vl[issued]  = 9'(vl);
    command_tag[issued] = 2'(tag);
    if (op == OP_INDEXED) begin
      for (int i = 0; i < 256; i++) begin
        index_data[tag][i] = random_index(vl);
      end
    end

    total = 0;
    for (int d = 0; d < NUM_SLICES; d++) begin
      int count;
      int first;
      count = 0;
      for (int j = 0; j < 32; j++) begin
        if (8 * j + d < vl) count++;
      end
      first = rotation(op, nf, d);
      if (first >= count) first = 0;
      for (int position = 0; position < count; position++) begin
        candidate_t item;
        int j;
        int i;
        int src;
        int source_local;
        int segment_length;
        j = (first + position) % count;
        i = 8 * j + d;
        item.zero = 1'b0;
        if (op == OP_SEGMENT) begin
          segment_length = (vl + nf - 1) / nf;
          src = (i % segment_length) * nf + i / segment_length;
          if (revision_b && src >= vl) item.zero = 1'b1;
          src = src % 256;
        end else if (op == OP_INDEXED) begin
          src = int'(index_data[tag][i][7:0]);
          if (index_data[tag][i] >= 64'(vl)) item.zero = 1'b1;
        end else begin
          src = (offset + i * stride) % 256;
        end
        source_local     = src / 8;
        item.command     = 16'(issued);
        item.element     = 8'(i);
        item.src_slice   = 3'(src % 8);
        item.src_bank    = 3'((source_local + vs) % 8);
        item.src_addr    = 7'(4 * vs + source_local / 8);
        item.dst_bank    = 3'((j + vd) % 8);
        item.dst_addr    = 7'(4 * vd + j / 8);
        item.tag         = 2'(tag);
        expected[d].push_back(item);
        total++;
      end
    end

    tag_busy[tag]  = (total != 0);
    remaining[tag] = total;

    cmd_valid  = 1'b1;
    cmd_tag    = 2'(tag);
    cmd_op     = op;
    cmd_vd     = vd;
    cmd_vs     = vs;
    cmd_vi     = vi;
    cmd_vl     = 9'(vl);
    cmd_stride = 8'(stride);
    cmd_offset = 8'(offset);
    cmd_nf     = 4'(nf);
    @(negedge clk);
    cmd_valid  = 1'b0;
    issued++;
  endtask

  task automatic random_command(input logic [1:0] op);
    int vl;
    int nf;
    vl = ($urandom_range(0, 3) == 0) ? $urandom_range(248, 256) : $urandom_range(1, 256);
    nf = $urandom_range(1, 8);
    broadcast(op, vl, nf, $urandom_range(0, 255), $urandom_range(0, 255),
              5'($urandom), 5'($urandom), 5'($urandom));
  endtask

  // --------------------------------------------------------------------------
  // Slice environment: fences, ready, index reads
  // --------------------------------------------------------------------------
  int         fence_wait  [NUM_SLICES][NUM_TAGS];
  logic [3:0] fence_prev  [NUM_SLICES];
  logic       ready_prev  [NUM_SLICES];
  int         wait_count  [NUM_SLICES][2];
  int         ready_percent;
  int         grant_percent;

  typedef struct packed {
    logic        valid;
    logic [63:0] data;
  } response_t;

  response_t  response_pipe [NUM_SLICES][2][3];

  for (genvar d = 0; d < NUM_SLICES; d++) begin : g_environment
    for (genvar k = 0; k < 2; k++) begin : g_port
      assign idx_rsp_valid[d][k]                  = response_pipe[d][k][2].valid;
      assign idx_rsp_data[d][k*ELEM_BITS +: ELEM_BITS] = response_pipe[d][k][2].data;
    end
  end

  always @(posedge clk) begin
    for (int d = 0; d < NUM_SLICES; d++) begin
      fence_prev[d] <= fence_clear[d];
      ready_prev[d] <= cand_ready[d];
      cand_ready[d] <= ($urandom_range(1, 100) <= ready_percent);
      for (int k = 0; k < 2; k++) begin
        grant_random[d][k] <= ($urandom_range(1, 100) <= grant_percent);
      end
      for (int b = 0; b < 8; b++) begin
        lane_bank_busy[d][b] <= ($urandom_range(1, 100) <= 70);
      end

      // fences: low from the cycle after the broadcast for a random time
      for (int t = 0; t < NUM_TAGS; t++) begin
        if (cmd_valid && cmd_tag == 2'(t)) begin
          fence_clear[d][t] <= 1'b0;
          fence_wait[d][t]  = ($urandom_range(0, 4) == 0) ? $urandom_range(10, 40) : $urandom_range(0, 6);
        end else if (!fence_clear[d][t]) begin
          if (fence_wait[d][t] == 0) begin
            fence_clear[d][t] <= 1'b1;
          end else begin
            fence_wait[d][t]--;
          end
        end
      end
    end
  end

  // index reads: the data of a read granted in cycle t is valid in t + 3
  always @(posedge clk) begin
    for (int d = 0; d < NUM_SLICES; d++) begin
      for (int k = 0; k < 2; k++) begin
        response_t fresh;
        fresh.valid = 1'b0;
        fresh.data  = 64'hdead_beef_dead_beef;
        if (rst_n_q && idx_req_valid[d][k]) begin
          int command;
          int tag;
          int j;
          logic [2:0] bank;
          logic [6:0] addr;
          bank = idx_req_bank[d][k*3 +: 3];
          addr = idx_req_addr[d][k*7 +: 7];
          if (expected[d].size() == 0) begin
            fail($sformatf("slice %0d: index read with no command", d));
          end else begin
            command = int'(expected[d][0].command);
            tag     = int'(command_tag[command]);
            if (command_op[command] != OP_INDEXED || addr[6:2] != command_vi[command]) begin
              fail($sformatf("slice %0d: index read bank %0d addr %0d not of command %0d", d, bank, addr, command));
            end
            if (!fence_prev[d][tag]) begin
              fail($sformatf("slice %0d: index read of tag %0d before its fence cleared", d, tag));
            end
            if (idx_req_grant[d][k]) begin
              j = {addr[1:0], 3'(bank - command_vi[command][2:0])};
              fresh.valid = 1'b1;
              fresh.data  = index_data[tag][8 * j + d];
            end
          end
        end
        if (idx_req_valid[d] == 2'b11 && idx_req_bank[d][2:0] == idx_req_bank[d][5:3]) begin
          fail($sformatf("slice %0d: both index reads name bank %0d", d, idx_req_bank[d][2:0]));
        end

        response_pipe[d][k][2] <= response_pipe[d][k][1];
        response_pipe[d][k][1] <= response_pipe[d][k][0];
        response_pipe[d][k][0] <= fresh;

        // only the cycles that a lane read takes the bank count
        lane_taken[d][k] <= idx_req_valid[d][k] && !idx_req_grant[d][k]
                            && lane_bank_busy[d][idx_req_bank[d][3*k +: 3]];
        if (idx_req_valid[d][k] && idx_req_grant[d][k]) begin
          wait_count[d][k] <= 0;
        end else if (idx_req_valid[d][k] && lane_bank_busy[d][idx_req_bank[d][3*k +: 3]]) begin
          wait_count[d][k] <= wait_count[d][k] + 1;
        end
      end

      if (rst_n_q) begin
        logic long_expected;
        long_expected = (lane_taken[d][0] && wait_count[d][0] >= 4) || (lane_taken[d][1] && wait_count[d][1] >= 4);
        if (idx_wait_long[d] !== long_expected) begin
          fail($sformatf("slice %0d: idx_wait_long %b, expected %b", d, idx_wait_long[d], long_expected));
        end
        if (idx_wait_long[d]) wait_long_cycles++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Candidate check
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n_q) begin
      for (int d = 0; d < NUM_SLICES; d++) begin
        if (P == 2 && cand_valid[d] == 2'b10) begin
          fail($sformatf("slice %0d: item 1 valid without item 0", d));
        end
        if (cand_valid[d] != '0 && !ready_prev[d]) begin
          fail($sformatf("slice %0d: candidate without cand_ready in the cycle before", d));
        end
        for (int m = 0; m < P; m++) begin
          if (cand_valid[d][m]) begin
            candidate_t want;
            candidate_t got;
            got.command   = '0;
            got.element   = '0;
            got.src_slice = cand_src_slice[d][m*3 +: 3];
            got.src_bank  = cand_src_bank[d][m*3 +: 3];
            got.src_addr  = cand_src_addr[d][m*7 +: 7];
            got.dst_bank  = cand_dst_bank[d][m*3 +: 3];
            got.dst_addr  = cand_dst_addr[d][m*7 +: 7];
            got.zero      = cand_zero[d][m];
            got.tag       = cand_tag[d][m*2 +: 2];
            if (expected[d].size() == 0) begin
              fail($sformatf("slice %0d: unexpected candidate %s", d, show(got)));
            end else begin
              want = expected[d].pop_front();
              if (!fence_prev[d][want.tag]) begin
                fail($sformatf("slice %0d: candidate of tag %0d before its fence cleared", d, want.tag));
              end
              if (got.zero != want.zero || got.tag != want.tag || got.dst_bank != want.dst_bank ||
                  got.dst_addr != want.dst_addr ||
                  (!want.zero && (got.src_slice != want.src_slice || got.src_bank != want.src_bank ||
                                  got.src_addr != want.src_addr))) begin
                fail($sformatf("slice %0d command %0d element %0d: got %s, expected %s", d, want.command, want.element, show(got), show(want)));
              end
              if (want.zero) zero_seen++;
              checked++;
              remaining[want.tag]--;
              if (remaining[want.tag] == 0) tag_busy[want.tag] = 1'b0;
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------
  task automatic drain();
    int idle;
    idle = 0;
    forever begin
      int left;
      left = 0;
      for (int d = 0; d < NUM_SLICES; d++) left += expected[d].size();
      if (left == 0) break;
      @(posedge clk);
      idle++;
      if (idle > STALL_LIMIT) begin
        fail($sformatf("no progress: %0d candidates missing", left));
        break;
      end
    end
  endtask

  // progress report
  initial begin
    if ($test$plusargs("verbose")) begin
      forever begin
        #20000;
        $display("%0t: commands %0d, candidates %0d, errors %0d", $time, issued, checked, errors);
      end
    end
  end

  initial begin
    revision_b = $test$plusargs("revb");
    quick      = $test$plusargs("quick");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    issued           = 0;
    checked          = 0;
    errors           = 0;
    wait_long_cycles = 0;
    zero_seen        = 0;
    ready_percent    = 70;
    grant_percent    = 60;
    cmd_valid        = 1'b0;
    cmd_tag          = '0;
    cmd_op           = '0;
    cmd_vd           = '0;
    cmd_vs           = '0;
    cmd_vi           = '0;
    cmd_vl           = '0;
    cmd_stride       = '0;
    cmd_offset       = '0;
    cmd_nf           = '0;
    for (int d = 0; d < NUM_SLICES; d++) begin
      fence_clear[d] = '1;
      cand_ready[d]  = 1'b0;
      grant_random[d] = '0;
      lane_bank_busy[d] = '0;
      lane_taken[d]   = '0;
      for (int k = 0; k < 2; k++) begin
        wait_count[d][k] = 0;
        for (int s = 0; s < 3; s++) response_pipe[d][k][s] = '0;
      end
      for (int t = 0; t < NUM_TAGS; t++) fence_wait[d][t] = 0;
    end
    for (int t = 0; t < NUM_TAGS; t++) begin
      tag_busy[t]  = 1'b0;
      remaining[t] = 0;
    end

    rst_n_q = 1'b0;
    repeat (4) @(negedge clk);
    rst_n_q = 1'b1;
    repeat (2) @(negedge clk);

    // directed strided: copy, slides, reverse, broadcast
    broadcast(OP_STRIDED, 256, 1, 1, 0, 5'd1, 5'd2, 5'd0);
    broadcast(OP_STRIDED, 256, 1, 1, 3, 5'd3, 5'd4, 5'd0);
    broadcast(OP_STRIDED, 256, 1, 1, 253, 5'd5, 5'd6, 5'd0);
    broadcast(OP_STRIDED, 256, 1, 255, 255, 5'd7, 5'd8, 5'd0);
    broadcast(OP_STRIDED, 100, 1, 255, 99, 5'd9, 5'd10, 5'd0);
    broadcast(OP_STRIDED, 256, 1, 0, 17, 5'd11, 5'd12, 5'd0);
    broadcast(OP_STRIDED, 256, 1, 64, 1, 5'd13, 5'd14, 5'd0);
    drain();

    // segment: every vl and nf
    for (int vl = 1; vl <= 256; vl++) begin
      if (quick && !(vl <= 20 || (vl >= 60 && vl <= 68) || (vl >= 125 && vl <= 131) || vl >= 245)) continue;
      for (int nf = 1; nf <= 8; nf++) begin
        broadcast(OP_SEGMENT, vl, nf, 0, 0, 5'($urandom), 5'($urandom), 5'($urandom));
      end
    end
    drain();
    $display("segment sweep done: %0d candidates checked", checked);

    // segment tail lengths again, ready always high
    ready_percent = 100;
    for (int vl = 253; vl <= 256; vl++) begin
      broadcast(OP_SEGMENT, vl, 3, 0, 0, 5'd1, 5'd0, 5'd0);
      broadcast(OP_SEGMENT, vl, 5, 0, 0, 5'd2, 5'd3, 5'd0);
      broadcast(OP_SEGMENT, vl, 6, 0, 0, 5'd4, 5'd5, 5'd0);
      broadcast(OP_SEGMENT, vl, 7, 0, 0, 5'd6, 5'd7, 5'd0);
    end
    drain();
    ready_percent = 70;

    // strided and indexed, random
    repeat (quick ? 60 : 300) random_command(OP_STRIDED);
    drain();
    grant_percent = 45;
    repeat (quick ? 60 : 300) random_command(OP_INDEXED);
    drain();

    // stalls of the bank arbiter and of the candidate FIFO
    grant_percent = 10;
    ready_percent = 30;
    repeat (quick ? 20 : 60) random_command(OP_INDEXED);
    drain();

    // mixed traffic
    grant_percent = 60;
    ready_percent = 80;
    repeat (quick ? 150 : 600) random_command(2'($urandom_range(0, 2)));
    drain();

    repeat (20) @(posedge clk);
    for (int d = 0; d < NUM_SLICES; d++) begin
      if (cand_valid[d] != '0 || idx_req_valid[d] != '0) begin
        fail($sformatf("slice %0d: activity after the last command", d));
      end
    end

    $display("commands %0d, candidates %0d, zero %0d, idx_wait_long cycles %0d, revision %s",
             issued, checked, zero_seen, wait_long_cycles, revision_b ? "B" : "A");
    if (errors == 0 && checked > 0 && wait_long_cycles > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
