// ============================================================================
// vrf_tb_pkg.sv : testbench constants, types and permute semantics
// ============================================================================
`timescale 1ns/1ps

package vrf_tb_pkg;

  // ==========================================================================
  // Geometry
  // ==========================================================================
  localparam int LANES       = 8;
  localparam int READ_PORTS  = 3;
  localparam int WB_PORTS    = 2;
  localparam int REGS        = 32;
  localparam int ELEMS       = 256;
  localparam int LOCAL_ELEMS = 32;
  localparam int BANKS       = 8;
  localparam int OPTIONS     = 4;

  // ==========================================================================
  // Limits and timing taken from the specification
  // ==========================================================================
  localparam int  READ_LATENCY_MIN   = 4;
  localparam int  READ_LATENCY_LIMIT = 6;
  localparam int  VRST_MIN_CYCLES    = 64;
  localparam int  PRST_MIN_CYCLES    = 8;
  localparam real PCLK_PERIOD_NS     = 10.0;
  localparam int  CMD_QUEUE_DEPTH    = 4;
  localparam int  MAX_IN_FLIGHT      = 4;

  // Edges are counted from the first vclk edge that samples vrst_n low or high
  // (edge 1). Every ready is low from READY_LOW_EDGE and rvalid and cmd_done
  // from QUIET_EDGE. After release the first transfer may be accepted at edge
  // READY_FIRST_EDGE. The latest edge for ready to rise is not specified, and
  // READY_LATEST_EDGE bounds it.
  localparam int  READY_LOW_EDGE     = 7;
  localparam int  QUIET_EDGE         = 8;
  localparam int  READY_FIRST_EDGE   = 7;
  localparam int  READY_LATEST_EDGE  = 16;

  // A lane write older than this at reset entry is taken as performed. The
  // wait of a write-back has no fixed bound, so the margin is wide.
  localparam int  WRITE_SETTLE_CYCLES = 256;

  // The pclk side sees a vclk reset begin or end within APB_RESET_SEEN_PCLK
  // pclk cycles once the reset pipeline has passed it on.
  localparam int  RESET_PIPELINE_VCLK = 8;
  localparam int  APB_RESET_SEEN_PCLK = 4;

  // APB accesses to ID and errors take no wait state, and those to vclk
  // registers at most six. The APB logic leaves reset within three pclk edges
  // of prst_n rising.
  localparam int  APB_VCLK_WAITS_MAX  = 6;
  localparam int  APB_RESET_EDGES     = 3;
  localparam int  APB_TIMEOUT_PCLK    = 64;

  // ==========================================================================
  // Commands
  // ==========================================================================
  localparam logic [1:0] OP_STRIDED  = 2'd0;
  localparam logic [1:0] OP_SEGMENT  = 2'd1;
  localparam logic [1:0] OP_INDEXED  = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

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
  // APB register map
  // ==========================================================================
  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_STATUS   = 12'h004;
  localparam logic [11:0] ADDR_ERROR    = 12'h008;
  localparam logic [11:0] ADDR_PASSES   = 12'h00C;
  localparam logic [11:0] ADDR_ELEMENTS = 12'h010;
  localparam logic [31:0] ID_VALUE      = 32'h5652_0001;

  // ==========================================================================
  // Element states and bench records
  // ==========================================================================
  // An element holds one known value (count 1), one of up to OPTIONS values
  // after a reset cut its writes short, or any value before it is written.
  typedef struct packed {
    logic                          any;
    logic [2:0]                    count;
    logic [OPTIONS-1:0][63:0]      values;
  } element_t;

  typedef struct packed {
    logic [4:0]  vreg;
    logic [4:0]  local_elem;
    logic [63:0] data;
  } lane_request_t;

  // A write-back that waits for the operand reads of its element
  typedef struct packed {
    logic [READ_PORTS-1:0][31:0] reads_needed;
    logic                        port;
    lane_request_t               request;
  } result_write_t;

  typedef struct packed {
    element_t    expected;
    logic [12:0] key;
    logic [31:0] version;
    logic [31:0] accept_edge;
  } read_expect_t;

  typedef struct packed {
    logic        lane;
    logic [31:0] stamp;
    logic [12:0] key;
    element_t    earlier;
    element_t    after;
  } write_record_t;

  typedef struct packed {
    logic [31:0] serial;
    logic [3:0]  tag;
    logic [31:0] accept_edge;
    logic [31:0] registers;
    logic        blocking;
  } pending_done_t;

  // ==========================================================================
  // Mapping and semantics
  // ==========================================================================
  function automatic int element_key(input int vreg, input int element);
    return vreg * ELEMS + element;
  endfunction

  function automatic int bank_of(input int vreg, input int local_elem);
    return (local_elem + vreg) % BANKS;
  endfunction

  function automatic bit command_error(input command_t c);
    if (c.vl > 9'd256) begin
      return 1'b1;
    end
    if (c.op == OP_RESERVED) begin
      return 1'b1;
    end
    if (c.vd == c.vs) begin
      return 1'b1;
    end
    if (c.op == OP_INDEXED && c.vd == c.vi) begin
      return 1'b1;
    end
    if (c.op == OP_SEGMENT && (c.nf == 4'd0 || c.nf > 4'd8)) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Source of destination element i, before the index is read. For indexed
  // commands the caller compares the index element against vl.
  function automatic int source_of(input command_t c, input int i, input bit revision_b,
                                   output bit zero);
    int rows;
    int src;
    zero = 1'b0;
    case (c.op)
      OP_STRIDED: begin
        src = (int'(c.offset) + i * int'(c.stride)) % ELEMS;
      end
      OP_SEGMENT: begin
        rows = (int'(c.vl) + int'(c.nf) - 1) / int'(c.nf);
        src  = (i % rows) * int'(c.nf) + i / rows;
        if (revision_b && src >= int'(c.vl)) begin
          zero = 1'b1;
        end
        src = src % ELEMS;
      end
      default: begin
        src = i;
      end
    endcase
    return src;
  endfunction

  // Registers that a command reads or writes
  function automatic logic [31:0] command_registers(input command_t c);
    logic [31:0] mask;
    mask = '0;
    mask[c.vd] = 1'b1;
    mask[c.vs] = 1'b1;
    if (c.op == OP_INDEXED) begin
      mask[c.vi] = 1'b1;
    end
    return mask;
  endfunction

  function automatic element_t exact(input logic [63:0] value);
    element_t state;
    state        = '0;
    state.count  = 3'd1;
    state.values = '0;
    state.values[0] = value;
    return state;
  endfunction

  function automatic bit element_allows(input element_t state, input logic [63:0] value);
    if (state.any) begin
      return !$isunknown(value);
    end
    for (int n = 0; n < OPTIONS; n++) begin
      if (n < int'(state.count) && state.values[n] === value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic element_t element_merge(input element_t state, input element_t more);
    element_t result;
    result = state;
    if (more.any) begin
      result.any = 1'b1;
      return result;
    end
    for (int n = 0; n < OPTIONS; n++) begin
      if (n < int'(more.count)) begin
        result = element_add(result, more.values[n]);
      end
    end
    return result;
  endfunction

  function automatic element_t element_add(input element_t state, input logic [63:0] value);
    element_t result;
    result = state;
    if (result.any || element_allows(result, value)) begin
      return result;
    end
    if (int'(result.count) >= OPTIONS) begin
      result.any = 1'b1;
      return result;
    end
    result.values[result.count] = value;
    result.count = result.count + 3'd1;
    return result;
  endfunction

endpackage
