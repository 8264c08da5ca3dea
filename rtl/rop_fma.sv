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
    logic [7:0]  field;
    logic [23:0] mantissa;
  } operand_t;

  // Both formats share one datapath. A binary16 significand is placed in the
  // top 11 of the 24 mantissa bits, so only the exponent bias differs. field
  // is the biased exponent with subnormals at 1, and the biases are folded
  // into the constants of the exponent sums.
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
    u.field = normal ? field : 8'd1;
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

  // clamp to [0, 1] with nan to +0
  function automatic logic [31:0] clamped(input logic fp16, input logic [31:0] x);
    logic below_zero;
    logic above_one;
    below_zero = fp16 ? x[15] || x[14:0] > 15'h7c00 : x[31] || x[30:0] > 31'h7f80_0000;
    above_one = fp16 ? x[14:0] >= 15'h3c00 : x[30:0] >= 31'h3f80_0000;
    if (below_zero)
      return 32'h0;
    if (above_one)
      return fp16 ? 32'h0000_3c00 : 32'h3f80_0000;
    return x;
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

  // F1: partial product array and carry-save tree
  // An unsigned array is used so that no row is negative. The carry-save
  // pair then adds to the product without a wrap above bit 47.
  localparam int TREE_LEVELS = 7;

  function automatic int tree_rows(input int level);
    int rows;
    rows = 24;
    for (int i = 0; i < level; i++)
      rows = 2 * (rows / 3) + rows % 3;
    return rows;
  endfunction

  logic [47:0] tree [TREE_LEVELS + 1][24];

  always_comb begin
    for (int i = 0; i < 24; i++)
      tree[0][i] = b.mantissa[i] ? {24'b0, a.mantissa} << i : 48'b0;
    for (int level = 0; level < TREE_LEVELS; level++) begin
      for (int i = 0; i < 24; i++)
        tree[level+1][i] = '0;
      for (int group = 0; group < tree_rows(level) / 3; group++) begin
        tree[level+1][2*group] = tree[level][3*group] ^ tree[level][3*group+1] ^ tree[level][3*group+2];
        tree[level+1][2*group+1] = ((tree[level][3*group] & tree[level][3*group+1]) | (tree[level][3*group] & tree[level][3*group+2]) | (tree[level][3*group+1] & tree[level][3*group+2])) << 1;
      end
      for (int i = 3 * (tree_rows(level) / 3); i < tree_rows(level); i++)
        tree[level+1][i - tree_rows(level) / 3] = tree[level][i];
    end
  end

  // F1: addend alignment
  // The sum is formed in a 77-bit field with the product at bits 50..3 and
  // the unshifted addend at bits 76..53. reference is the exponent of bit 3.
  // Addend bits shifted below bit 1 are ORed into bit 0, which lies below the
  // guard bit of every result that has them.
  // An addend more than 27 binades above the product, and every addend of a
  // zero product, stays at the top. The product is then below a quarter of
  // the addend LSB and rounds as it would at its true position.
  logic signed [11:0] shift_raw;
  logic addend_top;
  logic addend_gone;
  logic [75:0] addend_shifted;
  logic [23:0] lost_mask;
  logic [76:0] aligned;
  logic signed [11:0] reference;

  assign shift_raw = {4'b0, a.field} + {4'b0, b.field} + ~{4'b0, c.field} + (in_fp16 ? 12'sd13 : -12'sd99);
  assign addend_top = a.zero || b.zero || shift_raw <= 0;
  assign addend_gone = shift_raw > 76;
  assign addend_shifted = {c.mantissa, 52'b0} >> shift_raw[6:0];

  always_comb begin
    for (int i = 0; i < 24; i++)
      lost_mask[i] = shift_raw[6:0] > 7'(52 + i);
  end

  always_comb begin
    if (addend_top)
      aligned = {c.mantissa, 53'b0};
    else if (addend_gone)
      aligned = {76'b0, !c.zero};
    else
      aligned = {addend_shifted, |(c.mantissa & lost_mask)};
  end

  assign reference = addend_top ? {4'b0, c.field} - (in_fp16 ? 12'sd88 : 12'sd200) : {4'b0, a.field} + {4'b0, b.field} - (in_fp16 ? 12'sd76 : 12'sd300);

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

  // F1: addend into the carry-save pair
  // The field gets a sign bit 77. In a subtraction the addend is inverted
  // here and the missing +1 is the carry-in of one of the two F2 adders.
  logic [77:0] product_sum;
  logic [77:0] product_carry;
  logic [77:0] addend_field;
  logic [77:0] merged_sum;
  logic [77:0] merged_carry;

  assign product_sum = {27'b0, tree[TREE_LEVELS][0], 3'b0};
  assign product_carry = {27'b0, tree[TREE_LEVELS][1], 3'b0};
  assign addend_field = subtract ? ~{1'b0, aligned} : {1'b0, aligned};
  assign merged_sum = product_sum ^ product_carry ^ addend_field;
  assign merged_carry = ((product_sum & product_carry) | (product_sum & addend_field) | (product_carry & addend_field)) << 1;

  logic [77:0] f1_sum;
  logic [77:0] f1_carry;
  logic signed [11:0] f1_reference;
  logic f1_product_sign;
  logic f1_addend_sign;
  logic f1_subtract;
  logic f1_fp16;
  logic f1_clamp;
  logic f1_special;
  logic [31:0] f1_special_value;

  always_ff @(posedge clk) begin
    f1_sum <= merged_sum;
    f1_carry <= merged_carry;
    f1_reference <= reference;
    f1_product_sign <= product_sign;
    f1_addend_sign <= addend_sign;
    f1_subtract <= subtract;
    f1_fp16 <= in_fp16;
    f1_clamp <= in_clamp;
    f1_special <= special;
    f1_special_value <= special_value;
  end

  // F2: compound adder
  // One Kogge-Stone carry tree gives both plain = sum + carry and
  // incremented = sum + carry + 1. With the addend inverted, incremented is
  // product - addend and a negative difference is taken as ~plain.
  logic [77:0] tree_generate [8];
  logic [77:0] tree_propagate [8];
  logic [77:0] half_sum;
  logic [77:0] plain;
  logic [77:0] incremented;
  logic negative;
  logic [76:0] magnitude;
  logic sum_sign;

  always_comb begin
    tree_generate[0] = f1_sum & f1_carry;
    tree_propagate[0] = f1_sum | f1_carry;
    for (int level = 0; level < 7; level++) begin
      for (int i = 0; i < 78; i++) begin
        if (i >= (1 << level)) begin
          tree_generate[level+1][i] = tree_generate[level][i] | (tree_propagate[level][i] & tree_generate[level][i - (1 << level)]);
          tree_propagate[level+1][i] = tree_propagate[level][i] & tree_propagate[level][i - (1 << level)];
        end else begin
          tree_generate[level+1][i] = tree_generate[level][i];
          tree_propagate[level+1][i] = tree_propagate[level][i];
        end
      end
    end
  end

  assign half_sum = f1_sum ^ f1_carry;
  assign plain = half_sum ^ {tree_generate[7][76:0], 1'b0};
  assign incremented = half_sum ^ {tree_generate[7][76:0] | tree_propagate[7][76:0], 1'b1};
  assign negative = f1_subtract && incremented[77];
  assign magnitude = !f1_subtract ? plain[76:0] : negative ? ~plain[76:0] : incremented[76:0];
  assign sum_sign = negative ? f1_addend_sign : f1_product_sign;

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
    f2_special_value <= f1_clamp ? clamped(f1_fp16, f1_special_value) : f1_special_value;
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

  // F4: normalisation and rounding decision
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
  logic f4_round_up;
  logic f4_huge;
  logic f4_sign;
  logic f4_fp16;
  logic f4_clamp;
  logic f4_special;
  logic [31:0] f4_special_value;

  always_ff @(posedge clk) begin
    f4_biased <= f3_biased[7:0];
    f4_fraction <= fraction;
    f4_round_up <= guard && (sticky || fraction[0]);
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
  logic [30:0] rounded;
  logic reaches_one;

  assign body = f4_fp16 ? {16'b0, f4_biased[4:0], f4_fraction[9:0]} : {f4_biased, f4_fraction};
  assign rounded = body + {30'b0, f4_round_up};
  assign reaches_one = f4_fp16 ? f4_biased[4:0] >= 5'd15 || (f4_biased[4:0] == 5'd14 && &f4_fraction[9:0] && f4_round_up) : f4_biased >= 8'd127 || (f4_biased == 8'd126 && &f4_fraction && f4_round_up);

  // F5: select and clamp
  // Special values were clamped in F2. Here the sign alone decides the
  // lower bound, so -0 and results rounded to -0 also clamp to +0.
  logic [31:0] result;

  always_comb begin
    if (f4_special)
      result = f4_special_value;
    else if (f4_clamp && f4_sign)
      result = 32'h0;
    else if (f4_clamp && (f4_huge || reaches_one))
      result = f4_fp16 ? 32'h0000_3c00 : 32'h3f80_0000;
    else if (f4_huge)
      result = infinity(f4_fp16, f4_sign);
    else if (f4_fp16)
      result = {16'b0, f4_sign, rounded[14:0]};
    else
      result = {f4_sign, rounded};
  end

  always_ff @(posedge clk)
    res_q <= result;

endmodule
