package rop_bench_pkg;

  import rop_pkg::*;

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

  // issue schedule of the specification, cycle by cycle for one issue parity, over the stream accepted at the
  // ports
  class rop_schedule;

    typedef struct {
      longint     readable;
      longint     order;
      logic [3:0] left;
      bit         drop;
      bit         fp16;
      int         qx;
      int         qy;
    } quad_entry_t;

    typedef struct {
      longint readable;
      longint order;
      int     position;
    } fill_entry_t;

    typedef struct {
      bit         fill;
      bit         fp16;
      int         position;
      int         serial;
      longint     enter;
      logic [3:0] left;
      int         producer;
      int         neighbour;
    } item_t;

    int          parity;
    longint      order;
    int          serial;
    int          busy;
    int          fills_held;
    bit          quad_room;
    bit          fill_room;
    int          early_quads;
    int          early_fills;

    quad_entry_t quads [$];
    fill_entry_t fills [$];
    item_t       stages [$];
    item_t       queue [$];
    int          last_pixel [int];
    longint      issued_at [int];
    longint      retired_at [int];
    int          retiring [longint];
    logic [3:0]  pair_writes [longint];

    function new(int issue_parity);
      parity = issue_parity;
      early_quads = 0;
      early_fills = 0;
      clear();
    endfunction

    function void clear();
      order = 0;
      serial = 0;
      busy = 0;
      fills_held = 0;
      quad_room = 1'b1;
      fill_room = 1'b1;
      quads.delete();
      fills.delete();
      stages.delete();
      queue.delete();
      last_pixel.delete();
      issued_at.delete();
      retired_at.delete();
      retiring.delete();
      pair_writes.delete();
    endfunction

    // bank address times 8 plus bank, with an FP32 pixel at the even bank of its pair and a fill beat at the
    // even bank of the two it writes
    function int pixel_position(bit fp16, int qx, int qy, int p);
      if (fp16)
        return ((qy >> 1) * 16 + qx) * 8 + 4 * (qy & 1) + p;
      return (qy * 16 + qx) * 8 + 2 * p;
    endfunction

    function int previous_pixel(int position);
      return last_pixel.exists(position) ? last_pixel[position] : -1;
    endfunction

    // a job waits until its producer's job of the same channel issued 6 cycles before
    function bit channel_ready(item_t item, int c, longint n);
      if (item.producer < 0)
        return 1'b1;
      if (!issued_at.exists(4 * item.producer + c))
        return 1'b0;
      return n >= issued_at[4 * item.producer + c] + 6;
    endfunction

    function bit retired_before(int pixel, longint n);
      if (pixel < 0)
        return 1'b1;
      return retired_at.exists(pixel) && n > retired_at[pixel];
    endfunction

    // a fill beat waits for the older pixels of its bank pair and for a pixel write to its banks in n+2
    function bit fill_clear(item_t item, longint n);
      if (!retired_before(item.producer, n) || !retired_before(item.neighbour, n))
        return 1'b0;
      return !(pair_writes.exists(n + 2) && pair_writes[n + 2][item.position % 8 / 2]);
    endfunction

    function bit banks_overlap(item_t first, item_t second);
      if (second.fp16)
        return first.position % 8 == second.position % 8;
      return first.position % 8 / 2 == second.position % 8 / 2;
    endfunction

    function void note_write(longint n, int pair);
      if (!pair_writes.exists(n))
        pair_writes[n] = 4'b0000;
      pair_writes[n][pair] = 1'b1;
    endfunction

    // channels in order while they are ready and lanes are left, and the pixel's writes once it is complete
    function int take_channels(inout item_t item, input longint n, input int lanes);
      int taken;
      longint low;
      longint high;
      taken = 0;
      for (int c = 0; c < 4; c++)
        if (item.left[c]) begin
          if (taken == lanes || !channel_ready(item, c, n))
            break;
          issued_at[4 * item.serial + c] = n;
          item.left[c] = 1'b0;
          taken++;
        end
      if (taken > 0 && item.left == 4'b0000) begin
        retired_at[item.serial] = n + 14;
        if (retiring.exists(n + 14))
          retiring[n + 14]++;
        else
          retiring[n + 14] = 1;
        low = issued_at[4 * item.serial] > issued_at[4 * item.serial + 1] ? issued_at[4 * item.serial]
                                                                            : issued_at[4 * item.serial + 1];
        high = issued_at[4 * item.serial + 2] > issued_at[4 * item.serial + 3] ? issued_at[4 * item.serial + 2]
                                                                                 : issued_at[4 * item.serial + 3];
        if (item.fp16)
          note_write((low > high ? low : high) + 14, item.position % 8 / 2);
        else begin
          note_write(low + 14, item.position % 8 / 2);
          note_write(high + 14, item.position % 8 / 2);
        end
      end
      return taken;
    endfunction

    // one issue cycle over the two front items
    function void issue(longint n);
      item_t first;
      item_t second;
      int taken;
      if (queue.size() == 0)
        return;
      first = queue.pop_front();
      if (first.fill) begin
        if (!fill_clear(first, n)) begin
          queue.push_front(first);
          return;
        end
        fills_held--;
        if (queue.size() > 0 && !queue[0].fill) begin
          second = queue.pop_front();
          void'(take_channels(second, n, LANES));
          if (second.left != 4'b0000)
            queue.push_front(second);
        end
        return;
      end
      taken = take_channels(first, n, LANES);
      if (first.left != 4'b0000) begin
        queue.push_front(first);
        return;
      end
      if (queue.size() == 0)
        return;
      second = queue.pop_front();
      if (second.fill) begin
        if (fill_clear(second, n))
          fills_held--;
        else
          queue.push_front(second);
      end else begin
        if (!banks_overlap(first, second) && second.producer != first.serial)
          void'(take_channels(second, n, LANES - taken));
        if (second.left != 4'b0000)
          queue.push_front(second);
      end
    endfunction

    // one covered pixel or fill beat a cycle, while the queue and the in-flight ring keep room for it
    function void take_item(longint n, int queued);
      quad_entry_t quad;
      item_t item;
      int pixels_ahead;
      bit room;
      bit quad_present;
      bit fill_present;
      int p;

      pixels_ahead = 0;
      foreach (stages[i])
        if (!stages[i].fill)
          pixels_ahead++;
      room = queued + stages.size() < ISSUE_DEPTH && busy + pixels_ahead < FLIGHT_ENTRIES;
      quad_present = quads.size() > 0 && quads[0].readable <= n;
      fill_present = fills.size() > 0 && fills[0].readable <= n;
      if (!(quad_present || fill_present))
        return;

      item.enter = n + 4;
      item.left = 4'b1111;
      item.neighbour = -1;
      if (fill_present && (!quad_present || fills[0].order < quads[0].order)) begin
        if (!room)
          return;
        item.fill = 1'b1;
        item.fp16 = 1'b0;
        item.position = fills[0].position;
        item.serial = -1;
        item.producer = previous_pixel(item.position);
        item.neighbour = previous_pixel(item.position + 1);
        void'(fills.pop_front());
        stages.push_back(item);
        return;
      end

      // a quad with no covered pixel, or a dropped one, is no item but still takes the cycle
      if (!room && !quads[0].drop && quads[0].left != 4'b0000)
        return;
      quad = quads.pop_front();
      if (quad.drop || quad.left == 4'b0000)
        return;
      p = quad.left[0] ? 0 : quad.left[1] ? 1 : quad.left[2] ? 2 : 3;
      quad.left[p] = 1'b0;
      item.fill = 1'b0;
      item.fp16 = quad.fp16;
      item.position = pixel_position(quad.fp16, quad.qx, quad.qy, p);
      item.serial = serial;
      item.producer = previous_pixel(item.position);
      last_pixel[item.position] = serial;
      serial++;
      stages.push_back(item);
      if (quad.left != 4'b0000)
        quads.push_front(quad);
    endfunction

    // cycle n with the transfers taken at its closing edge, which leaves the readies of cycle n+1
    function void step(longint n, bit quad_taken, logic [3:0] mask, int qx, int qy, bit quad_fp16, bit drop,
                       bit fill_taken, int fill_position);
      quad_entry_t quad;
      fill_entry_t fill;
      int queued;

      if (quad_taken && !quad_room)
        early_quads++;
      if (fill_taken && !fill_room)
        early_fills++;

      queued = queue.size();
      if (n % 2 == parity)
        issue(n);
      take_item(n, queued);

      while (stages.size() > 0 && stages[0].enter == n + 1) begin
        if (!stages[0].fill)
          busy++;
        queue.push_back(stages.pop_front());
      end
      if (retiring.exists(n)) begin
        busy = busy - retiring[n];
        retiring.delete(n);
      end
      pair_writes.delete(n);

      // a fill beat taken in the same cycle as a quad is the older
      if (fill_taken) begin
        fill.readable = n + 2;
        fill.order = order++;
        fill.position = fill_position;
        fills.push_back(fill);
        fills_held++;
      end
      if (quad_taken) begin
        quad.readable = n + 2;
        quad.order = order++;
        quad.left = mask;
        quad.drop = drop;
        quad.fp16 = quad_fp16;
        quad.qx = qx;
        quad.qy = qy;
        quads.push_back(quad);
      end
      quad_room = quads.size() < QUAD_DEPTH;
      fill_room = fills_held < FILL_DEPTH;
    endfunction
  endclass

endpackage
