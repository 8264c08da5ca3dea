package rop_bench_pkg;

  // operand kinds
  localparam int KIND_UNIT = 0;
  localparam int KIND_WIDE = 1;
  localparam int KIND_SPECIAL = 2;
  localparam int KIND_MIXED = 3;

  function automatic logic [31:0] make_ctrl(int color_src, int color_dst, int alpha_src, int alpha_dst,
                                            int color_op, int alpha_op, bit clamp);
    logic [31:0] ctrl;
    ctrl = '0;
    ctrl[2:0] = 3'(color_src);
    ctrl[6:4] = 3'(color_dst);
    ctrl[10:8] = 3'(alpha_src);
    ctrl[14:12] = 3'(alpha_dst);
    ctrl[18:16] = 3'(color_op);
    ctrl[22:20] = 3'(alpha_op);
    ctrl[24] = clamp;
    return ctrl;
  endfunction

  // every code of every field appears twice over index 0..15, because each multiplier is odd
  function automatic logic [31:0] sweep_ctrl(int index, int salt);
    return make_ctrl((index + salt) % 8, (3 * index + 1 + salt) % 8, (5 * index + 2) % 8,
                     (7 * index + 3 + salt) % 8, (3 * index + 2 * salt) % 8, (5 * index + 4 + salt) % 8,
                     1'(((index + salt) >> 2) & 1));
  endfunction

  class rop_stimulus;
    logic [63:0] state;

    function new(logic [63:0] start);
      state = (start == 0) ? 64'h1 : start;
    endfunction

    function logic [31:0] rnd();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32] ^ state[31:0];
    endfunction

    function int range(int low, int high);
      return low + int'(rnd() % (high - low + 1));
    endfunction

    function logic [31:0] unit32();
      case (rnd() % 16)
        0: return 32'h0000_0000;
        1: return 32'h3f80_0000;
        default: return {1'b0, 8'(range(110, 126)), 23'(rnd())};
      endcase
    endfunction

    function logic [31:0] wide32();
      return {1'(rnd()), 8'(range(112, 140)), 23'(rnd())};
    endfunction

    // signed zeros, subnormals of both formats, Inf, NaN, ties at FP16 precision, overflow edges, 1 +- ulp
    function logic [31:0] special32();
      logic sign;
      sign = 1'(rnd());
      case (rnd() % 15)
        0: return {sign, 31'h0};
        1: return {sign, 8'h00, 23'(rnd())};
        2: return {sign, 8'(range(1, 3)), 23'(rnd())};
        3: return {sign, 8'hff, 23'h0};
        4: return {sign, 8'hff, 1'(rnd()), 22'(rnd() | 1)};
        5: return {sign, 8'(range(102, 112)), 23'(rnd())};
        6: return {sign, 8'(range(102, 142)), 10'(rnd()), 13'h1000};
        7: return {sign, 8'(range(141, 143)), 23'(rnd())};
        8: return {1'b0, 8'(range(126, 128)), 23'h0};
        9: return 32'h3f80_0000 + 32'(range(-1, 1));
        10: return rnd();
        11: return {sign, 8'(range(100, 150)), 23'(rnd() & 32'h0070_0000)};
        12: return {sign, 8'(range(102, 104)), 10'(rnd()), 13'(rnd() & 32'h1000)};
        13: return {sign, 8'(range(125, 127)), 23'(rnd())};
        default: return wide32();
      endcase
    endfunction

    function logic [31:0] value32(int kind);
      case (kind)
        KIND_UNIT: return unit32();
        KIND_WIDE: return wide32();
        KIND_SPECIAL: return special32();
        default: begin
          case (rnd() % 10)
            0, 1, 2, 3, 4, 5: return unit32();
            6, 7, 8: return wide32();
            default: return special32();
          endcase
        end
      endcase
    endfunction

    function logic [15:0] value16(int kind);
      logic sign;
      sign = 1'(rnd());
      if (kind == KIND_UNIT || (kind == KIND_MIXED && rnd() % 2 == 0))
        return (rnd() % 8 == 0) ? 16'h3c00 : {1'b0, 5'(range(4, 14)), 10'(rnd())};
      if (kind == KIND_WIDE)
        return {sign, 5'(range(8, 22)), 10'(rnd())};
      case (rnd() % 9)
        0: return {sign, 15'h0};
        1: return {sign, 5'h00, 10'(rnd())};
        2: return {sign, 5'h1f, 10'h0};
        3: return {sign, 5'h1f, 10'(rnd() | 1)};
        4: return {sign, 5'h1e, 10'h3ff};
        5: return {sign, 5'h01, 10'(rnd())};
        6: return 16'h3c00 + 16'(range(-1, 1));
        7: return 16'(rnd());
        default: return {sign, 5'(range(8, 22)), 10'(rnd())};
      endcase
    endfunction

    function logic [127:0] fill_value(bit fp16, int kind);
      logic [127:0] data;
      if (fp16) begin
        for (int h = 0; h < 8; h++)
          data[16*h +: 16] = value16(kind);
      end else begin
        for (int c = 0; c < 4; c++)
          data[32*c +: 32] = value32(kind);
      end
      return data;
    endfunction

    function logic [511:0] quad_value(int kind);
      logic [511:0] color;
      for (int j = 0; j < 16; j++)
        color[32*j +: 32] = value32(kind);
      return color;
    endfunction

    function logic [127:0] konst(int kind);
      return {value32(kind), value32(kind), value32(kind), value32(kind)};
    endfunction

    function logic [3:0] mask();
      case (rnd() % 8)
        0: return 4'hf;
        1: return 4'(1 << (rnd() % 4));
        default: return 4'(rnd());
      endcase
    endfunction
  endclass

endpackage
