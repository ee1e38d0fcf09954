// ============================================================================
// vrf_apb_cross_tb.sv : APB registers and clock crossing unit testbench
// ============================================================================
`timescale 1ns / 1ps

module vrf_apb_cross_tb;

  localparam int VRST_CYCLES = 64;
  localparam int PRST_CYCLES = 8;
  localparam int TIMEOUT     = 60;

  // ==========================================================================
  // Clocks, asynchronous to each other
  // ==========================================================================

  logic  vclk = 1'b0;
  logic  pclk = 1'b0;
  realtime pclk_half = 5.0;

  always #0.5 vclk = ~vclk;

  initial begin
    #($urandom_range(997, 0) * 0.01);
    forever begin
      #(pclk_half) pclk = ~pclk;
    end
  end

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
  // Reference registers (vclk)
  // ==========================================================================

  int     failures;
  longint vcycle;
  longint accesses;
  longint last_vrst_low;
  longint last_vrst_high;
  bit     window_open;
  bit     window_vrst;
  bit     window_vrst_whole;
  longint window_access_at;
  bit     reset_after_access;
  bit     seen [int];

  logic        model_pass_q;
  logic [4:0]  model_elements_q;
  logic [31:0] model_passes;
  logic [31:0] model_elements;
  logic [6:0]  model_status;
  logic        model_error;
  logic [3:0]  model_error_tag;

  // fields of the transfer in progress, or of the last one aborted
  bit          current_write;
  logic [11:0] current_addr;
  logic        current_clear;

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t: %s", $realtime, message);
  endtask

  function automatic logic [31:0] model_value(input logic [11:0] addr);
    case (addr)
      12'h004: return {25'd0, model_status};
      12'h008: return {24'd0, model_error_tag, 3'd0, model_error};
      12'h00C: return model_passes;
      12'h010: return model_elements;
      default: return 32'hDEAD_BEEF;
    endcase
  endfunction

  always @(posedge vclk) begin
    vcycle++;

    if (!ctl_rst_n) begin
      last_vrst_low = vcycle;
      if (window_open) begin
        window_vrst = 1'b1;
        if (window_access_at >= 0) begin
          reset_after_access = 1'b1;
        end
      end
    end else if (window_open) begin
      window_vrst_whole = 1'b0;
    end

    if (u_vclk.access) begin
      accesses++;
      window_access_at = vcycle;
    end

    if (!ctl_rst_n) begin
      model_pass_q     = 1'b0;
      model_elements_q = '0;
      model_passes     = '0;
      model_elements   = '0;
      model_status     = '0;
      model_error      = 1'b0;
      model_error_tag  = '0;
    end else begin
      model_passes     = model_passes + 32'(model_pass_q);
      model_elements   = model_elements + 32'(model_elements_q);
      model_pass_q     = pass_launched;
      model_elements_q = elements_written;
      model_status     = {inflight_count, queue_count,
                          spine_busy || (queue_count != 0) || (inflight_count != 0)};
      if (error_valid) begin
        model_error     = 1'b1;
        model_error_tag = error_tag;
      end else if (u_vclk.access && current_write && current_clear && current_addr == 12'h008) begin
        model_error = 1'b0;
      end
    end

    if (window_open) begin
      seen[model_value(current_addr)] = 1'b1;
    end
  end

  // status inputs and events
  always @(negedge vclk) begin
    pass_launched    = ($urandom_range(3, 0) == 0);
    elements_written = 5'($urandom_range(16, 0));
    error_valid      = ($urandom_range(200, 0) == 0);
    error_tag        = 4'($urandom);
    if ($urandom_range(40, 0) == 0) begin
      spine_busy     = 1'($urandom);
      queue_count    = 3'($urandom_range(4, 0));
      inflight_count = 3'($urandom_range(4, 0));
    end
  end

  // ==========================================================================
  // APB master with checks
  // ==========================================================================

  int     transfers;
  int     transfers_ok;
  int     transfers_error;
  int     transfers_aborted;
  bit     last_aborted;
  longint accesses_at_end;
  event   transfer_started;

  function automatic logic [11:0] random_addr();
    case ($urandom_range(11, 0))
      0:       return 12'h000;
      1:       return 12'($urandom_range(4095, 0));
      2:       return 12'h006;
      3, 4:    return 12'h004;
      5, 6:    return 12'h008;
      7, 8:    return 12'h00C;
      default: return 12'h010;
    endcase
  endfunction

  function automatic bit is_vclk_register(input logic [11:0] addr);
    return (addr == 12'h004) || (addr == 12'h008) || (addr == 12'h00C) || (addr == 12'h010);
  endfunction

  task automatic transfer();
    longint accesses_at_start;
    int     waited;
    bit     aborted;
    bit     quiet_before;
    bit     recent_vrst;

    // a stray access may follow only an aborted transfer
    if (accesses - accesses_at_end > (last_aborted ? 1 : 0)) begin
      fail($sformatf("%0d accesses outside a transfer", accesses - accesses_at_end));
    end

    current_addr  = random_addr();
    current_write = ($urandom_range(2, 0) == 0);
    current_clear = 1'($urandom);
    if (current_addr == 12'h008 && $urandom_range(1, 0) == 0) begin
      current_write = 1'b1;
    end

    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = current_write;
    paddr   = current_addr;
    pwdata  = ($urandom & 32'hFFFF_FFFE) | 32'(current_clear);

    seen.delete();
    accesses_at_start  = accesses;
    quiet_before       = (vcycle - last_vrst_low > 80) && ctl_rst_n;
    recent_vrst        = (vcycle - last_vrst_low < 45);
    window_open        = 1'b1;
    window_vrst        = !ctl_rst_n;
    window_vrst_whole  = (vcycle - last_vrst_low <= 1) && (vcycle - last_vrst_high > 45);
    window_access_at   = -1;
    reset_after_access = 1'b0;
    aborted            = 1'b0;
    -> transfer_started;

    @(negedge pclk);
    penable = 1'b1;
    waited  = 0;
    forever begin
      @(posedge pclk);
      if (!prst_n) begin
        aborted = 1'b1;
        break;
      end
      if (pready) begin
        break;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("transfer to %h never completed", current_addr));
        break;
      end
    end
    window_open = 1'b0;
    transfers++;

    if (aborted) begin
      transfers_aborted++;
      if (accesses - accesses_at_start > 1) begin
        fail("aborted transfer performed more than once");
      end
    end else if (waited <= TIMEOUT) begin
      if (accesses - accesses_at_start > 1) begin
        fail($sformatf("%0d accesses for one transfer", accesses - accesses_at_start));
      end
      if (!is_vclk_register(current_addr)) begin
        if (accesses != accesses_at_start) begin
          fail("local register reached the vclk side");
        end
        if (pslverr != (current_addr != 12'h000)) begin
          fail($sformatf("address %h pslverr %0d", current_addr, pslverr));
        end
        if (!current_write && current_addr == 12'h000 && prdata != 32'h5652_0001) begin
          fail($sformatf("ID read %h", prdata));
        end
      end else if (pslverr) begin
        transfers_error++;
        if (!window_vrst && !recent_vrst) begin
          fail($sformatf("error response to %h with no vclk reset", current_addr));
        end
        if (accesses != accesses_at_start && !reset_after_access) begin
          fail($sformatf("error response to %h after it took effect", current_addr));
        end
      end else begin
        transfers_ok++;
        if (window_vrst_whole) begin
          fail("access completed while the vclk side was in reset throughout");
        end
        if (accesses - accesses_at_start != 1) begin
          fail($sformatf("OKAY response to %h with %0d accesses", current_addr, accesses - accesses_at_start));
        end
        if (!current_write && !seen.exists(int'(prdata))) begin
          fail($sformatf("read of %h returned %h, never held during the transfer", current_addr, prdata));
        end
      end
      if (quiet_before && !window_vrst && is_vclk_register(current_addr) && pslverr) begin
        fail("error response long after the vclk reset");
      end
    end
    last_aborted    = aborted;
    accesses_at_end = accesses;
  endtask

  always @(posedge vclk) begin
    if (ctl_rst_n) begin
      last_vrst_high = vcycle;
    end
  end

  // master loop, idle while its own reset is low
  bit stop_master;

  initial begin
    failures       = 0;
    vcycle         = 0;
    accesses       = 0;
    last_vrst_low  = 0;
    last_vrst_high = 0;
    stop_master    = 1'b0;
    @(posedge prst_n);
    forever begin
      if (stop_master) begin
        break;
      end
      @(negedge pclk);
      if (!prst_n || $urandom_range(5, 0) == 0) begin
        psel    = 1'b0;
        penable = 1'b0;
        continue;
      end
      transfer();
    end
  end

  // ==========================================================================
  // Reset schedule
  // ==========================================================================

  task automatic pulse_vrst(input int cycles);
    @(negedge vclk);
    vrst_n = 1'b0;
    repeat (cycles) @(negedge vclk);
    vrst_n = 1'b1;
  endtask

  task automatic pulse_prst(input int cycles);
    @(negedge pclk);
    prst_n = 1'b0;
    repeat (cycles) @(negedge pclk);
    prst_n = 1'b1;
  endtask

  initial begin
    int  seed;
    real pclk_period;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    pclk_half = 5.0 + $urandom_range(400, 0) * 0.001;
    if ($value$plusargs("pclk_ns=%f", pclk_period)) begin
      pclk_half = pclk_period / 2.0;
    end

    // both resets together at start-up
    fork
      pulse_vrst(VRST_CYCLES);
      pulse_prst(PRST_CYCLES);
    join
    repeat (40) @(negedge pclk);

    // a reset in each vclk cycle of a transfer: vclk alone, pclk alone, both
    for (int mode = 0; mode < 3; mode++) begin
      for (int offset = 0; offset < 120; offset += ((mode == 1) ? 10 : 1)) begin
        @(transfer_started);
        repeat (offset) @(negedge vclk);
        fork
          if (mode != 1) pulse_vrst(VRST_CYCLES + $urandom_range(3, 0));
          if (mode != 0) pulse_prst(PRST_CYCLES + $urandom_range(1, 0));
        join
        repeat ($urandom_range(30, 12)) @(negedge pclk);
      end
    end

    // random starts and lengths
    for (int i = 0; i < 150; i++) begin
      repeat ($urandom_range(400, 1)) @(negedge vclk);
      case ($urandom_range(2, 0))
        0: pulse_vrst(VRST_CYCLES + $urandom_range(40, 0));
        1: pulse_prst(PRST_CYCLES + $urandom_range(4, 0));
        default: fork
          pulse_vrst(VRST_CYCLES + $urandom_range(40, 0));
          begin
            repeat ($urandom_range(60, 0)) @(negedge vclk);
            pulse_prst(PRST_CYCLES + $urandom_range(4, 0));
          end
        join
      endcase
    end

    repeat (100) @(negedge pclk);
    stop_master = 1'b1;
    repeat (2 * TIMEOUT) @(negedge pclk);

    $display("transfers %0d: okay %0d, error %0d, aborted %0d, failures %0d",
             transfers, transfers_ok, transfers_error, transfers_aborted, failures);
    if (failures == 0 && transfers_ok > 500 && transfers_error > 50) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
      $error("APB crossing test failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("TEST FAIL");
    $error("time-out");
    $finish;
  end

endmodule
