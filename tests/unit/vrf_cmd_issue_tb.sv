// ============================================================================
// vrf_cmd_issue_tb.sv : command queue and issue unit testbench
// ============================================================================
`timescale 1ns / 1ps

module vrf_cmd_issue_tb;
  import vrf_pkg::*;

  localparam int MAX_COMMANDS = 8192;

  typedef struct packed {
    logic [1:0] op;
    logic [4:0] vd;
    logic [4:0] vs;
    logic [4:0] vi;
    logic [8:0] vl;
    logic [7:0] stride;
    logic [7:0] offset;
    logic [3:0] nf;
    logic [3:0] tag;
  } command_t;

  // ==========================================================================
  // Clocks and design
  // ==========================================================================

  logic vclk = 1'b0;
  logic pclk = 1'b0;

  always #0.5 vclk = ~vclk;
  always #5.0 pclk = ~pclk;

  logic       vrst_n = 1'b0;
  logic [7:0] slice_rst_n;
  logic       top_rst_n;
  logic       ctl_rst_n;
  logic       apb_rst_n;

  vrf_reset_ctrl u_reset (
    .vclk        (vclk),
    .pclk        (pclk),
    .vrst_n      (vrst_n),
    .prst_n      (1'b1),
    .test_mode   (1'b0),
    .slice_rst_n (slice_rst_n),
    .top_rst_n   (top_rst_n),
    .ctl_rst_n   (ctl_rst_n),
    .apb_rst_n   (apb_rst_n)
  );

  logic     cmd_valid = 1'b0;
  command_t cmd       = '0;
  logic     cmd_ready;

  logic                    head_valid;
  logic [1:0]              head_op;
  logic [4:0]              head_vd;
  logic [4:0]              head_vs;
  logic [4:0]              head_vi;
  logic [8:0]              head_vl;
  logic [7:0]              head_stride;
  logic [7:0]              head_offset;
  logic [3:0]              head_nf;
  logic [3:0]              head_tag;
  logic                    head_pop;
  logic [2:0]              queue_count;

  vrf_cmd_queue u_queue (
    .clk         (vclk),
    .early_rst_n (top_rst_n),
    .rst_n       (ctl_rst_n),
    .scan_en     (1'b0),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_op      (cmd.op),
    .cmd_vd      (cmd.vd),
    .cmd_vs      (cmd.vs),
    .cmd_vi      (cmd.vi),
    .cmd_vl      (cmd.vl),
    .cmd_stride  (cmd.stride),
    .cmd_offset  (cmd.offset),
    .cmd_nf      (cmd.nf),
    .cmd_tag     (cmd.tag),
    .head_valid  (head_valid),
    .head_op     (head_op),
    .head_vd     (head_vd),
    .head_vs     (head_vs),
    .head_vi     (head_vi),
    .head_vl     (head_vl),
    .head_stride (head_stride),
    .head_offset (head_offset),
    .head_nf     (head_nf),
    .head_tag    (head_tag),
    .pop         (head_pop),
    .count       (queue_count)
  );

  logic       net_cmd_valid;
  logic [1:0] net_cmd_tag;
  logic [1:0] net_cmd_op;
  logic [4:0] net_cmd_vd;
  logic [4:0] net_cmd_vs;
  logic [4:0] net_cmd_vi;
  logic [8:0] net_cmd_vl;
  logic [7:0] net_cmd_stride;
  logic [7:0] net_cmd_offset;
  logic [3:0] net_cmd_nf;
  logic [3:0] tag_done = '0;
  logic       cmd_done;
  logic [3:0] cmd_done_tag;
  logic       error_valid;
  logic [3:0] error_tag;
  logic [2:0] inflight_count;

  vrf_cmd_issue u_issue (
    .clk            (vclk),
    .rst_n          (ctl_rst_n),
    .scan_en        (1'b0),
    .head_valid     (head_valid),
    .head_op        (head_op),
    .head_vd        (head_vd),
    .head_vs        (head_vs),
    .head_vi        (head_vi),
    .head_vl        (head_vl),
    .head_stride    (head_stride),
    .head_offset    (head_offset),
    .head_nf        (head_nf),
    .head_tag       (head_tag),
    .pop            (head_pop),
    .net_cmd_valid  (net_cmd_valid),
    .net_cmd_tag    (net_cmd_tag),
    .net_cmd_op     (net_cmd_op),
    .net_cmd_vd     (net_cmd_vd),
    .net_cmd_vs     (net_cmd_vs),
    .net_cmd_vi     (net_cmd_vi),
    .net_cmd_vl     (net_cmd_vl),
    .net_cmd_stride (net_cmd_stride),
    .net_cmd_offset (net_cmd_offset),
    .net_cmd_nf     (net_cmd_nf),
    .tag_done       (tag_done),
    .cmd_done       (cmd_done),
    .cmd_done_tag   (cmd_done_tag),
    .error_valid    (error_valid),
    .error_tag      (error_tag),
    .inflight_count (inflight_count)
  );

  // ==========================================================================
  // Reference state
  // ==========================================================================

  command_t accepted      [MAX_COMMANDS];
  bit       is_immediate  [MAX_COMMANDS];
  bit       is_error      [MAX_COMMANDS];
  bit       broadcast     [MAX_COMMANDS];
  bit       writes_done   [MAX_COMMANDS];
  longint   broadcast_at  [MAX_COMMANDS];
  longint   writes_at     [MAX_COMMANDS];

  int     accept_count;
  int     issue_pointer;
  int     done_pointer;
  int     error_pointer;
  int     failures;
  longint cycle;
  int     tag_owner [4];
  bit     reset_seen;

  // spine model
  bit spine_busy   [4];
  int spine_left   [4];
  int spine_serial [4];
  int spine_delay_min;
  int spine_delay_max;

  function automatic bit command_error(input command_t c);
    return (c.vd == c.vs)
        || ((c.op == OP_INDEXED) && (c.vd == c.vi))
        || (c.op == OP_RESERVED)
        || ((c.op == OP_SEGMENT) && ((c.nf == 0) || (c.nf > 8)))
        || (c.vl > 256);
  endfunction

  function automatic bit conflicts(input command_t young, input command_t old);
    bit raw;
    bit war;
    bit waw;
    raw = (young.vs == old.vd) || ((young.op == OP_INDEXED) && (young.vi == old.vd));
    war = (young.vd == old.vs) || ((old.op == OP_INDEXED) && (young.vd == old.vi));
    waw = (young.vd == old.vd);
    return raw || war || waw;
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  task automatic clear_model();
    issue_pointer = accept_count;
    done_pointer  = accept_count;
    error_pointer = accept_count;
    for (int t = 0; t < 4; t++) begin
      tag_owner[t]  = -1;
      spine_busy[t] = 1'b0;
    end
  endtask

  // ==========================================================================
  // Checks at every edge, on the values before the edge
  // ==========================================================================

  always @(posedge vclk) begin
    cycle++;

    if (!ctl_rst_n) begin
      if (cmd_ready) begin
        fail("cmd_ready high while the command logic is in reset");
      end
      clear_model();
    end

    // every output is a register, quiet once the reset has acted
    if (!ctl_rst_n && reset_seen) begin
      if (net_cmd_valid || cmd_done || error_valid) begin
        fail("output pulse during reset");
      end
    end
    reset_seen = !ctl_rst_n;

    if (ctl_rst_n) begin

      // broadcast
      if (net_cmd_valid) begin
        int n;
        n = issue_pointer;
        while (n < accept_count && is_immediate[n]) begin
          n++;
        end
        if (n >= accept_count) begin
          fail("broadcast with no command waiting");
        end else begin
          if (accepted[n].op != net_cmd_op || accepted[n].vd != net_cmd_vd || accepted[n].vs != net_cmd_vs
              || accepted[n].vi != net_cmd_vi || accepted[n].vl != net_cmd_vl
              || accepted[n].stride != net_cmd_stride || accepted[n].offset != net_cmd_offset
              || accepted[n].nf != net_cmd_nf) begin
            fail($sformatf("broadcast fields differ from command %0d", n));
          end
          if (tag_owner[net_cmd_tag] >= 0) begin
            fail($sformatf("tag %0d reused while command %0d holds it", net_cmd_tag, tag_owner[net_cmd_tag]));
          end
          for (int m = done_pointer; m < n; m++) begin
            if (broadcast[m] && !writes_done[m] && conflicts(accepted[n], accepted[m])) begin
              fail($sformatf("command %0d broadcast while command %0d conflicts", n, m));
            end
          end
          broadcast[n]           = 1'b1;
          broadcast_at[n]        = cycle;
          tag_owner[net_cmd_tag] = n;
          spine_busy[net_cmd_tag]   = 1'b1;
          spine_serial[net_cmd_tag] = n;
          spine_left[net_cmd_tag]   = $urandom_range(spine_delay_max, spine_delay_min);
          issue_pointer          = n + 1;
        end
      end

      // in-order done
      if (cmd_done) begin
        int n;
        n = done_pointer;
        if (n >= accept_count) begin
          fail("cmd_done with no command outstanding");
        end else begin
          if (cmd_done_tag != accepted[n].tag) begin
            fail($sformatf("cmd_done_tag %0d, expected %0d of command %0d", cmd_done_tag, accepted[n].tag, n));
          end
          if (!is_immediate[n] && !writes_done[n]) begin
            fail($sformatf("command %0d done before its writes", n));
          end
          if (is_immediate[n] && n >= issue_pointer) begin
            issue_pointer = n + 1;
          end
          for (int t = 0; t < 4; t++) begin
            if (tag_owner[t] == n) begin
              tag_owner[t] = -1;
            end
          end
          done_pointer = n + 1;
        end
      end

      // error reports
      if (error_valid) begin
        int n;
        n = error_pointer;
        while (n < accept_count && !is_error[n]) begin
          n++;
        end
        if (n >= accept_count) begin
          fail("error report with no error command");
        end else begin
          if (error_tag != accepted[n].tag) begin
            fail($sformatf("error tag %0d, expected %0d", error_tag, accepted[n].tag));
          end
          error_pointer = n + 1;
        end
      end

      // acceptance
      if (cmd_valid && cmd_ready) begin
        accepted[accept_count]     = cmd;
        is_error[accept_count]     = command_error(cmd);
        is_immediate[accept_count] = command_error(cmd) || (cmd.vl == 0);
        broadcast[accept_count]    = 1'b0;
        writes_done[accept_count]  = 1'b0;
        accept_count++;
      end
    end
  end

  // spine model, tag_done driven away from the edge
  always @(negedge vclk) begin
    tag_done = '0;
    for (int t = 0; t < 4; t++) begin
      if (spine_busy[t]) begin
        if (spine_left[t] == 0) begin
          tag_done[t]                     = 1'b1;
          spine_busy[t]                   = 1'b0;
          writes_done[spine_serial[t]]    = 1'b1;
          writes_at[spine_serial[t]]      = cycle;
        end else begin
          spine_left[t]--;
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic send(input command_t c);
    @(negedge vclk);
    cmd_valid = 1'b1;
    cmd       = c;
    @(posedge vclk);
    while (!cmd_ready) begin
      @(posedge vclk);
    end
  endtask

  task automatic pause(input int cycles);
    @(negedge vclk);
    cmd_valid = 1'b0;
    repeat (cycles) @(negedge vclk);
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    @(negedge vclk);
    cmd_valid = 1'b0;
    while ((done_pointer < accept_count) && waited < limit) begin
      @(negedge vclk);
      waited++;
    end
    if (done_pointer < accept_count) begin
      fail($sformatf("%0d commands never reported done", accept_count - done_pointer));
    end
  endtask

  function automatic command_t make(input logic [1:0] op, input int vd, input int vs, input int vi,
                                    input int vl, input int nf, input logic [3:0] tag);
    command_t c;
    c        = '0;
    c.op     = op;
    c.vd     = 5'(vd);
    c.vs     = 5'(vs);
    c.vi     = 5'(vi);
    c.vl     = 9'(vl);
    c.nf     = 4'(nf);
    c.stride = 8'd1;
    c.tag    = tag;
    return c;
  endfunction

  function automatic command_t random_command(input int registers);
    command_t c;
    c        = '0;
    c.op     = 2'($urandom_range(2, 0));
    if ($urandom_range(40, 0) == 0) begin
      c.op = OP_RESERVED;
    end
    c.vd     = 5'($urandom_range(registers - 1, 0));
    c.vs     = 5'($urandom_range(registers - 1, 0));
    c.vi     = 5'($urandom_range(registers - 1, 0));
    c.vl     = 9'($urandom_range(256, 1));
    case ($urandom_range(20, 0))
      0:       c.vl = 9'd0;
      1:       c.vl = 9'($urandom_range(511, 257));
      default: ;
    endcase
    c.nf     = 4'($urandom_range(8, 1));
    if ($urandom_range(20, 0) == 0) begin
      c.nf = 4'($urandom_range(1, 0) ? 0 : $urandom_range(15, 9));
    end
    c.stride = 8'($urandom);
    c.offset = 8'($urandom);
    c.tag    = 4'($urandom);
    return c;
  endfunction

  task automatic reset_for(input int cycles);
    @(negedge vclk);
    vrst_n = 1'b0;
    repeat (cycles) @(negedge vclk);
    vrst_n = 1'b1;
  endtask

  // ==========================================================================
  // Directed and random cases
  // ==========================================================================

  initial begin
    int first;
    int seed;
    int checks;

    failures        = 0;
    cycle           = 0;
    accept_count    = 0;
    spine_delay_min = 0;
    spine_delay_max = 20;
    clear_model();
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    repeat (10) @(negedge vclk);
    vrst_n = 1'b1;
    repeat (10) @(negedge vclk);

    // write after write across kinds (indexed then strided to one vd)
    spine_delay_min = 30;
    spine_delay_max = 30;
    first = accept_count;
    send(make(OP_INDEXED, 1, 2, 3, 8, 1, 4'd1));
    send(make(OP_STRIDED, 1, 4, 0, 8, 1, 4'd2));
    drain(200);
    if (!(broadcast_at[first + 1] > writes_at[first])) begin
      fail("write after write not held");
    end

    // write after read
    first = accept_count;
    send(make(OP_STRIDED, 2, 1, 0, 256, 1, 4'd3));
    send(make(OP_STRIDED, 1, 3, 0, 256, 1, 4'd4));
    drain(200);
    if (!(broadcast_at[first + 1] > writes_at[first])) begin
      fail("write after read not held");
    end

    // write after read of an index register
    first = accept_count;
    send(make(OP_INDEXED, 6, 7, 8, 16, 1, 4'd5));
    send(make(OP_STRIDED, 8, 9, 0, 16, 1, 4'd6));
    drain(200);
    if (!(broadcast_at[first + 1] > writes_at[first])) begin
      fail("write to an index register not held");
    end

    // read after write, through the index register
    first = accept_count;
    send(make(OP_STRIDED, 10, 11, 0, 16, 1, 4'd7));
    send(make(OP_INDEXED, 12, 13, 10, 16, 1, 4'd8));
    drain(200);
    if (!(broadcast_at[first + 1] > writes_at[first])) begin
      fail("read after write not held");
    end

    // independent commands issue on consecutive cycles, the fifth waits for a tag
    spine_delay_min = 40;
    spine_delay_max = 40;
    first = accept_count;
    for (int i = 0; i < 5; i++) begin
      send(make(OP_STRIDED, 16 + i, 24 + i, 0, 64, 1, 4'(i)));
    end
    drain(300);
    for (int i = 1; i < 4; i++) begin
      if (broadcast_at[first + i] != broadcast_at[first + i - 1] + 1) begin
        fail("independent commands not issued back to back");
      end
    end
    if (!(broadcast_at[first + 4] > writes_at[first])) begin
      fail("fifth command issued without a free tag");
    end

    // error commands and vl = 0 behind a long command, reported in order
    spine_delay_min = 50;
    spine_delay_max = 50;
    first = accept_count;
    send(make(OP_STRIDED, 1, 2, 0, 256, 1, 4'd9));
    send(make(OP_STRIDED, 3, 3, 0, 16, 1, 4'd10));
    send(make(OP_INDEXED, 4, 5, 4, 16, 1, 4'd11));
    send(make(OP_RESERVED, 6, 7, 0, 16, 1, 4'd12));
    send(make(OP_SEGMENT, 8, 9, 0, 16, 0, 4'd13));
    send(make(OP_SEGMENT, 8, 9, 0, 16, 9, 4'd14));
    send(make(OP_STRIDED, 8, 9, 0, 257, 1, 4'd15));
    send(make(OP_STRIDED, 8, 9, 0, 0, 1, 4'd0));
    send(make(OP_SEGMENT, 8, 9, 0, 256, 8, 4'd1));
    drain(400);
    for (int i = 1; i < 8; i++) begin
      if (broadcast[first + i]) begin
        fail($sformatf("immediate command %0d was broadcast", first + i));
      end
    end
    if (error_pointer != first + 7) begin
      fail($sformatf("six error reports expected, pointer at %0d", error_pointer - first));
    end

    // full queue: four in flight and four queued, ready low
    spine_delay_min = 200;
    spine_delay_max = 200;
    for (int i = 0; i < 8; i++) begin
      send(make(OP_STRIDED, i, 8 + i, 0, 32, 1, 4'(i)));
    end
    @(negedge vclk);
    cmd_valid = 1'b1;
    cmd       = make(OP_STRIDED, 20, 21, 0, 32, 1, 4'd8);
    repeat (5) @(negedge vclk);
    if (cmd_ready || queue_count != 3'd4 || inflight_count != 3'd4) begin
      fail($sformatf("full queue: ready %0d, queue %0d, in flight %0d", cmd_ready, queue_count, inflight_count));
    end
    @(posedge vclk);
    while (!cmd_ready) begin
      @(posedge vclk);
    end
    drain(2000);

    // reset in mid-traffic with valid held, then traffic again
    spine_delay_min = 0;
    spine_delay_max = 30;
    fork
      begin
        for (int i = 0; i < 40; i++) begin
          send(random_command(6));
        end
      end
      begin
        repeat (25) @(negedge vclk);
        reset_for(64);
      end
    join
    repeat (8) @(negedge vclk);
    send(make(OP_STRIDED, 1, 2, 0, 16, 1, 4'd3));
    drain(2000);

    // random traffic with many hazards, reset now and then
    for (int round = 0; round < 6; round++) begin
      spine_delay_max = (round % 3 == 0) ? 2 : 25;
      for (int i = 0; i < 300; i++) begin
        send(random_command((round % 2 == 0) ? 4 : 12));
        if ($urandom_range(6, 0) == 0) begin
          pause($urandom_range(10, 0));
        end
      end
      if (round == 3) begin
        fork
          begin
            repeat (200) send(random_command(6));
          end
          begin
            repeat ($urandom_range(150, 20)) @(negedge vclk);
            reset_for($urandom_range(80, 64));
          end
        join
      end
      drain(20000);
    end

    checks = accept_count;
    $display("commands accepted %0d, failures %0d", checks, failures);
    if (failures == 0 && checks > 1000) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
      $error("command issue test failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("TEST FAIL");
    $error("time-out");
    $finish;
  end

endmodule
