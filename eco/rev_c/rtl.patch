diff --git a/rtl/pair/ulc_correlator.sv b/rtl/pair/ulc_correlator.sv
index 7df6426..f392efb 100644
--- a/rtl/pair/ulc_correlator.sv
+++ b/rtl/pair/ulc_correlator.sv
@@ -5,7 +5,7 @@ module ulc_correlator (
   input  logic signed [11:0] sample_i,
   input  logic signed [11:0] sample_q,
   input  logic               sample_valid,
-  input  logic               sample_overrange,  // kept for the overrange term of revision C
+  input  logic               sample_overrange,  // any tap overranged
   input  logic               window,
   input  logic               first_chip,
   input  logic [5:0]         chips,             // {early, prompt, late}, bit 0 of each set for cI = -1, bit 1 for cQ = -1
@@ -26,9 +26,9 @@ module ulc_correlator (
   logic signed [25:0] next_im [3];
 
   // ACCUMULATE ENABLE
-  assign accumulate = window & sample_valid;
+  assign accumulate = window & sample_valid & !sample_overrange;
 
-  // The first chip replaces the sums even when its sample is not valid, so
+  // The first chip replaces the sums even when its sample is skipped, so
   // that nothing of the previous window is carried over.
   assign sums_enable = accumulate | (window & first_chip);
 
@@ -68,7 +68,7 @@ module ulc_correlator (
     assign term_im_i = sample_i ^ {12{!negate_q}};
 
     // The gate only opens without accumulate for a first chip whose sample
-    // is not valid, which clears the sums.
+    // is skipped, which clears the sums.
     assign next_re[k] = accumulate ? base_re + 26'(term_re_i) + 26'(term_re_q) + 26'(negate_i) + 26'(negate_q) : '0;
     assign next_im[k] = accumulate ? base_im + 26'(term_im_q) + 26'(term_im_i) + 26'(negate_i) + 26'(!negate_q) : '0;
   end
