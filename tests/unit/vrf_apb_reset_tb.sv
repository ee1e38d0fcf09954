// ============================================================================
// vrf_apb_reset_tb.sv : APB accesses around a reset of the pclk domain
// ============================================================================
`timescale 1ns / 1ps

module vrf_apb_reset_tb;

  localparam real PCLK_PERIOD = 10.37;
  localparam real MARGIN      = 0.3;
  localparam real DRIVE_DELAY = 0.05;
  localparam int  VRST_CYCLES = 64;
  localparam int  PRST_CYCLES = 8;
  localparam int  TIMEOUT     = 60;

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_STATUS   = 12'h004;
  localparam logic [11:0] ADDR_ERROR    = 12'h008;
  localparam logic [11:0] ADDR_PASSES   = 12'h00C;
  localparam logic [11:0] ADDR_ELEMENTS = 12'h010;
  localparam logic [31:0] ID_WORD       = 32'h5652_0001;

  // values held in the vclk registers
  localparam int          PASSES_HELD   = 4915;
  localparam int          ELEMENTS_HELD = 200;
  localparam logic [2:0]  QUEUE_HELD    = 3'd3;
  localparam logic [2:0]  INFLIGHT_HELD = 3'd2;
  localparam logic [3:0]  ERROR_TAG     = 4'hA;
  localparam logic [31:0] STATUS_WORD   = {25'd0, INFLIGHT_HELD, QUEUE_HELD, 1'b1};
  localparam logic [31:0] ERROR_SET     = {24'd0, ERROR_TAG, 4'b0001};
  localparam logic [31:0] ERROR_CLEAR   = {24'd0, ERROR_TAG, 4'b0000};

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
  int      pclk_edges = 0;
  realtime last_rise  = 0.0;

  // the reset of the current trial
  string   trial_text;
  bit      cut;
  bit      first_active;
  realtime fall_time;
  int      fall_count;
  int      rise_count;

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

  initial begin
    kinds[0] = '{"ID read",            1'b0, ADDR_ID,       32'h0};
    kinds[1] = '{"STATUS read",        1'b0, ADDR_STATUS,   32'h0};
    kinds[2] = '{"ERROR read",         1'b0, ADDR_ERROR,    32'h0};
    kinds[3] = '{"PASSES read",        1'b0, ADDR_PASSES,   32'h0};
    kinds[4] = '{"ELEMENTS read",      1'b0, ADDR_ELEMENTS, 32'h0};
    kinds[5] = '{"unmapped read 014",  1'b0, 12'h014,       32'h0};
    kinds[6] = '{"ERROR write 1",      1'b1, ADDR_ERROR,    32'h0000_0001};
    kinds[7] = '{"PASSES write",       1'b1, ADDR_PASSES,   32'hFFFF_FFFF};
    kinds[8] = '{"unmapped write 7FC", 1'b1, 12'h7FC,       32'h0000_0001};
    kinds[9] = '{"unmapped read 006",  1'b0, 12'h006,       32'h0};
  end

  // state of ERROR bit 0 as the bench knows it
  typedef enum int {FLAG_SET, FLAG_CLEAR, FLAG_EITHER} flag_t;

  flag_t error_flag;

  function automatic bit mapped(input logic [11:0] addr);
    return addr == ADDR_ID || addr == ADDR_STATUS || addr == ADDR_ERROR
        || addr == ADDR_PASSES || addr == ADDR_ELEMENTS;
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
        if (error_flag == FLAG_EITHER && (data === ERROR_SET || data === ERROR_CLEAR)) begin
          return "";
        end
        want = (error_flag == FLAG_CLEAR) ? ERROR_CLEAR : ERROR_SET;
      end
    endcase
    return (data === want) ? "" : $sformatf("data %h, expected %h", data, want);
  endfunction

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  int    failures           = 0;
  int    trials             = 0;
  int    cut_count          = 0;
  int    first_completed    = 0;
  int    second_completed   = 0;
  int    served_after_reset = 0;
  string first_failure      = "";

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
  int quiet_from = 1 << 30;
  int quiet_to   = 1 << 30;

  always @(posedge pclk) begin
    pclk_edges++;
    last_rise = $realtime;
    if (pclk_edges >= quiet_from && pclk_edges <= quiet_to && pready !== 1'b0) begin
      fail($sformatf("apb_pready %b at pclk edge %0d after the fall of prst_n", pready,
                     pclk_edges - fall_count));
    end
  end

  // ==========================================================================
  // vclk register contents
  // ==========================================================================

  task automatic set_error_flag();
    @(negedge vclk);
    error_valid = 1'b1;
    error_tag   = ERROR_TAG;
    @(negedge vclk);
    error_valid = 1'b0;
    error_tag   = '0;
    repeat (4) @(negedge vclk);
    error_flag = FLAG_SET;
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

  // plain access, called just after a rising edge
  task automatic plain_access(input access_t a, output logic [31:0] data, output logic error);
    int waited;
    drive_setup(a);
    @(posedge pclk);
    #(DRIVE_DELAY);
    penable = 1'b1;
    waited  = 0;
    data    = 'x;
    error   = 1'bx;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        data  = prdata;
        error = pslverr;
        break;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("%s never completed", a.name));
        break;
      end
    end
    #(DRIVE_DELAY);
    release_bus();
  endtask

  task automatic checked_access(input access_t a, input string label);
    logic [31:0] data;
    logic        error;
    string       verdict;
    @(posedge pclk);
    #(DRIVE_DELAY);
    plain_access(a, data, error);
    verdict = judge(a, data, error);
    if (verdict != "") begin
      fail($sformatf("%s: %s: %s", label, a.name, verdict));
    end
  endtask

  // The master that the reset clears. Its setup phase is driven now and ends
  // at the next rising edge. It gives up as soon as the reset falls.
  task automatic first_master(input access_t a);
    logic [31:0] data;
    logic        error;
    string       verdict;
    int          waited;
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
        data  = prdata;
        error = pslverr;
        first_active = 1'b0;
        first_completed++;
        verdict = judge(a, data, error);
        if (verdict != "") begin
          fail($sformatf("first access %s before the reset: %s", a.name, verdict));
        end
        if (a.addr == ADDR_ERROR && a.write && a.wdata[0] && error === 1'b0) begin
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

  // The master that the reset does not clear. It starts its setup phase
  // after gap edges past the reset's fall, or at once when gap is negative.
  task automatic second_master(input access_t a, input int gap, output bit cleared_flag,
                               output string result);
    logic [31:0] data;
    logic        error;
    string       verdict;
    int          waited;
    int          completed_at;
    cleared_flag = 1'b0;
    result       = "";
    if (gap < 0) begin
      #(2 * DRIVE_DELAY);
    end else begin
      repeat (gap + 1) @(posedge pclk);
      #(DRIVE_DELAY);
    end
    drive_setup(a);
    @(posedge pclk);
    #(DRIVE_DELAY);
    penable = 1'b1;
    waited  = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        data  = prdata;
        error = pslverr;
        break;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("second access %s never completed", a.name));
        result = "timeout";
        return;
      end
    end
    #(DRIVE_DELAY);
    completed_at = pclk_edges;
    release_bus();
    second_completed++;

    verdict = judge(a, data, error);
    result  = $sformatf("completed at pclk edge %0d after the fall of prst_n (%s), data %h, pslverr %b",
                        completed_at - fall_count,
                        (rise_count < (1 << 30)) ? $sformatf("rise before edge %0d", rise_count - fall_count + 1)
                                                 : "before the rise", data, error);
    if (verdict != "") begin
      fail($sformatf("second access %s %s, %s: %s", a.name, trial_text, result, verdict));
    end
    if (completed_at >= fall_count + 5 && completed_at <= rise_count + 3) begin
      fail($sformatf("second access %s %s completed inside the reset, %s", a.name, trial_text, result));
    end
    if (completed_at > rise_count + 3 && rise_count < (1 << 30)) begin
      served_after_reset++;
    end
    cleared_flag = a.addr == ADDR_ERROR && a.write && a.wdata[0] && error === 1'b0;
  endtask

  // ==========================================================================
  // One trial: a first access cut by prst_n, a second access behind it
  // ==========================================================================

  task automatic trial(input access_t first, input access_t second, input real offset,
                       input int gap, input int low_cycles, output string result);
    realtime setup_end;
    real     phase;
    bit      cleared_flag;

    trials++;
    rise_count   = 1 << 30;
    cut          = 1'b0;
    first_active = 1'b0;
    set_error_flag();

    @(posedge pclk);
    #(DRIVE_DELAY);
    setup_end = last_rise + PCLK_PERIOD;
    fall_time = setup_end + offset;

    // keep the fall clear of every pclk edge
    phase = fall_time - setup_end;
    while (phase < 0.0) phase += PCLK_PERIOD;
    while (phase >= PCLK_PERIOD) phase -= PCLK_PERIOD;
    if (phase < MARGIN) fall_time += MARGIN;
    if (phase > PCLK_PERIOD - MARGIN) fall_time -= MARGIN;
    if (fall_time < $realtime + 2 * DRIVE_DELAY) fall_time = $realtime + 2 * DRIVE_DELAY;
    trial_text = $sformatf("(gap %0d) behind %s, prst_n falling %.2f ns after its setup edge",
                           gap, first.name, fall_time - setup_end);

    fork
      first_master(first);
      begin
        #(fall_time - $realtime);
        prst_n     = 1'b0;
        cut        = 1'b1;
        fall_count = pclk_edges;
        quiet_from = fall_count + 5;
        quiet_to   = 1 << 30;
        if (first_active) begin
          first_active = 1'b0;
          cut_count++;
          release_bus();
          if (first.addr == ADDR_ERROR && first.write && first.wdata[0]) begin
            error_flag = FLAG_EITHER;
          end
        end
        second_master(second, gap, cleared_flag, result);
      end
      begin
        #(fall_time - $realtime);
        #(low_cycles * PCLK_PERIOD + 0.37 * PCLK_PERIOD);
        prst_n     = 1'b1;
        rise_count = pclk_edges;
        quiet_to   = rise_count + 3;
      end
    join

    repeat (6) @(posedge pclk);
    quiet_from = 1 << 30;
    quiet_to   = 1 << 30;

    // a completed clear must have taken effect
    if (cleared_flag) begin
      error_flag = FLAG_CLEAR;
      checked_access(kinds[2], "ERROR after a completed clear");
    end
  endtask

  // ==========================================================================
  // Schedule
  // ==========================================================================

  initial begin
    string result;
    int    gaps [8];
    int    sweep_trials;
    int    case_failures;

    gaps = '{-1, 0, 1, 2, 3, 5, 8, 11};
    error_flag = FLAG_CLEAR;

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
    set_error_flag();
    for (int k = 0; k < KINDS; k++) begin
      if (kinds[k].addr != ADDR_ERROR || !kinds[k].write) begin
        checked_access(kinds[k], "before the trials");
      end
    end

    // ------------------------------------------------------------------------
    // ID read cut 0.5 ns after its setup edge
    case_failures = failures;
    trial(kinds[0], kinds[4], 0.5, 0, PRST_CYCLES, result);
    $display("CASE ID read cut, ELEMENTS read behind it: %s, %s",
             failures == case_failures ? "PASS" : "FAIL", result);

    // the handshake of a cut ERROR read finishes after psel fell
    case_failures = failures;
    trial(kinds[2], kinds[4], 43.87, 0, PRST_CYCLES, result);
    $display("CASE ERROR read cut in its handshake, ELEMENTS read behind it: %s, %s",
             failures == case_failures ? "PASS" : "FAIL", result);

    case_failures = failures;
    trial(kinds[4], kinds[5], 41.78, -1, PRST_CYCLES, result);
    $display("CASE ELEMENTS read cut in its handshake, unmapped read behind it: %s, %s",
             failures == case_failures ? "PASS" : "FAIL", result);

    case_failures = failures;
    trial(kinds[0], kinds[6], 0.5, 0, PRST_CYCLES, result);
    $display("CASE ID read cut, ERROR clear behind it: %s, %s",
             failures == case_failures ? "PASS" : "FAIL", result);

    // ------------------------------------------------------------------------
    // prst_n falls across every access kind, a different access behind it
    case_failures = failures;
    sweep_trials  = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int f = 0; f < KINDS; f++) begin
        for (int n = 0; n < 42; n++) begin
          int  s;
          int  gap;
          real offset;

          s      = (f + 1 + n + 3 * pass) % KINDS;
          if (s == f) begin
            s = (s + 1) % KINDS;
          end
          gap    = gaps[(3 * n + f + pass) % 8];
          offset = -0.6 * PCLK_PERIOD + n * 0.23 * PCLK_PERIOD + pass * 0.11 * PCLK_PERIOD;
          trial(kinds[f], kinds[s], offset, gap, PRST_CYCLES + (n + pass) % 3, result);
          sweep_trials++;
        end
      end
    end
    $display("CASE sweep of %0d resets: %s", sweep_trials,
             failures == case_failures ? "PASS" : "FAIL");

    // the vclk registers kept their values through every pclk reset
    set_error_flag();
    for (int k = 0; k < 5; k++) begin
      checked_access(kinds[k], "after the trials");
    end

    $display("trials %0d: first accesses cut %0d, completed %0d; second accesses completed %0d, %0d after the reset",
             trials, cut_count, first_completed, second_completed, served_after_reset);
    if (failures == 0 && cut_count > 100 && served_after_reset > 100) begin
      $display("UNIT PASS: %0d pclk resets across APB accesses, every access completed with its own response",
               trials);
    end else begin
      if (first_failure == "") begin
        first_failure = $sformatf("too few cases reached: %0d cut, %0d served after the reset",
                                  cut_count, served_after_reset);
      end
      $display("UNIT FAIL: %0d failures, first: %s", failures, first_failure);
      $error("APB reset testbench failed");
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
