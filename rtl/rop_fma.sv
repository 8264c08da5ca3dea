module rop_fma import rop_pkg::*; (
  input  logic        clk,
  input  logic        in_fp16,
  input  logic        in_neg_prod,
  input  logic        in_neg_add,
  input  logic        in_min,
  input  logic        in_max,
  input  logic        in_clamp,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  output logic [31:0] res_q
);

  typedef struct packed {
    logic        sign;
    logic        zero;
    logic        inf;
    logic        nan;
    logic [11:0] exponent;
    logic [23:0] mantissa;
  } operand_t;

  // Both formats share one datapath. A binary16 significand is placed in the
  // top 11 of the 24 mantissa bits, so only the exponent bias differs.
  function automatic operand_t unpack(input logic fp16, input logic [31:0] x);
    operand_t u;
    logic [7:0] field;
    logic [22:0] fraction;
    logic saturated;
    logic normal;
    field = fp16 ? {3'b000, x[14:10]} : x[30:23];
    fraction = fp16 ? {x[9:0], 13'b0} : x[22:0];
    saturated = fp16 ? &x[14:10] : &x[30:23];
    normal = |field;
    u.sign = fp16 ? x[15] : x[31];
    u.zero = !normal && fraction == '0;
    u.inf = saturated && fraction == '0;
    u.nan = saturated && fraction != '0;
    u.exponent = (normal ? {4'b0, field} : 12'd1) - (fp16 ? 12'd15 : 12'd127);
    u.mantissa = {normal, fraction};
    return u;
  endfunction

  // total order with -0 below +0, nan excluded by the caller
  function automatic logic below(input logic fp16, input logic [31:0] x, input logic [31:0] y);
    logic x_sign;
    logic y_sign;
    logic [30:0] x_magnitude;
    logic [30:0] y_magnitude;
    x_sign = fp16 ? x[15] : x[31];
    y_sign = fp16 ? y[15] : y[31];
    x_magnitude = fp16 ? {16'b0, x[14:0]} : x[30:0];
    y_magnitude = fp16 ? {16'b0, y[14:0]} : y[30:0];
    return (x_sign && !y_sign) || (!x_sign && !y_sign && x_magnitude < y_magnitude) || (x_sign && y_sign && x_magnitude > y_magnitude);
  endfunction

  function automatic logic [31:0] infinity(input logic fp16, input logic sign);
    return fp16 ? {16'b0, sign, 5'h1f, 10'b0} : {sign, 8'hff, 23'b0};
  endfunction

  // F1: operand decode
  operand_t a;
  operand_t b;
  operand_t c;
  logic product_sign;
  logic addend_sign;
  logic subtract;

  assign a = unpack(in_fp16, in_a);
  assign b = unpack(in_fp16, in_b);
  assign c = unpack(in_fp16, in_c);
  assign product_sign = a.sign ^ b.sign ^ in_neg_prod;
  assign addend_sign = c.sign ^ in_neg_add;
  assign subtract = product_sign ^ addend_sign;

  // F1: significand product
  logic [47:0] product;

  assign product = a.mantissa * b.mantissa;

  // F1: addend alignment
  // The sum is formed in a 77-bit field. The product sits at bits 50..3 and
  // the unshifted addend at bits 76..53. Bit 0 collects the addend bits shifted
  // past bit 1, which is below the guard bit of every result that has them.
  // An addend more than 27 binades above the product is not shifted further
  // up. The product then stays below a quarter of the addend LSB and rounds
  // the same way as at its true position.
  logic signed [11:0] product_exponent;
  logic signed [11:0] shift_raw;
  logic addend_top;
  logic [6:0] align_shift;
  logic [99:0] addend_wide;
  logic [76:0] aligned;
  logic signed [11:0] reference;

  assign product_exponent = a.exponent + b.exponent;
  assign shift_raw = 12'sd27 + product_exponent - c.exponent;
  assign addend_top = a.zero || b.zero || shift_raw <= 0;
  assign align_shift = addend_top ? 7'd0 : shift_raw > 80 ? 7'd80 : shift_raw[6:0];
  assign addend_wide = {c.mantissa, 76'b0} >> align_shift;
  assign aligned = {addend_wide[99:24], |addend_wide[23:0]};
  assign reference = addend_top ? c.exponent - 12'sd73 : product_exponent - 12'sd46;

  // F1: special results
  logic invalid;
  logic minmax;
  logic pick_a;
  logic special;
  logic [31:0] special_value;

  assign minmax = in_min || in_max;
  assign invalid = minmax ? a.nan || c.nan : a.nan || b.nan || c.nan || (a.inf && b.zero) || (a.zero && b.inf) || ((a.inf || b.inf) && c.inf && subtract);
  assign pick_a = in_min ? below(in_fp16, in_a, in_c) : below(in_fp16, in_c, in_a);
  assign special = minmax || invalid || a.inf || b.inf || c.inf;

  always_comb begin
    if (invalid)
      special_value = in_fp16 ? QNAN16 : QNAN32;
    else if (minmax)
      special_value = pick_a ? in_a : in_c;
    else
      special_value = infinity(in_fp16, (a.inf || b.inf) ? product_sign : addend_sign);
  end

  logic [47:0] f1_product;
  logic [76:0] f1_aligned;
  logic signed [11:0] f1_reference;
  logic f1_product_sign;
  logic f1_addend_sign;
  logic f1_subtract;
  logic f1_fp16;
  logic f1_clamp;
  logic f1_special;
  logic [31:0] f1_special_value;

  always_ff @(posedge clk) begin
    f1_product <= product;
    f1_aligned <= aligned;
    f1_reference <= reference;
    f1_product_sign <= product_sign;
    f1_addend_sign <= addend_sign;
    f1_subtract <= subtract;
    f1_fp16 <= in_fp16;
    f1_clamp <= in_clamp;
    f1_special <= special;
    f1_special_value <= special_value;
  end

  // F2: signed magnitude add
  logic [76:0] product_field;
  logic [76:0] total;
  logic [77:0] difference;
  logic [76:0] reverse;
  logic [76:0] magnitude;
  logic sum_sign;

  assign product_field = {26'b0, f1_product, 3'b0};
  assign total = product_field + f1_aligned;
  assign difference = {1'b0, product_field} - {1'b0, f1_aligned};
  assign reverse = f1_aligned - product_field;
  assign magnitude = !f1_subtract ? total : difference[77] ? reverse : difference[76:0];
  assign sum_sign = f1_subtract && difference[77] ? f1_addend_sign : f1_product_sign;

  logic [76:0] f2_magnitude;
  logic signed [11:0] f2_reference;
  logic f2_sign;
  logic f2_subtract;
  logic f2_fp16;
  logic f2_clamp;
  logic f2_special;
  logic [31:0] f2_special_value;

  always_ff @(posedge clk) begin
    f2_magnitude <= magnitude;
    f2_reference <= f1_reference;
    f2_sign <= sum_sign;
    f2_subtract <= f1_subtract;
    f2_fp16 <= f1_fp16;
    f2_clamp <= f1_clamp;
    f2_special <= f1_special;
    f2_special_value <= f1_special_value;
  end

  // F3: leading zero count
  logic [127:0] count_input;
  logic [63:0] level_valid [7];
  logic [6:0] level_count [7][64];
  logic [6:0] leading_zeros;
  logic nonzero;

  assign count_input = {f2_magnitude, 51'b0};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      level_valid[0][i] = count_input[2*i+1] || count_input[2*i];
      level_count[0][i] = {6'b0, !count_input[2*i+1]};
    end
    for (int level = 1; level < 7; level++) begin
      for (int i = 0; i < 64; i++) begin
        level_valid[level][i] = 1'b0;
        level_count[level][i] = '0;
      end
      for (int i = 0; i < (64 >> level); i++) begin
        level_valid[level][i] = level_valid[level-1][2*i+1] || level_valid[level-1][2*i];
        if (level_valid[level-1][2*i+1])
          level_count[level][i] = level_count[level-1][2*i+1];
        else
          level_count[level][i] = level_count[level-1][2*i] | (7'd1 << level);
      end
    end
  end

  assign leading_zeros = level_count[6][0];
  assign nonzero = level_valid[6][0];

  // F3: shift limit at the bottom of the exponent range
  // limit is the shift that gives the top field bit a weight of 2^emin. The
  // alignment keeps it at zero or above.
  logic signed [11:0] limit;
  logic [6:0] limit_clipped;
  logic normal;
  logic [6:0] normal_shift;
  logic signed [11:0] biased;

  assign limit = f2_reference + (f2_fp16 ? 12'sd87 : 12'sd199);
  assign limit_clipped = limit > 77 ? 7'd77 : limit[6:0];
  assign normal = nonzero && leading_zeros <= limit_clipped;
  assign normal_shift = normal ? leading_zeros : limit_clipped;
  assign biased = normal ? f2_reference + (f2_fp16 ? 12'sd88 : 12'sd200) - {5'b0, leading_zeros} : 12'sd0;

  logic [76:0] f3_magnitude;
  logic [6:0] f3_shift;
  logic signed [11:0] f3_biased;
  logic f3_sign;
  logic f3_fp16;
  logic f3_clamp;
  logic f3_special;
  logic [31:0] f3_special_value;

  always_ff @(posedge clk) begin
    f3_magnitude <= f2_magnitude;
    f3_shift <= normal_shift;
    f3_biased <= biased;
    f3_sign <= f2_sign && !(f2_subtract && !nonzero);
    f3_fp16 <= f2_fp16;
    f3_clamp <= f2_clamp;
    f3_special <= f2_special;
    f3_special_value <= f2_special_value;
  end

  // F4: normalisation
  logic [76:0] normalized;
  logic [22:0] fraction;
  logic guard;
  logic sticky;
  logic huge;

  assign normalized = f3_magnitude << f3_shift;
  assign fraction = f3_fp16 ? {13'b0, normalized[75:66]} : normalized[75:53];
  assign guard = f3_fp16 ? normalized[65] : normalized[52];
  assign sticky = f3_fp16 ? |normalized[64:0] : |normalized[51:0];
  assign huge = f3_biased >= (f3_fp16 ? 12'sd31 : 12'sd255);

  logic [7:0] f4_biased;
  logic [22:0] f4_fraction;
  logic f4_guard;
  logic f4_sticky;
  logic f4_huge;
  logic f4_sign;
  logic f4_fp16;
  logic f4_clamp;
  logic f4_special;
  logic [31:0] f4_special_value;

  always_ff @(posedge clk) begin
    f4_biased <= f3_biased[7:0];
    f4_fraction <= fraction;
    f4_guard <= guard;
    f4_sticky <= sticky;
    f4_huge <= huge;
    f4_sign <= f3_sign;
    f4_fp16 <= f3_fp16;
    f4_clamp <= f3_clamp;
    f4_special <= f3_special;
    f4_special_value <= f3_special_value;
  end

  // F5: rounding
  // A carry out of the fraction moves into the exponent field, which also
  // turns the largest subnormal into the smallest normal and a rounded-up
  // maximum into infinity.
  logic [30:0] body;
  logic round_up;
  logic [30:0] rounded;
  logic [31:0] value;

  assign body = f4_fp16 ? {16'b0, f4_biased[4:0], f4_fraction[9:0]} : {f4_biased, f4_fraction};
  assign round_up = f4_guard && (f4_sticky || f4_fraction[0]);
  assign rounded = body + {30'b0, round_up};

  always_comb begin
    if (f4_special)
      value = f4_special_value;
    else if (f4_huge)
      value = infinity(f4_fp16, f4_sign);
    else if (f4_fp16)
      value = {16'b0, f4_sign, rounded[14:0]};
    else
      value = {f4_sign, rounded};
  end

  // F5: clamp to [0, 1]
  logic below_zero;
  logic above_one;
  logic [31:0] result;

  assign below_zero = f4_fp16 ? value[15] || value[14:0] > 15'h7c00 : value[31] || value[30:0] > 31'h7f80_0000;
  assign above_one = f4_fp16 ? value[14:0] >= 15'h3c00 : value[30:0] >= 31'h3f80_0000;

  always_comb begin
    if (!f4_clamp)
      result = value;
    else if (below_zero)
      result = 32'h0;
    else if (above_one)
      result = f4_fp16 ? 32'h0000_3c00 : 32'h3f80_0000;
    else
      result = value;
  end

  always_ff @(posedge clk)
    res_q <= result;

endmodule
