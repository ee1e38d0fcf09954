// ============================================================================
// vrf_switch_setter_tb.sv : routes random partial permutations through settings
// ============================================================================
module vrf_switch_setter_tb;
  import vrf_pkg::*;

  localparam int N        = NET_WIDTH;
  localparam int BITS     = $clog2(N);
  localparam int LEVELS   = BITS;
  localparam int STAGES   = 2 * LEVELS - 1;
  localparam int SWITCHES = N / 2;
  localparam int PAYLOAD  = 20;
  localparam int PASSES   = 20000;
  // edges from the one that takes a pass to the one that takes its settings
  localparam int LATENCY  = (N == 16) ? 13 : 4;

  logic                          clk = 1'b0;
  logic                          rst_n;
  logic                          in_valid;
  logic [N*BITS-1:0]             in_forward;
  logic [N*BITS-1:0]             in_inverse;
  logic [N-1:0]                  in_in_used;
  logic [N-1:0]                  in_out_used;
  logic [PAYLOAD-1:0]            in_payload;
  logic                          out_valid;
  logic [STAGES*SWITCHES-1:0]    out_settings;
  logic [PAYLOAD-1:0]            out_payload;

  vrf_switch_setter #(
    .PAYLOAD (PAYLOAD)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .in_valid     (in_valid),
    .in_forward   (in_forward),
    .in_inverse   (in_inverse),
    .in_in_used   (in_in_used),
    .in_out_used  (in_out_used),
    .in_payload   (in_payload),
    .out_valid    (out_valid),
    .out_settings (out_settings),
    .out_payload  (out_payload)
  );

  always #500 clk = ~clk;

  // ==========================================================================
  // Reference network
  // ==========================================================================
  // Returns the output reached by every input, or -1 for none.
  typedef int route_t [N];

  function automatic route_t route(input logic [STAGES*SWITCHES-1:0] settings);
    int line [N];
    int next [N];
    for (int i = 0; i < N; i++) begin
      line[i] = i;
    end
    for (int g = 0; g < STAGES; g++) begin
      for (int q = 0; q < SWITCHES; q++) begin
        if (settings[g*SWITCHES+q]) begin
          int held;
          held        = line[2*q];
          line[2*q]   = line[2*q+1];
          line[2*q+1] = held;
        end
      end
      if (g < STAGES - 1) begin
        int size;
        size = (g <= LEVELS - 2) ? (N >> g) : (4 << (g - (LEVELS - 1)));
        for (int base = 0; base < N; base += size) begin
          for (int s = 0; s < size / 2; s++) begin
            for (int m = 0; m < 2; m++) begin
              if (g <= LEVELS - 2) begin
                next[base + m*(size/2) + s] = line[base + 2*s + m];
              end else begin
                next[base + 2*s + m] = line[base + m*(size/2) + s];
              end
            end
          end
        end
        line = next;
      end
    end
    begin
      route_t reached;
      for (int o = 0; o < N; o++) begin
        reached[line[o]] = o;
      end
      return reached;
    end
  endfunction

  // ==========================================================================
  // Stimulus and check
  // ==========================================================================
  logic [N*BITS-1:0]  sent_forward [$];
  logic [N-1:0]       sent_used    [$];
  logic [PAYLOAD-1:0] sent_payload [$];
  int                 sent_edge    [$];
  int                 checked;
  int                 errors;
  int                 full_count;
  int                 edge_count;

  always @(posedge clk) begin
    edge_count++;
    if (rst_n && in_valid) begin
      sent_edge.push_back(edge_count);
    end
    if (rst_n && out_valid) begin
      if (sent_edge.size() != 0) begin
        int taken;
        taken = sent_edge.pop_front();
        if (edge_count - taken != LATENCY) begin
          if (errors < 10) begin
            $error("pass %0d: settings after %0d cycles, wants %0d", checked, edge_count - taken, LATENCY);
          end
          errors++;
        end
      end
    end
    if (rst_n && out_valid) begin
      logic [N*BITS-1:0]  forward;
      logic [N-1:0]       used;
      logic [PAYLOAD-1:0] payload;
      route_t             reached;
      if (sent_forward.size() == 0) begin
        $error("settings without a pass");
        errors++;
      end else begin
        forward = sent_forward.pop_front();
        used    = sent_used.pop_front();
        payload = sent_payload.pop_front();
        reached = route(out_settings);
        for (int i = 0; i < N; i++) begin
          if (used[i] && reached[i] != int'(forward[i*BITS +: BITS])) begin
            if (errors < 10) begin
              $error("pass %0d: input %0d reaches %0d, wants %0d", checked, i, reached[i], forward[i*BITS +: BITS]);
            end
            errors++;
          end
        end
        if (out_payload !== payload) begin
          $error("pass %0d: payload %h, wants %h", checked, out_payload, payload);
          errors++;
        end
        checked++;
      end
    end
  end

  task automatic drive_random(input int fill_percent);
    int target [N];
    for (int i = 0; i < N; i++) begin
      target[i] = i;
    end
    for (int i = N - 1; i > 0; i--) begin
      int j;
      int held;
      j         = $urandom_range(i, 0);
      held      = target[i];
      target[i] = target[j];
      target[j] = held;
    end
    in_forward  = '0;
    in_inverse  = '0;
    in_in_used  = '0;
    in_out_used = '0;
    for (int i = 0; i < N; i++) begin
      if ($urandom_range(99, 0) < fill_percent) begin
        in_forward[i*BITS +: BITS]         = BITS'(target[i]);
        in_inverse[target[i]*BITS +: BITS] = BITS'(i);
        in_in_used[i]                      = 1'b1;
        in_out_used[target[i]]             = 1'b1;
      end
    end
    if (&in_in_used) begin
      full_count++;
    end
    in_payload = PAYLOAD'($urandom);
    in_valid   = 1'b1;
    sent_forward.push_back(in_forward);
    sent_used.push_back(in_in_used);
    sent_payload.push_back(in_payload);
  endtask

  initial begin
    int fill;
    rst_n      = 1'b0;
    in_valid   = 1'b0;
    checked    = 0;
    errors     = 0;
    full_count = 0;
    edge_count = 0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int p = 0; p < PASSES; p++) begin
      fill = (p % 4 == 0) ? 100 : int'($urandom_range(100, 0));
      drive_random(fill);
      @(posedge clk);
      #1;
      in_valid = 1'b0;
      if ($urandom_range(9, 0) == 0) begin
        @(posedge clk);
        #1;
      end
    end
    repeat (40) @(posedge clk);
    if (sent_forward.size() != 0) begin
      $error("%0d passes without settings", sent_forward.size());
      errors++;
    end
    $display("switch setter: %0d passes checked, %0d full permutations, %0d errors", checked, full_count, errors);
    if (errors == 0 && checked == PASSES) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
      $fatal(1, "switch setter test failed");
    end
    $finish;
  end

endmodule
