diff -ruN a/tb/ulc_model.sv b/tb/ulc_model.sv
--- a/tb/ulc_model.sv
+++ b/tb/ulc_model.sv
@@ -18,7 +18,7 @@
 
   localparam int WINDOW_LATENCY = 16;
   localparam int START_LATENCY = 40;
-  localparam int UPDATE_PIN_LATENCY = 10;
+  localparam int UPDATE_PIN_LATENCY = 11;
   localparam int UPDATE_WINDOW_LATENCY = 3;
   localparam int LOOP_LATENCY_LIMIT = 24;
   localparam int PRESET_LATENCY_LIMIT = 40;
@@ -32,6 +32,7 @@
 
   localparam int DELAY_MIN = 8 << 10;
   localparam int DELAY_MAX = 372 << 10;
+  localparam int STEP_LIMIT = 128;
   localparam int PHASOR_ONE = 1023;
   localparam int CHECK_FIELD = 8'hA5;
   localparam int NEVER = 32'h3fff_ffff;
@@ -80,6 +81,27 @@
     int integral;
   } loop_state_t;
 
+  // Updates above upper or below lower are clamped to step_high and step_low.
+  typedef struct {
+    int upper;
+    int lower;
+    int step_high;
+    int step_low;
+    bit hold;          // the integral is held while an update is clamped
+  } clamp_rule_t;
+
+  localparam clamp_rule_t CLAMP_SPECIFIED = '{upper: STEP_LIMIT, lower: -STEP_LIMIT, step_high: STEP_LIMIT,
+                                             step_low: -STEP_LIMIT, hold: 1};
+
+  typedef struct {
+    int window_end;
+    int error;
+    int delta;         // before the clamp
+    bit clamped;
+    loop_state_t prior;
+    loop_state_t next;
+  } loop_step_t;
+
   typedef struct {
     int subarray;
     int window;        // first window formed with this delay
@@ -384,19 +406,30 @@
 
   // LOOP FILTER
 
-  function automatic loop_state_t loop_filter(loop_state_t state, int error, int kp, int ki);
-    loop_state_t next;
+  function automatic loop_step_t loop_filter(loop_state_t state, int error, int kp, int ki, clamp_rule_t rule);
+    loop_step_t result;
     longint proportional;
-    longint delta;
+    longint step;
+    int integral;
     bit hold;
     proportional = (longint'(error) * kp) >>> 6;
     hold = (state.delay == DELAY_MAX && error > 0) || (state.delay == DELAY_MIN && error < 0);
-    next.integral = state.integral;
+    integral = state.integral;
     if (!hold)
-      next.integral = int'(saturate(longint'(state.integral) + longint'(error) * ki, 24));
-    delta = proportional + (longint'(next.integral) >>> 8);
-    next.delay = clamp_delay(longint'(state.delay) + delta);
-    return next;
+      integral = int'(saturate(longint'(state.integral) + longint'(error) * ki, 24));
+    result.window_end = PAST;
+    result.error = error;
+    result.prior = state;
+    result.delta = int'(proportional + (longint'(integral) >>> 8));
+    result.clamped = (result.delta > rule.upper || result.delta < rule.lower);
+    step = result.delta;
+    if (result.delta > rule.upper)
+      step = rule.step_high;
+    if (result.delta < rule.lower)
+      step = rule.step_low;
+    result.next.integral = (result.clamped && rule.hold) ? state.integral : integral;
+    result.next.delay = clamp_delay(longint'(state.delay) + step);
+    return result;
   endfunction
 
   // TIMEBASE AND PILOT STORE
@@ -885,6 +918,8 @@
     loop_state_t loop [SUBARRAYS];
     bit discard [SUBARRAYS];
     preset_t deferred [$];
+    clamp_rule_t clamp_rule;
+    loop_step_t steps [SUBARRAYS];   // last loop update of each subarray
     complex_t early [SUBARRAYS];
     complex_t prompt [SUBARRAYS];
     complex_t late [SUBARRAYS];
@@ -912,6 +947,7 @@
       shift_window = -1;
       shift_subarray = -1;
       shift_offset = 0;
+      clamp_rule = CLAMP_SPECIFIED;
       reset();
     endfunction
 
@@ -921,6 +957,7 @@
         phase[s] = phasor_one();
         gap[s] = 0;
         loop[s] = '{delay: DELAY_MIN, integral: 0};
+        steps[s] = '{window_end: PAST, error: 0, delta: 0, clamped: 0, prior: loop[s], next: loop[s]};
         discard[s] = 0;
         early[s] = '{re: 0, im: 0};
         prompt[s] = '{re: 0, im: 0};
@@ -1133,7 +1170,9 @@
           discard[s] = 0;
           continue;
         end
-        loop[s] = loop_filter(loop[s], errors[s], chip.kp, chip.ki);
+        steps[s] = loop_filter(loop[s], errors[s], chip.kp, chip.ki, clamp_rule);
+        steps[s].window_end = a;
+        loop[s] = steps[s].next;
         send(s, a + UPDATE_PIN_LATENCY + UPDATE_WINDOW_LATENCY + s, loop[s].delay, chip.ratio, a);
       end
       for (int i = 0; i < deferred.size(); i++)
diff -ruN a/tb/ulc_revision_tb.sv b/tb/ulc_revision_tb.sv
--- /dev/null
+++ b/tb/ulc_revision_tb.sv
@@ -0,0 +1,862 @@
+module ulc_revision_tb;
+  import ulc_model_pkg::*;
+
+  // DESIGN
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic [63:0] sa_i = '0;
+  logic [63:0] sa_q = '0;
+  logic [7:0] sa_valid = '0;
+  logic [7:0] sa_ovr = '0;
+  logic cfg_valid = 1'b0;
+  logic cfg_last = 1'b0;
+  logic [31:0] cfg_data = '0;
+  logic [15:0] layer0_i;
+  logic [15:0] layer0_q;
+  logic [15:0] layer1_i;
+  logic [15:0] layer1_q;
+  logic layer0_valid;
+  logic layer1_valid;
+  logic layer0_ready = 1'b1;
+  logic layer1_ready = 1'b1;
+  logic [1:0] layer_overflow;
+  logic scan_en = 1'b0;
+  logic [7:0] scan_in = '0;
+  logic [7:0] scan_out;
+
+  ulc_top dut (
+    .clk(clk),
+    .rst_n(rst_n),
+    .sa_i(sa_i),
+    .sa_q(sa_q),
+    .sa_valid(sa_valid),
+    .sa_ovr(sa_ovr),
+    .cfg_valid(cfg_valid),
+    .cfg_last(cfg_last),
+    .cfg_data(cfg_data),
+    .layer0_i(layer0_i),
+    .layer0_q(layer0_q),
+    .layer1_i(layer1_i),
+    .layer1_q(layer1_q),
+    .layer0_valid(layer0_valid),
+    .layer1_valid(layer1_valid),
+    .layer0_ready(layer0_ready),
+    .layer1_ready(layer1_ready),
+    .layer_overflow(layer_overflow),
+    .scan_en(scan_en),
+    .scan_in(scan_in),
+    .scan_out(scan_out)
+  );
+
+  // CLOCK
+
+  real period_ns = 0.889;
+
+  initial begin
+    if (!$value$plusargs("period_ns=%f", period_ns))
+      period_ns = 0.889;
+    forever begin
+      #(period_ns / 2.0 * 1ns);
+      clk = ~clk;
+    end
+  end
+
+  // RUN STATE
+
+  localparam int WAVE_TRACK = 0;
+  localparam int WAVE_CONSTANT = 1;
+  localparam int OUTPUT_LATENCY_LIMIT = 64;
+  localparam int POWER_ON_CYCLES = 12;
+  localparam int BIG = 1 << 30;
+
+  typedef int words_t [$];
+
+  typedef struct {
+    bit valid;
+    bit last;
+    bit [31:0] data;
+  } beat_t;
+
+  typedef struct {
+    timing_t timing;
+    int kp;
+    int ki;
+    int threshold;
+    int ratio;
+  } session_t;
+
+  string test_name = "burst";
+  int seed = 1;
+  int cycle = -1;
+  int cycle_limit = 20000;
+  ulc_chip chip;
+  ulc_track specified;
+  ulc_track rivals [$];
+  beat_t cfg_queue [$];
+  bit judging = 0;
+
+  int wave_kind [SUBARRAYS] = '{default: WAVE_TRACK};
+  real true_delay [SUBARRAYS] = '{default: 0.0};
+  int amplitude = 48;
+  int noise = 3;
+  int wave_origin = 0;
+  timing_t wave_timing = '{sym_len: 64, pilot_off: 0, pilot_len: 1, pilot_period: 1};
+  int wave_pilot [PILOT_CHIPS];
+  int constant_i = 0;
+  int constant_q = 0;
+  int burst_from = NEVER;    // aligned samples with interference
+  int burst_to = NEVER;
+  int burst_amplitude = 72;
+  int overrange_at [int];    // input cycle to a mask of subarrays
+
+  bit [95:0] entry_image [PARTITIONS];
+  int window_count = 0;
+  int transfers [LAYERS] = '{0, 0};
+  int refuted = 0;
+
+  // REPORTS
+
+  function automatic string run_name();
+    return $sformatf("test=%s,seed=%0d", test_name, seed);
+  endfunction
+
+  task automatic bench_fail(string text);
+    $display("BENCH FAIL: %s: cycle %0d: %s", run_name(), cycle, text);
+    $finish;
+  endtask
+
+  function automatic string describe(expect_t entry);
+    return $sformatf("sample %0d (interpolators in cycle %0d) I %0d Q %0d", entry.m, entry.cycle, entry.i, entry.q);
+  endfunction
+
+  function automatic string delays(ulc_track t);
+    string text;
+    text = "delays";
+    for (int s = 0; s < SUBARRAYS; s++)
+      text = {text, $sformatf(" %0d", t.delay[s])};
+    return text;
+  endfunction
+
+  // STREAMS
+
+  function automatic int draw(int low, int high);
+    return low + int'($urandom_range(high - low, 0));
+  endfunction
+
+  function automatic int data_chip(int s, int j);
+    int h;
+    h = (j * 1103515245) ^ (s * 12345 + 99991);
+    h = h ^ (h >>> 13);
+    h = h * 1664525 + 1013904223;
+    return (h >>> 20) & 3;
+  endfunction
+
+  function automatic int wave_chip(int s, int j);
+    int n;
+    if (j >= 0) begin
+      n = pilot_chip_number(wave_timing, j);
+      if (n >= 0)
+        return wave_pilot[n];
+    end
+    return data_chip(s, j);
+  endfunction
+
+  // Chip waveform at time tau, linear between chips; component 0 is I, 1 is Q.
+  function automatic real wave_value(int s, real tau, int component);
+    int j;
+    real fraction;
+    int first;
+    int second;
+    real a;
+    real b;
+    j = $rtoi($floor(tau));
+    fraction = tau - $floor(tau);
+    first = wave_chip(s, j);
+    second = wave_chip(s, j + 1);
+    a = (first[component] ? -1.0 : 1.0);
+    b = (second[component] ? -1.0 : 1.0);
+    return (1.0 - fraction) * a + fraction * b;
+  endfunction
+
+  function automatic int clip8(real value);
+    int result;
+    result = $rtoi($floor(value + 0.5));
+    if (result > 127)
+      result = 127;
+    if (result < -128)
+      result = -128;
+    return result;
+  endfunction
+
+  // The interference is a stronger copy of the subarray's own chips one sample off, early
+  // for even subarrays and late for odd ones, so that the early or the late sum dominates.
+  task automatic drive_streams();
+    for (int s = 0; s < SUBARRAYS; s++) begin
+      int value_i;
+      int value_q;
+      value_i = constant_i;
+      value_q = constant_q;
+      if (wave_kind[s] == WAVE_TRACK) begin
+        real tau;
+        real wave_i;
+        real wave_q;
+        tau = real'(cycle - wave_origin) + true_delay[s];
+        wave_i = amplitude * wave_value(s, tau, 0);
+        wave_q = amplitude * wave_value(s, tau, 1);
+        if (tau >= burst_from && tau < burst_to) begin
+          real offset;
+          offset = (s % 2 == 0) ? 1.0 : -1.0;
+          wave_i += burst_amplitude * wave_value(s, tau + offset, 0);
+          wave_q += burst_amplitude * wave_value(s, tau + offset, 1);
+        end
+        value_i = clip8(wave_i + draw(-noise, noise));
+        value_q = clip8(wave_q + draw(-noise, noise));
+      end
+      sa_i[8 * s +: 8] = value_i[7:0];
+      sa_q[8 * s +: 8] = value_q[7:0];
+      sa_valid[s] = !(cycle < POWER_ON_CYCLES + RESET_ACCEPT);
+      sa_ovr[s] = overrange_at.exists(cycle) && overrange_at[cycle][s];
+    end
+  endtask
+
+  // CONFIGURATION WORDS
+
+  function automatic int cfg_next();
+    return cycle + 1 + cfg_queue.size();
+  endfunction
+
+  function automatic int send(words_t words);
+    for (int k = 0; k < words.size(); k++) begin
+      beat_t beat;
+      beat.valid = 1;
+      beat.last = (k == words.size() - 1);
+      beat.data = words[k];
+      cfg_queue.push_back(beat);
+    end
+    return cycle + cfg_queue.size();
+  endfunction
+
+  function automatic void idle_until(int when);
+    while (cfg_next() < when) begin
+      beat_t beat;
+      beat.valid = 0;
+      beat.last = draw(0, 1);
+      beat.data = $urandom();
+      cfg_queue.push_back(beat);
+    end
+  endfunction
+
+  task automatic send_at(int when, words_t words);
+    int last_cycle;
+    if (cfg_next() > when)
+      bench_fail($sformatf("bench schedule: packet for cycle %0d cannot start before %0d", when, cfg_next()));
+    idle_until(when);
+    last_cycle = send(words);
+  endtask
+
+  task automatic drive_cfg();
+    beat_t beat;
+    if (cfg_queue.size() > 0) begin
+      beat = cfg_queue.pop_front();
+    end else begin
+      beat.valid = 0;
+      beat.last = draw(0, 1);
+      beat.data = $urandom();
+    end
+    cfg_valid = beat.valid;
+    cfg_last = beat.last;
+    cfg_data = beat.data;
+  endtask
+
+  // PACKETS
+
+  function automatic words_t packet_weight(int partition, int entry, bit [95:0] value);
+    words_t words;
+    words.push_back(header(OP_WEIGHT, (partition << 8) | entry));
+    words.push_back(value[31:0]);
+    words.push_back(value[63:32]);
+    words.push_back(value[95:64]);
+    return words;
+  endfunction
+
+  function automatic words_t packet_pilot(int address, bit [31:0] chips);
+    words_t words;
+    words.push_back(header(OP_PILOT, address));
+    words.push_back(chips);
+    return words;
+  endfunction
+
+  function automatic words_t packet_gains(int kp, int ki);
+    words_t words;
+    words.push_back(header(OP_GAINS, 0));
+    words.push_back((ki << 8) | kp);
+    return words;
+  endfunction
+
+  function automatic words_t packet_threshold(int threshold);
+    words_t words;
+    words.push_back(header(OP_THRESHOLD, 0));
+    words.push_back(threshold);
+    return words;
+  endfunction
+
+  function automatic words_t packet_preset(int subarray, int delay);
+    words_t words;
+    words.push_back(header(OP_PRESET, subarray));
+    words.push_back(delay);
+    return words;
+  endfunction
+
+  function automatic words_t packet_ratio(int ratio);
+    words_t words;
+    words.push_back(header(OP_RATIO, 0));
+    words.push_back(ratio);
+    return words;
+  endfunction
+
+  function automatic words_t packet_timing(timing_t timing);
+    words_t words;
+    words.push_back(header(OP_TIMING, 0));
+    words.push_back((timing.pilot_off << 16) | timing.sym_len);
+    words.push_back((timing.pilot_period << 16) | timing.pilot_len);
+    return words;
+  endfunction
+
+  function automatic words_t packet_command(int bits, int index);
+    words_t words;
+    words.push_back(header(OP_COMMAND, bits | (index << 8)));
+    return words;
+  endfunction
+
+  function automatic bit [31:0] pilot_word(int chips [PILOT_CHIPS], int address);
+    bit [31:0] word;
+    for (int lane = 0; lane < 16; lane++)
+      word[2 * lane +: 2] = chips[16 * address + lane];
+    return word;
+  endfunction
+
+  function automatic bit [23:0] random_weight(int magnitude);
+    int re;
+    int im;
+    re = draw(-magnitude, magnitude);
+    im = draw(-magnitude, magnitude);
+    return {re[11:0], im[11:0]};
+  endfunction
+
+  // Words that a window reads, chip -1 and chip len included, into the inactive bank.
+  function automatic void load_pilot(int chips [PILOT_CHIPS], timing_t timing);
+    int last_cycle;
+    for (int address = 0; address <= timing.pilot_len / 16; address++)
+      last_cycle = send(packet_pilot(address, pilot_word(chips, address)));
+    last_cycle = send(packet_pilot(PILOT_WORDS - 1, pilot_word(chips, PILOT_WORDS - 1)));
+  endfunction
+
+  // READINGS
+
+  // A rival reading differs from the specification in one rule. Every rival that a run
+  // sets up must be contradicted by the layer outputs before the run ends, which shows
+  // that the run can tell that rule apart.
+  function automatic ulc_track add_rival(string label);
+    ulc_track t;
+    t = specified.copy();
+    t.legit = 0;
+    t.label = label;
+    rivals.push_back(t);
+    return t;
+  endfunction
+
+  function automatic void add_clamp_rival(string label, int upper, int lower, int step_high, int step_low, bit hold);
+    ulc_track t;
+    t = add_rival(label);
+    t.clamp_rule = '{upper: upper, lower: lower, step_high: step_high, step_low: step_low, hold: hold};
+  endfunction
+
+  function automatic void clamp_rivals(bit at_limit);
+    add_clamp_rival("positive updates are not clamped", BIG, -STEP_LIMIT, BIG, -STEP_LIMIT, 1);
+    add_clamp_rival("negative updates are not clamped", STEP_LIMIT, -BIG, STEP_LIMIT, -BIG, 1);
+    add_clamp_rival("the positive limit is 127", 127, -STEP_LIMIT, 127, -STEP_LIMIT, 1);
+    add_clamp_rival("the negative limit is -127", STEP_LIMIT, -127, STEP_LIMIT, -127, 1);
+    add_clamp_rival("the positive limit is 129", 129, -STEP_LIMIT, 129, -STEP_LIMIT, 1);
+    add_clamp_rival("the negative limit is -129", STEP_LIMIT, -129, STEP_LIMIT, -129, 1);
+    add_clamp_rival("the integral moves with a clamped update", STEP_LIMIT, -STEP_LIMIT, STEP_LIMIT, -STEP_LIMIT, 0);
+    if (!at_limit)
+      return;
+    add_clamp_rival("an update of exactly 128 counts as clamped", 127, -STEP_LIMIT, STEP_LIMIT, -STEP_LIMIT, 1);
+    add_clamp_rival("an update of exactly -128 counts as clamped", STEP_LIMIT, -127, STEP_LIMIT, -STEP_LIMIT, 1);
+  endfunction
+
+  // Every loop update of the specified reading moves the delay by at most an eighth of a
+  // sample, and a clamped one leaves the integral as it was.
+  task automatic check_updates(int a);
+    for (int s = 0; s < SUBARRAYS; s++) begin
+      loop_step_t step;
+      int moved;
+      step = specified.steps[s];
+      if (step.window_end != a)
+        continue;
+      moved = step.next.delay - step.prior.delay;
+      if (moved > STEP_LIMIT || moved < -STEP_LIMIT)
+        bench_fail($sformatf("subarray %0d: delay moved by %0d in one update", s, moved));
+      if (step.clamped && step.next.integral != step.prior.integral)
+        bench_fail($sformatf("subarray %0d: integral moved from %0d to %0d with a clamped update", s,
+                             step.prior.integral, step.next.integral));
+    end
+  endtask
+
+  // CYCLE
+
+  logic [15:0] seen_i [LAYERS];
+  logic [15:0] seen_q [LAYERS];
+  logic seen_valid [LAYERS];
+  logic [1:0] seen_overflow;
+
+  task automatic handle_packets();
+    foreach (chip.dropped[k])
+      bench_fail($sformatf("packet with opcode %0d dropped", chip.dropped[k].opcode));
+    foreach (chip.acted[k]) begin
+      packet_t packet;
+      packet = chip.acted[k];
+      if (packet.opcode != OP_PRESET)
+        continue;
+      if (chip.running)
+        bench_fail("bench schedule: a delay preset while the timebase runs");
+      void'(specified.preset(chip, packet.operand & 7, packet.payload[0] & 19'h7ffff, packet.cycle + 1, PRESET_BEFORE,
+                             NEVER));
+      foreach (rivals[k])
+        void'(rivals[k].preset(chip, packet.operand & 7, packet.payload[0] & 19'h7ffff, packet.cycle + 1,
+                               PRESET_BEFORE, NEVER));
+    end
+  endtask
+
+  task automatic compare_layer(int layer);
+    int skipped;
+    expect_t matched;
+    ulc_track kept [$];
+    if (!judging)
+      return;
+    if ($isunknown(seen_valid[layer]))
+      bench_fail($sformatf("layer%0d_valid is unknown", layer));
+    if (seen_valid[layer] && cycle <= POWER_ON_CYCLES + RESET_ACCEPT)
+      bench_fail($sformatf("layer%0d_valid high while the logic is in reset", layer));
+    if (!seen_valid[layer])
+      return;
+    if ($isunknown(seen_i[layer]) || $isunknown(seen_q[layer]))
+      bench_fail($sformatf("layer %0d transfers an unknown sample", layer));
+    transfers[layer]++;
+    if (!specified.observe(layer, $signed(seen_i[layer]), $signed(seen_q[layer]), 0, skipped, matched)) begin
+      if (matched.m < 0)
+        bench_fail($sformatf("layer %0d gives I %0d Q %0d, the model expects no sample", layer,
+                             $signed(seen_i[layer]), $signed(seen_q[layer])));
+      bench_fail($sformatf("layer %0d gives I %0d Q %0d, the model expects %s; %s", layer, $signed(seen_i[layer]),
+                           $signed(seen_q[layer]), describe(matched), delays(specified)));
+    end
+    foreach (rivals[k]) begin
+      if (rivals[k].observe(layer, $signed(seen_i[layer]), $signed(seen_q[layer]), 0, skipped, matched)) begin
+        kept.push_back(rivals[k]);
+        continue;
+      end
+      refuted++;
+      $display("INFO ruled out in cycle %0d: %s", cycle, rivals[k].label);
+    end
+    rivals = kept;
+  endtask
+
+  task automatic cycle_step();
+    cycle++;
+    if (cycle > cycle_limit)
+      bench_fail("watchdog: the run did not finish in its cycle budget");
+
+    seen_valid[0] = layer0_valid;
+    seen_valid[1] = layer1_valid;
+    seen_i[0] = layer0_i;
+    seen_q[0] = layer0_q;
+    seen_i[1] = layer1_i;
+    seen_q[1] = layer1_q;
+    seen_overflow = layer_overflow;
+
+    rst_n = (cycle >= POWER_ON_CYCLES);
+    drive_streams();
+    drive_cfg();
+
+    chip.clock(cycle, rst_n, sa_i, sa_q, sa_valid, sa_ovr, cfg_valid, cfg_last, cfg_data);
+    while (chip.violations.size() > 0)
+      bench_fail({"stimulus outside the specified use: ", chip.violations.pop_front()});
+    if (chip.reset_low && cycle == chip.reset_start + RESET_ENTRY + 1) begin
+      specified = new;
+      judging = 1;
+    end
+    if (specified == null)
+      return;
+    handle_packets();
+    foreach (rivals[k])
+      void'(rivals[k].step(chip));
+    if (specified.step(chip)) begin
+      window_count++;
+      check_updates(specified.window_end);
+    end
+
+    compare_layer(0);
+    compare_layer(1);
+    if (judging && seen_overflow !== 2'b00)
+      bench_fail($sformatf("layer_overflow is %b with ready held high", seen_overflow));
+    for (int layer = 0; layer < LAYERS; layer++)
+      if (specified.oldest_expected(layer) < cycle - OUTPUT_LATENCY_LIMIT)
+        bench_fail($sformatf("layer %0d has not delivered the sample of interpolator cycle %0d", layer,
+                             specified.oldest_expected(layer)));
+  endtask
+
+  event stepped;
+
+  always @(negedge clk) begin
+    cycle_step();
+    -> stepped;
+  end
+
+  task automatic run(int cycles);
+    repeat (cycles)
+      @(stepped);
+  endtask
+
+  // Returns when the next step to run is cycle `when`.
+  task automatic advance_to(int when);
+    while (cycle < when - 1)
+      run(1);
+  endtask
+
+  // SESSIONS
+
+  function automatic session_t default_session();
+    session_t session;
+    session.timing = '{sym_len: 256, pilot_off: 32, pilot_len: 64, pilot_period: 1};
+    session.kp = 24;
+    session.ki = 2;
+    session.threshold = 4;
+    session.ratio = 1662648;  // 25.37 in 8.16
+    return session;
+  endfunction
+
+  function automatic int delay_code(real samples);
+    return $rtoi($floor(samples * 1024.0 + 0.5));
+  endfunction
+
+  function automatic int symbol_cycle(int start, timing_t timing, int symbol);
+    return start + START_LATENCY + symbol * timing.sym_len;
+  endfunction
+
+  // Cycle after the one in which the window of a symbol takes in its last chip.
+  function automatic int window_end_cycle(int start, timing_t timing, int symbol);
+    return symbol_cycle(start, timing, symbol) + timing.pilot_off + timing.pilot_len;
+  endfunction
+
+  // Loads the session, one table entry (index 0) and the pilot, presets every delay, and
+  // starts the timebase in cycle start.
+  task automatic setup_session(session_t session, int presets [SUBARRAYS], int start);
+    int last_cycle;
+    int ratio_cycle;
+    wave_timing = session.timing;
+    wave_origin = start + START_LATENCY - WINDOW_LATENCY;
+    last_cycle = send(packet_timing(session.timing));
+    last_cycle = send(packet_gains(session.kp, session.ki));
+    last_cycle = send(packet_threshold(session.threshold));
+    ratio_cycle = send(packet_ratio(session.ratio));
+    for (int p = 0; p < PARTITIONS; p++)
+      last_cycle = send(packet_weight(p, 0, entry_image[p]));
+    idle_until(ratio_cycle + SETTLE_CYCLES + 10);
+    for (int s = 0; s < SUBARRAYS; s++)
+      last_cycle = send(packet_preset(s, presets[s]));
+    load_pilot(wave_pilot, session.timing);
+    last_cycle = send(packet_command(COMMAND_SWAP, 0));
+    if (last_cycle + SETTLE_CYCLES + 24 > start || last_cycle + PRESET_LATENCY_LIMIT + 24 > start)
+      bench_fail($sformatf("bench schedule: session start %0d too early for its setup ending %0d", start, last_cycle));
+    send_at(start, packet_command(COMMAND_START, 0));
+  endtask
+
+  function automatic void random_table(int magnitude);
+    for (int p = 0; p < PARTITIONS; p++)
+      entry_image[p] = {random_weight(magnitude), random_weight(magnitude), random_weight(magnitude),
+                        random_weight(magnitude)};
+  endfunction
+
+  // Each chip turns by n mod 4 quarters from the one before, so the products of chips one
+  // apart cancel in every group of four and the early and late sums carry no sidelobe at
+  // the lock point. With a random pilot the sidelobes leave a flat stretch in the
+  // discriminator, and a loop can settle up to about half a sample off.
+  function automatic void quarter_turn_pilot();
+    int codes [4] = '{0, 1, 3, 2};
+    int turn;
+    turn = draw(0, 3);
+    for (int n = 0; n < PILOT_CHIPS; n++) begin
+      wave_pilot[n] = codes[turn % 4];
+      turn += n % 4;
+    end
+  endfunction
+
+  // TESTS
+
+  // Interference corrupts the pilot correlation in windows 8 to 13. The loops count as
+  // locked when every delay is within a quarter sample of its stream's delay. They must
+  // be locked before the burst, and they have reacquired when, from the eighth window
+  // after the burst to the end of the run, no update is clamped and every loop is locked.
+  localparam int BURST_FIRST = 8;
+  localparam int BURST_WINDOWS = 6;
+  localparam int REACQUIRE_WINDOWS = 8;
+  localparam int LOCK_LIMIT = 256;
+
+  task automatic test_burst();
+    session_t session;
+    int presets [SUBARRAYS];
+    int start;
+    int windows;
+    int burst_end;
+    int clamped_in_burst;
+    int clamped_windows [SUBARRAYS];
+    int back_in [SUBARRAYS];
+    session = default_session();
+    random_table(500);
+    quarter_turn_pilot();
+    for (int s = 0; s < SUBARRAYS; s++) begin
+      wave_kind[s] = WAVE_TRACK;
+      true_delay[s] = 20.3 + 43.1 * s + draw(0, 99) / 100.0;
+      presets[s] = delay_code(true_delay[s] + draw(-15, 15) / 100.0);
+      clamped_windows[s] = 0;
+      back_in[s] = -1;
+    end
+    start = cfg_next() + 360;
+    burst_from = BURST_FIRST * session.timing.sym_len;
+    burst_to = (BURST_FIRST + BURST_WINDOWS) * session.timing.sym_len;
+    setup_session(session, presets, start);
+
+    burst_end = BURST_FIRST + BURST_WINDOWS - 1;
+    windows = burst_end + REACQUIRE_WINDOWS + 11;
+    clamped_in_burst = 0;
+    for (int k = 0; k < windows; k++) begin
+      int clamped;
+      int offset [SUBARRAYS];
+      string text;
+      advance_to(window_end_cycle(start, session.timing, k) + 2);
+      if (window_count != k + 1)
+        bench_fail($sformatf("bench schedule: %0d windows ended, expected %0d", window_count, k + 1));
+      clamped = 0;
+      text = "";
+      for (int s = 0; s < SUBARRAYS; s++) begin
+        offset[s] = specified.loop[s].delay - delay_code(true_delay[s]);
+        text = {text, $sformatf(" %0d", offset[s])};
+        if (offset[s] < 0)
+          offset[s] = -offset[s];
+        if (specified.steps[s].clamped)
+          clamped++;
+      end
+      $display("INFO window %0d: %0d of 8 updates clamped, delays off by%s", k, clamped, text);
+
+      // locked before the burst, where the other readings branch off
+      if (k == BURST_FIRST - 1) begin
+        for (int s = 0; s < SUBARRAYS; s++)
+          if (offset[s] > LOCK_LIMIT)
+            bench_fail($sformatf("bench stimulus: subarray %0d not locked before the burst", s));
+        clamp_rivals(0);
+      end
+
+      // clamped in the burst
+      if (k >= BURST_FIRST && k <= burst_end) begin
+        clamped_in_burst += clamped;
+        for (int s = 0; s < SUBARRAYS; s++)
+          if (specified.steps[s].clamped)
+            clamped_windows[s]++;
+      end
+
+      // reacquired after it
+      if (k > burst_end)
+        for (int s = 0; s < SUBARRAYS; s++)
+          if (back_in[s] < 0 && offset[s] <= LOCK_LIMIT)
+            back_in[s] = k - burst_end;
+      if (k >= burst_end + REACQUIRE_WINDOWS)
+        for (int s = 0; s < SUBARRAYS; s++)
+          if (specified.steps[s].clamped || offset[s] > LOCK_LIMIT)
+            bench_fail($sformatf("subarray %0d has not reacquired %0d windows after the burst", s, k - burst_end));
+    end
+
+    // the loops follow the interference, so not every burst update is clamped
+    $display("INFO %0d of %0d updates clamped in the burst", clamped_in_burst, 8 * BURST_WINDOWS);
+    if (clamped_in_burst < 4 * BURST_WINDOWS)
+      bench_fail("bench stimulus: the burst clamped fewer than half of its updates");
+    for (int s = 0; s < SUBARRAYS; s++) begin
+      $display("INFO subarray %0d: clamped in %0d burst windows, locked again %0d windows after it", s,
+               clamped_windows[s], back_in[s]);
+      if (clamped_windows[s] < BURST_WINDOWS / 3)
+        bench_fail($sformatf("bench stimulus: the burst drove subarray %0d into the clamp in only %0d windows", s,
+                             clamped_windows[s]));
+    end
+  endtask
+
+  // A constant stream interpolates to 8 times its value at every delay, so the error is
+  // set by the pilot alone. All chips are equal but one, chip -1 in the plus pilot and chip
+  // len in the minus pilot, which takes two chips off the late or the early sum.
+  function automatic int constant_error(int chips [PILOT_CHIPS], timing_t timing, int threshold);
+    complex_t y;
+    complex_t early;
+    complex_t prompt;
+    complex_t late;
+    y.re = 8 * constant_i;
+    y.im = 8 * constant_q;
+    early = '{re: 0, im: 0};
+    prompt = '{re: 0, im: 0};
+    late = '{re: 0, im: 0};
+    for (int n = 0; n < timing.pilot_len; n++) begin
+      complex_t term;
+      term = despread(y, chips[(n + 1) % PILOT_CHIPS]);
+      early.re += term.re;
+      early.im += term.im;
+      term = despread(y, chips[n]);
+      prompt.re += term.re;
+      prompt.im += term.im;
+      term = despread(y, chips[(n + PILOT_CHIPS - 1) % PILOT_CHIPS]);
+      late.re += term.re;
+      late.im += term.im;
+    end
+    return discriminator(early, prompt, late, threshold);
+  endfunction
+
+  // Proportional gain that makes every subarray's next update exactly target, given the
+  // error of the next window; -1 when no gain does.
+  function automatic int gain_for(int target, int error, int ki);
+    int integral;
+    integral = int'(saturate(longint'(specified.loop[0].integral) + longint'(error) * ki, 24));
+    for (int kp = 0; kp < 256; kp++)
+      if (((longint'(error) * kp) >>> 6) + (longint'(integral) >>> 8) == target)
+        return kp;
+    return -1;
+  endfunction
+
+  task automatic test_clamp();
+    session_t session;
+    int presets [SUBARRAYS];
+    int start;
+    int plus [PILOT_CHIPS];
+    int minus [PILOT_CHIPS];
+    int error_plus;
+    int error_minus;
+    int targets [12] = '{40, 128, 40, 129, 40, 60, -40, -128, -40, -129, -40, -60};
+    int kp;
+    session = default_session();
+    session.ki = 12;
+    session.threshold = 0;
+    for (int s = 0; s < SUBARRAYS; s++) begin
+      wave_kind[s] = WAVE_CONSTANT;
+      presets[s] = delay_code(120.0 + 20.5 * s) + draw(0, 1023);
+    end
+    constant_i = 30;
+    constant_q = 30;
+    random_table(700);
+
+    // plus and minus pilots
+    for (int n = 0; n < PILOT_CHIPS; n++) begin
+      plus[n] = 0;
+      minus[n] = 0;
+    end
+    plus[PILOT_CHIPS - 1] = 3;
+    minus[session.timing.pilot_len] = 3;
+    error_plus = constant_error(plus, session.timing, 0);
+    error_minus = constant_error(minus, session.timing, 0);
+    $display("INFO errors %0d with the plus pilot, %0d with the minus pilot", error_plus, error_minus);
+    if (error_plus < 34 || error_plus > 64 || error_minus > -34 || error_minus < -64)
+      bench_fail("bench stimulus: the pilots do not give errors of 34 to 64 either way");
+
+    clamp_rivals(1);
+    start = cfg_next() + 360;
+    wave_pilot = plus;
+    kp = gain_for(targets[0], error_plus, session.ki);
+    if (kp < 0)
+      bench_fail($sformatf("bench stimulus: no kp gives an update of %0d", targets[0]));
+    session.kp = kp;
+    setup_session(session, presets, start);
+
+    // the first window after the presets is discarded
+    advance_to(window_end_cycle(start, session.timing, 0) + 2);
+    if (window_count != 1 || specified.steps[0].window_end != PAST)
+      bench_fail("model: the first error after a preset was not discarded");
+
+    foreach (targets[k]) begin
+      int a;
+      int error;
+      bit clamped;
+      int moved;
+      error = (targets[k] > 0) ? error_plus : error_minus;
+      a = window_end_cycle(start, session.timing, k + 1);
+      advance_to(a + 2);
+      clamped = (targets[k] > STEP_LIMIT || targets[k] < -STEP_LIMIT);
+      moved = clamped ? ((targets[k] > 0) ? STEP_LIMIT : -STEP_LIMIT) : targets[k];
+      for (int s = 0; s < SUBARRAYS; s++) begin
+        loop_step_t step;
+        step = specified.steps[s];
+        if (step.window_end != a || step.error != error || step.delta != targets[k])
+          bench_fail($sformatf("bench stimulus: window %0d gave subarray %0d error %0d and update %0d, not %0d and %0d",
+                               k + 1, s, step.error, step.delta, error, targets[k]));
+        if (step.clamped != clamped || step.next.delay - step.prior.delay != moved
+            || (step.next.integral == step.prior.integral) != clamped)
+          bench_fail($sformatf("model: window %0d, subarray %0d: update %0d moved the delay by %0d, integral %0d to %0d",
+                               k + 1, s, step.delta, step.next.delay - step.prior.delay, step.prior.integral,
+                               step.next.integral));
+      end
+      $display("INFO window %0d: update %0d, delay moved by %0d, integral %0d to %0d", k + 1, targets[k], moved,
+               specified.steps[0].prior.integral, specified.steps[0].next.integral);
+
+      if (k + 1 < $size(targets)) begin
+        error = (targets[k + 1] > 0) ? error_plus : error_minus;
+        kp = gain_for(targets[k + 1], error, session.ki);
+        if (kp < 0)
+          bench_fail($sformatf("bench stimulus: no kp gives an update of %0d", targets[k + 1]));
+        send_at(a + 30, packet_gains(kp, session.ki));
+      end
+
+      // the minus pilot from window 7 on
+      if (k == 0) begin
+        idle_until(a + 40);
+        load_pilot(minus, session.timing);
+      end
+      if (k == 5)
+        send_at(a + 40, packet_command(COMMAND_SWAP, 0));
+    end
+    run(200);
+  endtask
+
+  // MAIN
+
+  initial begin
+    chip = new;
+    for (int n = 0; n < PILOT_CHIPS; n++)
+      wave_pilot[n] = 0;
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "burst";
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    void'($urandom(seed));
+    run(POWER_ON_CYCLES + RESET_ACCEPT + 2);
+    case (test_name)
+      "burst": test_burst();
+      "clamp": test_clamp();
+      default: bench_fail({"unknown test ", test_name});
+    endcase
+    run(80);
+    foreach (rivals[k])
+      $display("MISS the outputs do not rule out a reading in which %s", rivals[k].label);
+    if (rivals.size() > 0)
+      bench_fail($sformatf("%0d other readings still agree with the outputs", rivals.size()));
+    else if (transfers[0] == 0 || transfers[1] == 0)
+      bench_fail("the layers delivered no sample");
+    else begin
+      $display("INFO %0d and %0d layer samples compared, %0d windows, %0d other readings ruled out", transfers[0],
+               transfers[1], window_count, refuted);
+      $display("FIGURE cycles %0d", cycle);
+      $display("BENCH PASS");
+    end
+    $finish;
+  end
+
+  initial begin
+    #(2ms);
+    $display("BENCH FAIL: %s: watchdog: simulation time ran out", run_name());
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/ulc_tb.sv b/tb/ulc_tb.sv
--- a/tb/ulc_tb.sv
+++ b/tb/ulc_tb.sv
@@ -1293,49 +1293,62 @@
       end
   endfunction
 
+  // The clamp holds the integral as soon as an update would pass an eighth of a sample,
+  // so with kp = 0, ki = 16 and a saturated error the integral stops after a step or two,
+  // far inside its 24-bit range.
   task automatic test_integral();
     session_t session;
     int start;
     int last_cycle;
     int reached;
+    bit held;
     session = default_session();
     session.timing = '{sym_len: 64, pilot_off: 0, pilot_len: 16, pilot_period: 1};
     session.kp = 0;
-    session.ki = 255;
+    session.ki = 16;
     session.threshold = 0;
     session.entries = 1;
+    preset_jitter = 0;
     for (int s = 0; s < SUBARRAYS; s++) begin
       wave_kind[s] = WAVE_CONSTANT;
       constant_i[s] = 40 + 10 * s;
       constant_q[s] = (s % 2 == 0) ? 60 : -60;
+      true_delay[s] = 371.0 - 0.5 * s;
     end
     random_table(1, 700);
     steering_pilot(1);
-    start = cfg_next() + 300;
-    setup_session(session, start, 0);
+    start = cfg_next() + 360;
+    setup_session(session, start, 1);
 
-    // up to the positive limit, on to the upper delay limit, then down to the negative one
+    // held by the clamp on the way up, on to the upper delay limit, then down and held again
     reached = 0;
+    held = 0;
     for (int k = 0; k < 140 && reached < 2; k++) begin
       int t;
       ulc_track primary;
       t = symbol_cycle(start, session.timing, k);
       advance_to(t + 30);
       current_lead(primary);
-      if (reached == 0 && primary.loop[0].integral == 8388607) begin
-        $display("INFO integral of subarray 0 saturated at the top with the delay at %0d", primary.loop[0].delay);
+      if (primary.steps[0].clamped && primary.steps[0].next.integral != primary.steps[0].prior.integral)
+        bench_fail("model: the integral of subarray 0 moved with a clamped update");
+      if (reached == 0 && primary.steps[0].clamped && primary.loop[0].integral > 0)
+        held = 1;
+      if (reached == 0 && held && primary.loop[0].delay == DELAY_MAX) begin
+        $display("INFO integral of subarray 0 held at %0d by the clamp, delay at the upper limit",
+                 primary.loop[0].integral);
         reached = 1;
         steering_pilot(-1);
         load_pilot(session.timing);
         send_at(t + 50, packet_command(COMMAND_SWAP, 0), last_cycle);
       end
-      if (reached == 1 && primary.loop[0].integral == -8388608) begin
-        $display("INFO integral of subarray 0 saturated at the bottom with the delay at %0d", primary.loop[0].delay);
+      if (reached == 1 && primary.steps[0].clamped && primary.loop[0].integral < 0) begin
+        $display("INFO integral of subarray 0 held at %0d by the clamp with the delay at %0d",
+                 primary.loop[0].integral, primary.loop[0].delay);
         reached = 2;
       end
     end
     if (reached < 2)
-      bench_fail("bench stimulus: the integral did not reach both limits");
+      bench_fail("bench stimulus: the integral was not held by the clamp at both signs");
     run(200);
   endtask
 
