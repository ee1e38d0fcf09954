// ============================================================================
// vrf_lane_skid.sv : two-entry skid buffer of one lane port
// ============================================================================
module vrf_lane_skid #(
  parameter bit WITH_DATA = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_q_n,
  input  logic             scan_en,
  input  logic             hold,

  input  logic             in_valid,
  input  logic [4:0]       in_reg,
  input  logic [4:0]       in_elem,
  // verilator lint_off UNUSEDSIGNAL
  // Read ports tie the data input and keep no data registers.
  input  logic [63:0]      in_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic             in_ready,

  output logic [1:0]       load,
  output logic [9:0]       load_key,
  output logic [7:0]       load_bank,

  output logic [1:0]       valid,
  output logic [1:0]       head,
  output logic [1:0][9:0]  key,
  output logic [1:0][7:0]  bank,
  output logic [1:0][6:0]  addr,
  output logic [63:0]      head_data,
  output logic [1:0][63:0] slot_data,
  input  logic [1:0]       pop
);

  logic       ready_q;
  logic [1:0] valid_q;
  logic       write_slot_q;
  logic       read_slot_q;
  logic       accept;
  logic [1:0] valid_next;
  logic [2:0] bank_number;
  logic [6:0] load_addr;
  logic [1:0][63:0] data;

  // request decode ahead of the skid registers
  assign accept      = in_valid & ready_q;
  assign load[0]     = accept & ~write_slot_q;
  assign load[1]     = accept & write_slot_q;
  assign load_key    = {in_reg, in_elem};
  assign bank_number = vrf_pkg::bank_of(in_reg, in_elem);
  assign load_bank   = 8'b1 << bank_number;
  assign load_addr   = vrf_pkg::addr_of(in_reg, in_elem);

  // occupancy
  assign valid_next = (valid_q & ~pop) | load;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      valid_q      <= 2'b00;
      write_slot_q <= 1'b0;
      read_slot_q  <= 1'b0;
    end else begin
      valid_q      <= valid_next;
      write_slot_q <= write_slot_q ^ accept;
      read_slot_q  <= read_slot_q ^ (|pop);
    end
  end

  // Ready is cleared from the unregistered reset, one stage ahead of the
  // logic, so that no transfer is taken in a cycle in which the logic is reset.
  always_ff @(posedge clk) begin
    ready_q <= rst_n & ~hold & ~(&valid_next);
  end

  assign in_ready = ready_q;
  assign valid    = valid_q;
  assign head     = {read_slot_q, ~read_slot_q};

  // The head word is chosen here from a register, ahead of the bank write select.
  assign head_data = read_slot_q ? data[1] : data[0];
  assign slot_data = data;

  // entry registers
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic       gated_clk;
    logic [9:0] key_q;
    logic [7:0] bank_q;
    logic [6:0] addr_q;

    vrf_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[s]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      key_q  <= load_key;
      bank_q <= load_bank;
      addr_q <= load_addr;
    end

    assign key[s]  = key_q;
    assign bank[s] = bank_q;
    assign addr[s] = addr_q;

    if (WITH_DATA) begin : g_data
      logic [63:0] data_q;

      always_ff @(posedge gated_clk) begin
        data_q <= in_data;
      end

      assign data[s] = data_q;
    end else begin : g_no_data
      assign data[s] = '0;
    end
  end

endmodule
