// ============================================================================
// vrf_addr_gen_setup.sv : walk set-up of one permute command
// ============================================================================
module vrf_addr_gen_setup
  import vrf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n_q,
  input  logic                        scan_en,
  input  logic [SLICE_BITS-1:0]       slice_id,

  input  logic                        start,
  input  logic [TAG_BITS-1:0]         start_tag,
  input  logic [1:0]                  start_op,
  input  logic [REG_BITS-1:0]         start_vd,
  input  logic [REG_BITS-1:0]         start_vs,
  input  logic [REG_BITS-1:0]         start_vi,
  input  logic [VL_BITS-1:0]          start_vl,
  input  logic [STRIDE_BITS-1:0]      start_stride,
  input  logic [STRIDE_BITS-1:0]      start_offset,
  input  logic [NF_BITS-1:0]          start_nf,

  output logic                        idle,
  output logic                        ready,
  input  logic                        take,

  output logic [TAG_BITS-1:0]         next_tag,
  output logic [1:0]                  next_op,
  output logic [REG_BITS-1:0]         next_vd,
  output logic [REG_BITS-1:0]         next_vs,
  output logic [REG_BITS-1:0]         next_vi,
  output logic [VL_BITS-1:0]          next_vl,
  output logic [LOCAL_BITS:0]         next_count,
  output logic [2*LOCAL_BITS-1:0]     next_lane_j,
  output logic [2*ELEM_IDX_BITS-1:0]  next_lane_rem,
  output logic [2*SRC_IDX_BITS-1:0]   next_lane_src,
  output logic [2*ELEM_IDX_BITS-1:0]  next_wrap_rem,
  output logic [2*SRC_IDX_BITS-1:0]   next_wrap_src,
  output logic [LOCAL_BITS-1:0]       next_step_rem,
  output logic [SRC_IDX_BITS:0]       next_step_cross,
  output logic [SRC_IDX_BITS-1:0]     next_step_plain,
  output logic [SRC_IDX_BITS-1:0]     next_step_wrap
);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Segment: step 0 count and rotation, 1-3 divide, 4 thresholds and step
  // constants, 5-8 quotient and remainder of four start elements, 6-9 their
  // source index. Strided ends after step 1, indexed after step 0.
  localparam logic [3:0] LAST_SEGMENT = 4'd9;
  localparam logic [3:0] LAST_STRIDED = 4'd1;
  localparam logic [3:0] LAST_INDEXED = 4'd0;

  logic       busy_q;
  logic       ready_q;
  logic [3:0] step_q;
  logic [3:0] last_step;
  logic       finish;

  assign idle  = ~busy_q & ~ready_q;
  assign ready = ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      busy_q  <= 1'b0;
      ready_q <= 1'b0;
      step_q  <= 4'd0;
    end else begin
      if (start) begin
        busy_q <= 1'b1;
        step_q <= 4'd0;
      end else if (finish) begin
        busy_q <= 1'b0;
      end else if (busy_q) begin
        step_q <= step_q + 4'd1;
      end

      if (finish) begin
        ready_q <= 1'b1;
      end else if (take) begin
        ready_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command fields
  // --------------------------------------------------------------------------
  logic                   command_clk;
  logic [TAG_BITS-1:0]    tag_q;
  logic [1:0]             op_q;
  logic [REG_BITS-1:0]    vd_q;
  logic [REG_BITS-1:0]    vs_q;
  logic [REG_BITS-1:0]    vi_q;
  logic [VL_BITS-1:0]     vl_q;
  logic [STRIDE_BITS-1:0] stride_q;
  logic [STRIDE_BITS-1:0] offset_q;
  logic [NF_BITS-1:0]     nf_q;

  vrf_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    tag_q    <= start_tag;
    op_q     <= start_op;
    vd_q     <= start_vd;
    vs_q     <= start_vs;
    vi_q     <= start_vi;
    vl_q     <= start_vl;
    stride_q <= start_stride;
    offset_q <= start_offset;
    nf_q     <= start_nf;
  end

  logic is_segment;
  logic is_indexed;

  assign is_segment = (op_q == OP_SEGMENT);
  assign is_indexed = (op_q == OP_INDEXED);

  always_comb begin
    if (is_segment) begin
      last_step = LAST_SEGMENT;
    end else if (is_indexed) begin
      last_step = LAST_INDEXED;
    end else begin
      last_step = LAST_STRIDED;
    end
  end

  assign finish = busy_q & (step_q == last_step);

  logic step0;
  logic step1;
  logic step4;
  logic step5;
  logic step6;
  logic stage_rem;
  logic stage_src;

  assign step0     = busy_q & (step_q == 4'd0);
  assign step1     = busy_q & (step_q == 4'd1);
  assign step4     = busy_q & (step_q == 4'd4);
  assign step5     = busy_q & (step_q == 4'd5);
  assign step6     = busy_q & (step_q == 4'd6);
  assign stage_rem = busy_q & (step_q >= 4'd5) & (step_q <= 4'd8);
  assign stage_src = busy_q & (step_q >= 4'd6) & (step_q <= 4'd9);

  // --------------------------------------------------------------------------
  // Local element count and walk rotation
  // --------------------------------------------------------------------------
  // The walk starts at j0 = 4 (d & mask), mask 4, 6 and 7 for nf = 2, 4 and 8,
  // so that each source slice serves one destination slice in a pass.
  logic [LOCAL_BITS:0]   count;
  logic [2:0]            rotation_mask;
  logic [LOCAL_BITS-1:0] rotation;
  logic [LOCAL_BITS-1:0] first_j;
  logic [LOCAL_BITS:0]   second_sum;
  logic [LOCAL_BITS-1:0] second_j;
  logic [LOCAL_BITS:0]   count_q;
  logic [LOCAL_BITS-1:0] first_j_q;
  logic [LOCAL_BITS-1:0] second_j_q;

  always_comb begin
    if (vl_q > {6'd0, slice_id}) begin
      count = 6'((vl_q + 9'd7 - {6'd0, slice_id}) >> 3);
    end else begin
      count = 6'd0;
    end
  end

  always_comb begin
    rotation_mask = 3'b000;
    if (is_segment) begin
      case (nf_q)
        4'd2:    rotation_mask = 3'b100;
        4'd4:    rotation_mask = 3'b110;
        4'd8:    rotation_mask = 3'b111;
        default: rotation_mask = 3'b000;
      endcase
    end
  end

  assign rotation = {slice_id & rotation_mask, 2'b00};

  assign first_j    = ({1'b0, rotation} < count) ? rotation : 5'd0;
  assign second_sum = {1'b0, first_j} + 6'd1;
  assign second_j   = (second_sum < count) ? second_sum[LOCAL_BITS-1:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (step0) begin
      count_q    <= count;
      first_j_q  <= first_j;
      second_j_q <= second_j;
    end
  end

  // --------------------------------------------------------------------------
  // Segment length R = ceil(vl / nf), three quotient bits a step
  // --------------------------------------------------------------------------
  logic [VL_BITS-1:0] dividend;
  logic [VL_BITS-1:0] dividend_q;
  logic [VL_BITS-1:0] padded_q;
  logic [2:0]         partial_q;
  logic [VL_BITS-1:0] quotient_q;
  logic [2:0]         partial_next;
  logic [2:0]         quotient_bits;
  logic               divide_step;

  assign dividend    = vl_q + {5'd0, nf_q} - 9'd1;
  assign divide_step = busy_q & (step_q >= 4'd1) & (step_q <= 4'd3);

  always_comb begin
    logic [3:0] trial;
    partial_next = partial_q;
    for (int row = 0; row < 3; row++) begin
      trial = {partial_next, dividend_q[VL_BITS-1-row]};
      if (trial >= nf_q) begin
        trial = trial - nf_q;
        quotient_bits[2-row] = 1'b1;
      end else begin
        quotient_bits[2-row] = 1'b0;
      end
      partial_next = trial[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (step0) begin
      dividend_q <= dividend;
      padded_q   <= dividend;
      partial_q  <= 3'd0;
      quotient_q <= '0;
    end else if (divide_step) begin
      dividend_q <= {dividend_q[VL_BITS-4:0], 3'b000};
      partial_q  <= partial_next;
      quotient_q <= {quotient_q[VL_BITS-4:0], quotient_bits};
    end
  end

  // --------------------------------------------------------------------------
  // Field boundaries and step constants
  // --------------------------------------------------------------------------
  // A lane moves 16 elements a step: 16 = a R + b with b < R.
  localparam int THRESHOLD_BITS = VL_BITS + 3;

  logic [THRESHOLD_BITS-1:0]     segment_length;
  logic [7*THRESHOLD_BITS-1:0]   threshold;
  logic [7*THRESHOLD_BITS-1:0]   threshold_q;
  logic [LOCAL_BITS-1:0]         step_fields;
  logic [LOCAL_BITS-1:0]         step_rem;
  logic [LOCAL_BITS-1:0]         step_fields_q;
  logic [LOCAL_BITS-1:0]         step_rem_q;
  logic [SRC_IDX_BITS:0]         step_cross_q;
  logic [VL_BITS-1:0]            field_span_q;

  assign segment_length = {3'b000, quotient_q};

  assign threshold[0*THRESHOLD_BITS +: THRESHOLD_BITS] = segment_length;
  assign threshold[1*THRESHOLD_BITS +: THRESHOLD_BITS] = segment_length << 1;
  assign threshold[2*THRESHOLD_BITS +: THRESHOLD_BITS] = segment_length + (segment_length << 1);
  assign threshold[3*THRESHOLD_BITS +: THRESHOLD_BITS] = segment_length << 2;
  assign threshold[4*THRESHOLD_BITS +: THRESHOLD_BITS] = segment_length + (segment_length << 2);
  assign threshold[5*THRESHOLD_BITS +: THRESHOLD_BITS] = (segment_length << 1) + (segment_length << 2);
  assign threshold[6*THRESHOLD_BITS +: THRESHOLD_BITS] = (segment_length << 3) - segment_length;

  always_comb begin
    step_fields = 5'd0;
    step_rem    = 5'd16;
    if (quotient_q <= 9'd16) begin
      case (quotient_q[4:0])
        5'd1:    begin step_fields = 5'd16; step_rem = 5'd0; end
        5'd2:    begin step_fields = 5'd8;  step_rem = 5'd0; end
        5'd3:    begin step_fields = 5'd5;  step_rem = 5'd1; end
        5'd4:    begin step_fields = 5'd4;  step_rem = 5'd0; end
        5'd5:    begin step_fields = 5'd3;  step_rem = 5'd1; end
        5'd6:    begin step_fields = 5'd2;  step_rem = 5'd4; end
        5'd7:    begin step_fields = 5'd2;  step_rem = 5'd2; end
        5'd8:    begin step_fields = 5'd2;  step_rem = 5'd0; end
        5'd16:   begin step_fields = 5'd1;  step_rem = 5'd0; end
        default: begin step_fields = 5'd1;  step_rem = 5'd16 - quotient_q[4:0]; end
      endcase
    end
  end

  logic threshold_clk;

  vrf_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (step4),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    threshold_q   <= threshold;
    step_fields_q <= step_fields;
    step_rem_q    <= step_rem;
    step_cross_q  <= {5'd0, step_rem} - {1'b0, quotient_q};
    field_span_q  <= padded_q - {6'd0, partial_q};
  end

  // --------------------------------------------------------------------------
  // Quotient and remainder of the start elements
  // --------------------------------------------------------------------------
  // Elements 8j + d for j = first, second, 0 and 1 pass one a step.
  logic [ELEM_IDX_BITS-1:0]  element;
  logic [ELEM_IDX_BITS-1:0]  element_rem;
  logic [2:0]                element_field;
  logic [ELEM_IDX_BITS-1:0]  element_rem_q;
  logic [2:0]                element_field_q;

  always_comb begin
    case (step_q[1:0])
      2'd1:    element = {first_j_q, slice_id};
      2'd2:    element = {second_j_q, slice_id};
      2'd3:    element = {5'd0, slice_id};
      default: element = {5'd1, slice_id};
    endcase
  end

  always_comb begin
    logic [THRESHOLD_BITS:0] difference;
    element_rem   = element;
    element_field = 3'd0;
    for (int field = 1; field < 8; field++) begin
      difference = {5'd0, element} - {1'b0, threshold_q[(field-1)*THRESHOLD_BITS +: THRESHOLD_BITS]};
      if (!difference[THRESHOLD_BITS]) begin
        element_rem   = difference[ELEM_IDX_BITS-1:0];
        element_field = field[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_rem) begin
      element_rem_q   <= element_rem;
      element_field_q <= element_field;
    end
  end

  // --------------------------------------------------------------------------
  // Multiply-add: source index rem * nf + field, strided start, step constant
  // --------------------------------------------------------------------------
  logic [ELEM_IDX_BITS-1:0] product_a;
  logic [NF_BITS-1:0]       product_b;
  logic [SRC_IDX_BITS-1:0]  product_c;
  logic [SRC_IDX_BITS-1:0]  product;

  always_comb begin
    if (!is_segment) begin
      product_a = stride_q;
      product_b = {1'b0, slice_id};
      product_c = {1'b0, offset_q};
    end else if (step5) begin
      product_a = {3'd0, step_rem_q};
      product_b = nf_q;
      product_c = {4'd0, step_fields_q};
    end else begin
      product_a = element_rem_q;
      product_b = nf_q;
      product_c = {6'd0, element_field_q};
    end
  end

  assign product = SRC_IDX_BITS'(product_a * product_b) + product_c;

  // --------------------------------------------------------------------------
  // Next context
  // --------------------------------------------------------------------------
  logic [ELEM_IDX_BITS-1:0] lane_rem_q   [2];
  logic [SRC_IDX_BITS-1:0]  lane_src_q   [2];
  logic [ELEM_IDX_BITS-1:0] wrap_rem_q   [2];
  logic [SRC_IDX_BITS-1:0]  wrap_src_q   [2];
  logic [SRC_IDX_BITS-1:0]  step_plain_q;
  logic [SRC_IDX_BITS-1:0]  step_wrap_q;
  logic [LOCAL_BITS-1:0]    strided_rem_q;
  logic [SRC_IDX_BITS:0]    strided_cross_q;
  logic [SRC_IDX_BITS-1:0]  stride_eight;

  assign stride_eight = {stride_q[5:0], 3'b000};

  always_ff @(posedge clk) begin
    if (is_segment) begin
      if (step5) begin
        step_plain_q <= product;
      end
      if (step6) begin
        step_wrap_q <= step_plain_q + ~field_span_q + 9'd2;
      end
      if (stage_src) begin
        case (step_q[1:0])
          2'd2: begin
            lane_rem_q[0] <= element_rem_q;
            lane_src_q[0] <= product;
          end
          2'd3: begin
            lane_rem_q[1] <= element_rem_q;
            lane_src_q[1] <= product;
          end
          2'd0: begin
            wrap_rem_q[0] <= element_rem_q;
            wrap_src_q[0] <= product;
          end
          default: begin
            wrap_rem_q[1] <= element_rem_q;
            wrap_src_q[1] <= product;
          end
        endcase
      end
    end else begin
      if (step0) begin
        lane_src_q[0] <= product;
        wrap_src_q[0] <= product;
      end
      if (step1) begin
        lane_src_q[1] <= lane_src_q[0] + stride_eight;
        wrap_src_q[1] <= lane_src_q[0] + stride_eight;
        step_plain_q  <= {stride_q[4:0], 4'b0000};
        step_wrap_q   <= {stride_q[4:0], 4'b0000};
      end
      if (step0) begin
        lane_rem_q[0] <= '0;
        lane_rem_q[1] <= '0;
        wrap_rem_q[0] <= '0;
        wrap_rem_q[1] <= '0;
      end
    end
  end

  // Strided walks never cross a field: the remainder stays 0 and the cross
  // test 0 + (-1) stays negative.
  assign strided_rem_q   = '0;
  assign strided_cross_q = '1;

  assign next_tag        = tag_q;
  assign next_op         = op_q;
  assign next_vd         = vd_q;
  assign next_vs         = vs_q;
  assign next_vi         = vi_q;
  assign next_vl         = vl_q;
  assign next_count      = count_q;
  assign next_lane_j     = {second_j_q, first_j_q};
  assign next_lane_rem   = {lane_rem_q[1], lane_rem_q[0]};
  assign next_lane_src   = {lane_src_q[1], lane_src_q[0]};
  assign next_wrap_rem   = {wrap_rem_q[1], wrap_rem_q[0]};
  assign next_wrap_src   = {wrap_src_q[1], wrap_src_q[0]};
  assign next_step_rem   = is_segment ? step_rem_q   : strided_rem_q;
  assign next_step_cross = is_segment ? step_cross_q : strided_cross_q;
  assign next_step_plain = step_plain_q;
  assign next_step_wrap  = step_wrap_q;

endmodule
