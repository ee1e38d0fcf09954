// ============================================================================
// vrf_pass_hold_tb.sv : pass buffer read hold against bank losses
// ============================================================================
`timescale 1ns / 1ps

module vrf_pass_hold_tb;

  localparam int P          = vrf_pkg::NET_PORTS;
  localparam int DEPTH      = vrf_pkg::PASS_DEPTH;
  localparam int TAGS       = vrf_pkg::NUM_TAGS;
  localparam int BANKS      = 8;
  localparam int READ_PORTS = 3;

  // A source read granted in cycle g lands in cycle g + 3, in step with the
  // read crossbar, and a pass launched in cycle t is delivered in t + 4.
  localparam int LAND_DELAY     = 3;
  localparam int DELIVERY_DELAY = 4;

  // the lane read loss that raises the hold
  localparam int HOLD_LOSS      = 4;

  // directed cases
  localparam int CASE_BANK      = 5;
  localparam int CASE_TAG       = 1;

  // random rounds
  localparam int ROUND_CYCLES   = 3000;
  localparam int ROUNDS         = 6;
  localparam int SEEDS [ROUNDS] = '{11, 23, 101, 4099, 31337, 65521};

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                  clk = 1'b0;
  logic                  rst_q_n;
  logic                  pass_valid;
  logic [P-1:0]          rd_valid;
  logic [P-1:0][2:0]     rd_bank;
  logic [P-1:0][6:0]     rd_addr;
  logic [P-1:0][1:0]     rd_tag;
  logic [P-1:0]          wr_valid;
  logic [P-1:0]          wr_zero;
  logic [P-1:0][2:0]     wr_bank;
  logic [P-1:0][6:0]     wr_addr;
  logic [TAGS-1:0]       fence_clear;
  wire  [P-1:0]          read_valid;
  wire  [P-1:0][2:0]     read_bank;
  wire  [P-1:0][6:0]     read_addr;
  logic [P-1:0]          read_grant;
  logic [P-1:0][63:0]    read_data;
  logic [P-1:0]          read_landed;
  logic [BANKS-1:0]      lane_bank_busy;
  wire                   wait_long;
  logic                  launch;
  wire  [1:0]            pass_ready;
  wire  [P-1:0][63:0]    out_data;
  logic                  in_valid;
  logic [P-1:0][63:0]    in_data;
  wire  [P-1:0]          write_valid;
  wire  [P-1:0]          write_zero;
  wire  [P-1:0][2:0]     write_bank;
  wire  [P-1:0][6:0]     write_addr;
  wire  [P-1:0][63:0]    write_data;

  vrf_pass_buffer #(
    .P (P)
  ) dut (
    .clk            (clk),
    .rst_q_n        (rst_q_n),
    .scan_en        (1'b0),
    .pass_valid     (pass_valid),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_addr        (rd_addr),
    .rd_tag         (rd_tag),
    .wr_valid       (wr_valid),
    .wr_zero        (wr_zero),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .fence_clear    (fence_clear),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_addr      (read_addr),
    .read_grant     (read_grant),
    .read_data      (read_data),
    .read_landed    (read_landed),
    .lane_bank_busy (lane_bank_busy),
    .wait_long      (wait_long),
    .launch         (launch),
    .swap_in        (1'b0),
    .swap_out       (1'b0),
    .pass_ready     (pass_ready),
    .out_data       (out_data),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .write_valid    (write_valid),
    .write_zero     (write_zero),
    .write_bank     (write_bank),
    .write_addr     (write_addr),
    .write_data     (write_data)
  );

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Bench state
  // ==========================================================================
  typedef struct packed {
    logic [2:0] bank;
    logic [6:0] addr;
    logic [1:0] tag;
  } source_read_t;

  // plain ring buffers, because arrays of queues are not portable
  localparam int RING = 32;
  source_read_t source      [P][RING];
  int           source_head [P];
  int           source_size [P];

  // reference counters of the hold
  int           losses      [P];
  int           waits       [P];

  int           entries;
  int           tag_reads    [TAGS];
  logic [P-1:0] land_line    [LAND_DELAY];
  logic         deliver_line [DELIVERY_DELAY];
  logic         launch_wish;

  // lane read ports: accepted reads not yet granted, and offered requests
  logic [READ_PORTS-1:0]      lane_waiting;
  logic [READ_PORTS-1:0][2:0] lane_bank;
  int                         lane_stamp [READ_PORTS];
  logic [READ_PORTS-1:0]      offer_valid;
  logic [READ_PORTS-1:0][2:0] offer_bank;
  logic                       held;
  int                         edge_count;
  logic                       last_hold;

  // results
  int    errors;
  string first_error;
  int    checked_cycles;
  int    hold_cycles;
  int    lane_loss_cycles;
  int    permute_loss_cycles;
  int    split_cycles;
  int    case_count;

  task automatic fail(input string what);
    errors++;
    if (first_error == "") begin
      first_error = $sformatf("edge %0d: %s", edge_count, what);
    end
    if (errors <= 20) begin
      $display("ERROR at edge %0d: %s", edge_count, what);
    end
  endtask

  // ==========================================================================
  // One cycle
  // ==========================================================================
  // Called just after an edge with the pass, fence, lane offers and launch
  // wish of the cycle set. Returns just after the next edge.
  task automatic cycle();
    logic [BANKS-1:0]      busy;
    logic [READ_PORTS-1:0] lane_grant;
    logic [READ_PORTS-1:0] lane_ready;
    logic [P-1:0]          head_valid;
    logic [P-1:0][2:0]     head_bank;
    logic [P-1:0]          grant;
    logic [P-1:0]          waiting;
    logic [P-1:0]          lost;
    logic                  expect_hold;
    source_read_t          head;
    string                 counts;

    // lane reads, the oldest of each bank granted
    busy       = '0;
    lane_grant = '0;
    for (int p = 0; p < READ_PORTS; p++) begin
      if (lane_waiting[p]) begin
        lane_grant[p] = 1'b1;
        for (int q = 0; q < READ_PORTS; q++) begin
          if (lane_waiting[q] && lane_bank[q] == lane_bank[p] && lane_stamp[q] < lane_stamp[p]) begin
            lane_grant[p] = 1'b0;
          end
        end
        busy[lane_bank[p]] = 1'b1;
      end
    end

    // source reads on free banks, k = 0 first on a shared bank
    for (int k = 0; k < P; k++) begin
      head          = source[k][source_head[k]];
      head_valid[k] = (source_size[k] != 0) && fence_clear[head.tag];
      head_bank[k]  = head_valid[k] ? head.bank : 3'd0;
    end
    for (int k = 0; k < P; k++) begin
      grant[k] = head_valid[k] && !busy[head_bank[k]];
      for (int j = 0; j < k; j++) begin
        if (head_valid[j] && head_bank[j] == head_bank[k]) begin
          grant[k] = 1'b0;
        end
      end
      waiting[k] = head_valid[k] && !grant[k];
      lost[k]    = waiting[k] && busy[head_bank[k]];
    end

    // reference hold
    expect_hold = 1'b0;
    for (int k = 0; k < P; k++) begin
      if (lost[k] && losses[k] >= HOLD_LOSS - 1) begin
        expect_hold = 1'b1;
      end
    end

    // drive
    read_grant     = grant;
    lane_bank_busy = busy;
    read_landed    = land_line[LAND_DELAY-1];
    in_valid       = deliver_line[DELIVERY_DELAY-1];
    launch         = launch_wish && (pass_ready[0] === 1'b1);
    for (int k = 0; k < P; k++) begin
      read_data[k] = {$urandom, $urandom};
      in_data[k]   = {$urandom, $urandom};
    end

    // check
    #0.3;
    for (int k = 0; k < P; k++) begin
      head = source[k][source_head[k]];
      if (read_valid[k] !== head_valid[k]) begin
        fail($sformatf("input %0d read_valid %b, wants %b", k, read_valid[k], head_valid[k]));
      end else if (head_valid[k] && (read_bank[k] !== head.bank || read_addr[k] !== head.addr)) begin
        fail($sformatf("input %0d reads bank %0d word %0d, wants bank %0d word %0d",
                       k, read_bank[k], read_addr[k], head.bank, head.addr));
      end
    end
    if (wait_long !== expect_hold) begin
      counts = "";
      for (int k = 0; k < P; k++) begin
        counts = {counts, $sformatf(" %0d", losses[k])};
      end
      fail($sformatf("wait_long %b, wants %b (earlier lane losses by input%s, lost to a lane read %b, waiting %b, lane banks %b)",
                     wait_long, expect_hold, counts, lost, waiting, busy));
    end
    last_hold = (wait_long === 1'b1);
    checked_cycles++;
    hold_cycles         += int'(expect_hold);
    lane_loss_cycles    += $countones(lost);
    permute_loss_cycles += $countones(waiting & ~lost);

    @(posedge clk);
    edge_count++;

    // reference counters
    // A split cycle is one in which a count of every waiting cycle would
    // hold the lane but the count of lane losses does not.
    for (int k = 0; k < P; k++) begin
      if (lost[k] && waits[k] >= HOLD_LOSS - 1 && losses[k] < HOLD_LOSS - 1) begin
        split_cycles++;
      end
      if (!waiting[k]) begin
        losses[k] = 0;
        waits[k]  = 0;
      end else begin
        waits[k]++;
        if (lost[k]) begin
          losses[k]++;
        end
      end
    end

    // source queues
    for (int k = 0; k < P; k++) begin
      if (grant[k]) begin
        tag_reads[source[k][source_head[k]].tag]--;
        source_head[k] = (source_head[k] + 1) % RING;
        source_size[k]--;
      end
    end
    if (pass_valid) begin
      for (int k = 0; k < P; k++) begin
        if (rd_valid[k]) begin
          source[k][(source_head[k] + source_size[k]) % RING] = '{rd_bank[k], rd_addr[k], rd_tag[k]};
          source_size[k]++;
          tag_reads[rd_tag[k]]++;
        end
      end
      entries++;
    end
    if (launch) begin
      entries--;
    end
    for (int s = LAND_DELAY - 1; s > 0; s--) begin
      land_line[s] = land_line[s-1];
    end
    land_line[0] = grant;
    for (int s = DELIVERY_DELAY - 1; s > 0; s--) begin
      deliver_line[s] = deliver_line[s-1];
    end
    deliver_line[0] = launch;

    // Lane ports take no request in the cycle after a hold. A port with a
    // waiting read takes one only in the cycle in which that read is granted.
    for (int p = 0; p < READ_PORTS; p++) begin
      lane_ready[p] = !held && (!lane_waiting[p] || lane_grant[p]);
      if (lane_grant[p]) begin
        lane_waiting[p] = 1'b0;
      end
      if (lane_ready[p] && offer_valid[p]) begin
        lane_waiting[p] = 1'b1;
        lane_bank[p]    = offer_bank[p];
        lane_stamp[p]   = edge_count * READ_PORTS + p;
        offer_valid[p]  = 1'b0;
      end
    end
    held = last_hold;

    #0.1;
    pass_valid = 1'b0;
    rd_valid   = '0;
    wr_valid   = '0;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // A bank below 0 leaves that input without a read.
  task automatic set_pass(input int first_bank, input int second_bank, input int tag);
    int bank [2];
    bank = '{first_bank, second_bank};
    if (entries >= DEPTH) begin
      fail("pass pushed into a full buffer");
    end
    pass_valid = 1'b1;
    for (int k = 0; k < P; k++) begin
      rd_valid[k] = bank[k] >= 0;
      rd_bank[k]  = (bank[k] >= 0) ? 3'(bank[k]) : 3'd0;
      rd_addr[k]  = 7'($urandom);
      rd_tag[k]   = 2'(tag);
      wr_valid[k] = 1'($urandom);
      wr_zero[k]  = 1'($urandom);
      wr_bank[k]  = 3'($urandom);
      wr_addr[k]  = 7'($urandom);
    end
  endtask

  // The request stays offered until the port takes it.
  task automatic offer(input int port, input int bank);
    if (!offer_valid[port]) begin
      offer_valid[port] = 1'b1;
      offer_bank[port]  = 3'(bank);
    end
  endtask

  task automatic reset_all();
    rst_q_n        = 1'b0;
    pass_valid     = 1'b0;
    rd_valid       = '0;
    rd_bank        = '0;
    rd_addr        = '0;
    rd_tag         = '0;
    wr_valid       = '0;
    wr_zero        = '0;
    wr_bank        = '0;
    wr_addr        = '0;
    fence_clear    = '1;
    read_grant     = '0;
    read_data      = '0;
    read_landed    = '0;
    lane_bank_busy = '0;
    launch         = 1'b0;
    in_valid       = 1'b0;
    in_data        = '0;
    launch_wish    = 1'b0;
    entries        = 0;
    lane_waiting   = '0;
    lane_bank      = '0;
    offer_valid    = '0;
    offer_bank     = '0;
    held           = 1'b0;
    last_hold      = 1'b0;
    for (int k = 0; k < P; k++) begin
      source_head[k] = 0;
      source_size[k] = 0;
      losses[k]      = 0;
      waits[k]       = 0;
    end
    for (int t = 0; t < TAGS; t++) begin
      tag_reads[t] = 0;
    end
    for (int s = 0; s < LAND_DELAY; s++) begin
      land_line[s] = '0;
    end
    for (int s = 0; s < DELIVERY_DELAY; s++) begin
      deliver_line[s] = 1'b0;
    end
    for (int p = 0; p < READ_PORTS; p++) begin
      lane_stamp[p] = 0;
    end
    repeat (3) @(posedge clk);
    edge_count += 3;
    #0.1;
    rst_q_n = 1'b1;
  endtask

  // launches every ready pass with fences clear and no lane reads
  task automatic drain();
    int spent;
    logic busy_left;
    spent       = 0;
    fence_clear = '1;
    launch_wish = 1'b1;
    busy_left   = 1'b1;
    while (busy_left && spent < 200) begin
      cycle();
      spent++;
      busy_left = (entries != 0) || (lane_waiting != '0) || (offer_valid != '0);
      for (int s = 0; s < DELIVERY_DELAY; s++) begin
        busy_left = busy_left || deliver_line[s];
      end
    end
    if (busy_left) begin
      fail($sformatf("buffer not drained after %0d cycles, %0d entries left", spent, entries));
    end
  endtask

  // --------------------------------------------------------------------------
  // Directed case
  // --------------------------------------------------------------------------
  // Character n of lane is L when a lane read offers CASE_BANK for cycle
  // n + 1 of the case, and character n of expected is H when wait_long is
  // high in that cycle. The fence of CASE_TAG rises in cycle fence_cycle.
  task automatic run_case(input string name, input string lane, input int fence_cycle,
                          input string expected);
    string seen;
    seen = "";
    if (lane.substr(0, 0) == "L") begin
      offer(0, CASE_BANK);
    end
    cycle();
    for (int n = 1; n <= lane.len(); n++) begin
      if (n >= fence_cycle) begin
        fence_clear[CASE_TAG] = 1'b1;
      end
      if (n < lane.len() && lane.substr(n, n) == "L") begin
        offer(0, CASE_BANK);
      end
      cycle();
      seen = {seen, last_hold ? "H" : "."};
    end
    if (seen != expected) begin
      fail($sformatf("%s: wait_long %s, wants %s", name, seen, expected));
    end
    case_count++;
    drain();
  endtask

  // passes of CASE_TAG behind its fence, first the read of input 1
  task automatic load_case(input int first_reads, input int second_reads);
    fence_clear[CASE_TAG] = 1'b0;
    for (int n = 0; n < second_reads; n++) begin
      set_pass(-1, CASE_BANK, CASE_TAG);
      cycle();
    end
    for (int n = 0; n < first_reads; n++) begin
      set_pass(CASE_BANK, -1, CASE_TAG);
      cycle();
    end
  endtask

  // --------------------------------------------------------------------------
  // Random rounds
  // --------------------------------------------------------------------------
  function automatic int pick_bank(input int hot_bank, input int hot_count);
    if ($urandom_range(99, 0) < 80) begin
      return (hot_bank + int'($urandom_range(hot_count - 1, 0))) % BANKS;
    end
    return int'($urandom_range(BANKS - 1, 0));
  endfunction

  task automatic run_round(input int seed);
    int push_percent;
    int lane_percent;
    int launch_percent;
    int hot_bank;
    int hot_count;
    int bank [2];
    int split_before;
    int hold_before;

    void'($urandom(seed));
    push_percent   = $urandom_range(90, 30);
    lane_percent   = $urandom_range(60, 10);
    launch_percent = $urandom_range(100, 40);
    hot_bank       = $urandom_range(BANKS - 1, 0);
    hot_count      = $urandom_range(3, 1);
    split_before   = split_cycles;
    hold_before    = hold_cycles;

    // The round resets the buffer in the middle of the last one's traffic.
    reset_all();

    for (int c = 0; c < ROUND_CYCLES; c++) begin
      // A fence falls only for a tag with no queued read, as at a new command.
      for (int t = 0; t < TAGS; t++) begin
        if (!fence_clear[t]) begin
          fence_clear[t] = ($urandom_range(7, 0) == 0);
        end else if (tag_reads[t] == 0 && $urandom_range(63, 0) == 0) begin
          fence_clear[t] = 1'b0;
        end
      end

      // One pass reads a bank at most once from each slice.
      if (entries < DEPTH && $urandom_range(99, 0) < push_percent) begin
        for (int k = 0; k < 2; k++) begin
          bank[k] = ($urandom_range(9, 0) < 8) ? pick_bank(hot_bank, hot_count) : -1;
        end
        if (bank[0] >= 0 && bank[1] == bank[0]) begin
          bank[1] = (bank[0] + 1 + int'($urandom_range(BANKS - 2, 0))) % BANKS;
        end
        set_pass(bank[0], bank[1], int'($urandom_range(TAGS - 1, 0)));
      end

      for (int p = 0; p < READ_PORTS; p++) begin
        if ($urandom_range(99, 0) < lane_percent) begin
          offer(p, pick_bank(hot_bank, hot_count));
        end
      end

      launch_wish = ($urandom_range(99, 0) < launch_percent);
      cycle();
    end
    drain();

    $display("seed %0d: %0d split cycles, %0d hold cycles", seed,
             split_cycles - split_before, hold_cycles - hold_before);
    if (split_cycles == split_before) begin
      fail($sformatf("seed %0d: no cycle told a count of lane losses from one of every wait", seed));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    errors              = 0;
    first_error         = "";
    edge_count          = 0;
    checked_cycles      = 0;
    hold_cycles         = 0;
    lane_loss_cycles    = 0;
    permute_loss_cycles = 0;
    split_cycles        = 0;
    case_count          = 0;

    if (P != 2) begin
      $display("UNIT FAIL: the cases need two network inputs a slice, found %0d", P);
      $finish;
    end

    void'($urandom(1));
    reset_all();

    // losses to lane reads alone
    load_case(1, 0);
    run_case("four lane losses", "LLLL....", 1, "...H....");
    load_case(0, 1);
    run_case("four lane losses on input 1", "LLLL....", 1, "...H....");
    load_case(1, 0);
    run_case("lane reads stream on through the hold", "LLLLLLLL", 1, "...HH...");
    load_case(2, 0);
    run_case("a grant starts the count again", "LLL.LLL.", 1, "........");
    load_case(1, 0);
    run_case("no count behind the fence", "LLLLLLLL..", 5, ".......H..");

    // losses to permute reads of input 0
    load_case(10, 1);
    run_case("permute losses alone", "............", 1, "............");
    load_case(3, 1);
    run_case("three permute losses, then a lane loss", "...L....", 1, "........");
    load_case(2, 1);
    run_case("two permute losses, then two lane losses", "..LL..", 1, "......");
    load_case(3, 1);
    run_case("interleaved permute and lane losses", ".L.L.LL.", 1, "......H.");
    load_case(1, 1);
    run_case("three lane losses, a permute loss, a lane loss", "LLL.L..", 1, "....H..");
    load_case(3, 1);
    run_case("three permute losses, then four lane losses", "...LLLL..", 1, "......H..");
    load_case(1, 1);
    run_case("lane losses while input 0 names the bank too", "LLLL....", 1, "...H....");

    for (int r = 0; r < ROUNDS; r++) begin
      run_round(SEEDS[r]);
    end

    $display("%0d cycles checked, %0d cases, %0d rounds: %0d lane losses, %0d permute losses, %0d hold cycles, %0d split cycles",
             checked_cycles, case_count, ROUNDS, lane_loss_cycles, permute_loss_cycles,
             hold_cycles, split_cycles);
    if (errors == 0) begin
      $display("UNIT PASS: wait_long kept the rule of lane losses in %0d cycles", checked_cycles);
    end else begin
      $display("UNIT FAIL: %0d errors, first at %s", errors, first_error);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("UNIT FAIL: time-out");
    $finish;
  end

endmodule
