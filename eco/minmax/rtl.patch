--- a/rtl/rop_fma.sv
+++ b/rtl/rop_fma.sv
@@ -157,6 +157,8 @@
   assign reference = addend_top ? {4'b0, c.field} - (in_fp16 ? 12'sd88 : 12'sd200) : {4'b0, a.field} + {4'b0, b.field} - (in_fp16 ? 12'sd76 : 12'sd300);
 
   // F1: special results
+  // Min and max return the other operand when exactly one is a nan, as
+  // minimumNumber and maximumNumber do.
   logic invalid;
   logic minmax;
   logic pick_a;
@@ -164,7 +166,7 @@
   logic [31:0] special_value;
 
   assign minmax = in_min || in_max;
-  assign invalid = minmax ? a.nan || c.nan : a.nan || b.nan || c.nan || (a.inf && b.zero) || (a.zero && b.inf) || ((a.inf || b.inf) && c.inf && subtract);
+  assign invalid = minmax ? a.nan && c.nan : a.nan || b.nan || c.nan || (a.inf && b.zero) || (a.zero && b.inf) || ((a.inf || b.inf) && c.inf && subtract);
   assign pick_a = in_min ? below(in_fp16, in_a, in_c) : below(in_fp16, in_c, in_a);
   assign special = minmax || invalid || a.inf || b.inf || c.inf;
 
@@ -172,7 +174,7 @@
     if (invalid)
       special_value = in_fp16 ? QNAN16 : QNAN32;
     else if (minmax)
-      special_value = pick_a ? in_a : in_c;
+      special_value = c.nan || (!a.nan && pick_a) ? in_a : in_c;
     else
       special_value = infinity(in_fp16, (a.inf || b.inf) ? product_sign : addend_sign);
   end
