--- a/tb/rop_bench_pkg.sv
+++ b/tb/rop_bench_pkg.sv
@@ -117,6 +117,44 @@
       endcase
     endfunction
 
+    // canonical, quiet with a payload and signalling, of either sign
+    function logic [31:0] nan32();
+      case (rnd() % 4)
+        0: return 32'h7fc0_0000;
+        1: return {1'(rnd()), 8'hff, 1'b1, 22'(rnd())};
+        default: return {1'(rnd()), 8'hff, 1'b0, 22'(rnd() | 1)};
+      endcase
+    endfunction
+
+    function logic [15:0] nan16();
+      case (rnd() % 4)
+        0: return 16'h7e00;
+        1: return {1'(rnd()), 5'h1f, 1'b1, 9'(rnd())};
+        default: return {1'(rnd()), 5'h1f, 1'b0, 9'(rnd() | 1)};
+      endcase
+    endfunction
+
+    // one channel in rate on average replaced by a nan, none at rate 0
+    function logic [511:0] salt_quad(logic [511:0] color, int rate);
+      if (rate > 0)
+        for (int j = 0; j < 16; j++)
+          if (rnd() % rate == 0)
+            color[32*j +: 32] = nan32();
+      return color;
+    endfunction
+
+    function logic [127:0] salt_fill(bit fp16, logic [127:0] data, int rate);
+      if (rate > 0)
+        for (int h = 0; h < (fp16 ? 8 : 4); h++)
+          if (rnd() % rate == 0) begin
+            if (fp16)
+              data[16*h +: 16] = nan16();
+            else
+              data[32*h +: 32] = nan32();
+          end
+      return data;
+    endfunction
+
     function logic [127:0] fill_value(bit fp16, int kind);
       logic [127:0] data;
       if (fp16) begin
--- a/tb/rop_slice_tb.sv
+++ b/tb/rop_slice_tb.sv
@@ -774,9 +774,10 @@
     end
   endtask
 
-  task automatic fill_all(int kind, int max_gap = 0);
+  task automatic fill_all(int kind, int max_gap = 0, int nan_rate = 0);
     for (int w = 0; w < 1024; w++)
-      push_fill(max_gap > 0 ? rnd_range(0, max_gap) : 0, w, stimulus.fill_value(tile_fp16, kind));
+      push_fill(max_gap > 0 ? rnd_range(0, max_gap) : 0, w,
+                stimulus.salt_fill(tile_fp16, stimulus.fill_value(tile_fp16, kind), nan_rate));
     wait_fills_idle();
   endtask
 
@@ -1290,21 +1291,25 @@
       error($sformatf("workload rate %0.1f pixels per kcycle, below 0.99 of the peak %0d", rate, 125 * LANES));
   endtask
 
-  // every factor, operation and clamp setting on all four slots, both formats
-  task automatic run_blend(int kind, int rounds, int quads_per_round);
+  // every factor, operation and clamp setting on all four slots, both formats, with one source and destination
+  // channel in nan_rate a nan of any kind
+  task automatic run_blend(int kind, int rounds, int quads_per_round, int nan_rate = 0);
     for (int fp16 = 0; fp16 < 2; fp16++) begin
       program_tile(random_base(), 1'(fp16));
-      fill_all(kind);
+      fill_all(kind, 0, nan_rate);
       for (int round = 0; round < rounds; round++) begin
         for (int s = 0; s < 4; s++)
           program_slot(s, sweep_ctrl(4 * round + s, fp16 * 3 + kind), stimulus.konst(kind));
         for (int i = 0; i < quads_per_round; i++) begin
           if (!tile_fp16 && rnd() % 40 == 0)
             push_quad(rnd_range(0, 3), rnd_range(0, 15), rnd_range(16, 31), stimulus.mask(), rnd_range(0, 3),
-                      stimulus.quad_value(kind));
+                      stimulus.salt_quad(stimulus.quad_value(kind), nan_rate));
           else
             push_quad(rnd_range(0, 3), rnd_range(0, 15), random_qy(), stimulus.mask(), rnd_range(0, 3),
-                      stimulus.quad_value(kind));
+                      stimulus.salt_quad(stimulus.quad_value(kind), nan_rate));
+          if (nan_rate > 0 && rnd() % 8 == 0)
+            push_fill(rnd_range(0, 3), rnd_range(0, 1023),
+                      stimulus.salt_fill(tile_fp16, stimulus.fill_value(tile_fp16, kind), nan_rate / 2));
         end
         if (round % 2 == 1 || round == rounds - 1) begin
           wait_idle();
@@ -1448,6 +1453,92 @@
     end
   endtask
 
+  // Min and Max with a nan on one side or both, against zeros, subnormals, infinities and sources that round in
+  // FP16, four cases to a pixel, every case under Min and Max with clamp off and on
+  task automatic run_minmax_nans();
+    logic [31:0] source_nans [$];
+    logic [31:0] source_numbers [$];
+    logic [31:0] dest_nans [$];
+    logic [31:0] dest_numbers [$];
+    logic [31:0] case_sources [$];
+    logic [31:0] case_dests [$];
+    logic [127:0] sources [$];
+    logic [127:0] dests [$];
+    logic [127:0] pixel;
+    logic [127:0] dest;
+    int op;
+
+    source_nans = '{32'h7fc0_0000, 32'h7f80_0001, 32'hffc1_2345, 32'h7fff_ffff, 32'hff80_0001};
+    source_numbers = '{32'h3f00_0000, 32'hbfc0_0000, 32'h8000_0000, 32'h0000_0000, 32'h0000_0001, 32'h807f_ffff,
+                       32'h7f80_0000, 32'hff80_0000, 32'h4000_0000, 32'h3380_0000, 32'h3f80_1000, 32'h477f_f000,
+                       32'hb300_0000, 32'h3300_0001, 32'h3e80_0000, 32'hc000_0000};
+    for (int fp16 = 0; fp16 < 2; fp16++) begin
+      if (fp16) begin
+        dest_nans = '{32'h7e00, 32'hfe55, 32'h7d01, 32'h7c01, 32'hffff};
+        dest_numbers = '{32'h3800, 32'hbe00, 32'h8000, 32'h0000, 32'h0001, 32'h83ff, 32'h7c00, 32'hfc00, 32'h7bff,
+                         32'h4000};
+      end else begin
+        dest_nans = '{32'h7fc0_0000, 32'hffc1_2345, 32'h7fa5_a5a5, 32'h7f80_0001, 32'hffff_ffff};
+        dest_numbers = '{32'h3f00_0000, 32'hbfc0_0000, 32'h8000_0000, 32'h0000_0000, 32'h0000_0001, 32'h807f_ffff,
+                         32'h7f80_0000, 32'hff80_0000, 32'h7f7f_ffff, 32'h4000_0000};
+      end
+
+      // p a nan, d a nan, both, and the signed zeros and a subnormal against each other
+      case_sources.delete();
+      case_dests.delete();
+      foreach (source_nans[i])
+        foreach (dest_numbers[j]) begin
+          case_sources.push_back(source_nans[i]);
+          case_dests.push_back(dest_numbers[j]);
+        end
+      foreach (source_numbers[i])
+        foreach (dest_nans[j]) begin
+          case_sources.push_back(source_numbers[i]);
+          case_dests.push_back(dest_nans[j]);
+        end
+      foreach (source_nans[i])
+        foreach (dest_nans[j]) begin
+          case_sources.push_back(source_nans[i]);
+          case_dests.push_back(dest_nans[j]);
+        end
+      for (int i = 2; i < 5; i++)
+        for (int j = 2; j < 5; j++) begin
+          case_sources.push_back(source_numbers[i]);
+          case_dests.push_back(dest_numbers[j]);
+        end
+      for (int i = 0; i < 32; i++) begin
+        case_sources.push_back(rnd() % 2 ? stimulus.nan32() : source_numbers[rnd() % source_numbers.size()]);
+        case_dests.push_back(rnd() % 2 ? (fp16 ? {16'h0, stimulus.nan16()} : stimulus.nan32())
+                                       : dest_numbers[rnd() % dest_numbers.size()]);
+      end
+
+      sources.delete();
+      dests.delete();
+      for (int k = 0; k < case_sources.size(); k += 4) begin
+        for (int c = 0; c < 4; c++) begin
+          pixel[32*c +: 32] = case_sources[(k + c) % case_sources.size()];
+          if (fp16)
+            dest[16*c +: 16] = case_dests[(k + c) % case_dests.size()][15:0];
+          else
+            dest[32*c +: 32] = case_dests[(k + c) % case_dests.size()];
+        end
+        if (fp16)
+          dest[127:64] = '0;
+        sources.push_back(pixel);
+        dests.push_back(dest);
+      end
+
+      for (int clamp = 0; clamp < 2; clamp++)
+        for (int k = 0; k < 2; k++) begin
+          op = k ? OP_MAX : OP_MIN;
+          directed_blend($sformatf("%s %s with nans, clamp %0d", fp16 ? "FP16" : "FP32", k ? "Max" : "Min", clamp),
+                         1'(fp16), make_ctrl(FACTOR_SRC_ALPHA, FACTOR_ONE_MINUS_SRC_ALPHA, FACTOR_CONST_ALPHA,
+                                             FACTOR_ONE, op, op, 1'(clamp)),
+                         stimulus.konst(KIND_SPECIAL), sources, dests);
+        end
+    end
+  endtask
+
   // the same pixel again after every gap from 1 to 10 cycles, with partial masks
   task automatic run_dependent();
     int qx;
@@ -1563,6 +1654,171 @@
     end
   endtask
 
+  // FP32 source of the value of an FP16 encoding, nans aside
+  function automatic logic [31:0] half_to_single(logic [15:0] h);
+    int lead;
+    logic [22:0] fraction;
+    if (h[14:10] == 5'h1f)
+      return {h[15], 8'hff, 23'h0};
+    if (h[14:10] != 5'h00)
+      return {h[15], 8'(h[14:10] + 112), h[9:0], 13'h0};
+    if (h[9:0] == 10'h0)
+      return {h[15], 31'h0};
+    lead = 0;
+    for (int i = 0; i < 10; i++)
+      if (h[i])
+        lead = i;
+    fraction = {13'h0, h[9:0]};
+    fraction[lead] = 1'b0;
+    fraction = fraction << (23 - lead);
+    return {h[15], 8'(lead + 103), fraction};
+  endfunction
+
+  // total order with -0 below +0, nans excluded
+  function automatic bit ordered_below(bit fp16, logic [31:0] x, logic [31:0] y);
+    logic [32:0] x_key;
+    logic [32:0] y_key;
+    if (fp16) begin
+      x = {x[15], 16'h0, x[14:0]};
+      y = {y[15], 16'h0, y[14:0]};
+    end
+    x_key = x[31] ? {1'b0, ~x} : {1'b1, x};
+    y_key = y[31] ? {1'b0, ~y} : {1'b1, y};
+    return x_key < y_key;
+  endfunction
+
+  // a number exactly representable in the tile format, as its FP32 source and its tile encoding
+  function automatic void chain_number(bit fp16, output logic [31:0] source, output logic [31:0] encoded);
+    logic [15:0] half;
+    case (rnd() % 8)
+      0: half = {1'(rnd()), 15'h0};
+      1: half = {1'(rnd()), 5'h00, 10'(rnd() | 1)};
+      2: half = {1'(rnd()), 5'h1f, 10'h0};
+      default: half = {1'(rnd()), 5'(rnd_range(1, 30)), 10'(rnd())};
+    endcase
+    if (fp16) begin
+      source = half_to_single(half);
+      encoded = {16'h0, half};
+    end else begin
+      source = (rnd() % 2) ? half_to_single(half) : {1'(rnd()), 8'(rnd_range(1, 254)), 23'(rnd())};
+      encoded = source;
+    end
+  endfunction
+
+  // targets cleared to nans by fill beats take the first number that Max meets and keep the largest after it
+  // The expected channels are kept here apart from the model and compared with the model tile after each chain.
+  // The flushes then compare the model tile with the slice.
+  logic [31:0] chain_best [4][4];
+  bit          chain_have [4][4];
+  int          chain_x [4];
+  int          chain_y [4];
+  int          chain_pixel [4];
+
+  function automatic void chain_draw(bit fp16, int target, logic [127:0] source_pixel, logic [31:0] numbers [4],
+                                     bit is_number [4]);
+    for (int c = 0; c < 4; c++)
+      if (is_number[c] && (!chain_have[target][c] || ordered_below(fp16, chain_best[target][c], numbers[c]))) begin
+        chain_best[target][c] = numbers[c];
+        chain_have[target][c] = 1'b1;
+      end
+  endfunction
+
+  function automatic void chain_check(bit fp16, int target, int w, int half, string where);
+    logic [127:0] word;
+    logic [31:0] got;
+    logic [31:0] want;
+    word = tile.word(10'(w));
+    for (int c = 0; c < 4; c++) begin
+      got = fp16 ? {16'h0, word[64*half + 16*c +: 16]} : word[32*c +: 32];
+      want = chain_have[target][c] ? chain_best[target][c] : (fp16 ? 32'h7e00 : 32'h7fc0_0000);
+      if (got !== want)
+        error($sformatf("%s: target %0d channel %0d holds 0x%08h in the model, expected 0x%08h", where, target, c,
+                        got, want));
+    end
+  endfunction
+
+  // new targets are cleared first, and their first two draws are nans alone
+  task automatic nan_cleared_chain(bit fp16, int draws, int max_gap, bit whole_quads, bit clear, string name);
+    int targets;
+    int start;
+    longint first;
+    logic [511:0] color;
+    logic [31:0] numbers [4];
+    bit is_number [4];
+
+    targets = whole_quads ? 4 : 1;
+    if (clear) begin
+      for (int t = 0; t < targets; t++) begin
+        chain_x[t] = whole_quads ? 4 * t + rnd_range(0, 3) : rnd_range(0, 15);
+        chain_y[t] = random_qy();
+        chain_pixel[t] = whole_quads ? 0 : rnd_range(0, 3);
+        for (int q = 0; q < 4; q++)
+          if (whole_quads || q == chain_pixel[t])
+            push_fill(0, pixel_word(fp16, chain_x[t], chain_y[t], q), stimulus.salt_fill(fp16, '0, 1));
+      end
+      wait_fills_idle();
+      foreach (chain_have[t, c]) begin
+        chain_have[t][c] = 1'b0;
+        chain_best[t][c] = '0;
+      end
+    end
+
+    start = quads_accepted;
+    for (int i = 0; i < draws; i++)
+      for (int t = 0; t < targets; t++) begin
+        color = stimulus.quad_value(KIND_UNIT);
+        for (int c = 0; c < 4; c++) begin
+          is_number[c] = (i >= 2 || !clear) && rnd() % 3 != 0;
+          if (is_number[c])
+            chain_number(fp16, color[128*chain_pixel[t] + 32*c +: 32], numbers[c]);
+          else
+            color[128*chain_pixel[t] + 32*c +: 32] = stimulus.nan32();
+        end
+        // a whole quad carries one draw in all four pixels
+        if (whole_quads)
+          for (int q = 1; q < 4; q++)
+            color[128*q +: 128] = color[127:0];
+        chain_draw(fp16, t, color[128*chain_pixel[t] +: 128], numbers, is_number);
+        push_quad(max_gap > 0 ? rnd_range(0, max_gap) : 0, chain_x[t], chain_y[t],
+                  whole_quads ? 4'hf : 4'(1 << chain_pixel[t]), 0, color);
+      end
+
+    // one pixel drawn back to back issues at the dependent-blend bound, measured from the tenth quad, and takes
+    // its destination forwarded from the lanes
+    if (!whole_quads && max_gap == 0) begin
+      while (quads_accepted < start + 10)
+        @(posedge core_clk);
+      first = cycle;
+      wait_quads_idle();
+      $display("%s: %0d draws, the last %0d in %0d cycles", name, draws, draws - 10, cycle - first);
+      if (cycle - first > 6 * (draws - 10) + 2)
+        error($sformatf("%s: %0d quads took %0d cycles, the bound allows %0d", name, draws - 10, cycle - first,
+                        6 * (draws - 10)));
+    end
+    wait_quads_idle();
+
+    for (int t = 0; t < targets; t++)
+      for (int q = 0; q < 4; q++)
+        if (whole_quads || q == chain_pixel[t])
+          chain_check(fp16, t, pixel_word(fp16, chain_x[t], chain_y[t], q), fp16 ? q & 1 : 0, name);
+  endtask
+
+  task automatic run_nan_cleared_max();
+    string format;
+    for (int fp16 = 0; fp16 < 2; fp16++) begin
+      format = fp16 ? "FP16" : "FP32";
+      program_tile(random_base(), 1'(fp16));
+      program_slot(0, make_ctrl(FACTOR_SRC_ALPHA, FACTOR_ONE_MINUS_SRC_ALPHA, FACTOR_CONST_COLOR, FACTOR_ONE, OP_MAX,
+                                OP_MAX, 1'b0), stimulus.konst(KIND_SPECIAL));
+      fill_all(KIND_UNIT);
+      nan_cleared_chain(1'(fp16), 24, 0, 1'b0, 1'b1, {format, " nan-cleared Max chain"});
+      nan_cleared_chain(1'(fp16), 3, 0, 1'b1, 1'b1, {format, " nan-cleared Max quads, first numbers"});
+      flush_and_check({format, " nan-cleared Max, first numbers"});
+      nan_cleared_chain(1'(fp16), 10, 8, 1'b1, 1'b0, {format, " nan-cleared Max quads, later draws"});
+      flush_and_check({format, " nan-cleared Max"});
+    end
+  endtask
+
   // single quads between bubbles of every length, three phases with no reset in between
   task automatic run_sparse();
     int bubbles [] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 14, 16, 20, 24, 32, 48, 64};
@@ -2673,14 +2929,16 @@
 
     case (test_name)
       "workload": run_workload();
-      "random": run_blend(KIND_MIXED, 4, 120);
+      "random": run_blend(KIND_MIXED, 4, 120, 6);
       "special": begin
         run_blend(KIND_SPECIAL, 3, 90);
         run_special_cases();
+        run_minmax_nans();
       end
       "dependent": begin
         run_dependent();
         run_dependent_rotation();
+        run_nan_cleared_max();
       end
       "sparse": run_sparse();
       "backpressure": run_backpressure();
