// ============================================================================
// vrf_apb_cutoff_tb.sv : cut-off ERROR clears and accesses across a pclk reset
// ============================================================================
`timescale 1ns / 1ps

module vrf_apb_cutoff_tb;

  localparam real PCLK_PERIOD = 10.37;
  localparam real MARGIN      = 0.3;
  localparam real DRIVE_DELAY = 0.05;
  localparam int  VRST_CYCLES = 64;
  localparam int  PRST_CYCLES = 8;
  localparam int  TIMEOUT     = 60;
  localparam int  NEVER       = 1 << 30;

  // pclk edges after a prst_n edge
  localparam int  CLEAR_LATE  = 4;
  localparam int  LEAVE_EARLY = 3;
  localparam int  LEAVE_LATE  = 4;
  localparam int  WAIT_MAX    = 6;

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_STATUS   = 12'h004;
  localparam logic [11:0] ADDR_ERROR    = 12'h008;
  localparam logic [11:0] ADDR_PASSES   = 12'h00C;
  localparam logic [11:0] ADDR_ELEMENTS = 12'h010;
  localparam logic [31:0] ID_WORD       = 32'h5652_0001;

  // values held in the vclk registers
  localparam int          PASSES_HELD   = 1237;
  localparam int          ELEMENTS_HELD = 300;
  localparam logic [2:0]  QUEUE_HELD    = 3'd2;
  localparam logic [2:0]  INFLIGHT_HELD = 3'd4;
  localparam logic [31:0] STATUS_WORD   = {25'd0, INFLIGHT_HELD, QUEUE_HELD, 1'b1};

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic vclk = 1'b0;
  logic pclk = 1'b0;

  always #0.5 vclk = ~vclk;

  initial begin
    #0.213;
    forever begin
      #(PCLK_PERIOD / 2.0) pclk = ~pclk;
    end
  end

  // Edges are counted here, and read by the masters only away from an edge.
  int      pclk_edges    = 0;
  realtime last_rise     = 0.0;
  int      fall_count    = NEVER;
  int      rise_count    = NEVER;
  int      leave_count   = NEVER;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic       vrst_n = 1'b0;
  logic       prst_n = 1'b0;
  logic [7:0] slice_rst_n;
  logic       top_rst_n;
  logic       ctl_rst_n;
  logic       apb_rst_n;

  vrf_reset_ctrl u_reset (
    .vclk        (vclk),
    .pclk        (pclk),
    .vrst_n      (vrst_n),
    .prst_n      (prst_n),
    .test_mode   (1'b0),
    .slice_rst_n (slice_rst_n),
    .top_rst_n   (top_rst_n),
    .ctl_rst_n   (ctl_rst_n),
    .apb_rst_n   (apb_rst_n)
  );

  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [11:0] paddr   = '0;
  logic [31:0] pwdata  = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        request;
  logic [1:0]  req_select;
  logic        req_write;
  logic        req_clear;
  logic        ack;
  logic        vclk_ready;
  logic [31:0] read_data;

  vrf_apb_regs u_apb (
    .clk         (pclk),
    .rst_n       (apb_rst_n),
    .scan_en     (1'b0),
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_paddr   (paddr),
    .apb_pwdata  (pwdata),
    .apb_prdata  (prdata),
    .apb_pready  (pready),
    .apb_pslverr (pslverr),
    .request     (request),
    .req_select  (req_select),
    .req_write   (req_write),
    .req_clear   (req_clear),
    .ack         (ack),
    .vclk_ready  (vclk_ready),
    .read_data   (read_data)
  );

  logic       spine_busy       = 1'b0;
  logic [2:0] queue_count      = '0;
  logic [2:0] inflight_count   = '0;
  logic       error_valid      = 1'b0;
  logic [3:0] error_tag        = '0;
  logic       pass_launched    = 1'b0;
  logic [4:0] elements_written = '0;

  vrf_vclk_regs u_vclk (
    .clk              (vclk),
    .rst_n            (ctl_rst_n),
    .scan_en          (1'b0),
    .request          (request),
    .req_select       (req_select),
    .req_write        (req_write),
    .req_clear        (req_clear),
    .ack              (ack),
    .ready            (vclk_ready),
    .read_data        (read_data),
    .spine_busy       (spine_busy),
    .queue_count      (queue_count),
    .inflight_count   (inflight_count),
    .error_valid      (error_valid),
    .error_tag        (error_tag),
    .pass_launched    (pass_launched),
    .elements_written (elements_written)
  );

  // ==========================================================================
  // Accesses and their expected responses
  // ==========================================================================

  typedef struct {
    string       name;
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
  } access_t;

  localparam int KINDS = 10;

  access_t kinds [KINDS];
  access_t error_read;
  access_t error_clear;

  initial begin
    kinds[0] = '{"ID read",            1'b0, ADDR_ID,       32'h0};
    kinds[1] = '{"STATUS read",        1'b0, ADDR_STATUS,   32'h0};
    kinds[2] = '{"ERROR read",         1'b0, ADDR_ERROR,    32'h0};
    kinds[3] = '{"PASSES read",        1'b0, ADDR_PASSES,   32'h0};
    kinds[4] = '{"ELEMENTS read",      1'b0, ADDR_ELEMENTS, 32'h0};
    kinds[5] = '{"unmapped read 018",  1'b0, 12'h018,       32'h0};
    kinds[6] = '{"ERROR write 1",      1'b1, ADDR_ERROR,    32'h0000_0001};
    kinds[7] = '{"ELEMENTS write",     1'b1, ADDR_ELEMENTS, 32'hFFFF_FFFF};
    kinds[8] = '{"unmapped write 00A", 1'b1, 12'h00A,       32'h0000_0001};
    kinds[9] = '{"ID write",           1'b1, ADDR_ID,       32'h0000_0000};
    error_read  = kinds[2];
    error_clear = kinds[6];
  end

  // ERROR as the bench knows it
  typedef enum int {FLAG_SET, FLAG_CLEAR, FLAG_EITHER} flag_t;

  flag_t      error_flag = FLAG_CLEAR;
  logic [3:0] error_held = '0;
  logic [3:0] tag_next   = 4'h1;

  function automatic logic [31:0] error_word(input logic flag);
    return {24'd0, error_held, 3'd0, flag};
  endfunction

  function automatic bit mapped(input logic [11:0] addr);
    return addr == ADDR_ID || addr == ADDR_STATUS || addr == ADDR_ERROR
        || addr == ADDR_PASSES || addr == ADDR_ELEMENTS;
  endfunction

  function automatic bit vclk_register(input logic [11:0] addr);
    return mapped(addr) && addr != ADDR_ID;
  endfunction

  function automatic bit is_clear(input access_t a);
    return a.write && a.addr == ADDR_ERROR && a.wdata[0];
  endfunction

  // empty string when the response is the access's own
  function automatic string judge(input access_t a, input logic [31:0] data, input logic error);
    logic [31:0] want;
    if (!mapped(a.addr)) begin
      return (error === 1'b1) ? "" : $sformatf("no PSLVERR (data %h)", data);
    end
    if (error !== 1'b0) begin
      return "PSLVERR";
    end
    if (a.write) begin
      return "";
    end
    case (a.addr)
      ADDR_ID:       want = ID_WORD;
      ADDR_STATUS:   want = STATUS_WORD;
      ADDR_PASSES:   want = 32'(PASSES_HELD);
      ADDR_ELEMENTS: want = 32'(ELEMENTS_HELD);
      default: begin
        if (error_flag == FLAG_EITHER && (data === error_word(1'b1) || data === error_word(1'b0))) begin
          return "";
        end
        want = error_word(error_flag == FLAG_SET);
      end
    endcase
    return (data === want) ? "" : $sformatf("data %h, expected %h", data, want);
  endfunction

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  int    failures      = 0;
  int    trials        = 0;
  int    cut_clears    = 0;
  int    clear_taken   = 0;
  int    clear_dropped = 0;
  int    late_events   = 0;
  int    held_served   = 0;
  int    held_early    = 0;
  string first_failure = "";

  task automatic fail(input string message);
    failures++;
    if (first_failure == "") begin
      first_failure = message;
    end
    if (failures <= 30) begin
      $display("FAIL %0t: %s", $realtime, message);
    end
  endtask

  // pready must stay low from the clearing edge until the logic leaves reset
  always @(posedge pclk) begin
    int quiet_to;
    pclk_edges++;
    last_rise = $realtime;
    quiet_to  = (leave_count > rise_count + LEAVE_EARLY) ? leave_count : rise_count + LEAVE_EARLY;
    if (pclk_edges > fall_count + CLEAR_LATE && pclk_edges <= quiet_to && pready !== 1'b0) begin
      fail($sformatf("apb_pready %b at pclk edge %0d after the fall of prst_n, rise before edge %0d",
                     pready, pclk_edges - fall_count, rise_count - fall_count + 1));
    end
  end

  // The logic first runs at the pclk edge after the one that releases its
  // synchronized reset.
  always @(posedge apb_rst_n) begin
    leave_count = pclk_edges + 1;
  end

  // ==========================================================================
  // vclk register contents
  // ==========================================================================

  // Takes effect at the vclk edge that samples error_valid, or later.
  task automatic error_event();
    logic [3:0] tag;
    tag      = tag_next;
    tag_next = (tag_next == 4'hF) ? 4'h1 : tag_next + 4'h1;
    @(negedge vclk);
    error_valid = 1'b1;
    error_tag   = tag;
    @(negedge vclk);
    error_valid = 1'b0;
    error_tag   = '0;
    error_held  = tag;
    error_flag  = FLAG_SET;
    repeat (4) @(negedge vclk);
  endtask

  task automatic load_counters();
    int left;
    @(negedge vclk);
    spine_busy     = 1'b1;
    queue_count    = QUEUE_HELD;
    inflight_count = INFLIGHT_HELD;
    left = ELEMENTS_HELD;
    for (int n = 0; n < PASSES_HELD; n++) begin
      pass_launched    = 1'b1;
      elements_written = 5'((left > 16) ? 16 : left);
      left            -= int'(elements_written);
      @(negedge vclk);
    end
    pass_launched    = 1'b0;
    elements_written = '0;
    repeat (4) @(negedge vclk);
  endtask

  // ==========================================================================
  // Masters
  // ==========================================================================

  task automatic drive_setup(input access_t a);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = a.write;
    paddr   = a.addr;
    pwdata  = a.wdata;
  endtask

  task automatic release_bus();
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
  endtask

  // Called just after a rising edge, so the setup phase ends at the next one.
  task automatic plain_access(input access_t a, output logic [31:0] data, output logic error,
                              output int completed_at);
    int waited;
    drive_setup(a);
    @(posedge pclk);
    #(DRIVE_DELAY);
    penable      = 1'b1;
    waited       = 0;
    data         = 'x;
    error        = 1'bx;
    completed_at = NEVER;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        data         = prdata;
        error        = pslverr;
        break;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("%s never completed", a.name));
        break;
      end
    end
    #(DRIVE_DELAY);
    if (error !== 1'bx) begin
      completed_at = pclk_edges;
    end
    release_bus();
  endtask

  // A completed clear takes effect, and an ERROR read under an undefined
  // clear settles the bit for every later read.
  task automatic checked_access(input access_t a, input string label);
    logic [31:0] data;
    logic        error;
    int          completed_at;
    string       verdict;
    @(posedge pclk);
    #(DRIVE_DELAY);
    plain_access(a, data, error, completed_at);
    verdict = judge(a, data, error);
    if (verdict != "") begin
      fail($sformatf("%s: %s: %s", label, a.name, verdict));
    end
    if (is_clear(a) && error === 1'b0) begin
      error_flag = FLAG_CLEAR;
    end
    if (a.addr == ADDR_ERROR && !a.write && error_flag == FLAG_EITHER && verdict == "") begin
      error_flag = data[0] ? FLAG_SET : FLAG_CLEAR;
    end
  endtask

  // the master that the reset clears, abandoning its access at the fall
  bit cut;
  bit first_active;
  bit first_done;

  task automatic first_master(input access_t a);
    logic [31:0] data;
    logic        error;
    string       verdict;
    int          waited;
    first_done = 1'b0;
    drive_setup(a);
    first_active = 1'b1;
    @(posedge pclk);
    if (cut) return;
    #(DRIVE_DELAY);
    penable = 1'b1;
    waited  = 0;
    forever begin
      @(posedge pclk);
      if (cut) return;
      if (pready === 1'b1) begin
        data         = prdata;
        error        = pslverr;
        first_active = 1'b0;
        first_done   = 1'b1;
        verdict = judge(a, data, error);
        if (verdict != "") begin
          fail($sformatf("first access %s before the reset: %s", a.name, verdict));
        end
        if (is_clear(a) && error === 1'b0) begin
          error_flag = FLAG_CLEAR;
        end
        #(DRIVE_DELAY);
        release_bus();
        return;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("first access %s never completed", a.name));
        first_active = 1'b0;
        return;
      end
    end
  endtask

  // ==========================================================================
  // Reset timing
  // ==========================================================================

  // moves a time out of the margin around every rising edge of pclk
  function automatic realtime clear_of_edges(input realtime at);
    real phase;
    phase = at - last_rise;
    while (phase < 0.0) phase += PCLK_PERIOD;
    while (phase >= PCLK_PERIOD) phase -= PCLK_PERIOD;
    if (phase < MARGIN) return at + MARGIN;
    if (phase > PCLK_PERIOD - MARGIN) return at - MARGIN;
    return at;
  endfunction

  task automatic reset_fall();
    prst_n     = 1'b0;
    cut        = 1'b1;
    fall_count  = pclk_edges;
    rise_count  = NEVER;
    leave_count = NEVER;
    if (first_active) begin
      first_active = 1'b0;
      release_bus();
    end
  endtask

  task automatic reset_rise();
    prst_n     = 1'b1;
    rise_count = pclk_edges;
  endtask

  task automatic close_trial();
    if (leave_count < rise_count + LEAVE_EARLY || leave_count > rise_count + LEAVE_LATE) begin
      fail($sformatf("APB logic left reset at pclk edge %0d after the rise of prst_n",
                     leave_count - rise_count));
    end
    repeat (2) @(posedge pclk);
    fall_count = NEVER;
    rise_count = NEVER;
  endtask

  task automatic wait_edge(input int count);
    while (pclk_edges < count) begin
      @(posedge pclk);
      #(DRIVE_DELAY);
    end
  endtask

  // ==========================================================================
  // Cut-off clear of ERROR bit 0
  // ==========================================================================

  // An ERROR clear is cut by prst_n at offset from its setup edge. With
  // event_delay at 0 or more, an error is raised that many vclk cycles after
  // the edge at which the logic leaves reset, where the clear can no longer
  // act. At -1 no error is raised, and at -2 one is raised inside the reset.
  localparam int NO_EVENT       = -1;
  localparam int EVENT_IN_RESET = -2;

  task automatic clear_trial(input real offset, input int low_cycles, input real rise_fraction,
                             input int event_delay, input logic [31:0] wdata, output string result);
    access_t clear;
    realtime fall_time;
    realtime rise_time;
    bit      was_cut;

    trials++;
    clear       = error_clear;
    clear.wdata = wdata;
    cut         = 1'b0;
    error_event();

    @(posedge pclk);
    #(DRIVE_DELAY);
    fall_time = clear_of_edges(last_rise + PCLK_PERIOD + offset);
    if (fall_time < $realtime + 2 * DRIVE_DELAY) fall_time = $realtime + 2 * DRIVE_DELAY;

    fork
      first_master(clear);
      begin
        #(fall_time - $realtime);
        was_cut = first_active;
        reset_fall();
        if (was_cut) begin
          cut_clears++;
          error_flag = FLAG_EITHER;
        end
        rise_time = clear_of_edges(fall_time + (low_cycles + rise_fraction) * PCLK_PERIOD);
        if (event_delay == EVENT_IN_RESET) begin
          #(rise_time / 2.0 - fall_time / 2.0);
          error_event();
          if (was_cut) error_flag = FLAG_EITHER;
        end
        #(rise_time - $realtime);
        reset_rise();
      end
    join

    // the clear can act only before the logic leaves reset
    if (event_delay >= 0) begin
      wait (leave_count != NEVER);
      wait_edge(leave_count);
      repeat (event_delay) @(negedge vclk);
      error_event();
      late_events++;
    end else begin
      // setup phase ends at the latest leave edge
      wait_edge(rise_count + LEAVE_LATE - 2);
    end
    checked_access(error_read, "first ERROR read after a cut clear");
    if (was_cut && event_delay == NO_EVENT) begin
      if (error_flag == FLAG_CLEAR) clear_taken++;
      if (error_flag == FLAG_SET) clear_dropped++;
    end
    result = $sformatf("%s, %s, ERROR %s", was_cut ? "cut" : "completed",
                       event_delay >= 0 ? $sformatf("error %0d vclk cycles after the leave edge", event_delay)
                                        : (event_delay == EVENT_IN_RESET ? "error in the reset" : "no error"),
                       error_flag == FLAG_SET ? "set" : "clear");

    // later accesses keep their own responses
    checked_access(error_read, "second ERROR read after a cut clear");
    checked_access(kinds[0], "after a cut clear");
    checked_access(kinds[3], "after a cut clear");
    checked_access(kinds[5], "after a cut clear");
    checked_access(error_read, "third ERROR read after a cut clear");

    // a completed clear acts once
    checked_access(error_clear, "completed clear after a cut clear");
    checked_access(error_read, "ERROR read after a completed clear");
    error_event();
    checked_access(error_read, "ERROR read after a new error");
    checked_access(error_read, "second ERROR read after a new error");
    close_trial();
  endtask

  // ==========================================================================
  // Access held over the leave edge
  // ==========================================================================

  // A second master, not cleared by prst_n, ends its setup phase at pclk edge
  // setup_edge after the fall and waits for its response.
  task automatic held_trial(input access_t first, input access_t second, input real offset,
                            input int setup_edge, input int low_cycles, input real rise_fraction,
                            output string result);
    realtime     fall_time;
    realtime     rise_time;
    logic [31:0] data;
    logic        error;
    int          setup_at;
    int          completed_at;
    int          limit;
    string       verdict;

    trials++;
    cut = 1'b0;
    error_event();

    @(posedge pclk);
    #(DRIVE_DELAY);
    fall_time = clear_of_edges(last_rise + PCLK_PERIOD + offset);
    if (fall_time < $realtime + 2 * DRIVE_DELAY) fall_time = $realtime + 2 * DRIVE_DELAY;

    fork
      first_master(first);
      begin
        #(fall_time - $realtime);
        if (first_active && is_clear(first)) error_flag = FLAG_EITHER;
        reset_fall();
        rise_time = clear_of_edges(fall_time + (low_cycles + rise_fraction) * PCLK_PERIOD);
        fork
          begin
            #(rise_time - $realtime);
            reset_rise();
          end
          begin
            if (setup_edge > 1) wait_edge(fall_count + setup_edge - 1);
            setup_at = fall_count + setup_edge;
            plain_access(second, data, error, completed_at);
          end
        join
      end
    join

    // served after the leave edge, within the access's own timing
    verdict = judge(second, data, error);
    limit   = ((setup_at > rise_count + LEAVE_LATE) ? setup_at : rise_count + LEAVE_LATE)
            + (vclk_register(second.addr) ? 1 + WAIT_MAX : 1);
    result  = $sformatf("setup edge %0d, rise before edge %0d, logic left reset at edge %0d, %s, data %h, pslverr %b",
                        setup_edge, rise_count - fall_count + 1, leave_count - fall_count,
                        (completed_at == NEVER) ? "never completed"
                                                : $sformatf("completed at edge %0d", completed_at - fall_count),
                        data, error);
    if (verdict != "") begin
      fail($sformatf("second access %s behind %s, %s: %s", second.name, first.name, result, verdict));
    end else if (completed_at > fall_count + CLEAR_LATE) begin
      if (completed_at <= rise_count + LEAVE_EARLY) begin
        fail($sformatf("second access %s completed inside the reset, %s", second.name, result));
      end else if (completed_at > limit) begin
        fail($sformatf("second access %s served late (limit edge %0d), %s", second.name,
                       limit - fall_count, result));
      end else if (setup_at < rise_count + LEAVE_EARLY) begin
        held_served++;
      end
    end else begin
      held_early++;
    end
    // A read sent after the leave edge sees whatever the cut clear did.
    if (is_clear(second) && error === 1'b0) begin
      error_flag = FLAG_CLEAR;
    end else if (second.addr == ADDR_ERROR && !second.write && error_flag == FLAG_EITHER && verdict == ""
                 && completed_at > rise_count + LEAVE_EARLY) begin
      error_flag = data[0] ? FLAG_SET : FLAG_CLEAR;
    end

    repeat (4) @(posedge pclk);
    checked_access(error_read, "ERROR read after a held access");
    checked_access(error_read, "second ERROR read after a held access");
    close_trial();
  endtask

  // ==========================================================================
  // Schedule
  // ==========================================================================

  initial begin
    string result;
    real   offset;
    int    sweep_trials;
    int    case_failures;
    int    delays [12];

    delays = '{NO_EVENT, EVENT_IN_RESET, 0, 1, 2, 4, 7, 12, 20, 33, 50, 75};

    // both resets at start-up
    fork
      begin
        repeat (VRST_CYCLES) @(negedge vclk);
        vrst_n = 1'b1;
      end
      begin
        repeat (PRST_CYCLES + 2) @(negedge pclk);
        prst_n = 1'b1;
      end
    join
    repeat (20) @(posedge pclk);

    load_counters();
    error_event();
    for (int k = 0; k < KINDS; k++) begin
      if (!is_clear(kinds[k])) begin
        checked_access(kinds[k], "before the trials");
      end
    end
    checked_access(error_clear, "before the trials");
    checked_access(error_read, "before the trials");

    // ------------------------------------------------------------------------
    // ERROR clears cut at three points, errors around the leave edge
    case_failures = failures;
    clear_trial(2.5 * PCLK_PERIOD, PRST_CYCLES, 0.37, NO_EVENT, 32'h0000_0001, result);
    $display("CASE ERROR clear abandoned before its response, no later error: %s, %s",
             failures == case_failures ? "PASS" : "FAIL", result);

    case_failures = failures;
    clear_trial(0.4 * PCLK_PERIOD, PRST_CYCLES, 0.37, 0, 32'h0000_0001, result);
    $display("CASE ERROR clear cut before its acknowledge, error at the leave edge: %s, %s",
             failures == case_failures ? "PASS" : "FAIL", result);

    case_failures = failures;
    clear_trial(-0.3 * PCLK_PERIOD, PRST_CYCLES, 0.81, EVENT_IN_RESET, 32'hFFFF_FFFF, result);
    $display("CASE ERROR clear of all ones cut in its setup phase, error in the reset: %s, %s",
             failures == case_failures ? "PASS" : "FAIL", result);

    // ------------------------------------------------------------------------
    // cut clears across the whole access, every error time
    case_failures = failures;
    sweep_trials  = 0;
    for (int n = 0; n < 36; n++) begin
      offset = -0.6 * PCLK_PERIOD + n * 0.23 * PCLK_PERIOD;
      for (int d = 0; d < 12; d++) begin
        clear_trial(offset, PRST_CYCLES + (n + d) % 3, 0.05 + 0.09 * ((3 * n + d) % 11), delays[d],
                    ((n + d) % 2) ? 32'hFFFF_FFFF : 32'h0000_0001, result);
        sweep_trials++;
      end
    end
    $display("CASE sweep of %0d cut clears: %s, clears cut %0d, with no later error taken %0d and not taken %0d, errors after the leave edge %0d",
             sweep_trials, failures == case_failures ? "PASS" : "FAIL", cut_clears, clear_taken,
             clear_dropped, late_events);

    // ------------------------------------------------------------------------
    // accesses held over the edge at which the logic leaves reset
    case_failures = failures;
    held_trial(kinds[3], kinds[0], 0.5, PRST_CYCLES + 2, PRST_CYCLES, 0.37, result);
    $display("CASE ID read set up two edges before the leave edge: %s, %s",
             failures == case_failures ? "PASS" : "FAIL", result);

    case_failures = failures;
    held_trial(kinds[0], kinds[4], 0.5, PRST_CYCLES + 2, PRST_CYCLES, 0.37, result);
    $display("CASE ELEMENTS read set up two edges before the leave edge: %s, %s",
             failures == case_failures ? "PASS" : "FAIL", result);

    case_failures = failures;
    held_trial(kinds[6], kinds[2], 2.5 * PCLK_PERIOD, PRST_CYCLES + 1, PRST_CYCLES, 0.37, result);
    $display("CASE ERROR read set up in the cycle of the rise, behind a cut clear: %s, %s",
             failures == case_failures ? "PASS" : "FAIL", result);

    case_failures = failures;
    held_trial(kinds[2], kinds[5], 0.5, PRST_CYCLES + 2, PRST_CYCLES, 0.37, result);
    $display("CASE unmapped read set up two edges before the leave edge: %s, %s",
             failures == case_failures ? "PASS" : "FAIL", result);

    // ------------------------------------------------------------------------
    // every setup edge from the fall to past the leave edge
    case_failures = failures;
    sweep_trials  = 0;
    for (int low = PRST_CYCLES; low < PRST_CYCLES + 3; low++) begin
      for (int s = 0; s < KINDS; s++) begin
        for (int j = 1; j <= low + 6; j++) begin
          int f;
          f      = (s + j + low) % KINDS;
          offset = -0.6 * PCLK_PERIOD + ((5 * j + s) % 29) * 0.23 * PCLK_PERIOD;
          held_trial(kinds[f], kinds[s], offset, j, low, 0.05 + 0.09 * ((7 * j + 3 * s + low) % 11),
                     result);
          sweep_trials++;
        end
      end
    end
    $display("CASE sweep of %0d held accesses: %s, %0d set up in the reset and served after it, %0d completed before the clearing edge",
             sweep_trials, failures == case_failures ? "PASS" : "FAIL", held_served, held_early);

    if (failures == 0 && cut_clears > 100 && late_events > 100 && held_served > 100) begin
      $display("UNIT PASS: %0d pclk resets, cut clears acted at most once, held accesses served after the leave edge",
               trials);
    end else begin
      if (first_failure == "") begin
        first_failure = $sformatf("too few cases reached: %0d clears cut, %0d late errors, %0d held accesses served",
                                  cut_clears, late_events, held_served);
      end
      $display("UNIT FAIL: %0d failures, first: %s", failures, first_failure);
      $error("APB cut-off testbench failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("UNIT FAIL: time-out");
    $error("time-out");
    $finish;
  end

endmodule
