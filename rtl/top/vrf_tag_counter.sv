// ============================================================================
// vrf_tag_counter.sv : outstanding element writes per command tag
// ============================================================================
module vrf_tag_counter
  import vrf_pkg::*;
#(
  parameter int COUNT_BITS = 5
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           bcast_valid,
  input  logic [TAG_BITS-1:0]            bcast_tag,
  input  logic [VL_BITS-1:0]             bcast_count,

  // pass whose writes enter the bank write registers at this edge
  input  logic                           deliver_valid,
  input  logic [NUM_TAGS*COUNT_BITS-1:0] deliver_count,

  output logic [NUM_TAGS-1:0]            tag_done,
  output logic [COUNT_BITS-1:0]          elements_written
);

  logic [VL_BITS-1:0]    remaining_q [NUM_TAGS];
  logic [NUM_TAGS-1:0]   done_q;
  logic [COUNT_BITS-1:0] written_q;

  // ==========================================================================
  // Counts per tag
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < NUM_TAGS; t++) begin
        remaining_q[t] <= '0;
      end
      done_q <= '0;
    end else begin
      for (int t = 0; t < NUM_TAGS; t++) begin
        logic [VL_BITS-1:0] delivered;
        delivered = deliver_valid ? VL_BITS'(deliver_count[t*COUNT_BITS +: COUNT_BITS]) : '0;
        if (bcast_valid && bcast_tag == TAG_BITS'(t)) begin
          remaining_q[t] <= bcast_count;
        end else begin
          remaining_q[t] <= remaining_q[t] - delivered;
        end
        done_q[t] <= delivered != '0 && remaining_q[t] == delivered;
      end
    end
  end

  // ==========================================================================
  // Elements per cycle
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= '0;
    end else begin
      logic [COUNT_BITS-1:0] sum;
      sum = '0;
      for (int t = 0; t < NUM_TAGS; t++) begin
        sum = sum + deliver_count[t*COUNT_BITS +: COUNT_BITS];
      end
      written_q <= deliver_valid ? sum : '0;
    end
  end

  assign tag_done         = done_q;
  assign elements_written = written_q;

endmodule
