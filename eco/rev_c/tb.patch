diff -ruN a/tb/ulc_model.sv b/tb/ulc_model.sv
--- a/tb/ulc_model.sv
+++ b/tb/ulc_model.sv
@@ -93,6 +93,18 @@
   localparam clamp_rule_t CLAMP_SPECIFIED = '{upper: STEP_LIMIT, lower: -STEP_LIMIT, step_high: STEP_LIMIT,
                                              step_low: -STEP_LIMIT, hold: 1};
 
+  // Which correlators skip an overranged interpolated sample, and which taps mark it.
+  typedef struct {
+    bit early;
+    bit prompt;
+    bit late;
+    bit [4:0] taps;    // column order, as the Farrow taps
+    bit clear;         // a skipped first chip clears the sums
+    bit layers;        // the layers take the sample as not valid
+  } skip_rule_t;
+
+  localparam skip_rule_t SKIP_SPECIFIED = '{early: 1, prompt: 1, late: 1, taps: 5'b11111, clear: 1, layers: 0};
+
   typedef struct {
     int window_end;
     int error;
@@ -920,6 +932,9 @@
     preset_t deferred [$];
     clamp_rule_t clamp_rule;
     loop_step_t steps [SUBARRAYS];   // last loop update of each subarray
+    skip_rule_t skip_rule;
+    bit skip [SUBARRAYS];
+    int skipped [SUBARRAYS];         // window samples skipped since the first chip
     complex_t early [SUBARRAYS];
     complex_t prompt [SUBARRAYS];
     complex_t late [SUBARRAYS];
@@ -948,6 +963,7 @@
       shift_subarray = -1;
       shift_offset = 0;
       clamp_rule = CLAMP_SPECIFIED;
+      skip_rule = SKIP_SPECIFIED;
       reset();
     endfunction
 
@@ -958,6 +974,7 @@
         gap[s] = 0;
         loop[s] = '{delay: DELAY_MIN, integral: 0};
         steps[s] = '{window_end: PAST, error: 0, delta: 0, clamped: 0, prior: loop[s], next: loop[s]};
+        skipped[s] = 0;
         discard[s] = 0;
         early[s] = '{re: 0, im: 0};
         prompt[s] = '{re: 0, im: 0};
@@ -1075,6 +1092,7 @@
         base = c - WINDOW_LATENCY - (delay[s] >> 10);
         valid = (gap[s] == 0);
         overrange = 0;
+        skip[s] = 0;
         for (int j = 0; j <= 4; j++) begin
           taps_i[j] = 0;
           taps_q[j] = 0;
@@ -1086,6 +1104,7 @@
           taps_q[j] = x.q;
           valid = valid && x.valid;
           overrange = overrange || x.overrange;
+          skip[s] = skip[s] || (x.overrange && skip_rule.taps[j]);
         end
         if (gap[s] > 0)
           gap[s]--;
@@ -1103,7 +1122,7 @@
         for (int b = 0; b < 2; b++)
           for (int l = 0; l < LAYERS; l++)
             product[b][l] = layer_product(interpolated[2 * p + b], rotate(tb.weight[2 * p + b][l], phase[2 * p + b]),
-                                          flags[2 * p + b].valid);
+                                          flags[2 * p + b].valid && !(skip_rule.layers && skip[2 * p + b]));
         partial0[p] = pair_sum(product[0][0], product[1][0]);
         partial1[p] = pair_sum(product[0][1], product[1][1]);
       end
@@ -1135,22 +1154,34 @@
       if (!tb.in_window)
         return 0;
       for (int s = 0; s < SUBARRAYS; s++) begin
-        if (tb.first) begin
+        if (tb.first && (skip_rule.clear || !(flags[s].valid && skip[s]))) begin
           early[s] = '{re: 0, im: 0};
           prompt[s] = '{re: 0, im: 0};
           late[s] = '{re: 0, im: 0};
         end
+        if (tb.first)
+          skipped[s] = 0;
+
+        // revision C: an overranged sample is skipped like one that is not valid
+        if (flags[s].valid && skip[s])
+          skipped[s]++;
         if (flags[s].valid) begin
           complex_t term;
-          term = despread(interpolated[s], tb.chip_early);
-          early[s].re += term.re;
-          early[s].im += term.im;
-          term = despread(interpolated[s], tb.chip_prompt);
-          prompt[s].re += term.re;
-          prompt[s].im += term.im;
-          term = despread(interpolated[s], tb.chip_late);
-          late[s].re += term.re;
-          late[s].im += term.im;
+          if (!(skip[s] && skip_rule.early)) begin
+            term = despread(interpolated[s], tb.chip_early);
+            early[s].re += term.re;
+            early[s].im += term.im;
+          end
+          if (!(skip[s] && skip_rule.prompt)) begin
+            term = despread(interpolated[s], tb.chip_prompt);
+            prompt[s].re += term.re;
+            prompt[s].im += term.im;
+          end
+          if (!(skip[s] && skip_rule.late)) begin
+            term = despread(interpolated[s], tb.chip_late);
+            late[s].re += term.re;
+            late[s].im += term.im;
+          end
         end
       end
       if (tb.last) begin
diff -ruN a/tb/ulc_revision_tb.sv b/tb/ulc_revision_tb.sv
--- a/tb/ulc_revision_tb.sv
+++ b/tb/ulc_revision_tb.sv
@@ -386,6 +386,41 @@
     add_clamp_rival("an update of exactly -128 counts as clamped", STEP_LIMIT, -127, STEP_LIMIT, -STEP_LIMIT, 1);
   endfunction
 
+  function automatic void add_skip_rival(string label, skip_rule_t rule);
+    ulc_track t;
+    t = add_rival(label);
+    t.skip_rule = rule;
+  endfunction
+
+  function automatic void skip_rivals();
+    skip_rule_t rule;
+    rule = SKIP_SPECIFIED;
+    rule.early = 0;
+    rule.prompt = 0;
+    rule.late = 0;
+    add_skip_rival("the correlators do not skip overranged samples", rule);
+    rule = SKIP_SPECIFIED;
+    rule.early = 0;
+    add_skip_rival("the early correlator does not skip overranged samples", rule);
+    rule = SKIP_SPECIFIED;
+    rule.prompt = 0;
+    add_skip_rival("the prompt correlator does not skip overranged samples", rule);
+    rule = SKIP_SPECIFIED;
+    rule.late = 0;
+    add_skip_rival("the late correlator does not skip overranged samples", rule);
+    for (int j = 0; j < TAP_COUNT; j++) begin
+      rule = SKIP_SPECIFIED;
+      rule.taps[j] = 0;
+      add_skip_rival($sformatf("tap x_%0d does not mark a sample overranged", TAP_FIRST + j), rule);
+    end
+    rule = SKIP_SPECIFIED;
+    rule.clear = 0;
+    add_skip_rival("a skipped first chip does not clear the sums", rule);
+    rule = SKIP_SPECIFIED;
+    rule.layers = 1;
+    add_skip_rival("the layers take an overranged sample as not valid", rule);
+  endfunction
+
   // Every loop update of the specified reading moves the delay by at most an eighth of a
   // sample, and a clamped one leaves the integral as it was.
   task automatic check_updates(int a);
@@ -820,6 +855,91 @@
     run(200);
   endtask
 
+  int expected_skips [int][SUBARRAYS];
+
+  // Marks the input samples that are tap x_0 of chips first to first + count - 1 of the
+  // window of a symbol as overranged. Each of them is a tap of TAP_COUNT window samples.
+  task automatic mark_chips(int start, timing_t timing, int symbol, int s, int first, int count);
+    int low;
+    int high;
+    low = first + TAP_FIRST;
+    high = first + count - 1 + TAP_FIRST + FARROW_ORDER;
+    if (low < 0)
+      low = 0;
+    if (high > timing.pilot_len - 1)
+      high = timing.pilot_len - 1;
+    if (high >= low)
+      expected_skips[symbol][s] += high - low + 1;
+    for (int n = first; n < first + count; n++) begin
+      int input_cycle;
+      input_cycle = symbol_cycle(start, timing, symbol) + timing.pilot_off + n - WINDOW_LATENCY
+                    - (specified.delay[s] >> 10);
+      if (input_cycle <= cycle)
+        bench_fail("bench schedule: an overrange mark in the past");
+      if (!overrange_at.exists(input_cycle))
+        overrange_at[input_cycle] = 0;
+      overrange_at[input_cycle] |= 1 << s;
+    end
+  endtask
+
+  // Patterns per window and subarray: none, one sample, the first chip, a run of three,
+  // the last chip, a run of 24 (which moves the prompt magnitude's leading one), samples
+  // outside the window only, and a run across the first chip. Delays stay below 134
+  // samples, so that the marks for a window are placed after its delays are committed.
+  task automatic test_overrange();
+    session_t session;
+    int presets [SUBARRAYS];
+    int start;
+    int windows;
+    int len;
+    session = default_session();
+    session.kp = 32;
+    random_table(500);
+    quarter_turn_pilot();
+    for (int s = 0; s < SUBARRAYS; s++) begin
+      wave_kind[s] = WAVE_TRACK;
+      true_delay[s] = 20.3 + 10.1 * s + draw(0, 99) / 100.0;
+      presets[s] = delay_code(true_delay[s] + draw(-15, 15) / 100.0);
+    end
+    skip_rivals();
+    start = cfg_next() + 360;
+    setup_session(session, presets, start);
+
+    len = session.timing.pilot_len;
+    windows = 28;
+    for (int k = 0; k < windows; k++) begin
+      string text;
+      advance_to(window_end_cycle(start, session.timing, k) + 40);
+      text = "";
+      for (int s = 0; s < SUBARRAYS; s++)
+        text = {text, $sformatf(" %0d", specified.skipped[s])};
+      $display("INFO window %0d: window samples skipped per subarray%s", k, text);
+      for (int s = 0; s < SUBARRAYS; s++)
+        if (specified.skipped[s] != expected_skips[k][s])
+          bench_fail($sformatf("bench stimulus: window %0d of subarray %0d skipped %0d samples, not %0d", k, s,
+                               specified.skipped[s], expected_skips[k][s]));
+      for (int s = 0; s < SUBARRAYS; s++)
+        expected_skips[k + 1][s] = 0;
+      if (k < 2 || k >= windows - 2)
+        continue;
+      for (int s = 0; s < SUBARRAYS; s++) begin
+        case ((k + s) % 8)
+          1: mark_chips(start, session.timing, k + 1, s, draw(4, len - 5), 1);
+          2: mark_chips(start, session.timing, k + 1, s, 0, 1);
+          3: mark_chips(start, session.timing, k + 1, s, draw(4, len - 7), 3);
+          4: mark_chips(start, session.timing, k + 1, s, len - 1, 1);
+          5: mark_chips(start, session.timing, k + 1, s, draw(4, len - 28), 24);
+          6: begin
+            mark_chips(start, session.timing, k + 1, s, -10, 1);
+            mark_chips(start, session.timing, k + 1, s, len + 8, 4);
+          end
+          7: mark_chips(start, session.timing, k + 1, s, -3, 6);
+          default: ;
+        endcase
+      end
+    end
+  endtask
+
   // MAIN
 
   initial begin
@@ -835,6 +955,7 @@
     case (test_name)
       "burst": test_burst();
       "clamp": test_clamp();
+      "overrange": test_overrange();
       default: bench_fail({"unknown test ", test_name});
     endcase
     run(80);
