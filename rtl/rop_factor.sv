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

  // prefix increment, kept to log depth
  function automatic logic [30:0] increment(input logic [30:0] value, input logic carry_in);
    logic [30:0] ones;
    logic [30:0] carry;
    ones = value;
    for (int distance = 1; distance < 31; distance = distance * 2) begin
      for (int i = 30; i >= distance; i--) begin
        ones[i] = ones[i] & ones[i - distance];
      end
    end
    carry[0] = carry_in;
    for (int i = 1; i < 31; i++) begin
      carry[i] = carry_in && ones[i - 1];
    end
    return value ^ carry;
  endfunction

  // prefix adder, with the carry in entering last
  function automatic logic [27:0] add(input logic [27:0] a, input logic [27:0] b, input logic carry_in);
    logic [27:0] generate_bits;
    logic [27:0] propagate_bits;
    logic [27:0] carry;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int distance = 1; distance < 28; distance = distance * 2) begin
      for (int i = 27; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] || (propagate_bits[i] && generate_bits[i - distance]);
        propagate_bits[i] = propagate_bits[i] && propagate_bits[i - distance];
      end
    end
    carry[0] = carry_in;
    for (int i = 1; i < 28; i++) begin
      carry[i] = generate_bits[i - 1] || (propagate_bits[i - 1] && carry_in);
    end
    return a ^ b ^ carry;
  endfunction

  // 25 minus the position of the leading one
  function automatic logic [4:0] close_count(input logic [23:0] value);
    logic [23:0] above;
    logic [4:0] count;
    above = {1'b0, value[23:1]};
    for (int distance = 1; distance < 24; distance = distance * 2) begin
      for (int i = 0; i < 24 - distance; i++) begin
        above[i] = above[i] || above[i + distance];
      end
    end
    count = '0;
    for (int i = 0; i < 24; i++) begin
      if (value[i] && !above[i]) begin
        count = count | 5'(25 - i);
      end
    end
    return count;
  endfunction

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
    logic [30:0] packed_value;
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
    packed_value = increment({16'd0, exponent_field, shifted[34:25]}, round_bit && (sticky || shifted[25]));
    return {16'd0, sign, packed_value[14:0]};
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

  // x1 alignment of 1 and the source alpha
  // the sum is R * 2^(EB - 26), with EB the larger exponent clipped at 0. only a
  // positive alpha in [0.5, 2) can cancel more than one bit, and that sum is exact,
  // so its leading zero count is taken from the alpha bits in parallel with the adder
  logic alpha_sign;
  logic [7:0] alpha_exponent;
  logic [22:0] alpha_fraction;
  logic [23:0] alpha_significand;
  logic alpha_at_least_one;
  logic [6:0] big_exponent;
  logic [23:0] big_significand;
  logic [23:0] small_significand;
  logic [4:0] align_distance;
  logic align_beyond;
  logic [26:0] small_aligned;
  logic [26:0] small_lost;
  logic sticky;
  logic [27:0] aligned_sum;
  logic close;
  logic [22:0] fraction_low_zero;
  logic [23:0] below_one;
  logic [4:0] close_zeros;

  assign alpha_sign = in_src[127];
  assign alpha_exponent = in_src[126:119];
  assign alpha_fraction = in_src[118:96];
  assign alpha_significand = {alpha_exponent != 8'd0, alpha_fraction};
  assign alpha_at_least_one = alpha_exponent[7] || alpha_exponent == 8'd127;

  // the distances need no subtractor, because 127 - e is ~e for e below 128 and
  // e - 127 is e + 1 with the top bit dropped
  always_comb begin
    logic [7:0] exponent_plus_one;
    exponent_plus_one = 8'(increment(31'(alpha_exponent), 1'b1));
    if (alpha_at_least_one) begin
      big_exponent = exponent_plus_one[6:0];
      big_significand = alpha_significand;
      small_significand = 24'h80_0000;
      align_distance = exponent_plus_one[4:0];
      align_beyond = alpha_exponent > 8'd153;
    end else begin
      big_exponent = 7'd0;
      big_significand = 24'h80_0000;
      small_significand = alpha_significand;
      align_distance = ~alpha_exponent[4:0];
      align_beyond = alpha_exponent < 8'd101;
    end
  end

  // bits shifted out of the smaller operand are kept as a sticky bit in the lowest
  // position, so that the sum is odd exactly when it is inexact and rounds once at
  // either precision. in a subtraction the sticky bit becomes a late borrow
  assign small_aligned = align_beyond ? 27'd0 : {small_significand, 3'd0} >> align_distance;
  assign small_lost = {small_significand, 3'd0} << (5'd27 - align_distance);
  assign sticky = align_beyond ? small_significand != '0 : (align_distance != '0 && small_lost != '0);

  always_comb begin
    if (alpha_sign) begin
      aligned_sum = add({1'b0, big_significand, 3'd0}, {1'b0, small_aligned}, 1'b0);
      aligned_sum[0] = aligned_sum[0] || sticky;
    end else begin
      aligned_sum = add({1'b0, big_significand, 3'd0}, ~{1'b0, small_aligned}, !(sticky && !small_aligned[0]));
    end
  end

  always_comb begin
    fraction_low_zero = {~alpha_fraction[21:0], 1'b1};
    for (int distance = 1; distance < 23; distance = distance * 2) begin
      for (int i = 22; i >= distance; i--) begin
        fraction_low_zero[i] = fraction_low_zero[i] && fraction_low_zero[i - distance];
      end
    end
    below_one = alpha_fraction == '0 ? 24'h80_0000 : {1'b0, ~(alpha_fraction ^ fraction_low_zero)};
  end

  assign close = !alpha_sign && (alpha_exponent == 8'd126 || alpha_exponent == 8'd127);
  assign close_zeros = close_count(alpha_exponent[0] ? {alpha_fraction, 1'b0} : below_one);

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
  logic mid_close;
  logic [4:0] mid_close_zeros;
  logic [7:0] mid_exponent16;
  logic [7:0] mid_exponent32;
  logic [4:0] mid_subnormal_limit;
  logic mid_sum_negative;
  logic mid_alpha_one;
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
    mid_close <= close;
    mid_close_zeros <= close_zeros;
    mid_exponent16 <= 8'(big_exponent) + 8'd16;
    mid_exponent32 <= 8'(big_exponent) + 8'd128;
    mid_subnormal_limit <= big_exponent > 7'd16 ? 5'd31 : 5'(big_exponent + 7'd15);
    mid_sum_negative <= !alpha_sign && alpha_at_least_one;
    mid_alpha_one <= in_src[127:96] == ONE32;
    mid_alpha_nan <= alpha_exponent == 8'hff && alpha_fraction != '0;
    mid_alpha_inf <= alpha_exponent == 8'hff && alpha_fraction == '0;
  end

  // x2 rounding of 1 - a
  logic [4:0] sum_zeros;
  logic subnormal;
  logic [4:0] normalize_shift;
  logic [27:0] normalized;
  logic signed [8:0] exponent16;
  logic [7:0] exponent32;
  logic round16;
  logic round32;
  logic [30:0] rounded16;
  logic [30:0] rounded32;
  logic [31:0] one_minus;

  always_comb begin
    if (mid_close) begin
      sum_zeros = mid_close_zeros;
    end else if (mid_sum[27]) begin
      sum_zeros = 5'd0;
    end else if (mid_sum[26]) begin
      sum_zeros = 5'd1;
    end else begin
      sum_zeros = 5'd2;
    end
  end

  assign subnormal = mid_fp16 && sum_zeros > mid_subnormal_limit;
  assign normalize_shift = subnormal ? mid_subnormal_limit : sum_zeros;
  assign normalized = mid_sum << normalize_shift;
  assign exponent16 = 9'(mid_exponent16) - 9'(sum_zeros);
  assign exponent32 = mid_exponent32 - 8'(sum_zeros);
  assign round16 = normalized[16] && (normalized[15:0] != '0 || normalized[17]);
  assign round32 = normalized[3] && (normalized[2:0] != '0 || normalized[4]);
  assign rounded16 = increment({16'd0, subnormal ? 5'd0 : exponent16[4:0], normalized[26:17]}, round16);
  assign rounded32 = increment({exponent32, normalized[26:4]}, round32);

  always_comb begin
    if (mid_alpha_nan) begin
      one_minus = mid_fp16 ? QNAN16 : QNAN32;
    end else if (mid_alpha_inf && mid_fp16) begin
      one_minus = {16'd0, !mid_src[127], INF16[14:0]};
    end else if (mid_alpha_inf) begin
      one_minus = {!mid_src[127], INF32[30:0]};
    end else if (mid_alpha_one) begin
      one_minus = '0;
    end else if (mid_fp16 && exponent16 >= 9'sd31) begin
      one_minus = {16'd0, mid_sum_negative, INF16[14:0]};
    end else if (mid_fp16) begin
      one_minus = {16'd0, mid_sum_negative, rounded16[14:0]};
    end else begin
      one_minus = {mid_sum_negative, rounded32};
    end
  end

  // x2 conversion of the other operands
  logic [31:0] src_alpha;
  logic [31:0] src_target [4];
  logic [31:0] const_target [4];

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
