// ============================================================================
// vrf_pass_selector_tb.sv : admission rules against a reference window
// ============================================================================
module vrf_pass_selector_tb;
  import vrf_pkg::*;

  localparam int P      = NET_PORTS;
  localparam int S      = NUM_SLICES;
  localparam int SLOTS  = NET_WIDTH;
  localparam int WIDTH  = 26;
  localparam int CYCLES = 30000;

  logic clk = 1'b0;
  logic rst_n;

  always #500 clk = ~clk;

  // ==========================================================================
  // DUT: window and selector
  // ==========================================================================
  logic [S*P*WIDTH-1:0]   head_data;
  logic [S*P-1:0]         head_avail;
  logic                   launch;
  logic [SLOTS-1:0]       admit;
  logic [SLOTS-1:0]       second_read;
  logic                   alloc;
  logic [SLOTS-1:0]       load;
  logic [S*2-1:0]         pop_count;
  logic [SLOTS-1:0]       slot_valid;
  logic                   passes_pending;
  logic [SLOTS*WIDTH-1:0] slot_data;

  vrf_window #(.WIDTH(WIDTH)) u_window (
    .clk       (clk),
    .scan_en   (1'b0),
    .load      (load),
    .head_data (head_data),
    .slot_data (slot_data)
  );

  vrf_pass_selector #(.WIDTH(WIDTH)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_data      (slot_data),
    .head_data      (head_data),
    .head_avail     (head_avail),
    .launch         (launch),
    .admit          (admit),
    .second_read    (second_read),
    .alloc          (alloc),
    .load           (load),
    .pop_count      (pop_count),
    .slot_valid     (slot_valid),
    .passes_pending (passes_pending)
  );

  // ==========================================================================
  // Reference window
  // ==========================================================================
  // Candidate fields kept by the model: source slice and bank, destination
  // bank, zero flag, and an identity for the wait statistics.
  typedef struct packed {
    logic [2:0]  src_slice;
    logic [2:0]  src_bank;
    logic [2:0]  dst_bank;
    logic        zero;
    logic [31:0] id;
  } cand_t;

  cand_t fifo      [S][$];
  cand_t slot      [SLOTS];
  bit    [SLOTS-1:0] valid;
  bit    retried   [SLOTS];
  int    age       [SLOTS];
  int    waited    [SLOTS];
  int    stamp;
  int    pending;
  int    errors;
  int    cycle;
  int    next_id;
  int    worst_wait;
  int    arrival_percent;
  int    hot_percent;
  bit    retry_first;

  task automatic fail(input string text);
    if (errors < 20) begin
      $error("cycle %0d: %s", cycle, text);
    end
    errors++;
  endtask

  function automatic logic [WIDTH-1:0] word_of(input cand_t c);
    logic [WIDTH-1:0] word;
    word        = '0;
    word[2:0]   = c.src_slice;
    word[5:3]   = c.src_bank;
    word[12:6]  = c.id[6:0];
    word[15:13] = c.dst_bank;
    word[23]    = c.zero;
    return word;
  endfunction

  // a ranks above b: the class first, then the age
  function automatic bit beats(input int a, input int b);
    if (retried[a] != retried[b]) begin
      return retry_first ? retried[a] : retried[b];
    end
    return age[a] < age[b];
  endfunction

  function automatic cand_t random_candidate();
    cand_t c;
    if ($urandom_range(99, 0) < hot_percent) begin
      c.src_slice = 3'd5;
      c.src_bank  = 3'($urandom_range(1, 0));
    end else begin
      c.src_slice = 3'($urandom_range(7, 0));
      c.src_bank  = 3'($urandom_range(7, 0));
    end
    c.dst_bank = 3'($urandom_range(7, 0));
    c.zero     = $urandom_range(15, 0) == 0;
    c.id       = 32'(next_id);
    next_id++;
    return c;
  endfunction

  function automatic int fifo_entries();
    int total;
    total = 0;
    for (int d = 0; d < S; d++) begin
      total += fifo[d].size();
    end
    return total;
  endfunction

  // drive the FIFO heads for the coming cycle
  task automatic drive_heads();
    logic [S*P*WIDTH-1:0] data;
    logic [S*P-1:0]       avail;
    data  = '0;
    avail = '0;
    for (int d = 0; d < S; d++) begin
      for (int m = 0; m < P; m++) begin
        if (fifo[d].size() > m) begin
          avail[d*P+m]                 = 1'b1;
          data[(d*P+m)*WIDTH +: WIDTH] = word_of(fifo[d][m]);
        end
      end
    end
    head_data  <= data;
    head_avail <= avail;
  endtask

  // ==========================================================================
  // Check at every edge
  // ==========================================================================
  always @(posedge clk) begin
    if (rst_n) begin
      bit [SLOTS-1:0] eligible;
      bit [SLOTS-1:0] reader;
      bit [SLOTS-1:0] winner;
      bit [SLOTS-1:0] expect_admit;
      bit [SLOTS-1:0] expect_second;
      bit [SLOTS-1:0] free;
      bit             paused;
      int             loaded;
      cycle++;

      // expected admission
      paused = pending >= PASS_DEPTH;
      for (int a = 0; a < SLOTS; a++) begin
        int other;
        other       = a ^ 1;
        eligible[a] = valid[a];
        if (P == 2 && valid[a] && valid[other] && slot[a].dst_bank == slot[other].dst_bank && beats(other, a)) begin
          eligible[a] = 1'b0;
        end
        reader[a] = eligible[a] && !slot[a].zero;
      end
      for (int a = 0; a < SLOTS; a++) begin
        winner[a] = reader[a];
        for (int b = 0; b < SLOTS; b++) begin
          if (b != a && reader[b] && slot[b].src_slice == slot[a].src_slice &&
              slot[b].src_bank == slot[a].src_bank && beats(b, a)) begin
            winner[a] = 1'b0;
          end
        end
      end
      for (int a = 0; a < SLOTS; a++) begin
        int ahead;
        ahead = 0;
        for (int b = 0; b < SLOTS; b++) begin
          if (b != a && winner[b] && slot[b].src_slice == slot[a].src_slice && beats(b, a)) begin
            ahead++;
          end
        end
        expect_admit[a]  = !paused && eligible[a] && (slot[a].zero || (winner[a] && ahead < P));
        expect_second[a] = ahead > 0;
      end

      if (admit != expect_admit) begin
        fail($sformatf("admit %b, expected %b", admit, expect_admit));
      end
      for (int a = 0; a < SLOTS; a++) begin
        if (expect_admit[a] && reader[a] && second_read[a] != expect_second[a]) begin
          fail($sformatf("slot %0d read item %0d, expected %0d", a, second_read[a], expect_second[a]));
        end
      end
      if (slot_valid != valid) begin
        fail($sformatf("slot_valid %b differs from the model", slot_valid));
      end

      // rules on the admitted set, independent of the model
      for (int a = 0; a < SLOTS; a++) begin
        int same_slice;
        same_slice = 0;
        for (int b = 0; b < SLOTS; b++) begin
          if (b != a && admit[a] && admit[b]) begin
            if (reader[a] && reader[b] && slot[a].src_slice == slot[b].src_slice) begin
              same_slice++;
              if (slot[a].src_bank == slot[b].src_bank) begin
                fail($sformatf("slots %0d and %0d read one bank", a, b));
              end
            end
            if (a / P == b / P && slot[a].dst_bank == slot[b].dst_bank) begin
              fail($sformatf("slots %0d and %0d write one bank", a, b));
            end
          end
        end
        if (same_slice >= P) begin
          fail($sformatf("slot %0d: more than %0d reads of one slice", a, P));
        end
      end

      // waits of passed-over slots
      for (int a = 0; a < SLOTS; a++) begin
        if (valid[a] && !expect_admit[a] && !paused) begin
          waited[a]++;
          if (waited[a] > worst_wait) begin
            worst_wait = waited[a];
          end
        end
      end

      // refill in order from each FIFO
      free = expect_admit | ~valid;
      for (int a = 0; a < SLOTS; a++) begin
        if (expect_admit[a] || !valid[a]) begin
          valid[a] = 1'b0;
        end else begin
          retried[a] = 1'b1;
        end
      end
      for (int d = 0; d < S; d++) begin
        loaded = 0;
        for (int m = 0; m < P; m++) begin
          int a;
          a = d * P + m;
          if (free[a] && fifo[d].size() > 0) begin
            slot[a]    = fifo[d].pop_front();
            valid[a]   = 1'b1;
            retried[a] = 1'b0;
            waited[a]  = 0;
            age[a]     = stamp + a;
            loaded++;
          end
        end
        if (int'(pop_count[2*d +: 2]) != loaded) begin
          fail($sformatf("slice %0d pops %0d, expected %0d", d, pop_count[2*d +: 2], loaded));
        end
      end
      stamp += SLOTS;

      // passes allocated and not launched
      pending += int'(|expect_admit) - int'(launch);
      launch  <= pending > 0 && $urandom_range(99, 0) < 85;

      // new candidates
      for (int d = 0; d < S; d++) begin
        for (int m = 0; m < P; m++) begin
          if ($urandom_range(99, 0) < arrival_percent && fifo[d].size() < 8) begin
            fifo[d].push_back(random_candidate());
          end
        end
      end
      drive_heads();
    end
  end

  // ==========================================================================
  // Phases
  // ==========================================================================
  // The last phase stops all arrivals: every slot is then retried and ranks by age,
  // so the oldest slot is admitted in every pass and no slot waits more than
  // the number of slots ahead of it.
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    retry_first = dut.RETRY_FIRST;
    rst_n      = 1'b0;
    launch     = 1'b0;
    stamp      = 0;
    pending    = 0;
    errors     = 0;
    cycle      = 0;
    next_id    = 0;
    worst_wait = 0;
    valid = '0;
    for (int a = 0; a < SLOTS; a++) begin
      retried[a] = 1'b0;
      waited[a]  = 0;
      age[a]     = 0;
    end
    drive_heads();
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    arrival_percent = 60;
    hot_percent     = 30;
    repeat (CYCLES / 2) @(posedge clk);
    $display("random arrivals: worst wait %0d passes", worst_wait);
    if (retry_first && worst_wait > SLOTS) begin
      fail($sformatf("retried slot waited %0d passes with retried slots first", worst_wait));
    end

    arrival_percent = 100;
    hot_percent     = 100;
    repeat (CYCLES / 4) @(posedge clk);
    $display("hot bank: worst wait %0d passes", worst_wait);
    if (retry_first && worst_wait > SLOTS) begin
      fail($sformatf("retried slot waited %0d passes with retried slots first", worst_wait));
    end

    arrival_percent = 0;
    while (fifo_entries() > 0) begin
      @(posedge clk);
    end
    worst_wait = 0;
    for (int a = 0; a < SLOTS; a++) begin
      waited[a] = 0;
    end
    repeat (200) @(posedge clk);
    $display("draining: worst wait %0d passes", worst_wait);
    if (worst_wait > SLOTS - 1) begin
      fail($sformatf("slot waited %0d passes under age order", worst_wait));
    end
    if (slot_valid != '0) begin
      fail("window not empty after draining");
    end

    $display("pass selector (retried first %0d): %0d cycles, %0d candidates, %0d errors",
             retry_first, cycle, next_id, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
      $fatal(1, "pass selector test failed");
    end
    $finish;
  end

endmodule
