module arith_harness;
  import rop_model_pkg::*;

  localparam int RECORD_WORDS = 28;
  localparam int CAPACITY = 1 << 15;

  logic [31:0] memory [RECORD_WORDS*CAPACITY];
  string path;
  int count;
  rm_tile tile;

  function automatic logic [127:0] words4(int at);
    return {memory[at+3], memory[at+2], memory[at+1], memory[at]};
  endfunction

  function automatic logic [511:0] words16(int at);
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = memory[at+i];
    return value;
  endfunction

  initial begin
    logic [31:0] kind;
    bit fp16;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [1:0] flags;
    logic [31:0] ctrl;
    int channel;
    logic [127:0] konst;
    logic [511:0] source;
    int at;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "missing +vectors=<file>");
    foreach (memory[i]) memory[i] = '0;
    $readmemh(path, memory);
    tile = new();
    count = 0;

    for (int v = 0; v < CAPACITY; v++) begin
      at = v * RECORD_WORDS;
      kind = memory[at];
      if (kind == 0) break;
      fp16 = memory[at+1][0];
      a = memory[at+2];
      b = memory[at+3];
      c = memory[at+4];
      flags = memory[at+5][1:0];
      ctrl = memory[at+6];
      channel = int'(memory[at+7]);
      konst = words4(at + 8);
      source = words16(at + 12);

      case (kind)
        1: $display("result %0d %h", v, rm_round32_to(fp16, a));
        2: $display("result %0d %h", v, rm_one_minus(fp16, a));
        3: $display("result %0d %h", v, rm_mul(fp16, a, b));
        4: $display("result %0d %h", v, rm_fma(fp16, a, b, c, flags[0], flags[1]));
        5: $display("result %0d %h", v, rm_min(fp16, a, b));
        6: $display("result %0d %h", v, rm_max(fp16, a, b));
        7: $display("result %0d %h", v, rm_clamp(fp16, a));
        8: $display("result %0d %h", v, rm_blend_channel(fp16, ctrl, konst, channel, source[127:0], a));
        9: begin
          tile = new(fp16, a);
          $display("result %0d 0", v);
        end
        10: begin
          tile.fill(a[9:0], source[127:0]);
          $display("result %0d 0", v);
        end
        11: begin
          tile.quad(a[3:0], b[4:0], c[3:0], source, ctrl, konst);
          $display("result %0d 0", v);
        end
        12: $display("result %0d %h", v, tile.word(a[9:0]));
        13: $display("result %0d %h", v, tile.address(a[9:0]));
        14: $display("result %0d %0d", v, tile.quad_dropped);
        default: $fatal(1, "unknown vector kind %0d at %0d", kind, v);
      endcase
      count++;
    end

    $display("vectors %0d", count);
    $finish;
  end

endmodule
