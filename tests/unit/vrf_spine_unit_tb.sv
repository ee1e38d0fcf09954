// ============================================================================
// vrf_spine_unit_tb.sv : spine with simple slice models, scoreboarded
// ============================================================================
module vrf_spine_unit_tb;
  import vrf_pkg::*;

  localparam int P        = NET_PORTS;
  localparam int S        = NUM_SLICES;
  localparam int W        = ELEM_BITS;
  localparam int COMMANDS = 240;
  // pass timing table of the specification
  localparam int SELECT_TO_LAUNCH = 15;

  logic clk = 1'b0;
  logic rst_n;

  always #500 clk = ~clk;

  // ==========================================================================
  // DUT
  // ==========================================================================
  logic                      bcast_valid;
  logic [TAG_BITS-1:0]       bcast_tag;
  logic [VL_BITS-1:0]        bcast_count;
  logic [NUM_TAGS-1:0]       tag_done;
  logic                      pass_launched;
  logic [4:0]                elements_written;
  logic                      busy;

  logic [S*P-1:0]            net_cand_valid;
  logic [S*P*3-1:0]          net_cand_src_slice;
  logic [S*P*3-1:0]          net_cand_src_bank;
  logic [S*P*7-1:0]          net_cand_src_addr;
  logic [S*P*3-1:0]          net_cand_dst_bank;
  logic [S*P*7-1:0]          net_cand_dst_addr;
  logic [S*P-1:0]            net_cand_zero;
  logic [S*P*2-1:0]          net_cand_tag;
  logic [S-1:0]              net_cand_ready;
  logic [S-1:0]              net_pass_valid;
  logic [S*P-1:0]            net_rd_valid;
  logic [S*P*3-1:0]          net_rd_bank;
  logic [S*P*7-1:0]          net_rd_addr;
  logic [S*P*2-1:0]          net_rd_tag;
  logic [S*P-1:0]            net_wr_valid;
  logic [S*P-1:0]            net_wr_zero;
  logic [S*P*3-1:0]          net_wr_bank;
  logic [S*P*7-1:0]          net_wr_addr;
  logic [S*2-1:0]            net_pass_ready;
  logic [S-1:0]              net_launch;
  logic [S-1:0]              net_swap_in;
  logic [S*P*W-1:0]          net_out_data;
  logic [S-1:0]              net_in_valid;
  logic [S-1:0]              net_swap_out;
  logic [S*P*W-1:0]          net_in_data;

  vrf_spine dut (.*, .scan_en(1'b0));

  // ==========================================================================
  // Reference values
  // ==========================================================================
  function automatic logic [W-1:0] source_value(input int slice, input int bank, input int addr);
    logic [W-1:0] key;
    key = W'(slice * 1024 + bank * 128 + addr + 1);
    return (key * 64'h9E37_79B9_7F4A_7C15) ^ (key << 40);
  endfunction

  typedef struct packed {
    logic [W-1:0] value;
    logic [1:0]   tag;
    logic         pending;
  } target_t;

  typedef struct packed {
    logic [2:0] src_slice;
    logic [2:0] src_bank;
    logic [6:0] src_addr;
    logic [2:0] dst_bank;
    logic [6:0] dst_addr;
    logic       zero;
    logic [1:0] tag;
  } cand_t;

  typedef struct packed {
    logic [P-1:0]        rd_valid;
    logic [P-1:0][2:0]   rd_bank;
    logic [P-1:0][6:0]   rd_addr;
    logic [P-1:0][31:0]  rd_ready_at;
  } read_entry_t;

  typedef struct packed {
    logic [P-1:0]        wr_valid;
    logic [P-1:0]        wr_zero;
    logic [P-1:0][2:0]   wr_bank;
    logic [P-1:0][6:0]   wr_addr;
  } write_entry_t;

  target_t      target      [S][8][128];
  cand_t        cand_queue  [S][$];
  read_entry_t  read_queue  [S][$];
  write_entry_t write_queue [S][$];

  int  cycle;
  int  errors;
  int  tag_left     [NUM_TAGS];
  bit  tag_busy     [NUM_TAGS];
  int  tag_vd       [NUM_TAGS];
  bit  expect_done  [NUM_TAGS];
  int  max_read_delay;
  int  mode;
  int  issued;
  int  commands_total;
  int  elements_total;
  int  elements_seen;
  int  launches;
  int  passes;
  int  read_slots;
  int  first_pass;
  int  last_pass;
  int  seed;

  task automatic fail(input string text);
    if (errors < 20) begin
      $error("cycle %0d: %s", cycle, text);
    end
    errors++;
  endtask

  // ==========================================================================
  // Commands
  // ==========================================================================
  // Mode 0 spreads the sources over slices and banks, mode 1 draws them at
  // random, mode 2 sends a whole command to one source bank.
  task automatic issue(input int tag);
    int vd;
    int vl;
    bit clash;
    do begin
      vd    = $urandom_range(31, 0);
      clash = 1'b0;
      for (int t = 0; t < NUM_TAGS; t++) begin
        if (tag_busy[t] && tag_vd[t] == vd) begin
          clash = 1'b1;
        end
      end
    end while (clash);
    vl = ($urandom_range(3, 0) == 0) ? int'($urandom_range(20, 1)) : int'($urandom_range(256, 1));
    if (mode == 0) begin
      vl = 256;
    end
    for (int i = 0; i < vl; i++) begin
      cand_t c;
      int    d;
      int    j;
      int    src;
      d   = i % S;
      j   = i / S;
      src = (mode == 0) ? (i + 1 + 8 * (vd % 4)) % 256 : int'($urandom_range(255, 0));
      c.src_slice = (mode == 2) ? 3'(vd % 8) : 3'(src % 8);
      c.src_bank  = (mode == 2) ? 3'(vd / 8) : 3'((src / 8 + vd) % 8);
      c.src_addr  = 7'($urandom_range(127, 0));
      c.dst_bank  = 3'((j + vd) % 8);
      c.dst_addr  = 7'(4 * vd + j / 8);
      c.zero      = (mode == 1) && ($urandom_range(9, 0) == 0);
      c.tag       = 2'(tag);
      cand_queue[d].push_back(c);
      if (target[d][c.dst_bank][c.dst_addr].pending) begin
        fail("destination reused while pending");
      end
      target[d][c.dst_bank][c.dst_addr].pending = 1'b1;
      target[d][c.dst_bank][c.dst_addr].tag     = c.tag;
      target[d][c.dst_bank][c.dst_addr].value   = c.zero ? '0 : source_value(int'(c.src_slice), int'(c.src_bank), int'(c.src_addr));
    end
    tag_busy[tag]  = 1'b1;
    tag_vd[tag]    = vd;
    tag_left[tag]  = vl;
    elements_total += vl;
    bcast_valid   <= 1'b1;
    bcast_tag     <= TAG_BITS'(tag);
    bcast_count   <= VL_BITS'(vl);
    issued++;
    commands_total++;
  endtask

  // ==========================================================================
  // Slice models and checks, all at the clock edge
  // ==========================================================================
  always @(posedge clk) begin
    if (!rst_n) begin
      net_cand_valid <= '0;
      net_pass_ready <= '0;
      bcast_valid    <= 1'b0;
    end else begin
      cycle++;
      bcast_valid <= 1'b0;

      // tag completion, one cycle after the last write was delivered
      for (int t = 0; t < NUM_TAGS; t++) begin
        if (tag_done[t] != expect_done[t]) begin
          fail($sformatf("tag_done[%0d] is %0d, expected %0d", t, tag_done[t], expect_done[t]));
        end
        if (tag_done[t]) begin
          tag_busy[t] = 1'b0;
        end
        expect_done[t] = 1'b0;
      end

      // new command on a free tag
      if (issued < COMMANDS && $urandom_range(3, 0) == 0) begin
        for (int t = 0; t < NUM_TAGS; t++) begin
          if (!tag_busy[t] && !tag_done[t] && !bcast_valid) begin
            issue(t);
            break;
          end
        end
      end

      // pass allocation: one entry per slice, rule checks
      if (net_pass_valid != '0 && net_pass_valid != '1) begin
        fail("net_pass_valid differs between slices");
      end
      if (net_pass_valid[0]) begin
        bit [7:0] dst_banks [S];
        passes++;
        if (first_pass < 0) begin
          first_pass = cycle;
        end
        last_pass = cycle;
        for (int s = 0; s < S; s++) begin
          read_entry_t  r;
          write_entry_t w;
          dst_banks[s] = '0;
          for (int k = 0; k < P; k++) begin
            r.rd_valid[k]    = net_rd_valid[s*P+k];
            r.rd_bank[k]     = net_rd_bank[(s*P+k)*3 +: 3];
            r.rd_addr[k]     = net_rd_addr[(s*P+k)*7 +: 7];
            r.rd_ready_at[k] = 32'(cycle + int'($urandom_range(max_read_delay, 1)));
            read_slots      += int'(r.rd_valid[k]);
            w.wr_valid[k]    = net_wr_valid[s*P+k];
            w.wr_zero[k]     = net_wr_zero[s*P+k];
            w.wr_bank[k]     = net_wr_bank[(s*P+k)*3 +: 3];
            w.wr_addr[k]     = net_wr_addr[(s*P+k)*7 +: 7];
            if (w.wr_valid[k]) begin
              if (dst_banks[s][w.wr_bank[k]]) begin
                fail($sformatf("two writes to bank %0d of slice %0d in one pass", w.wr_bank[k], s));
              end
              dst_banks[s][w.wr_bank[k]] = 1'b1;
            end
          end
          if (P == 2 && r.rd_valid[1] && !r.rd_valid[0]) begin
            fail($sformatf("slice %0d has read 1 without read 0", s));
          end
          if (P == 2 && r.rd_valid[0] && r.rd_valid[1] && r.rd_bank[0] == r.rd_bank[1]) begin
            fail($sformatf("two reads of bank %0d in slice %0d in one pass", r.rd_bank[0], s));
          end
          read_queue[s].push_back(r);
          write_queue[s].push_back(w);
          if (read_queue[s].size() > PASS_DEPTH) begin
            fail($sformatf("slice %0d pass buffer overflow", s));
          end
        end
      end

      // launch: stage 1 in the source slice
      if (net_launch != '0 && net_launch != '1) begin
        fail("net_launch differs between slices");
      end
      if (net_launch[0]) begin
        launches++;
        for (int s = 0; s < S; s++) begin
          read_entry_t          r;
          logic [P-1:0][W-1:0]  read_data;
          if (read_queue[s].size() == 0) begin
            fail($sformatf("launch with no pass in slice %0d", s));
            continue;
          end
          r = read_queue[s].pop_front();
          for (int k = 0; k < P; k++) begin
            read_data[k] = {$urandom, $urandom};
            if (r.rd_valid[k]) begin
              if (int'(r.rd_ready_at[k]) > cycle - 1) begin
                fail($sformatf("slice %0d launched before its read %0d was done", s, k));
              end
              read_data[k] = source_value(s, int'(r.rd_bank[k]), int'(r.rd_addr[k]));
            end
          end
          for (int m = 0; m < P; m++) begin
            int k;
            k = (P == 2 && net_swap_in[s]) ? 1 - m : m;
            net_out_data[(s*P+m)*W +: W] <= read_data[k];
          end
        end
      end

      // delivery: stage 7 in the destination slice
      if (net_in_valid != '0 && net_in_valid != '1) begin
        fail("net_in_valid differs between slices");
      end
      if (net_in_valid[0]) begin
        for (int d = 0; d < S; d++) begin
          write_entry_t w;
          if (write_queue[d].size() == 0) begin
            fail($sformatf("delivery with no pass in slice %0d", d));
            continue;
          end
          w = write_queue[d].pop_front();
          for (int m = 0; m < P; m++) begin
            int           item;
            logic [W-1:0] value;
            item  = (P == 2 && net_swap_out[d]) ? 1 - m : m;
            value = w.wr_zero[m] ? '0 : net_in_data[(d*P+item)*W +: W];
            if (w.wr_valid[m]) begin
              target_t entry;
              entry = target[d][w.wr_bank[m]][w.wr_addr[m]];
              if (!entry.pending) begin
                fail($sformatf("slice %0d bank %0d addr %0d written twice or unasked", d, w.wr_bank[m], w.wr_addr[m]));
              end else if (value !== entry.value) begin
                fail($sformatf("slice %0d bank %0d addr %0d: %h, expected %h", d, w.wr_bank[m], w.wr_addr[m], value, entry.value));
              end
              target[d][w.wr_bank[m]][w.wr_addr[m]].pending = 1'b0;
              elements_seen++;
              tag_left[entry.tag]--;
              if (tag_left[entry.tag] == 0) begin
                expect_done[entry.tag] = 1'b1;
              end
            end
          end
        end
      end

      // pass readiness after this edge's launch
      for (int s = 0; s < S; s++) begin
        for (int b = 0; b < 2; b++) begin
          bit ready;
          ready = read_queue[s].size() > b;
          if (ready) begin
            for (int k = 0; k < P; k++) begin
              if (read_queue[s][b].rd_valid[k] && int'(read_queue[s][b].rd_ready_at[k]) > cycle) begin
                ready = 1'b0;
              end
            end
          end
          net_pass_ready[2*s+b] <= ready;
        end
      end

      // candidates, as far as the top's ready allows
      for (int d = 0; d < S; d++) begin
        int count;
        count = !net_cand_ready[d] ? 0 : (mode == 0) ? P : int'($urandom_range(P + 1, 0));
        for (int m = 0; m < P; m++) begin
          if (m < count && cand_queue[d].size() > 0) begin
            cand_t c;
            c = cand_queue[d].pop_front();
            net_cand_valid[d*P+m]             <= 1'b1;
            net_cand_src_slice[(d*P+m)*3 +: 3] <= c.src_slice;
            net_cand_src_bank[(d*P+m)*3 +: 3]  <= c.src_bank;
            net_cand_src_addr[(d*P+m)*7 +: 7]  <= c.src_addr;
            net_cand_dst_bank[(d*P+m)*3 +: 3]  <= c.dst_bank;
            net_cand_dst_addr[(d*P+m)*7 +: 7]  <= c.dst_addr;
            net_cand_zero[d*P+m]              <= c.zero;
            net_cand_tag[(d*P+m)*2 +: 2]       <= c.tag;
          end else begin
            net_cand_valid[d*P+m] <= 1'b0;
          end
        end
      end
    end
  end

  // candidate FIFO bounds
  for (genvar d = 0; d < S; d++) begin : g_fifo_check
    always @(posedge clk) begin
      if (rst_n && dut.g_fifo[d].u_fifo.count_q > 4'd8) begin
        fail($sformatf("candidate FIFO %0d overflow", d));
      end
    end
  end

  // control outputs known in every cycle after reset
  always @(posedge clk) begin
    if (rst_n && $isunknown({net_cand_ready, net_pass_valid, net_rd_valid, net_wr_valid, net_wr_zero,
                             net_launch, net_swap_in, net_in_valid, net_swap_out,
                             tag_done, pass_launched, elements_written, busy})) begin
      fail("unknown value on a control output");
    end
  end

  // ==========================================================================
  // Counters of the control interface
  // ==========================================================================
  int launched_pulses;
  int written_sum;
  int pass_edge [$];
  int edge_count;
  int fastest_launch;

  always @(posedge clk) begin
    edge_count++;
    if (rst_n) begin
      launched_pulses += int'(pass_launched);
      written_sum     += int'(elements_written);
    end
  end

  // Selection to launch, in edges. The pass register that drives
  // net_pass_valid is set one edge after the selection.
  always @(posedge clk) begin
    if (rst_n && net_pass_valid[0]) begin
      pass_edge.push_back(edge_count - 1);
    end
    if (rst_n && net_launch[0] && pass_edge.size() != 0) begin
      int selected;
      selected = pass_edge.pop_front();
      if (fastest_launch < 0 || edge_count - selected < fastest_launch) begin
        fastest_launch = edge_count - selected;
      end
    end
  end

  // ==========================================================================
  // Phases
  // ==========================================================================
  task automatic run_phase(input int phase_mode, input int commands, input int delay);
    int start_elements;
    int start_passes;
    int limit;
    mode           = phase_mode;
    max_read_delay = delay;
    start_elements = elements_total;
    start_passes   = passes;
    first_pass     = -1;
    issued         = COMMANDS - commands;
    limit          = cycle + 200000;
    while ((issued < COMMANDS || tag_busy[0] || tag_busy[1] || tag_busy[2] || tag_busy[3]) && cycle < limit) begin
      @(posedge clk);
    end
    if (cycle >= limit) begin
      fail($sformatf("mode %0d did not finish", phase_mode));
    end
    $display("mode %0d: %0d elements in %0d passes, %0.2f elements per cycle from first to last pass",
             phase_mode, elements_total - start_elements, passes - start_passes,
             real'(elements_total - start_elements) / real'(last_pass - first_pass + 1));
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rst_n          = 1'b0;
    cycle          = 0;
    errors         = 0;
    passes         = 0;
    launches       = 0;
    read_slots     = 0;
    elements_total = 0;
    elements_seen  = 0;
    commands_total = 0;
    launched_pulses = 0;
    edge_count     = 0;
    fastest_launch = -1;
    written_sum    = 0;
    net_out_data   = '0;
    bcast_tag      = '0;
    bcast_count    = '0;
    for (int t = 0; t < NUM_TAGS; t++) begin
      tag_busy[t]    = 1'b0;
      expect_done[t] = 1'b0;
    end
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;

    run_phase(0, 64, 2);
    run_phase(1, 120, 6);
    run_phase(2, 24, 3);
    run_phase(1, 32, 1);

    repeat (30) @(posedge clk);
    for (int s = 0; s < S; s++) begin
      for (int b = 0; b < 8; b++) begin
        for (int a = 0; a < 128; a++) begin
          if (target[s][b][a].pending) begin
            fail($sformatf("slice %0d bank %0d addr %0d never written", s, b, a));
          end
        end
      end
    end
    if (busy) begin
      fail("busy after the last command");
    end
    if (launched_pulses != passes || launches != passes) begin
      fail($sformatf("%0d passes, %0d launches, %0d pass_launched pulses", passes, launches, launched_pulses));
    end
    if (fastest_launch != SELECT_TO_LAUNCH) begin
      fail($sformatf("earliest launch %0d cycles after selection, wants %0d", fastest_launch, SELECT_TO_LAUNCH));
    end
    if (written_sum != elements_total || elements_seen != elements_total) begin
      fail($sformatf("%0d elements, %0d delivered, elements_written sums to %0d", elements_total, elements_seen, written_sum));
    end
    $display("spine: earliest launch %0d cycles after selection", fastest_launch);
    $display("spine: %0d commands, %0d elements, %0d passes, %0d errors", commands_total, elements_total, passes, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
      $fatal(1, "spine test failed");
    end
    $finish;
  end

endmodule
