diff -ruN a/tb/ulc_model.sv b/tb/ulc_model.sv
--- a/tb/ulc_model.sv
+++ b/tb/ulc_model.sv
@@ -104,6 +104,23 @@
                                              step_low: -STEP_LIMIT, hold: 1, limit_hold: 1, hold_inward: 0,
                                              hold_updated: 0, clamp_moved: 0, limit_step: 1};
 
+  // Which correlators skip an overranged interpolated sample, and which taps mark it.
+  typedef struct {
+    bit early;
+    bit prompt;
+    bit late;
+    bit [4:0] taps;    // column order, as the Farrow taps
+    bit clear;         // a skipped first chip clears the sums
+    bit layers;        // the layers take the sample as not valid
+    int lag;           // samples after a delay change whose flags follow the old delay
+    bit lag_refill;    // only after a change of more than one sample
+    int empty;         // a window with nothing accumulated: 0 error from zero sums, 1 no update, 2 last error
+    bit last_ends;     // a skipped last chip ends the window
+  } skip_rule_t;
+
+  localparam skip_rule_t SKIP_SPECIFIED = '{early: 1, prompt: 1, late: 1, taps: 5'b11111, clear: 1, layers: 0, lag: 0,
+                                           lag_refill: 0, empty: 0, last_ends: 1};
+
   typedef struct {
     int window_end;
     int error;
@@ -1027,6 +1044,14 @@
     preset_t deferred [$];
     clamp_rule_t clamp_rule;
     loop_step_t steps [SUBARRAYS];   // last loop update of each subarray
+    skip_rule_t skip_rule;
+    bit skip [SUBARRAYS];
+    int skipped [SUBARRAYS];         // window samples skipped since the first chip
+    int accumulated [SUBARRAYS];     // window samples accumulated since the first chip
+    bit last_skipped [SUBARRAYS];
+    int tap_base [SUBARRAYS];        // tap x_0 of the last sample
+    int flag_base [SUBARRAYS];       // tap x_0 of the last sample's overrange flags
+    int lag_left [SUBARRAYS];
     int last_window [SUBARRAYS];     // first window of the last update committed to each stream
     int previous_window [SUBARRAYS]; // and of the one before it
     int preset_mode;                 // reading of the last preset
@@ -1062,6 +1087,7 @@
       shift_subarray = -1;
       shift_offset = 0;
       clamp_rule = CLAMP_SPECIFIED;
+      skip_rule = SKIP_SPECIFIED;
       reset();
     endfunction
 
@@ -1075,6 +1101,12 @@
                      next: loop[s]};
         last_window[s] = PAST;
         previous_window[s] = PAST;
+        skipped[s] = 0;
+        accumulated[s] = 0;
+        last_skipped[s] = 0;
+        tap_base[s] = PAST;
+        flag_base[s] = PAST;
+        lag_left[s] = 0;
         discard[s] = 0;
         early[s] = '{re: 0, im: 0};
         prompt[s] = '{re: 0, im: 0};
@@ -1246,11 +1278,26 @@
         longint taps_i [0:4];
         longint taps_q [0:4];
         int base;
+        int marked;
         bit valid;
         bit overrange;
         base = c - WINDOW_LATENCY - (delay[s] >> 10);
         valid = (gap[s] == 0);
         overrange = 0;
+        skip[s] = 0;
+
+        // a reading with lagging flags keeps the old tap positions for a while after a change
+        marked = base;
+        if (skip_rule.lag > 0 && lag_left[s] == 0 && tap_base[s] != PAST && base != tap_base[s] + 1
+            && !(skip_rule.lag_refill && base >= tap_base[s] && base <= tap_base[s] + 2))
+          lag_left[s] = skip_rule.lag;
+        if (lag_left[s] > 0) begin
+          marked = flag_base[s] + 1;
+          lag_left[s]--;
+        end
+        tap_base[s] = base;
+        flag_base[s] = marked;
+
         for (int j = 0; j <= 4; j++) begin
           taps_i[j] = 0;
           taps_q[j] = 0;
@@ -1262,6 +1309,8 @@
           taps_q[j] = x.q;
           valid = valid && x.valid;
           overrange = overrange || x.overrange;
+          x = chip.sample(s, marked - (TAP_FIRST + j));
+          skip[s] = skip[s] || (x.overrange && skip_rule.taps[j]);
         end
         if (gap[s] > 0)
           gap[s]--;
@@ -1279,7 +1328,7 @@
         for (int b = 0; b < 2; b++)
           for (int l = 0; l < LAYERS; l++)
             product[b][l] = layer_product(interpolated[2 * p + b], rotate(tb.weight[2 * p + b][l], phase[2 * p + b]),
-                                          flags[2 * p + b].valid);
+                                          flags[2 * p + b].valid && !(skip_rule.layers && skip[2 * p + b]));
         partial0[p] = pair_sum(product[0][0], product[1][0]);
         partial1[p] = pair_sum(product[0][1], product[1][1]);
       end
@@ -1311,22 +1360,40 @@
       if (!tb.in_window)
         return 0;
       for (int s = 0; s < SUBARRAYS; s++) begin
-        if (tb.first) begin
+        if (tb.first && (skip_rule.clear || !(flags[s].valid && skip[s]))) begin
           early[s] = '{re: 0, im: 0};
           prompt[s] = '{re: 0, im: 0};
           late[s] = '{re: 0, im: 0};
         end
+        if (tb.first) begin
+          skipped[s] = 0;
+          accumulated[s] = 0;
+        end
+
+        // revision C: an overranged sample is skipped like one that is not valid
+        if (flags[s].valid && skip[s])
+          skipped[s]++;
+        if (flags[s].valid && !skip[s])
+          accumulated[s]++;
+        if (tb.last)
+          last_skipped[s] = !(flags[s].valid && !skip[s]);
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
@@ -1341,11 +1408,17 @@
     function void filter(ulc_chip chip, int a);
       window_end = a;
       for (int s = 0; s < SUBARRAYS; s++) begin
-        errors[s] = discriminator(early[s], prompt[s], late[s], chip.threshold);
+        int error;
+        error = discriminator(early[s], prompt[s], late[s], chip.threshold);
+        if (skip_rule.empty == 2 && accumulated[s] == 0)
+          error = errors[s];
+        errors[s] = error;
         if (discard[s]) begin
           discard[s] = 0;
           continue;
         end
+        if ((skip_rule.empty == 1 && accumulated[s] == 0) || (!skip_rule.last_ends && last_skipped[s]))
+          continue;
         steps[s] = loop_filter(loop[s], errors[s], chip.kp, chip.ki, clamp_rule);
         steps[s].window_end = a;
         loop[s] = steps[s].next;
diff -ruN a/tb/ulc_tb.sv b/tb/ulc_tb.sv
--- a/tb/ulc_tb.sv
+++ b/tb/ulc_tb.sv
@@ -107,6 +107,10 @@
   int constant_i [SUBARRAYS] = '{default: 0};
   int constant_q [SUBARRAYS] = '{default: 0};
   int overrange_permille = 20;
+  int overrange_at [int];    // input cycle to a mask of subarrays
+  int delay_step_at [SUBARRAYS] = '{default: NEVER};
+  real delay_step [SUBARRAYS];
+  int expected_skips [int][SUBARRAYS];
   int forced_invalid [int];
   int ready_percent [LAYERS] = '{100, 100};
   int preset_jitter = 20;
@@ -279,6 +283,8 @@
           real tau;
           real wave_i;
           real wave_q;
+          if (cycle == delay_step_at[s])
+            true_delay[s] += delay_step[s];
           tau = real'(cycle - wave_origin) + true_delay[s];
           wave_i = amplitude * wave_value(s, tau, 0);
           wave_q = amplitude * wave_value(s, tau, 1);
@@ -319,6 +325,8 @@
       sa_q[8 * s +: 8] = value_q[7:0];
       sa_valid[s] = valid;
       sa_ovr[s] = (draw(0, 999) < overrange_permille);
+      if (overrange_at.exists(cycle) && overrange_at[cycle][s])
+        sa_ovr[s] = 1;
     end
   endtask
 
@@ -2654,6 +2662,313 @@
     check_latency_figure();
   endtask
 
+  // REVISION C
+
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
+    rule = SKIP_SPECIFIED;
+    rule.empty = 1;
+    add_skip_rival("a window with every chip skipped gives no update", rule);
+    rule = SKIP_SPECIFIED;
+    rule.empty = 2;
+    add_skip_rival("a window with every chip skipped repeats the last error", rule);
+    rule = SKIP_SPECIFIED;
+    rule.last_ends = 0;
+    add_skip_rival("a skipped last chip ends no window, so its subarray gets no update", rule);
+  endfunction
+
+  task automatic mark_input(int input_cycle, int s);
+    if (input_cycle <= cycle)
+      bench_fail("bench schedule: an overrange mark in the past");
+    if (!overrange_at.exists(input_cycle))
+      overrange_at[input_cycle] = 0;
+    overrange_at[input_cycle] |= 1 << s;
+  endtask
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
+    for (int n = first; n < first + count; n++)
+      mark_input(symbol_cycle(start, timing, symbol) + timing.pilot_off + n - WINDOW_LATENCY - (lead().delay[s] >> 10),
+                 s);
+  endtask
+
+  // Patterns per window and subarray: none, runs of 1, 2, 3, 5 and 24 samples inside the
+  // window, the first chip alone, the first two chips, the last chip alone, the last two
+  // chips, samples outside the window only, and a run across the first chip. Three windows
+  // are special: one with every chip of a subarray skipped at a threshold above 0, one
+  // the same at threshold 0, and one with the last three chips of every subarray skipped,
+  // whose loop latency must still count from the last chip. Delays stay below 134
+  // samples, so that the marks for a window are placed after its delays are committed.
+  localparam int OVERRANGE_WINDOWS = 18;
+  localparam int EMPTY_WINDOW = 8;
+  localparam int EMPTY_ZERO_WINDOW = 11;
+  localparam int LAST_CHIPS_WINDOW = 14;
+
+  task automatic part_overrange();
+    session_t session;
+    int start;
+    int last_cycle;
+    int len;
+    int empty_subarray [int];
+    session = default_session();
+    session.kp = 32;
+    session.ki = 6;
+    session.entries = 1;
+    random_table(1, 500);
+    quarter_turn_pilot();
+    for (int s = 0; s < SUBARRAYS; s++) begin
+      wave_kind[s] = WAVE_TRACK;
+      true_delay[s] = 20.3 + 10.1 * s + draw(0, 99) / 100.0;
+    end
+    preset_jitter = 15;
+    skip_rivals();
+    start = cfg_next() + 360;
+    setup_session(session, start, 1);
+
+    len = session.timing.pilot_len;
+    for (int k = 0; k < OVERRANGE_WINDOWS; k++) begin
+      int a;
+      int next;
+      string text;
+      ulc_track primary;
+      a = window_end_cycle(start, session.timing, k);
+      advance_to(a + 40);
+      current_lead(primary);
+      text = "";
+      for (int s = 0; s < SUBARRAYS; s++)
+        text = {text, $sformatf(" %0d", primary.skipped[s])};
+      $display("INFO overrange window %0d: window samples skipped per subarray%s", k, text);
+      for (int s = 0; s < SUBARRAYS; s++)
+        if (primary.skipped[s] != expected_skips[k][s])
+          bench_fail($sformatf("bench stimulus: window %0d of subarray %0d skipped %0d samples, not %0d", k, s,
+                               primary.skipped[s], expected_skips[k][s]));
+
+      // a window with every chip skipped: error 0, and the integral alone moves the delay
+      if (empty_subarray.exists(k)) begin
+        loop_step_t step;
+        step = primary.steps[empty_subarray[k]];
+        $display("INFO every chip of subarray %0d skipped at threshold %0d: error %0d, update %0d",
+                 empty_subarray[k], (k == EMPTY_ZERO_WINDOW) ? 0 : session.threshold, step.error, step.delta);
+        if (step.window_end != a || step.error != 0 || step.delta == 0)
+          bench_fail("bench stimulus: the window with every chip skipped does not show its update");
+      end
+
+      // loop latency with the last chips skipped, from the alternative readings around it
+      if (k == LAST_CHIPS_WINDOW) begin
+        advance_to(a + 60);
+        if (!books.exists(a) || books[a].alive[SUBARRAYS - 1] != 0 || books[a].merged[SUBARRAYS - 1])
+          bench_fail("bench stimulus: the update of subarray 7 after its last chips were skipped was not told apart");
+        $display("INFO with the last three chips skipped, subarray 7 forms its window with the new delay %0d cycles after the last chip",
+                 UPDATE_PIN_LATENCY + UPDATE_WINDOW_LATENCY + SUBARRAYS - 1);
+      end
+
+      // the threshold at 0 for one window
+      if (k + 1 == EMPTY_ZERO_WINDOW)
+        send_at(a + 41, packet_threshold(0), last_cycle);
+      if (k == EMPTY_ZERO_WINDOW)
+        send_at(a + 61, packet_threshold(session.threshold), last_cycle);
+
+      next = k + 1;
+      for (int s = 0; s < SUBARRAYS; s++)
+        expected_skips[next][s] = 0;
+      if (k < 2 || k >= OVERRANGE_WINDOWS - 2)
+        continue;
+      if (next == EMPTY_WINDOW || next == EMPTY_ZERO_WINDOW) begin
+        int s;
+        s = -1;
+        for (int i = 0; i < SUBARRAYS && s < 0; i++)
+          if ((primary.loop[(k + i) % SUBARRAYS].integral >>> 8) != 0 && primary.errors[(k + i) % SUBARRAYS] != 0)
+            s = (k + i) % SUBARRAYS;
+        if (s < 0)
+          bench_fail("bench stimulus: no subarray has an integral that moves its delay");
+        empty_subarray[next] = s;
+        mark_chips(start, session.timing, next, s, -1, len + 2);
+        continue;
+      end
+      if (next == LAST_CHIPS_WINDOW) begin
+        for (int s = 0; s < SUBARRAYS; s++)
+          mark_chips(start, session.timing, next, s, len - 2, 2);
+        continue;
+      end
+      for (int s = 0; s < SUBARRAYS; s++)
+        case ((k + s) % 12)
+          1: mark_chips(start, session.timing, next, s, draw(4, len - 5), 1);
+          2: mark_chips(start, session.timing, next, s, 0, 1);
+          3: mark_chips(start, session.timing, next, s, draw(4, len - 7), 3);
+          4: mark_chips(start, session.timing, next, s, len - 1, 1);
+          5: mark_chips(start, session.timing, next, s, draw(4, len - 28), 24);
+          6: begin
+            mark_chips(start, session.timing, next, s, -10, 1);
+            mark_chips(start, session.timing, next, s, len + 8, 4);
+          end
+          7: mark_chips(start, session.timing, next, s, -3, 6);
+          8: mark_chips(start, session.timing, next, s, -1, 1);
+          9: mark_chips(start, session.timing, next, s, len, 1);
+          10: mark_chips(start, session.timing, next, s, draw(4, len - 6), 2);
+          11: mark_chips(start, session.timing, next, s, draw(4, len - 9), 5);
+          default: ;
+        endcase
+    end
+  endtask
+
+  // A preset moves one subarray's delay by one sample, or by several so that the window
+  // refills, while the next window starts. It reaches the filter before the current
+  // window's error, which it discards, so the next window's error is used. The stream's
+  // own delay moves by the same step from the first sample that the old delay has not
+  // read, so the loop stays in lock and its next update is small enough to show a
+  // difference of one skipped chip. Overranged samples sit where the old and the new tap
+  // positions differ around the change. The windows are 80 chips long and 16 cycles
+  // apart, so that the change falls on chips -3 to 4 of the next window.
+  localparam int CHANGE_CASES = 8;
+
+  task automatic part_changes();
+    session_t session;
+    int start;
+    int last_cycle;
+    int gap;
+    int steps [4] = '{1024, -1024, 5 * 1024 + 300, -4 * 1024 - 200};
+    skip_rule_t rule;
+    session = default_session();
+    session.timing = '{sym_len: 96, pilot_off: 8, pilot_len: 80, pilot_period: 1};
+    session.kp = 16;
+    session.entries = 1;
+    random_table(1, 500);
+    quarter_turn_pilot();
+    for (int s = 0; s < SUBARRAYS; s++) begin
+      wave_kind[s] = WAVE_TRACK;
+      true_delay[s] = 12.3 + 2.1 * s + draw(0, 99) / 100.0;
+    end
+    preset_jitter = 15;
+    rule = SKIP_SPECIFIED;
+    rule.early = 0;
+    rule.prompt = 0;
+    rule.late = 0;
+    add_skip_rival("the correlators do not skip overranged samples", rule);
+    rule = SKIP_SPECIFIED;
+    rule.lag = 1;
+    add_skip_rival("the overrange flags of the first sample after a delay change follow the old delay", rule);
+    rule = SKIP_SPECIFIED;
+    rule.lag = LARGE_STEP_GAP + 1;
+    add_skip_rival("the overrange flags of the first four samples after a delay change follow the old delay", rule);
+    rule.lag_refill = 1;
+    add_skip_rival("the overrange flags of the first four samples after a refill follow the old delay", rule);
+    start = cfg_next() + 360;
+    setup_session(session, start, 1);
+    gap = session.timing.sym_len - session.timing.pilot_len;
+
+    for (int i = 0; i < CHANGE_CASES; i++) begin
+      int symbol;
+      int s;
+      int a;
+      int x;
+      int c;
+      int old_delay;
+      int new_delay;
+      int old_base;
+      int new_base;
+      int resolved;
+      ulc_track primary;
+      symbol = 3 + 2 * i;
+      s = (3 * i + 1) % SUBARRAYS;
+      x = (3 * i) % 8 - 3;
+      a = window_end_cycle(start, session.timing, symbol);
+      advance_to(window_end_cycle(start, session.timing, symbol - 1) + 40);
+      current_lead(primary);
+      old_delay = primary.delay[s];
+      new_delay = old_delay + steps[i % 4];
+
+      // chip n of the next window has tap x_0 at input old_base + n, or new_base + n
+      old_base = a + gap - WINDOW_LATENCY - (old_delay >> 10);
+      new_base = a + gap - WINDOW_LATENCY - (new_delay >> 10);
+      case (i % 4)
+        0: mark_input(old_base + x + 1, s);
+        1: mark_input(old_base + x - 1, s);
+        default: mark_input(old_base + x + LARGE_STEP_GAP, s);
+      endcase
+      mark_input(new_base + x + LARGE_STEP_GAP + 2, s);
+      delay_step_at[s] = old_base + x - TAP_FIRST;
+      delay_step[s] = steps[i % 4] / 1024.0;
+
+      c = a + x - INTERPOLATOR_DEPTH - preset_latency + gap;
+      if (preset_strobe(c) >= a + ERROR_FILTER_LATENCY)
+        bench_fail("bench schedule: the preset would not reach the filter before the window's error");
+      resolved = presets_resolved;
+      send_at(c - 1, packet_preset(s, new_delay), last_cycle);
+      advance_to(window_end_cycle(start, session.timing, symbol + 1) + 2);
+      current_lead(primary);
+      $display("INFO subarray %0d: delay %0d to %0d from chip %0d of the next window, %0d of its samples skipped", s,
+               old_delay, new_delay, x, primary.skipped[s]);
+      if (primary.skipped[s] == 0)
+        bench_fail("bench stimulus: no sample near the delay change was skipped");
+      advance_to(window_end_cycle(start, session.timing, symbol + 1) + 60);
+      if (presets_resolved != resolved + 1)
+        bench_fail($sformatf("bench stimulus: the preset of subarray %0d was not resolved", s));
+      if (resolved_mode != PRESET_BEFORE || resolved_window != last_cycle + preset_latency)
+        note_miss($sformatf("preset of subarray %0d before its error: %s, not %0d cycles after the packet with the error discarded",
+                            s, resolved_label, preset_latency));
+    end
+  endtask
+
+  task automatic test_revision_c();
+    overrange_permille = 0;
+    cycle_limit = 80000;
+    part_presets();
+    next_part("presets");
+    part_changes();
+    next_part("changes");
+    part_overrange();
+    next_part("overrange");
+    part_burst();
+    next_part("burst");
+    part_clamp();
+    next_part("clamp");
+    part_limits();
+    settle_rivals("limits");
+    check_latency_figure();
+  endtask
+
   // Streams, timing and entries for the runs that compare whole symbols: every sample is
   // valid, and the one window a run holds is short and sits at its start.
   function automatic session_t symbol_session(int entries);
@@ -2877,6 +3192,7 @@
       "restart": test_restart();
       "restart_limit": test_restart_limit();
       "revision_b": test_revision_b();
+      "revision_c": test_revision_c();
       default: bench_fail({"unknown test ", name});
     endcase
   endtask
