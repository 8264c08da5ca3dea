module rop_factor import rop_pkg::*; (
  input  logic         clk,
  input  logic         in_valid,
  input  logic         in_fp16,
  input  logic [127:0] in_src,
  input  logic [31:0]  in_ctrl,
  input  logic [127:0] in_const,
  output logic         out_valid,
  output logic [127:0] out_src,
  output logic [127:0] out_fs,
  output logic [127:0] out_fd,
  output logic [11:0]  out_op,
  output logic         out_clamp
);

  localparam logic [31:0] ONE32 = 32'h3f80_0000;
  localparam logic [31:0] ONE16 = 32'h0000_3c00;
  localparam logic [31:0] INF32 = 32'h7f80_0000;
  localparam logic [31:0] INF16 = 32'h0000_7c00;

  // fp32 value rounded to the target format
  function automatic logic [31:0] to_target(input logic fp16, input logic [31:0] x);
    logic sign;
    logic [7:0] exponent;
    logic [22:0] fraction;
    logic [35:0] shifted;
    logic [4:0] exponent_field;
    logic [3:0] shift;
    logic round_bit;
    logic sticky;
    logic [14:0] packed_value;
    sign = x[31];
    exponent = x[30:23];
    fraction = x[22:0];
    if (exponent == 8'hff && fraction != '0) begin
      return fp16 ? QNAN16 : QNAN32;
    end
    if (!fp16) begin
      return x;
    end
    if (exponent == 8'hff || exponent > 8'd142) begin
      return {16'd0, sign, INF16[14:0]};
    end
    if (exponent < 8'd101) begin
      return {16'd0, sign, 15'd0};
    end
    if (exponent < 8'd113) begin
      shift = 4'(8'd113 - exponent);
      exponent_field = 5'd0;
    end else begin
      shift = 4'd0;
      exponent_field = 5'(exponent - 8'd112);
    end
    shifted = {1'b1, fraction, 12'd0} >> shift;
    round_bit = shifted[24];
    sticky = shifted[23:0] != '0;
    packed_value = {exponent_field, shifted[34:25]} + 15'(round_bit && (sticky || shifted[25]));
    return {16'd0, sign, packed_value};
  endfunction

  // magnitude of 1 - a from the aligned sum, where the value is sum * 2^(exponent - 26)
  // and an inexact sum has its lowest bit set
  function automatic logic [30:0] round_sum(input logic fp16, input logic [27:0] sum, input logic [6:0] exponent);
    logic [4:0] lead;
    logic signed [9:0] result_exponent;
    logic [4:0] left_shift;
    logic [27:0] normalized;
    logic [7:0] exponent_field;
    logic round_bit;
    logic sticky;
    logic [30:0] packed_value;
    lead = '0;
    for (int i = 0; i < 28; i++) begin
      if (sum[i]) begin
        lead = 5'(i);
      end
    end
    result_exponent = 10'(exponent) - 10'sd26 + 10'(lead);
    if (sum == '0) begin
      return '0;
    end
    if (fp16) begin
      if (result_exponent > 10'sd15) begin
        return {16'd0, INF16[14:0]};
      end
      if (result_exponent < -10'sd14) begin
        left_shift = 5'(exponent) + 5'd15;
        exponent_field = 8'd0;
      end else begin
        left_shift = 5'd27 - lead;
        exponent_field = 8'(result_exponent + 10'sd15);
      end
      normalized = sum << left_shift;
      round_bit = normalized[16];
      sticky = normalized[15:0] != '0;
      packed_value = {16'd0, exponent_field[4:0], normalized[26:17]} + 31'(round_bit && (sticky || normalized[17]));
    end else begin
      left_shift = 5'd27 - lead;
      exponent_field = 8'(result_exponent + 10'sd127);
      normalized = sum << left_shift;
      round_bit = normalized[3];
      sticky = normalized[2:0] != '0;
      packed_value = {exponent_field, normalized[26:4]} + 31'(round_bit && (sticky || normalized[4]));
    end
    return packed_value;
  endfunction

  function automatic logic [31:0] select_factor(input logic fp16, input logic [2:0] code,
                                                input logic [31:0] src_alpha, input logic [31:0] one_minus,
                                                input logic [31:0] const_color, input logic [31:0] const_alpha);
    case (code)
      FACTOR_ONE: return fp16 ? ONE16 : ONE32;
      FACTOR_SRC_ALPHA: return src_alpha;
      FACTOR_ONE_MINUS_SRC_ALPHA: return one_minus;
      FACTOR_CONST_COLOR: return const_color;
      FACTOR_CONST_ALPHA: return const_alpha;
      default: return '0;
    endcase
  endfunction

  function automatic logic [2:0] normalize_op(input logic [2:0] op);
    return op > OP_MAX ? OP_ADD : op;
  endfunction

  // x1: align 1 and the source alpha
  logic alpha_sign;
  logic [7:0] alpha_exponent;
  logic [22:0] alpha_fraction;
  logic [7:0] alpha_exponent_min;
  logic alpha_at_least_one;
  logic [23:0] big_significand;
  logic [23:0] small_significand;
  logic [7:0] align_distance;
  logic [26:0] small_aligned;
  logic [26:0] small_lost;
  logic [27:0] aligned_sum;
  logic [6:0] sum_exponent;

  assign alpha_sign = in_src[127];
  assign alpha_exponent = in_src[126:119];
  assign alpha_fraction = in_src[118:96];
  assign alpha_exponent_min = alpha_exponent == 8'd0 ? 8'd1 : alpha_exponent;
  assign alpha_at_least_one = alpha_exponent_min >= 8'd127;

  always_comb begin
    if (alpha_at_least_one) begin
      big_significand = {alpha_exponent != 8'd0, alpha_fraction};
      small_significand = 24'h80_0000;
      align_distance = alpha_exponent_min - 8'd127;
      sum_exponent = 7'(alpha_exponent_min - 8'd127);
    end else begin
      big_significand = 24'h80_0000;
      small_significand = {alpha_exponent != 8'd0, alpha_fraction};
      align_distance = 8'd127 - alpha_exponent_min;
      sum_exponent = 7'd0;
    end
  end

  // Bits shifted out of the smaller operand are ORed into the lowest bit, so that
  // the sum is odd exactly when it is inexact and rounds once at either precision.
  always_comb begin
    small_aligned = {small_significand, 3'd0} >> align_distance[4:0];
    small_lost = {small_significand, 3'd0} << (5'd27 - align_distance[4:0]);
    small_aligned[0] = small_aligned[0] || small_lost != '0;
    if (align_distance > 8'd26) begin
      small_aligned = {26'd0, small_significand != '0};
    end
  end

  assign aligned_sum = alpha_sign ? {1'b0, big_significand, 3'd0} + {1'b0, small_aligned}
                                  : {1'b0, big_significand, 3'd0} - {1'b0, small_aligned};

  // x1 to x2 registers
  logic mid_valid;
  logic mid_fp16;
  logic [127:0] mid_src;
  logic [127:0] mid_const;
  logic [2:0] mid_color_src;
  logic [2:0] mid_color_dst;
  logic [2:0] mid_alpha_src;
  logic [2:0] mid_alpha_dst;
  logic [2:0] mid_color_op;
  logic [2:0] mid_alpha_op;
  logic mid_clamp;
  logic [27:0] mid_sum;
  logic [6:0] mid_sum_exponent;
  logic mid_sum_negative;
  logic mid_alpha_nan;
  logic mid_alpha_inf;

  always_ff @(posedge clk) begin
    mid_valid <= in_valid;
    mid_fp16 <= in_fp16;
    mid_src <= in_src;
    mid_const <= in_const;
    mid_color_src <= in_ctrl[2:0];
    mid_color_dst <= in_ctrl[6:4];
    mid_alpha_src <= in_ctrl[10:8];
    mid_alpha_dst <= in_ctrl[14:12];
    mid_color_op <= normalize_op(in_ctrl[18:16]);
    mid_alpha_op <= normalize_op(in_ctrl[22:20]);
    mid_clamp <= in_ctrl[24];
    mid_sum <= aligned_sum;
    mid_sum_exponent <= sum_exponent;
    mid_sum_negative <= !alpha_sign && alpha_at_least_one;
    mid_alpha_nan <= alpha_exponent == 8'hff && alpha_fraction != '0;
    mid_alpha_inf <= alpha_exponent == 8'hff && alpha_fraction == '0;
  end

  // x2: round 1 - a and convert the other operands
  logic [30:0] one_minus_magnitude;
  logic [31:0] one_minus;
  logic [31:0] src_alpha;
  logic [31:0] src_target [4];
  logic [31:0] const_target [4];

  assign one_minus_magnitude = round_sum(mid_fp16, mid_sum, mid_sum_exponent);

  always_comb begin
    if (mid_alpha_nan) begin
      one_minus = mid_fp16 ? QNAN16 : QNAN32;
    end else if (mid_alpha_inf && mid_fp16) begin
      one_minus = {16'd0, !mid_src[127], INF16[14:0]};
    end else if (mid_alpha_inf) begin
      one_minus = {!mid_src[127], INF32[30:0]};
    end else if (mid_fp16) begin
      one_minus = {16'd0, mid_sum_negative && mid_sum != '0, one_minus_magnitude[14:0]};
    end else begin
      one_minus = {mid_sum_negative && mid_sum != '0, one_minus_magnitude};
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      src_target[c] = to_target(mid_fp16, mid_src[32*c +: 32]);
      const_target[c] = to_target(mid_fp16, mid_const[32*c +: 32]);
    end
  end

  assign src_alpha = src_target[3];

  // factor select
  logic [127:0] fs_next;
  logic [127:0] fd_next;
  logic [11:0] op_next;

  logic [2:0] src_code [4];
  logic [2:0] dst_code [4];
  logic [2:0] channel_op [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      src_code[c] = c == 3 ? mid_alpha_src : mid_color_src;
      dst_code[c] = c == 3 ? mid_alpha_dst : mid_color_dst;
      channel_op[c] = c == 3 ? mid_alpha_op : mid_color_op;
      if (channel_op[c] == OP_MIN || channel_op[c] == OP_MAX) begin
        fs_next[32*c +: 32] = mid_fp16 ? ONE16 : ONE32;
      end else begin
        fs_next[32*c +: 32] = select_factor(mid_fp16, src_code[c], src_alpha, one_minus, const_target[c], const_target[3]);
      end
      fd_next[32*c +: 32] = select_factor(mid_fp16, dst_code[c], src_alpha, one_minus, const_target[c], const_target[3]);
      op_next[3*c +: 3] = channel_op[c];
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    out_valid <= mid_valid;
    out_src <= {src_target[3], src_target[2], src_target[1], src_target[0]};
    out_fs <= fs_next;
    out_fd <= fd_next;
    out_op <= op_next;
    out_clamp <= mid_clamp;
  end

endmodule
