// ============================================================================
// vrf_selector_cases_tb.sv : directed retry cases on the pass selector
// ============================================================================
module vrf_selector_cases_tb;
  import vrf_pkg::*;

  localparam int P     = NET_PORTS;
  localparam int S     = NUM_SLICES;
  localparam int SLOTS = NET_WIDTH;
  localparam int WIDTH = 26;

  logic clk = 1'b0;
  always #500 clk = ~clk;

  logic [S*P*WIDTH-1:0]   head_data;
  logic [S*P-1:0]         head_avail;
  wire                    launch;
  logic                   rst_n;
  logic                   scan_en;
  logic [SLOTS-1:0]       admit, second_read, load, slot_valid;
  logic                   alloc, passes_pending;
  logic [S*2-1:0]         pop_count;
  logic [SLOTS*WIDTH-1:0] slot_data;

  vrf_window #(.WIDTH(WIDTH)) u_window (
    .clk (clk), .scan_en (scan_en), .load (load), .head_data (head_data), .slot_data (slot_data)
  );

  vrf_pass_selector #(.WIDTH(WIDTH)) dut (
    .clk (clk), .rst_n (rst_n), .slot_data (slot_data), .head_data (head_data),
    .head_avail (head_avail), .launch (launch), .admit (admit), .second_read (second_read),
    .alloc (alloc), .load (load), .pop_count (pop_count), .slot_valid (slot_valid),
    .passes_pending (passes_pending)
  );

  // candidate: source slice, source bank, destination bank, zero, name
  typedef struct {
    int    src_slice;
    int    src_bank;
    int    dst_bank;
    bit    zero;
    string name;
  } cand_t;

  cand_t fifo [S][$];
  cand_t slot [SLOTS];
  string slot_name [SLOTS];
  int    errors;
  int    edge_count;
  int    pending;
  bit    launch_enable;

  // launch only a pass that is pending, as the pass control does
  always @(posedge clk) begin
    if (!rst_n) pending <= 0;
    else pending <= pending + int'(alloc) - int'(launch);
    if (rst_n && pending > PASS_DEPTH) begin
      $error("%0d passes pending", pending);
      errors++;
    end
  end
  assign launch = launch_enable && pending > 0;
  bit    retry_first;

  function automatic logic [WIDTH-1:0] word_of(input cand_t c);
    logic [WIDTH-1:0] w;
    w = '0;
    w[2:0]   = 3'(c.src_slice);
    w[5:3]   = 3'(c.src_bank);
    w[15:13] = 3'(c.dst_bank);
    w[23]    = c.zero;
    return w;
  endfunction

  function automatic cand_t make(input int ss, input int sb, input int db, input string name);
    cand_t c;
    c.src_slice = ss; c.src_bank = sb; c.dst_bank = db; c.zero = 1'b0; c.name = name;
    return c;
  endfunction

  task automatic drive_heads();
    logic [S*P*WIDTH-1:0] data;
    logic [S*P-1:0]       avail;
    data = '0; avail = '0;
    for (int d = 0; d < S; d++) begin
      for (int m = 0; m < P; m++) begin
        if (fifo[d].size() > m) begin
          avail[d*P+m] = 1'b1;
          data[(d*P+m)*WIDTH +: WIDTH] = word_of(fifo[d][m]);
        end
      end
    end
    head_data  = data;
    head_avail = avail;
  endtask

  // names of the admitted slots in this cycle, in slot order
  function automatic string admitted();
    string text;
    text = "";
    for (int a = 0; a < SLOTS; a++) begin
      if (admit[a]) text = {text, $sformatf("%s(s%0d) ", slot_name[a], a)};
    end
    return text == "" ? "-" : text;
  endfunction

  // one cycle: check the admitted names before the edge, then take the edge
  task automatic step(input string expect_a, input string expect_b);
    string got;
    string want;
    #1;
    got  = admitted();
    want = retry_first ? expect_b : expect_a;
    $display("rev %s edge %0d: admit %s valid %b pending %0b", retry_first ? "B" : "A",
             edge_count, got, slot_valid, passes_pending);
    if (want != "*" && got != want) begin
      $error("edge %0d: admitted %s, expected %s", edge_count, got, want);
      errors++;
    end
    @(posedge clk);
    edge_count++;
    // window bookkeeping for names: pop what loaded
    for (int d = 0; d < S; d++) begin
      int taken;
      taken = 0;
      for (int m = 0; m < P; m++) begin
        if (load[d*P+m]) begin
          slot[d*P+m]      = fifo[d][taken];
          slot_name[d*P+m] = fifo[d][taken].name;
          taken++;
        end
      end
      repeat (taken) void'(fifo[d].pop_front());
    end
    #100;
    drive_heads();
  endtask

  task automatic do_reset(input int cycles);
    rst_n = 1'b0;
    for (int d = 0; d < S; d++) fifo[d].delete();
    drive_heads();
    repeat (cycles) @(posedge clk);
    #100 rst_n = 1'b1;
    for (int a = 0; a < SLOTS; a++) slot_name[a] = "";
  endtask

  task automatic push(input int d, input cand_t c);
    fifo[d].push_back(c);
    drive_heads();
  endtask

  initial begin
    string scenario;
    errors = 0; edge_count = 0;
    retry_first = dut.RETRY_FIRST;
    launch_enable = 1'b1; scan_en = 1'b0;
    if (!$value$plusargs("case=%s", scenario)) scenario = "all";

    // ------------------------------------------------------------------------
    // 1. Ties between retried slots: three slots on one source bank, slot 0
    //    refilled with new work on that bank.
    // ------------------------------------------------------------------------
    do_reset(3);
    $display("== case 1: retried ties, one source bank");
    push(0, make(5, 0, 0, "A")); push(1, make(5, 0, 0, "B")); push(2, make(5, 0, 0, "C"));
    step("-", "-");                       // edge 1 loads A(s0) B(s2) C(s4)
    push(0, make(5, 0, 1, "D"));
    step("A(s0) ", "A(s0) ");             // D loads in slot 0
    push(0, make(5, 0, 2, "E"));
    step("D(s0) ", "B(s2) ");             // A: E loads in slot 0, B: in slot 1
    push(0, make(5, 0, 3, "F"));
    step("E(s0) ", "C(s4) ");             // B: C older than retried D in slot 0
    step("F(s0) ", "D(s0) ");
    step("B(s2) ", "E(s1) ");
    step("C(s4) ", "F(s0) ");
    step("-", "-");

    // ------------------------------------------------------------------------
    // 2. Retried slot against a new one of its own slice (level 0)
    // ------------------------------------------------------------------------
    do_reset(3);
    $display("== case 2: retried and new slot of one slice, one destination bank");
    push(3, make(1, 0, 3, "P")); push(3, make(2, 0, 3, "Q")); push(3, make(1, 1, 3, "R"));
    push(3, make(1, 2, 3, "T"));
    step("-", "-");
    step("P(s6) ", "P(s6) ");             // Q held by level 0, R loads in slot 6
    step("R(s6) ", "Q(s7) ");
    step("T(s6) ", "R(s6) ");             // B: T loads in slot 7, R retried older
    step("Q(s7) ", "T(s7) ");
    step("-", "-");

    // ------------------------------------------------------------------------
    // 3. All slots retried: 16 reads of one source slice, two banks
    // ------------------------------------------------------------------------
    do_reset(3);
    $display("== case 3: all slots retried");
    for (int d = 0; d < S; d++) begin
      push(d, make(6, 0, 0, $sformatf("a%0d", d)));
      push(d, make(6, 1, 1, $sformatf("b%0d", d)));
    end
    step("-", "-");
    // both revisions: all loaded together, then all retried, age = slot order
    step("a0(s0) b0(s1) ", "a0(s0) b0(s1) ");
    step("a1(s2) b1(s3) ", "a1(s2) b1(s3) ");
    step("a2(s4) b2(s5) ", "a2(s4) b2(s5) ");
    step("a3(s6) b3(s7) ", "a3(s6) b3(s7) ");
    step("a4(s8) b4(s9) ", "a4(s8) b4(s9) ");
    step("a5(s10) b5(s11) ", "a5(s10) b5(s11) ");
    step("a6(s12) b6(s13) ", "a6(s12) b6(s13) ");
    step("a7(s14) b7(s15) ", "a7(s14) b7(s15) ");
    step("-", "-");

    // ------------------------------------------------------------------------
    // 4. Slot retried while its slice's other slot is new (level 2)
    // ------------------------------------------------------------------------
    do_reset(3);
    $display("== case 4: retried slot beside a new one, source slice full");
    push(4, make(6, 0, 0, "U")); push(4, make(6, 1, 1, "V")); push(5, make(6, 2, 0, "W"));
    push(4, make(6, 3, 2, "X")); push(4, make(6, 4, 3, "Y"));
    step("-", "-");
    step("U(s8) V(s9) ", "U(s8) V(s9) ");  // X, Y load, W retried
    step("X(s8) Y(s9) ", "X(s8) W(s10) ");
    step("W(s10) ", "Y(s9) ");
    step("-", "-");

    // ------------------------------------------------------------------------
    // 5. Passes that cannot launch: the buffer fills and the selector pauses
    // ------------------------------------------------------------------------
    do_reset(3);
    $display("== case 5: launch held low");
    launch_enable = 1'b0;
    for (int n = 0; n < 40; n++) push(0, make(n % 8, (n / 8) % 8, n % 8, $sformatf("n%0d", n)));
    step("-", "-");
    for (int n = 0; n < 16; n++) step("*", "*");
    step("-", "-");                       // 16 passes pending: paused
    step("-", "-");
    #1 if (!passes_pending) begin $error("no passes pending"); errors++; end
    launch_enable = 1'b1;
    step("*", "*");
    launch_enable = 1'b0;
    step("*", "*");
    step("-", "-");
    launch_enable = 1'b1;
    repeat (6) step("*", "*");

    // ------------------------------------------------------------------------
    // 6. Reset in the middle of case 1, then an access in the first cycle
    // ------------------------------------------------------------------------
    do_reset(3);
    $display("== case 6: reset in mid-traffic");
    push(0, make(5, 0, 0, "A")); push(1, make(5, 0, 0, "B")); push(2, make(5, 0, 0, "C"));
    push(0, make(5, 0, 1, "D"));
    step("-", "-");
    step("A(s0) ", "A(s0) ");
    do_reset(2);
    push(1, make(5, 0, 0, "G")); push(0, make(5, 0, 0, "H"));
    step("-", "-");
    step("H(s0) ", "H(s0) ");
    step("G(s2) ", "G(s2) ");
    step("-", "-");

    // ------------------------------------------------------------------------
    // 7. scan_en toggled while the window is empty, then case 4 again
    // ------------------------------------------------------------------------
    do_reset(3);
    $display("== case 7: scan_en toggling on an empty window");
    scan_en = 1'b1; step("-", "-"); scan_en = 1'b0; step("-", "-");
    scan_en = 1'b1; step("-", "-"); scan_en = 1'b0;
    push(4, make(6, 0, 0, "U")); push(4, make(6, 1, 1, "V")); push(5, make(6, 2, 0, "W"));
    push(4, make(6, 3, 2, "X")); push(4, make(6, 4, 3, "Y"));
    step("-", "-");
    step("U(s8) V(s9) ", "U(s8) V(s9) ");
    step("X(s8) Y(s9) ", "X(s8) W(s10) ");
    step("W(s10) ", "Y(s9) ");
    step("-", "-");

    $display("cases: %0d errors", errors);
    if (errors == 0) $display("TEST PASS"); else $display("TEST FAIL");
    $finish;
  end

endmodule
