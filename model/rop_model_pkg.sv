package rop_model_pkg;
  // verilator lint_off UNUSEDSIGNAL

  localparam logic [31:0] RM_NAN32 = 32'h7fc0_0000;
  localparam logic [31:0] RM_NAN16 = 32'h0000_7e00;
  localparam logic [31:0] RM_ONE32 = 32'h3f80_0000;
  localparam logic [31:0] RM_ONE16 = 32'h0000_3c00;

  // An FP32 product and addend aligned to a common exponent need about 430 bits, so every
  // fused sum is held exactly and rounded once.
  localparam int RM_WIDE = 512;

  typedef logic [RM_WIDE-1:0] rm_wide_t;

  // operand in integer form, value = (-1)^sign * man * 2^exp
  typedef struct packed {
    logic        nan;
    logic        inf;
    logic        zero;
    logic        sign;
    logic [23:0] man;
    int          exp;
  } rm_num_t;

  function automatic logic [31:0] rm_nan(bit fp16);
    return fp16 ? RM_NAN16 : RM_NAN32;
  endfunction

  function automatic logic [31:0] rm_one(bit fp16);
    return fp16 ? RM_ONE16 : RM_ONE32;
  endfunction

  function automatic logic [31:0] rm_inf(bit fp16, logic sign);
    return fp16 ? {16'h0, sign, 15'h7c00} : {sign, 31'h7f80_0000};
  endfunction

  function automatic logic [31:0] rm_zero(bit fp16, logic sign);
    return fp16 ? {16'h0, sign, 15'h0} : {sign, 31'h0};
  endfunction

  function automatic rm_num_t rm_unpack(bit fp16, logic [31:0] x);
    rm_num_t num;
    logic [7:0] exp_field;
    logic [22:0] frac;
    logic all_ones;
    int bias;
    int frac_bits;

    if (fp16) begin
      num.sign = x[15];
      exp_field = {3'b0, x[14:10]};
      frac = {13'b0, x[9:0]};
      all_ones = (x[14:10] == 5'h1f);
      bias = 15;
      frac_bits = 10;
    end else begin
      num.sign = x[31];
      exp_field = x[30:23];
      frac = x[22:0];
      all_ones = (x[30:23] == 8'hff);
      bias = 127;
      frac_bits = 23;
    end

    num.nan = all_ones && (frac != 0);
    num.inf = all_ones && (frac == 0);
    num.zero = (exp_field == 0) && (frac == 0);
    if (exp_field == 0) begin
      num.man = {1'b0, frac};
      num.exp = 1 - bias - frac_bits;
    end else begin
      num.man = {1'b0, frac} | (24'd1 << frac_bits);
      num.exp = int'(exp_field) - bias - frac_bits;
    end
    return num;
  endfunction

  function automatic int rm_msb(rm_wide_t value);
    for (int i = RM_WIDE - 1; i >= 0; i--) begin
      if (value[i]) return i;
    end
    return -1;
  endfunction

  // RN-even of a nonzero magnitude * 2^exp at the target precision and range
  function automatic logic [31:0] rm_round(bit fp16, logic sign, rm_wide_t magnitude, int exp);
    int precision;
    int emin;
    int emax;
    int bias;
    int result_exp;
    int shift;
    rm_wide_t shifted;
    rm_wide_t rest_mask;
    logic [24:0] significand;
    logic round_bit;
    logic sticky;
    logic [7:0] exp_field;

    precision = fp16 ? 11 : 24;
    emin = fp16 ? -14 : -126;
    emax = fp16 ? 15 : 127;
    bias = fp16 ? 15 : 127;

    result_exp = rm_msb(magnitude) + exp;
    if (result_exp < emin) result_exp = emin;
    shift = result_exp - (precision - 1) - exp;

    if (shift <= 0) begin
      shifted = magnitude << (-shift);
      significand = shifted[24:0];
    end else begin
      shifted = magnitude >> shift;
      significand = shifted[24:0];
      round_bit = magnitude[shift-1];
      rest_mask = (rm_wide_t'(1) << (shift - 1)) - 1;
      sticky = |(magnitude & rest_mask);
      if (round_bit && (sticky || significand[0])) significand = significand + 1;
    end

    // carry out of the rounding
    if (significand[precision]) begin
      significand = significand >> 1;
      result_exp = result_exp + 1;
    end

    if (result_exp > emax) return rm_inf(fp16, sign);

    if (significand[precision-1]) exp_field = 8'(result_exp + bias);
    else exp_field = 8'd0;

    if (fp16) return {16'h0, sign, exp_field[4:0], significand[9:0]};
    return {sign, exp_field, significand[22:0]};
  endfunction

  // exact signed sum of two terms, one rounding, IEEE RN zero sign
  function automatic logic [31:0] rm_sum(bit fp16,
                                         logic sign_x, rm_wide_t mag_x, int exp_x,
                                         logic sign_y, rm_wide_t mag_y, int exp_y);
    int base;
    rm_wide_t aligned_x;
    rm_wide_t aligned_y;

    if (mag_x == 0 && mag_y == 0) return rm_zero(fp16, sign_x & sign_y);
    if (mag_x == 0) return rm_round(fp16, sign_y, mag_y, exp_y);
    if (mag_y == 0) return rm_round(fp16, sign_x, mag_x, exp_x);

    base = (exp_x < exp_y) ? exp_x : exp_y;
    aligned_x = mag_x << (exp_x - base);
    aligned_y = mag_y << (exp_y - base);

    if (sign_x == sign_y) return rm_round(fp16, sign_x, aligned_x + aligned_y, base);
    if (aligned_x == aligned_y) return rm_zero(fp16, 1'b0);
    if (aligned_x > aligned_y) return rm_round(fp16, sign_x, aligned_x - aligned_y, base);
    return rm_round(fp16, sign_y, aligned_y - aligned_x, base);
  endfunction

  function automatic logic [31:0] rm_round32_to(bit fp16, logic [31:0] x);
    rm_num_t num;

    num = rm_unpack(1'b0, x);
    if (num.nan) return rm_nan(fp16);
    if (num.inf) return rm_inf(fp16, num.sign);
    if (num.zero) return rm_zero(fp16, num.sign);
    return rm_round(fp16, num.sign, rm_wide_t'(num.man), num.exp);
  endfunction

  function automatic logic [31:0] rm_one_minus(bit fp16, logic [31:0] a);
    rm_num_t num;

    num = rm_unpack(1'b0, a);
    if (num.nan) return rm_nan(fp16);
    if (num.inf) return rm_inf(fp16, ~num.sign);
    return rm_sum(fp16, 1'b0, rm_wide_t'(1), 0, ~num.sign, rm_wide_t'(num.man), num.exp);
  endfunction

  function automatic logic [31:0] rm_mul(bit fp16, logic [31:0] a, logic [31:0] b);
    rm_num_t num_a;
    rm_num_t num_b;
    logic sign;

    num_a = rm_unpack(fp16, a);
    num_b = rm_unpack(fp16, b);
    sign = num_a.sign ^ num_b.sign;
    if (num_a.nan || num_b.nan) return rm_nan(fp16);
    if (num_a.inf || num_b.inf) begin
      if (num_a.zero || num_b.zero) return rm_nan(fp16);
      return rm_inf(fp16, sign);
    end
    if (num_a.zero || num_b.zero) return rm_zero(fp16, sign);
    return rm_round(fp16, sign, rm_wide_t'(num_a.man) * rm_wide_t'(num_b.man), num_a.exp + num_b.exp);
  endfunction

  function automatic logic [31:0] rm_fma(bit fp16, logic [31:0] a, logic [31:0] b, logic [31:0] c,
                                         bit neg_prod, bit neg_add);
    rm_num_t num_a;
    rm_num_t num_b;
    rm_num_t num_c;
    logic sign_p;
    logic sign_c;

    num_a = rm_unpack(fp16, a);
    num_b = rm_unpack(fp16, b);
    num_c = rm_unpack(fp16, c);
    sign_p = num_a.sign ^ num_b.sign ^ neg_prod;
    sign_c = num_c.sign ^ neg_add;

    if (num_a.nan || num_b.nan || num_c.nan) return rm_nan(fp16);
    if (num_a.inf || num_b.inf) begin
      if (num_a.zero || num_b.zero) return rm_nan(fp16);
      if (num_c.inf && sign_c != sign_p) return rm_nan(fp16);
      return rm_inf(fp16, sign_p);
    end
    if (num_c.inf) return rm_inf(fp16, sign_c);

    return rm_sum(fp16, sign_p, rm_wide_t'(num_a.man) * rm_wide_t'(num_b.man), num_a.exp + num_b.exp,
                  sign_c, rm_wide_t'(num_c.man), num_c.exp);
  endfunction

  // total order key, -0 below +0
  function automatic logic [16:0] rm_key16(logic [15:0] x);
    return x[15] ? {1'b0, ~x} : {1'b1, x};
  endfunction

  function automatic logic [32:0] rm_key32(logic [31:0] x);
    return x[31] ? {1'b0, ~x} : {1'b1, x};
  endfunction

  function automatic bit rm_less(bit fp16, logic [31:0] x, logic [31:0] y);
    if (fp16) return rm_key16(x[15:0]) < rm_key16(y[15:0]);
    return rm_key32(x) < rm_key32(y);
  endfunction

  function automatic bit rm_is_nan(bit fp16, logic [31:0] x);
    if (fp16) return x[14:10] == 5'h1f && x[9:0] != 0;
    return x[30:23] == 8'hff && x[22:0] != 0;
  endfunction

  function automatic logic [31:0] rm_min(bit fp16, logic [31:0] x, logic [31:0] y);
    if (rm_is_nan(fp16, x) || rm_is_nan(fp16, y)) return rm_nan(fp16);
    if (fp16) begin
      x[31:16] = 16'h0;
      y[31:16] = 16'h0;
    end
    return rm_less(fp16, y, x) ? y : x;
  endfunction

  function automatic logic [31:0] rm_max(bit fp16, logic [31:0] x, logic [31:0] y);
    if (rm_is_nan(fp16, x) || rm_is_nan(fp16, y)) return rm_nan(fp16);
    if (fp16) begin
      x[31:16] = 16'h0;
      y[31:16] = 16'h0;
    end
    return rm_less(fp16, x, y) ? y : x;
  endfunction

  function automatic logic [31:0] rm_clamp(bit fp16, logic [31:0] x);
    rm_num_t num;

    num = rm_unpack(fp16, x);
    if (num.nan || num.sign) return rm_zero(fp16, 1'b0);
    if (rm_less(fp16, rm_one(fp16), x)) return rm_one(fp16);
    return fp16 ? {16'h0, x[15:0]} : x;
  endfunction

  function automatic logic [31:0] rm_factor(bit fp16, logic [2:0] code, int c,
                                            logic [127:0] konst, logic [127:0] src_pixel);
    case (code)
      3'd1: return rm_one(fp16);
      3'd2: return rm_round32_to(fp16, src_pixel[127:96]);
      3'd3: return rm_one_minus(fp16, src_pixel[127:96]);
      3'd4: return rm_round32_to(fp16, konst[32*c +: 32]);
      3'd5: return rm_round32_to(fp16, konst[127:96]);
      default: return rm_zero(fp16, 1'b0);
    endcase
  endfunction

  function automatic logic [31:0] rm_blend_channel(bit fp16, logic [31:0] ctrl, logic [127:0] konst, int c,
                                                   logic [127:0] src_pixel, logic [31:0] dst);
    logic [2:0] src_code;
    logic [2:0] dst_code;
    logic [2:0] op;
    logic [31:0] source;
    logic [31:0] fs;
    logic [31:0] fd;
    logic [31:0] product;
    logic [31:0] result;

    if (c == 3) begin
      src_code = ctrl[10:8];
      dst_code = ctrl[14:12];
      op = ctrl[22:20];
    end else begin
      src_code = ctrl[2:0];
      dst_code = ctrl[6:4];
      op = ctrl[18:16];
    end
    if (op > 3'd4) op = 3'd0;

    // pass 1
    source = rm_round32_to(fp16, src_pixel[32*c +: 32]);
    fs = (op == 3'd3 || op == 3'd4) ? rm_one(fp16) : rm_factor(fp16, src_code, c, konst, src_pixel);
    fd = rm_factor(fp16, dst_code, c, konst, src_pixel);
    product = rm_mul(fp16, fs, source);

    // pass 2
    case (op)
      3'd1: result = rm_fma(fp16, fd, dst, product, 1'b1, 1'b0);
      3'd2: result = rm_fma(fp16, fd, dst, product, 1'b0, 1'b1);
      3'd3: result = rm_min(fp16, product, dst);
      3'd4: result = rm_max(fp16, product, dst);
      default: result = rm_fma(fp16, fd, dst, product, 1'b0, 1'b0);
    endcase

    if (ctrl[24]) result = rm_clamp(fp16, result);
    return result;
  endfunction

  // verilator lint_off DECLFILENAME
  class rm_tile;
    bit fp16;
    logic [31:0] base;
    bit quad_dropped;
    logic [127:0] words [1024];

    function new(bit tile_fp16 = 1'b0, logic [31:0] tile_base = 32'h0);
      fp16 = tile_fp16;
      base = {tile_base[31:14], 14'h0};
      quad_dropped = 1'b0;
      foreach (words[w]) words[w] = '0;
    endfunction

    function void fill(logic [9:0] w, logic [127:0] data);
      words[w] = data;
    endfunction

    function logic [127:0] word(logic [9:0] w);
      return words[w];
    endfunction

    function logic [31:0] address(logic [9:0] w);
      return {base[31:14], 14'h0} + {18'h0, w, 4'h0};
    endfunction

    function void quad(logic [3:0] qx, logic [4:0] qy, logic [3:0] mask, logic [511:0] color,
                       logic [31:0] ctrl, logic [127:0] konst);
      int x;
      int y;
      int index;
      int w;
      int half;
      logic [127:0] pixel;
      logic [127:0] src_pixel;
      logic [31:0] result;

      if (!fp16 && qy[4]) begin
        quad_dropped = 1'b1;
        return;
      end

      for (int p = 0; p < 4; p++) begin
        if (!mask[p]) continue;
        x = 2 * int'(qx) + (p & 1);
        y = 2 * int'(qy) + (p >> 1);
        src_pixel = color[128*p +: 128];

        if (fp16) begin
          index = y * 32 + x;
          w = index >> 1;
          half = index & 1;
          pixel = words[w];
          for (int c = 0; c < 4; c++) begin
            result = rm_blend_channel(1'b1, ctrl, konst, c, src_pixel, {16'h0, pixel[64*half + 16*c +: 16]});
            pixel[64*half + 16*c +: 16] = result[15:0];
          end
          words[w] = pixel;
        end else begin
          w = y * 32 + x;
          pixel = words[w];
          for (int c = 0; c < 4; c++) begin
            pixel[32*c +: 32] = rm_blend_channel(1'b0, ctrl, konst, c, src_pixel, pixel[32*c +: 32]);
          end
          words[w] = pixel;
        end
      end
    endfunction
  endclass
  // verilator lint_on DECLFILENAME

  // verilator lint_on UNUSEDSIGNAL
endpackage
