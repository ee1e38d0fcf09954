// ============================================================================
// vrf_pkg.sv : shared widths and constants of the register file
// ============================================================================
package vrf_pkg;

  // register file geometry
  localparam int NUM_REGS       = 32;
  localparam int NUM_ELEMS      = 256;
  localparam int ELEM_BITS      = 64;
  localparam int NUM_SLICES     = 8;
  localparam int NUM_BANKS      = 8;
  localparam int LOCAL_ELEMS    = NUM_ELEMS / NUM_SLICES;
  localparam int BANK_WORDS     = 128;

  localparam int REG_BITS       = 5;
  localparam int LOCAL_BITS     = 5;
  localparam int ELEM_IDX_BITS  = 8;
  localparam int SLICE_BITS     = 3;
  localparam int BANK_BITS      = 3;
  localparam int ADDR_BITS      = 7;

  // lane ports of one slice
  localparam int READ_PORTS     = 3;
  localparam int WB_PORTS       = 2;

  // permute network
  localparam int NET_WIDTH      = 16;
  localparam int NET_PORTS      = NET_WIDTH / NUM_SLICES;
  localparam int PASS_DEPTH     = 16;
  localparam int PASS_PTR_BITS  = 4;

  // commands
  localparam int TAG_BITS       = 2;
  localparam int NUM_TAGS       = 4;
  localparam int CMD_TAG_BITS   = 4;
  localparam int VL_BITS        = 9;
  localparam int STRIDE_BITS    = 8;
  localparam int NF_BITS        = 4;
  localparam int SRC_IDX_BITS   = 9;

  localparam logic [1:0] OP_STRIDED  = 2'd0;
  localparam logic [1:0] OP_SEGMENT  = 2'd1;
  localparam logic [1:0] OP_INDEXED  = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // scan
  localparam int SLICE_CHAINS   = 4;
  localparam int TOP_CHAINS     = 8;
  localparam int SCAN_PORTS     = NUM_SLICES * SLICE_CHAINS + TOP_CHAINS;

  // bank of element j of register r
  function automatic logic [BANK_BITS-1:0] bank_of(input logic [REG_BITS-1:0] r,
                                                   input logic [LOCAL_BITS-1:0] j);
    logic [BANK_BITS-1:0] sum;
    sum = j[BANK_BITS-1:0] + r[BANK_BITS-1:0];
    return sum;
  endfunction

  // word address of element j of register r
  function automatic logic [ADDR_BITS-1:0] addr_of(input logic [REG_BITS-1:0] r,
                                                   input logic [LOCAL_BITS-1:0] j);
    return {r, j[LOCAL_BITS-1:3]};
  endfunction

endpackage
