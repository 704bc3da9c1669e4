module ulc_tb;
  import ulc_model_pkg::*;

  // DESIGN

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] sa_i = '0;
  logic [63:0] sa_q = '0;
  logic [7:0] sa_valid = '0;
  logic [7:0] sa_ovr = '0;
  logic cfg_valid = 1'b0;
  logic cfg_last = 1'b0;
  logic [31:0] cfg_data = '0;
  logic [15:0] layer0_i;
  logic [15:0] layer0_q;
  logic [15:0] layer1_i;
  logic [15:0] layer1_q;
  logic layer0_valid;
  logic layer1_valid;
  logic layer0_ready = 1'b1;
  logic layer1_ready = 1'b1;
  logic [1:0] layer_overflow;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ulc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .sa_i(sa_i),
    .sa_q(sa_q),
    .sa_valid(sa_valid),
    .sa_ovr(sa_ovr),
    .cfg_valid(cfg_valid),
    .cfg_last(cfg_last),
    .cfg_data(cfg_data),
    .layer0_i(layer0_i),
    .layer0_q(layer0_q),
    .layer1_i(layer1_i),
    .layer1_q(layer1_q),
    .layer0_valid(layer0_valid),
    .layer1_valid(layer1_valid),
    .layer0_ready(layer0_ready),
    .layer1_ready(layer1_ready),
    .layer_overflow(layer_overflow),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCK

  real period_ns = 0.889;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    forever begin
      #(period_ns / 2.0 * 1ns);
      clk = ~clk;
    end
  end

  // RUN STATE

  localparam int WAVE_TRACK = 0;
  localparam int WAVE_RANDOM = 1;
  localparam int WAVE_PATTERN = 2;
  localparam int WAVE_CONSTANT = 3;
  localparam int OUTPUT_LATENCY_LIMIT = 64;
  localparam int CLEAR_LATENCY_LIMIT = 12;
  localparam int COUNT_CYCLES = 4096;

  typedef int words_t [$];
  typedef string names_t [$];

  typedef struct {
    bit valid;
    bit last;
    bit [31:0] data;
  } beat_t;

  typedef struct {
    int alive [SUBARRAYS];
    bit merged [SUBARRAYS];
  } window_book_t;

  string test_name = "workload";
  int seed = 1;
  int cycle = -1;
  int cycle_limit = 40000;
  ulc_chip chip;
  ulc_track tracks [$];

  beat_t cfg_queue [$];
  int reset_begin = 0;
  int reset_cycles = 12;

  int wave_kind [SUBARRAYS] = '{default: WAVE_RANDOM};
  real true_delay [SUBARRAYS] = '{default: 0.0};
  int amplitude = 48;
  int noise = 3;
  int wave_origin = 0;
  timing_t wave_timing = '{sym_len: 64, pilot_off: 0, pilot_len: 1, pilot_period: 1};
  int wave_pilot [PILOT_CHIPS];
  int constant_i [SUBARRAYS] = '{default: 0};
  int constant_q [SUBARRAYS] = '{default: 0};
  int overrange_permille = 20;
  int forced_invalid [int];
  int ready_percent [LAYERS] = '{100, 100};
  int preset_jitter = 20;

  bit [95:0] entry_image [PARTITIONS][TABLE_ENTRIES];

  bit judging = 0;
  bit allow_skip = 0;
  bit overflow_expected_clear = 1;
  int last_overflow_high [LAYERS] = '{-1000000, -1000000};
  int ready_high_since [LAYERS] = '{0, 0};
  int transfers [LAYERS] = '{0, 0};
  int skips [LAYERS] = '{0, 0};
  int first_output_cycle = -1;
  int output_latency = -1;
  int last_m [LAYERS] = '{-1, -1};
  int packets_dropped = 0;
  int stop_nominal = -1;

  bit verbose = 0;
  window_book_t books [int];
  bit confirmed [SUBARRAYS] = '{default: 0};
  bit fork_open = 0;
  int preset_latency_max = 0;
  int presets_resolved = 0;

  bit counting = 0;
  int count_start = 0;
  int count_transfers [LAYERS] = '{0, 0};

  bit failing = 0;
  int failing_until = 0;
  string failure = "";
  int failure_cycle = -1;
  string stimulus_marks [int];
  bit spawn_readings = 1;
  bit counting_cases = 0;
  bit case_missed = 0;
  int case_misses = 0;
  int case_miss_cycle = -1;

  logic [15:0] seen_i [LAYERS];
  logic [15:0] seen_q [LAYERS];
  logic seen_valid [LAYERS];
  logic [1:0] seen_overflow;

  // REPORTS

  function automatic string run_name();
    return $sformatf("test=%s,seed=%0d", test_name, seed);
  endfunction

  task automatic bench_fail(string text);
    $display("BENCH FAIL: %s: cycle %0d: %s", run_name(), cycle, text);
    $finish;
  endtask

  task automatic bench_fault(string text);
    bench_fail({"stimulus outside the specified use: ", text});
  endtask

  function automatic string describe(expect_t entry);
    string text;
    text = $sformatf("sample %0d (interpolators in cycle %0d) I %0d Q %0d, partial sums", entry.m, entry.cycle,
                     entry.i, entry.q);
    for (int p = 0; p < PARTITIONS; p++)
      text = {text, $sformatf(" (%0d, %0d)", entry.partial_i[p], entry.partial_q[p])};
    return text;
  endfunction

  function automatic string track_state(ulc_track t);
    string text;
    text = "delays";
    for (int s = 0; s < SUBARRAYS; s++)
      text = {text, $sformatf(" %0d.%04d", t.delay[s] >> 10, ((t.delay[s] & 1023) * 10000) / 1024)};
    return text;
  endfunction

  // STREAMS

  function automatic int draw(int low, int high);
    return low + int'($urandom_range(high - low, 0));
  endfunction

  function automatic int chip_code_i(int code);
    return code[0] ? -1 : 1;
  endfunction

  function automatic int chip_code_q(int code);
    return code[1] ? -1 : 1;
  endfunction

  function automatic int data_chip(int s, int j);
    int h;
    h = (j * 1103515245) ^ (s * 12345 + 99991);
    h = h ^ (h >>> 13);
    h = h * 1664525 + 1013904223;
    return (h >>> 20) & 3;
  endfunction

  function automatic int wave_chip(int s, int j);
    int n;
    if (j >= 0) begin
      n = pilot_chip_number(wave_timing, j);
      if (n >= 0)
        return wave_pilot[n];
    end
    return data_chip(s, j);
  endfunction

  function automatic int clip8(real value);
    int result;
    result = $rtoi($floor(value + 0.5));
    if (result > 127)
      result = 127;
    if (result < -128)
      result = -128;
    return result;
  endfunction

  function automatic int pattern_value(int n);
    int phase;
    phase = ((n % 4) + 4) % 4;
    return (phase < 2) ? 127 : -127;
  endfunction

  task automatic drive_streams();
    int release_cycle;
    release_cycle = reset_begin + reset_cycles;
    for (int s = 0; s < SUBARRAYS; s++) begin
      int value_i;
      int value_q;
      bit valid;
      value_i = 0;
      value_q = 0;
      valid = 1;
      case (wave_kind[s])
        WAVE_TRACK: begin
          real tau;
          real fraction;
          int j;
          int first;
          int second;
          tau = real'(cycle - wave_origin) + true_delay[s];
          j = $rtoi($floor(tau));
          fraction = tau - $floor(tau);
          first = wave_chip(s, j);
          second = wave_chip(s, j + 1);
          value_i = clip8(amplitude * ((1.0 - fraction) * chip_code_i(first) + fraction * chip_code_i(second))
                          + draw(-noise, noise));
          value_q = clip8(amplitude * ((1.0 - fraction) * chip_code_q(first) + fraction * chip_code_q(second))
                          + draw(-noise, noise));
        end
        WAVE_PATTERN: begin
          value_i = pattern_value(cycle);
          value_q = pattern_value(cycle);
        end
        WAVE_CONSTANT: begin
          value_i = constant_i[s];
          value_q = constant_q[s];
        end
        default: begin
          value_i = draw(-128, 127);
          value_q = draw(-128, 127);
        end
      endcase
      if (forced_invalid.exists(cycle) && forced_invalid[cycle][s])
        valid = 0;
      if (cycle >= reset_begin && cycle < release_cycle + RESET_ACCEPT - 2) begin
        value_i = draw(-128, 127);
        value_q = draw(-128, 127);
        valid = draw(0, 1);
      end else if (cycle >= release_cycle + RESET_ACCEPT - 2 && cycle < release_cycle + RESET_ACCEPT) begin
        valid = 0;
      end
      sa_i[8 * s +: 8] = value_i[7:0];
      sa_q[8 * s +: 8] = value_q[7:0];
      sa_valid[s] = valid;
      sa_ovr[s] = (draw(0, 999) < overrange_permille);
    end
  endtask

  // CONFIGURATION WORDS

  function automatic int cfg_next();
    return cycle + 1 + cfg_queue.size();
  endfunction

  function automatic int send(words_t words);
    for (int k = 0; k < words.size(); k++) begin
      beat_t beat;
      beat.valid = 1;
      beat.last = (k == words.size() - 1);
      beat.data = words[k];
      cfg_queue.push_back(beat);
    end
    return cycle + cfg_queue.size();
  endfunction

  // Ends the packet at a chosen word with a chosen last flag; for malformed packets.
  function automatic int send_raw(words_t words, int last_at);
    for (int k = 0; k < words.size(); k++) begin
      beat_t beat;
      beat.valid = 1;
      beat.last = (k == last_at);
      beat.data = words[k];
      cfg_queue.push_back(beat);
    end
    return cycle + cfg_queue.size();
  endfunction

  function automatic void idle_until(int when);
    while (cfg_next() < when) begin
      beat_t beat;
      beat.valid = 0;
      beat.last = draw(0, 1);
      beat.data = $urandom();
      cfg_queue.push_back(beat);
    end
  endfunction

  task automatic send_at(int when, words_t words, output int last_cycle);
    if (cfg_next() > when)
      bench_fail($sformatf("bench schedule: packet for cycle %0d cannot start before %0d", when, cfg_next()));
    idle_until(when);
    last_cycle = send(words);
  endtask

  task automatic drive_cfg();
    beat_t beat;
    if (cfg_queue.size() > 0) begin
      beat = cfg_queue.pop_front();
    end else begin
      beat.valid = 0;
      beat.last = draw(0, 1);
      beat.data = $urandom();
    end
    cfg_valid = beat.valid;
    cfg_last = beat.last;
    cfg_data = beat.data;
  endtask

  // PACKETS

  function automatic words_t packet_weight(int partition, int entry, bit [95:0] value);
    words_t words;
    words.push_back(header(OP_WEIGHT, (partition << 8) | entry));
    words.push_back(value[31:0]);
    words.push_back(value[63:32]);
    words.push_back(value[95:64]);
    return words;
  endfunction

  function automatic words_t packet_pilot(int address, bit [31:0] chips);
    words_t words;
    words.push_back(header(OP_PILOT, address));
    words.push_back(chips);
    return words;
  endfunction

  function automatic words_t packet_gains(int kp, int ki);
    words_t words;
    words.push_back(header(OP_GAINS, 0));
    words.push_back((ki << 8) | kp);
    return words;
  endfunction

  function automatic words_t packet_threshold(int threshold);
    words_t words;
    words.push_back(header(OP_THRESHOLD, 0));
    words.push_back(threshold);
    return words;
  endfunction

  function automatic words_t packet_preset(int subarray, int delay);
    words_t words;
    words.push_back(header(OP_PRESET, subarray));
    words.push_back(delay);
    return words;
  endfunction

  function automatic words_t packet_ratio(int ratio);
    words_t words;
    words.push_back(header(OP_RATIO, 0));
    words.push_back(ratio);
    return words;
  endfunction

  function automatic words_t packet_timing(timing_t timing);
    words_t words;
    words.push_back(header(OP_TIMING, 0));
    words.push_back((timing.pilot_off << 16) | timing.sym_len);
    words.push_back((timing.pilot_period << 16) | timing.pilot_len);
    return words;
  endfunction

  function automatic words_t packet_command(int bits, int index);
    words_t words;
    words.push_back(header(OP_COMMAND, bits | (index << 8)));
    return words;
  endfunction

  function automatic bit [31:0] pilot_word(int address);
    bit [31:0] word;
    for (int lane = 0; lane < 16; lane++)
      word[2 * lane +: 2] = wave_pilot[(16 * address + lane) % PILOT_CHIPS];
    return word;
  endfunction

  function automatic bit [23:0] weight_bits(int re, int im);
    bit [11:0] upper;
    bit [11:0] lower;
    upper = re[11:0];
    lower = im[11:0];
    return {upper, lower};
  endfunction

  function automatic bit [23:0] random_weight(int magnitude);
    return weight_bits(draw(-magnitude, magnitude), draw(-magnitude, magnitude));
  endfunction

  function automatic bit [95:0] random_entry(int magnitude);
    return {random_weight(magnitude), random_weight(magnitude), random_weight(magnitude), random_weight(magnitude)};
  endfunction

  // Layer 0 shows subarray first alone, layer 1 subarray second alone.
  function automatic bit [95:0] single_entry(int partition, int first, int second, int magnitude);
    bit [23:0] part [2][LAYERS];
    for (int b = 0; b < 2; b++) begin
      part[b][0] = (2 * partition + b == first) ? random_weight(magnitude) : 24'd0;
      part[b][1] = (2 * partition + b == second) ? random_weight(magnitude) : 24'd0;
    end
    return {part[1][1], part[1][0], part[0][1], part[0][0]};
  endfunction

  function automatic bit [95:0] extreme_entry();
    bit [95:0] entry;
    for (int k = 0; k < 8; k++)
      entry[12 * k +: 12] = draw(0, 1) ? 12'h7ff : 12'h800;
    return entry;
  endfunction

  function automatic void random_pilot();
    for (int n = 0; n < PILOT_CHIPS; n++)
      wave_pilot[n] = draw(0, 3);
  endfunction

  // TRACKS OF THE MODEL

  function automatic int legit_count();
    int count;
    count = 0;
    foreach (tracks[k])
      if (tracks[k].legit)
        count++;
    return count;
  endfunction

  function automatic ulc_track lead();
    foreach (tracks[k])
      if (tracks[k].legit)
        return tracks[k];
    return null;
  endfunction

  function automatic void settle_book(ulc_track t, bit merged);
    int a;
    int s;
    if (t.legit || t.shift_subarray < 0)
      return;
    a = t.shift_window;
    s = t.shift_subarray;
    if (!books.exists(a))
      return;
    books[a].alive[s]--;
    if (merged)
      books[a].merged[s] = 1;
    if (books[a].alive[s] == 0 && !books[a].merged[s])
      confirmed[s] = 1;
  endfunction

  function automatic void spawn_alternatives(ulc_track primary);
    int a;
    window_book_t book;
    a = primary.window_end;
    for (int s = 0; s < SUBARRAYS; s++) begin
      book.alive[s] = 0;
      book.merged[s] = 0;
      for (int offset = -3; offset <= 3; offset++) begin
        ulc_track t;
        if (offset == 0)
          continue;
        t = primary.copy();
        t.legit = 0;
        t.shift_window = a;
        t.shift_subarray = s;
        t.shift_offset = offset;
        t.label = $sformatf("update of subarray %0d from the window ending in cycle %0d forms its first window in cycle %0d (specified %0d)",
                            s, a, a + UPDATE_PIN_LATENCY + UPDATE_WINDOW_LATENCY + s + offset,
                            a + UPDATE_PIN_LATENCY + UPDATE_WINDOW_LATENCY + s);
        t.shift_updates(a, s, offset);
        tracks.push_back(t);
        book.alive[s]++;
      end
    end
    books[a] = book;
    for (int offset = -6; offset <= 6; offset++) begin
      ulc_track t;
      if (offset == 0)
        continue;
      t = primary.copy();
      t.legit = 0;
      t.shift_window = a;
      t.shift_subarray = -1;
      t.shift_offset = offset;
      t.label = $sformatf("all eight updates from the window ending in cycle %0d are %0d cycles off the specified windows",
                          a, offset);
      t.shift_updates(a, -1, offset);
      tracks.push_back(t);
    end
  endfunction

  function automatic int near_window_end(int c);
    int upcoming;
    if (chip.last_window_end >= c - 20)
      return chip.last_window_end;
    upcoming = chip.next_window_end(c);
    if (upcoming <= c + 45)
      return upcoming;
    return NEVER;
  endfunction

  // The preset's first window is only bounded by the specification, so every cycle in
  // the bound is a reading of its own until the outputs tell them apart.
  task automatic fork_preset(packet_t packet);
    int subarray;
    int value;
    int near_end;
    ulc_track forked [$];
    subarray = packet.operand & 7;
    value = packet.payload[0] & 19'h7ffff;
    if (failing)
      return;
    if (!chip.running) begin
      foreach (tracks[k])
        void'(tracks[k].preset(chip, subarray, value, packet.cycle + 1, PRESET_BEFORE, NEVER));
      return;
    end
    if (legit_count() > 1)
      bench_fault("a delay preset while an earlier one is still unresolved");
    near_end = near_window_end(packet.cycle);
    foreach (tracks[k]) begin
      if (!tracks[k].legit)
        continue;
      for (int window = packet.cycle + 1; window <= packet.cycle + PRESET_LATENCY_LIMIT; window++)
        for (int mode = PRESET_BEFORE; mode <= PRESET_AFTER; mode++) begin
          ulc_track t;
          if (mode != PRESET_BEFORE && near_end == NEVER)
            continue;
          t = tracks[k].copy();
          t.label = $sformatf("preset of subarray %0d from cycle %0d forms its first window in cycle %0d (%0d cycles)",
                              subarray, packet.cycle, window, window - packet.cycle);
          if (mode == PRESET_BEFORE && near_end != NEVER)
            t.label = {t.label, ", reaching the filter before that subarray's error"};
          if (mode == PRESET_CANCEL)
            t.label = {t.label, ", cancelling that window's update"};
          if (mode == PRESET_AFTER)
            t.label = {t.label, ", after that window's update"};
          t.shift_window = window - packet.cycle;
          if (t.preset(chip, subarray, value, window, mode, near_end))
            forked.push_back(t);
        end
    end
    tracks = forked;
    fork_open = 1;
  endtask

  function automatic void collapse_tracks();
    ulc_track t;
    t = new;
    tracks.delete();
    tracks.push_back(t);
    books.delete();
    fork_open = 0;
  endfunction

  function automatic void merge_tracks();
    ulc_track ordered [$];
    ulc_track kept [$];
    int seen [longint];
    if (tracks.size() <= 1)
      return;
    foreach (tracks[k])
      if (tracks[k].legit)
        ordered.push_back(tracks[k]);
    foreach (tracks[k])
      if (!tracks[k].legit)
        ordered.push_back(tracks[k]);
    foreach (ordered[k]) begin
      longint key;
      key = ordered[k].signature();
      if (seen.exists(key) && kept[seen[key]].same_as(ordered[k])) begin
        settle_book(ordered[k], 1);
        continue;
      end
      seen[key] = kept.size();
      kept.push_back(ordered[k]);
    end
    tracks = kept;
  endfunction

  // CYCLE

  task automatic handle_packets();
    foreach (chip.acted[k]) begin
      packet_t packet;
      packet = chip.acted[k];
      if (packet.opcode == OP_PRESET)
        fork_preset(packet);
      if (packet.opcode == OP_COMMAND && (packet.operand & COMMAND_STOP))
        stop_nominal = packet.cycle - ((chip.queued.size() > 0) ? chip.queued[$].start : chip.start_cycle) - 1;
      if (packet.opcode == OP_COMMAND && (packet.operand & COMMAND_START)) begin
        if (stop_nominal >= 0)
          $display("INFO the stop ended layer 0 after sample %0d, nominally %0d", last_m[0], stop_nominal);
        stop_nominal = -1;
      end
      if (verbose)
        $display("INFO packet with opcode %0d operand %0h acted in cycle %0d", packet.opcode, packet.operand, packet.cycle);
    end
    packets_dropped += chip.dropped.size();
    if (verbose)
      foreach (chip.dropped[k])
        $display("INFO packet with opcode %0d ending in cycle %0d dropped", chip.dropped[k].opcode, chip.dropped[k].cycle);
  endtask

  task automatic step_tracks();
    ulc_track primary;
    bit primary_ended;
    ulc_track stepped [$];
    primary = lead();
    primary_ended = 0;
    foreach (tracks[k]) begin
      bit ended;
      ended = tracks[k].step(chip);
      if (tracks[k].broken)
        continue;
      stepped.push_back(tracks[k]);
      if (tracks[k] == primary)
        primary_ended = ended;
    end
    tracks = stepped;
    if (primary_ended && verbose) begin
      string text;
      text = "";
      for (int s = 0; s < SUBARRAYS; s++)
        text = {text, $sformatf(" %0d", primary.errors[s])};
      $display("INFO window ending in cycle %0d: errors%s; %s", primary.window_end, text, track_state(primary));
    end
    if (primary_ended && legit_count() == 1 && spawn_readings)
      spawn_alternatives(primary);
  endtask

  task automatic start_failing(string text);
    if (failing)
      return;
    failing = 1;
    failure = text;
    failing_until = cycle + 64;
  endtask

  // Stimulus label of the samples in the interpolators from cycle `from` on.
  function automatic void mark_stimulus(int from, string text);
    stimulus_marks[from] = text;
  endfunction

  function automatic string stimulus_at(int c);
    int latest;
    latest = -1;
    foreach (stimulus_marks[key])
      if (key <= c && key > latest)
        latest = key;
    return (latest < 0) ? "" : stimulus_marks[latest];
  endfunction

  // A run that counts its misses stops judging at a mismatch, until the next reset.
  function automatic void note_case_miss();
    if (case_misses == 0)
      $display("MISS %s", failure);
    $display("MISS %0d: %s", case_misses + 1, stimulus_at(failure_cycle));
    case_misses++;
    case_missed = 1;
    case_miss_cycle = failure_cycle;
    failing = 0;
    failure_cycle = -1;
    judging = 0;
  endfunction

  task automatic finish_failing();
    int worst;
    $display("MISMATCH %s", failure);
    if (failure_cycle >= 0 && stimulus_at(failure_cycle) != "")
      $display("  stimulus: %s", stimulus_at(failure_cycle));
    worst = -1;
    foreach (tracks[k]) begin
      $display("  still consistent with the outputs: %s", tracks[k].label);
      if (tracks[k].shift_subarray >= 0)
        if (UPDATE_PIN_LATENCY + UPDATE_WINDOW_LATENCY + tracks[k].shift_subarray + tracks[k].shift_offset > worst)
          worst = UPDATE_PIN_LATENCY + UPDATE_WINDOW_LATENCY + tracks[k].shift_subarray + tracks[k].shift_offset;
      if (tracks[k].shift_subarray < 0 && tracks[k].shift_window >= 0 && !tracks[k].legit)
        if (UPDATE_PIN_LATENCY + UPDATE_WINDOW_LATENCY + 7 + tracks[k].shift_offset > worst)
          worst = UPDATE_PIN_LATENCY + UPDATE_WINDOW_LATENCY + 7 + tracks[k].shift_offset;
    end
    if (tracks.size() == 0)
      $display("  no nearby switch point or preset reading explains the outputs");
    if (worst >= 0)
      $display("FIGURE loop_latency_cycles %0d", worst);
    bench_fail({"outputs differ from the model: ", failure});
  endtask

  task automatic compare_layer(int layer, logic valid, logic ready, logic [15:0] value_i, logic [15:0] value_q);
    ulc_track survivors [$];
    ulc_track primary;
    int primary_skipped;
    expect_t primary_match;
    string last_mismatch;
    bit reset_quiet;
    if (!judging)
      return;
    reset_quiet = chip.reset_low ? (cycle >= chip.reset_start + RESET_ENTRY + 1)
                                 : (cycle <= chip.reset_release + RESET_ACCEPT);
    if ($isunknown(valid)) begin
      start_failing($sformatf("layer%0d_valid is unknown", layer));
      return;
    end
    if (reset_quiet && valid) begin
      start_failing($sformatf("layer%0d_valid high while the logic is in reset", layer));
      return;
    end
    if (!(valid && ready))
      return;
    if ($isunknown(value_i) || $isunknown(value_q)) begin
      start_failing($sformatf("layer %0d transfers an unknown sample", layer));
      return;
    end
    transfers[layer]++;
    if (counting && cycle >= count_start && cycle < count_start + COUNT_CYCLES)
      count_transfers[layer]++;
    primary = lead();
    primary_skipped = 0;
    last_mismatch = "";
    foreach (tracks[k]) begin
      int skipped;
      expect_t matched;
      bit consistent;
      consistent = tracks[k].observe(layer, $signed(value_i), $signed(value_q), allow_skip, skipped, matched);
      if (consistent) begin
        survivors.push_back(tracks[k]);
        if (tracks[k] == primary) begin
          primary_skipped = skipped;
          primary_match = matched;
        end
        continue;
      end
      settle_book(tracks[k], 0);
      if (tracks[k].legit) begin
        if (matched.m < 0)
          last_mismatch = $sformatf("layer %0d gives I %0d Q %0d in cycle %0d, the model expects no sample (%s)",
                                    layer, $signed(value_i), $signed(value_q), cycle, tracks[k].label);
        else
        begin
          last_mismatch = $sformatf("layer %0d gives I %0d Q %0d in cycle %0d, the model expects %s; reading: %s; %s",
                                    layer, $signed(value_i), $signed(value_q), cycle, describe(matched),
                                    tracks[k].label, track_state(tracks[k]));
          if (!failing)
            failure_cycle = matched.cycle;
        end
      end
    end
    tracks = survivors;
    if (legit_count() == 0) begin
      start_failing(last_mismatch);
      return;
    end
    if (primary != lead())
      return;
    if (first_output_cycle < 0) begin
      first_output_cycle = cycle;
      output_latency = cycle - primary_match.cycle;
      $display("INFO first layer sample in cycle %0d, %0d cycles after the interpolators", cycle, output_latency);
    end
    if (primary_skipped > 0) begin
      skips[layer] += primary_skipped;
      if (!allow_skip)
        start_failing($sformatf("layer %0d skipped %0d samples before sample %0d", layer, primary_skipped,
                                primary_match.m));
      else if (last_overflow_high[layer] < cycle - 64)
        start_failing($sformatf("layer %0d skipped %0d samples before sample %0d without layer_overflow", layer,
                                primary_skipped, primary_match.m));
    end
    last_m[layer] = primary_match.m;
  endtask

  task automatic check_overflow();
    ulc_track primary;
    if (!judging)
      return;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (seen_overflow[layer] === 1'b1)
        last_overflow_high[layer] = cycle;
      if ($isunknown(seen_overflow[layer]))
        start_failing($sformatf("layer_overflow[%0d] is unknown", layer));
      if (seen_overflow[layer] === 1'b1 && overflow_expected_clear)
        start_failing($sformatf("layer_overflow[%0d] set although no sample can have been dropped", layer));
      if (seen_overflow[layer] === 1'b1 && chip.reset_low && cycle >= chip.reset_start + RESET_ENTRY + 1)
        start_failing($sformatf("layer_overflow[%0d] set while the logic is in reset", layer));
    end
    primary = lead();
    if (primary == null)
      return;
    for (int layer = 0; layer < LAYERS; layer++)
      if (ready_high_since[layer] <= cycle - OUTPUT_LATENCY_LIMIT
          && primary.oldest_expected(layer) < cycle - OUTPUT_LATENCY_LIMIT)
        start_failing($sformatf("layer %0d has not delivered the sample of interpolator cycle %0d", layer,
                                primary.oldest_expected(layer)));
  endtask

  task automatic cycle_step();
    logic ready [LAYERS];
    cycle++;
    if (cycle > cycle_limit)
      bench_fail("watchdog: the run did not finish in its cycle budget");
    if (failing && counting_cases)
      note_case_miss();
    else if (failing && (cycle >= failing_until || tracks.size() == 0))
      finish_failing();

    seen_valid[0] = layer0_valid;
    seen_valid[1] = layer1_valid;
    seen_i[0] = layer0_i;
    seen_q[0] = layer0_q;
    seen_i[1] = layer1_i;
    seen_q[1] = layer1_q;
    seen_overflow = layer_overflow;

    rst_n = !(cycle >= reset_begin && cycle < reset_begin + reset_cycles);
    drive_streams();
    drive_cfg();
    for (int layer = 0; layer < LAYERS; layer++) begin
      ready[layer] = (draw(0, 99) < ready_percent[layer]);
      if (!ready[layer])
        ready_high_since[layer] = cycle + 1;
    end
    layer0_ready = ready[0];
    layer1_ready = ready[1];

    chip.clock(cycle, rst_n, sa_i, sa_q, sa_valid, sa_ovr, cfg_valid, cfg_last, cfg_data);
    while (chip.violations.size() > 0)
      bench_fault(chip.violations.pop_front());
    if (chip.reset_low && cycle == chip.reset_start + RESET_ENTRY + 1) begin
      collapse_tracks();
      judging = 1;
    end
    handle_packets();
    step_tracks();

    compare_layer(0, seen_valid[0], ready[0], seen_i[0], seen_q[0]);
    compare_layer(1, seen_valid[1], ready[1], seen_i[1], seen_q[1]);
    check_overflow();
    merge_tracks();
    if (fork_open && legit_count() == 1) begin
      ulc_track primary;
      primary = lead();
      fork_open = 0;
      presets_resolved++;
      if (primary.shift_window > preset_latency_max)
        preset_latency_max = primary.shift_window;
      $display("INFO %s", primary.label);
    end
    if (tracks.size() > 400)
      bench_fail("too many open readings of the model");
  endtask

  event stepped;

  always @(negedge clk) begin
    cycle_step();
    -> stepped;
  end

  task automatic run(int cycles);
    repeat (cycles)
      @(stepped);
  endtask

  // While a mismatch is being diagnosed there may be no reading left; the run ends then.
  task automatic current_lead(output ulc_track primary);
    primary = lead();
    while (primary == null) begin
      run(1);
      primary = lead();
    end
  endtask

  // Returns when the next step to run is cycle `when`.
  task automatic advance_to(int when);
    while (cycle < when - 1)
      run(1);
  endtask

  task automatic do_reset(int length);
    reset_begin = cycle + 1;
    reset_cycles = length;
    run(length);
    idle_until(reset_begin + reset_cycles + RESET_ACCEPT);
  endtask

  // SESSIONS

  typedef struct {
    timing_t timing;
    int kp;
    int ki;
    int threshold;
    int ratio;
    int entries;
    int first_index;
  } session_t;

  function automatic session_t default_session();
    session_t session;
    session.timing = '{sym_len: 256, pilot_off: 32, pilot_len: 64, pilot_period: 1};
    session.kp = 24;
    session.ki = 2;
    session.threshold = 4;
    session.ratio = 1662648;  // 25.37 in 8.16
    session.entries = 8;
    session.first_index = 0;
    return session;
  endfunction

  function automatic int delay_code(real samples);
    return $rtoi($floor(samples * 1024.0 + 0.5));
  endfunction

  // Pilot words that a window of this length reads, including chip -1 and chip len.
  task automatic load_pilot(timing_t timing);
    int last_cycle;
    for (int address = 0; address <= timing.pilot_len / 16; address++)
      last_cycle = send(packet_pilot(address, pilot_word(address)));
    if (timing.pilot_len / 16 < PILOT_WORDS - 1)
      last_cycle = send(packet_pilot(PILOT_WORDS - 1, pilot_word(PILOT_WORDS - 1)));
  endtask

  // Loads timing, gains, the table and the pilot, and starts the timebase in cycle start.
  task automatic setup_session(session_t session, int start, bit track_presets);
    int last_cycle;
    int ratio_cycle;
    wave_timing = session.timing;
    wave_origin = start + START_LATENCY - WINDOW_LATENCY;
    last_cycle = send(packet_timing(session.timing));
    last_cycle = send(packet_gains(session.kp, session.ki));
    last_cycle = send(packet_threshold(session.threshold));
    ratio_cycle = send(packet_ratio(session.ratio));
    for (int e = 0; e < session.entries; e++)
      for (int p = 0; p < PARTITIONS; p++)
        last_cycle = send(packet_weight(p, e, entry_image[p][e]));
    if (track_presets) begin
      idle_until(ratio_cycle + SETTLE_CYCLES + 10);
      for (int s = 0; s < SUBARRAYS; s++)
        last_cycle = send(packet_preset(s, delay_code(true_delay[s] + draw(-preset_jitter, preset_jitter) / 100.0)));
    end
    if (session.first_index != 0)
      last_cycle = send(packet_command(COMMAND_INDEX, session.first_index));
    load_pilot(session.timing);
    last_cycle = send(packet_command(COMMAND_SWAP, 0));
    if (last_cycle + SETTLE_CYCLES - START_LATENCY - session.timing.pilot_off > start
        || last_cycle + 24 > start)
      bench_fail($sformatf("bench schedule: session start %0d too early for its setup ending %0d", start, last_cycle));
    send_at(start, packet_command(COMMAND_START, 0), last_cycle);
  endtask

  function automatic void random_table(int entries, int magnitude);
    for (int e = 0; e < entries; e++)
      for (int p = 0; p < PARTITIONS; p++)
        entry_image[p][e] = random_entry(magnitude);
  endfunction

  function automatic void tracking_streams();
    for (int s = 0; s < SUBARRAYS; s++) begin
      wave_kind[s] = WAVE_TRACK;
      true_delay[s] = 20.3 + 43.1 * s + draw(0, 99) / 100.0;
    end
  endfunction

  function automatic int symbol_cycle(int start, timing_t timing, int symbol);
    return start + START_LATENCY + symbol * timing.sym_len;
  endfunction

  task automatic check_latency_figure();
    int figure;
    figure = -1;
    for (int s = 0; s < SUBARRAYS; s++) begin
      if (!confirmed[s])
        bench_fail($sformatf("the switch of subarray %0d to an updated delay was never observed", s));
      if (UPDATE_PIN_LATENCY + UPDATE_WINDOW_LATENCY + s > figure)
        figure = UPDATE_PIN_LATENCY + UPDATE_WINDOW_LATENCY + s;
    end
    $display("FIGURE loop_latency_cycles %0d", figure);
    if (figure > LOOP_LATENCY_LIMIT)
      bench_fail($sformatf("loop latency %0d over %0d", figure, LOOP_LATENCY_LIMIT));
  endtask

  // TESTS

  task automatic test_workload();
    session_t session;
    int start;
    int last_cycle;
    int symbols;
    session = default_session();
    tracking_streams();
    random_table(8, 400);
    random_pilot();
    start = cfg_next() + 360;
    setup_session(session, start, 1);
    symbols = (COUNT_CYCLES + 1000) / session.timing.sym_len + 1;
    for (int k = 0; k < symbols; k++) begin
      int t;
      t = symbol_cycle(start, session.timing, k);
      advance_to(t);
      send_at(t + 4, packet_command(COMMAND_INDEX, (k + 1) % 8), last_cycle);
      entry_image[k % 4][(k + 4) % 8] = random_entry(400);
      entry_image[(k + 2) % 4][(k + 4) % 8] = random_entry(400);
      send_at(t + 8, packet_weight(k % 4, (k + 4) % 8, entry_image[k % 4][(k + 4) % 8]), last_cycle);
      last_cycle = send(packet_weight((k + 2) % 4, (k + 4) % 8, entry_image[(k + 2) % 4][(k + 4) % 8]));
      if (k % 2 == 0) begin
        idle_until(t + 100);
        load_pilot(session.timing);
        send_at(t + 160, packet_command(COMMAND_SWAP, 0), last_cycle);
      end else if (k % 4 == 1) begin
        send_at(t + 150, packet_gains((k % 8 == 1) ? 20 : 24, 2), last_cycle);
        last_cycle = send(packet_threshold(4 + (k % 3)));
        last_cycle = send(packet_ratio(session.ratio + 700 * (k % 5)));
      end
      if (first_output_cycle >= 0 && !counting && cycle >= first_output_cycle + 64) begin
        counting = 1;
        count_start = cycle + 1;
      end
      if (counting && cycle >= count_start + COUNT_CYCLES)
        break;
    end
    if (!counting)
      bench_fail("the layers never delivered a sample");
    advance_to(count_start + COUNT_CYCLES + 1);
    begin
      int smaller;
      smaller = (count_transfers[0] < count_transfers[1]) ? count_transfers[0] : count_transfers[1];
      $display("FIGURE layer_samples_per_cycle %0.4f", real'(smaller) / COUNT_CYCLES);
      if (smaller < COUNT_CYCLES)
        bench_fail($sformatf("layers delivered %0d and %0d samples in %0d cycles", count_transfers[0],
                             count_transfers[1], COUNT_CYCLES));
    end
    run(100);
    check_latency_figure();
  endtask

  task automatic test_ready();
    session_t session;
    int start;
    int last_cycle;
    session = default_session();
    session.kp = 0;
    session.ki = 0;
    for (int s = 0; s < SUBARRAYS; s++)
      wave_kind[s] = WAVE_RANDOM;
    random_table(8, 700);
    random_pilot();
    start = cfg_next() + 300;
    setup_session(session, start, 0);
    allow_skip = 1;
    advance_to(start + START_LATENCY + 200);

    // four stalls fill the five places, the fifth drops one sample
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int stall = 1; stall <= 5; stall++) begin
        if (stall == 5)
          overflow_expected_clear = 0;
        ready_percent[layer] = 0;
        run(1);
        ready_percent[layer] = 100;
        run(draw(20, 40));
        if (stall < 5 && skips[layer] > 0)
          bench_fail($sformatf("layer %0d dropped a sample at stall %0d", layer, stall));
      end
      if (skips[layer] != 1)
        bench_fail($sformatf("layer %0d dropped %0d samples at its fifth stall, not one", layer, skips[layer]));
      if (seen_overflow[layer] !== 1'b1 || seen_overflow[1 - layer] !== 1'b0)
        bench_fail($sformatf("layer_overflow is %b after layer %0d dropped one sample", seen_overflow, layer));
      last_cycle = send(packet_command(COMMAND_CLEAR, 0));
      run(CLEAR_LATENCY_LIMIT + 1);
      overflow_expected_clear = 1;
      run(20);
    end

    // random ready on both layers
    overflow_expected_clear = 0;
    for (int k = 0; k < 1200; k++) begin
      ready_percent[0] = (draw(0, 3) == 0) ? 0 : 100;
      ready_percent[1] = (draw(0, 1) == 0) ? 0 : 100;
      run(1);
    end
    ready_percent = '{100, 100};
    run(40);
    $display("INFO random ready: %0d and %0d samples delivered, %0d and %0d dropped", transfers[0], transfers[1],
             skips[0], skips[1]);
    if (skips[0] == 0 || skips[1] == 0)
      bench_fail("random ready dropped no sample, so the stage is larger than specified");

    // clear, then no more drops with ready high
    last_cycle = send(packet_command(COMMAND_CLEAR, 0));
    run(CLEAR_LATENCY_LIMIT + 1);
    overflow_expected_clear = 1;
    run(300);

    // a long stall must set the overflow flags
    overflow_expected_clear = 0;
    ready_percent = '{0, 0};
    run(40);
    if (seen_overflow !== 2'b11)
      bench_fail($sformatf("layer_overflow is %b after a stall of 40 cycles", seen_overflow));
    ready_percent = '{100, 100};
    run(40);
    last_cycle = send(packet_command(COMMAND_CLEAR, 0));
    run(CLEAR_LATENCY_LIMIT + 1);
    overflow_expected_clear = 1;
    run(200);
  endtask

  // Cycle within the current symbol at which nothing but streaming happens.
  function automatic int quiet_cycle(int start, timing_t timing, int from);
    int m;
    int symbol;
    int candidate;
    m = from - start - START_LATENCY;
    symbol = (m < 0) ? 0 : m / timing.sym_len;
    for (int k = symbol; k < symbol + 3; k++) begin
      candidate = symbol_cycle(start, timing, k) + 130 + draw(0, 30);
      if (candidate >= from)
        return candidate;
    end
    return from;
  endfunction

  task automatic restart_after_reset(session_t session, bit first_packet_preset);
    int release_cycle;
    int start;
    int last_cycle;
    release_cycle = reset_begin + reset_cycles;
    start = release_cycle + 320;
    if (first_packet_preset) begin
      send_at(release_cycle + RESET_ACCEPT, packet_preset(0, ((start + 20 - release_cycle) << 10) + 512), last_cycle);
      last_cycle = send(packet_preset(1, delay_code(371.0)));
      last_cycle = send(packet_preset(2, DELAY_MAX + 5000));
      idle_until(last_cycle + PRESET_LATENCY_LIMIT + 30);
    end else begin
      send_at(release_cycle + RESET_ACCEPT, packet_gains(session.kp, session.ki), last_cycle);
    end
    random_table(8, 500);
    setup_session(session, start, 0);
  endtask

  task automatic test_reset();
    session_t session;
    int start;
    int last_cycle;
    int target;
    session = default_session();
    tracking_streams();
    random_table(8, 500);
    random_pilot();
    start = cfg_next() + 360;
    setup_session(session, start, 1);
    run(700 + draw(0, 255));

    // alone, every gated bank idle
    target = quiet_cycle(start, session.timing, cycle + 1);
    advance_to(target);
    if (cfg_queue.size() > 0)
      bench_fail("bench schedule: configuration still queued at the quiet reset");
    do_reset(RESET_MINIMUM);
    restart_after_reset(session, 1);
    start = reset_begin + reset_cycles + 320;
    run(900);

    // during a packet
    target = quiet_cycle(start, session.timing, cycle + 10);
    advance_to(target - 2);
    last_cycle = send(packet_weight(1, 3, random_entry(900)));
    run(2);
    do_reset(RESET_MINIMUM);
    cfg_queue.delete();
    restart_after_reset(session, 0);
    start = reset_begin + reset_cycles + 320;
    run(700);

    // in a pilot window
    target = symbol_cycle(start, session.timing, (cycle - start) / session.timing.sym_len + 1)
             + session.timing.pilot_off + draw(0, session.timing.pilot_len - 1);
    advance_to(target);
    do_reset(RESET_MINIMUM);
    restart_after_reset(session, 1);
    start = reset_begin + reset_cycles + 320;
    run(700);

    // among the loop updates
    target = chip.next_window_end(cycle + 1) + draw(2, 18);
    advance_to(target);
    do_reset(RESET_MINIMUM + draw(0, 3));
    restart_after_reset(session, 0);
    run(600);
  endtask

  task automatic test_boundary();
    session_t session;
    int start;
    int last_cycle;
    session = default_session();
    session.kp = 48;
    session.ki = 4;
    session.threshold = 1;
    tracking_streams();
    random_pilot();
    for (int offset = -2; offset <= 9; offset++) begin
      int symbols;
      session.timing = '{sym_len: 0, pilot_off: 16, pilot_len: 32, pilot_period: 1};
      session.timing.sym_len = session.timing.pilot_off + session.timing.pilot_len + UPDATE_PIN_LATENCY
                               + UPDATE_WINDOW_LATENCY + INTERPOLATOR_DEPTH + offset;
      if (session.timing.sym_len < 64)
        session.timing.sym_len = 64;
      random_table(4, 600);
      session.entries = 4;
      start = cfg_next() + 300;
      setup_session(session, start, 1);
      symbols = 6;
      for (int k = 0; k < symbols; k++) begin
        int t;
        t = symbol_cycle(start, session.timing, k);
        advance_to(t + 1);
        send_at(t + 1, packet_command(COMMAND_INDEX, (k + 1) % 4), last_cycle);
      end
      advance_to(symbol_cycle(start, session.timing, symbols) + 60);
      do_reset(RESET_MINIMUM);
    end
  endtask

  task automatic test_windup();
    session_t session;
    int start;
    int last_cycle;
    int windows;
    session = default_session();
    session.kp = 32;
    session.ki = 16;
    session.threshold = 2;
    tracking_streams();
    true_delay[0] = 372.6;
    true_delay[1] = 7.5;
    for (int e = 0; e < 8; e++)
      for (int p = 0; p < PARTITIONS; p++)
        entry_image[p][e] = single_entry(p, e, (e + 4) % 8, 900);
    random_pilot();
    start = cfg_next() + 360;
    wave_origin = start + START_LATENCY - WINDOW_LATENCY;
    true_delay[0] = 371.5;
    true_delay[1] = 8.5;
    setup_session(session, start, 1);
    true_delay[0] = 372.6;
    true_delay[1] = 7.5;
    windows = 26;
    for (int k = 0; k < windows; k++) begin
      int t;
      t = symbol_cycle(start, session.timing, k);
      advance_to(t + 4);
      send_at(t + 4, packet_command(COMMAND_INDEX, (k + 1) % 8), last_cycle);
      if (k == 13) begin
        ulc_track primary;
        current_lead(primary);
        $display("INFO at the limits: subarray 0 delay %0d integral %0d, subarray 1 delay %0d integral %0d",
                 primary.loop[0].delay, primary.loop[0].integral, primary.loop[1].delay, primary.loop[1].integral);
        if (primary.loop[0].delay != DELAY_MAX || primary.loop[1].delay != DELAY_MIN)
          bench_fail("bench stimulus: the skewed subarrays did not reach the delay limits");
        true_delay[0] = 371.3;
        true_delay[1] = 8.7;
      end
    end
    advance_to(symbol_cycle(start, session.timing, windows) + 60);
    begin
      ulc_track primary;
      current_lead(primary);
      $display("INFO back inside: subarray 0 delay %0d, subarray 1 delay %0d", primary.loop[0].delay,
               primary.loop[1].delay);
      if (primary.loop[0].delay == DELAY_MAX || primary.loop[1].delay == DELAY_MIN)
        bench_fail("bench stimulus: the skewed subarrays did not leave the delay limits");
    end
    check_latency_figure();
  endtask

  // A constant stream interpolates to the same sample at every delay, so its error is
  // set by the pilot alone. The 16 chips of the window sum to two units, and chips -1,
  // 0, 15 and 16 are chosen so that one of the early and late sums is twice the prompt
  // sum and the other is zero, which saturates the error in every window.
  function automatic void steering_pilot(int sign);
    int sum;
    for (int n = 1; n < 15; n++)
      wave_pilot[n] = (n % 2 == 0) ? 0 : 3;
    wave_pilot[0] = (sign > 0) ? 3 : 0;
    wave_pilot[15] = (sign > 0) ? 0 : 3;
    wave_pilot[16] = (sign > 0) ? 0 : 3;
    wave_pilot[PILOT_CHIPS - 1] = (sign > 0) ? 3 : 0;
    sum = 0;
    for (int n = 0; n < 16; n++)
      sum += (wave_pilot[n] == 0) ? 1 : -1;
    for (int n = 1; n < 15 && sum < 2; n++)
      if (wave_pilot[n] == 3) begin
        wave_pilot[n] = 0;
        sum += 2;
      end
  endfunction

  task automatic test_integral();
    session_t session;
    int start;
    int last_cycle;
    int reached;
    session = default_session();
    session.timing = '{sym_len: 64, pilot_off: 0, pilot_len: 16, pilot_period: 1};
    session.kp = 0;
    session.ki = 255;
    session.threshold = 0;
    session.entries = 1;
    for (int s = 0; s < SUBARRAYS; s++) begin
      wave_kind[s] = WAVE_CONSTANT;
      constant_i[s] = 40 + 10 * s;
      constant_q[s] = (s % 2 == 0) ? 60 : -60;
    end
    random_table(1, 700);
    steering_pilot(1);
    start = cfg_next() + 300;
    setup_session(session, start, 0);

    // up to the positive limit, on to the upper delay limit, then down to the negative one
    reached = 0;
    for (int k = 0; k < 140 && reached < 2; k++) begin
      int t;
      ulc_track primary;
      t = symbol_cycle(start, session.timing, k);
      advance_to(t + 30);
      current_lead(primary);
      if (reached == 0 && primary.loop[0].integral == 8388607) begin
        $display("INFO integral of subarray 0 saturated at the top with the delay at %0d", primary.loop[0].delay);
        reached = 1;
        steering_pilot(-1);
        load_pilot(session.timing);
        send_at(t + 50, packet_command(COMMAND_SWAP, 0), last_cycle);
      end
      if (reached == 1 && primary.loop[0].integral == -8388608) begin
        $display("INFO integral of subarray 0 saturated at the bottom with the delay at %0d", primary.loop[0].delay);
        reached = 2;
      end
    end
    if (reached < 2)
      bench_fail("bench stimulus: the integral did not reach both limits");
    run(200);
  endtask

  task automatic test_framing();
    session_t session;
    int start;
    int last_cycle;
    int release_cycle;
    session = default_session();
    tracking_streams();
    random_table(8, 500);
    random_pilot();

    // payload words after the release look like commands and must not act
    idle_until(cycle + 4);
    reset_begin = cfg_next() + 3;
    reset_cycles = RESET_MINIMUM;
    release_cycle = reset_begin + reset_cycles;
    idle_until(release_cycle + 2);
    begin
      words_t words;
      words.push_back(header(OP_WEIGHT, 0));
      words.push_back(32'h1234_5678);
      words.push_back(32'h0bad_cafe);
      words.push_back(header(OP_COMMAND, COMMAND_START));
      words.push_back(header(OP_PRESET, 3));
      words.push_back(delay_code(192.0));
      last_cycle = send_raw(words, 5);
    end
    last_cycle = send(packet_gains(session.kp, session.ki));
    advance_to(release_cycle + 20);
    start = cycle + 300;
    setup_session(session, start, 0);
    run(700);

    // a header in the first cycle after the reset
    reset_begin = cfg_next() + 2;
    idle_until(reset_begin + reset_cycles + RESET_ACCEPT);
    release_cycle = reset_begin + reset_cycles;
    last_cycle = send(packet_preset(5, delay_code(97.25)));
    last_cycle = send(packet_preset(6, delay_code(8.75)));
    advance_to(last_cycle + PRESET_LATENCY_LIMIT + 30);
    start = cycle + 300;
    random_table(8, 500);
    setup_session(session, start, 0);
    run(700);

    // a packet cut by the reset, its last words after the release
    reset_begin = cfg_next() + 3;
    release_cycle = reset_begin + reset_cycles;
    begin
      words_t words;
      words.push_back(header(OP_PRESET, 4));
      for (int c = reset_begin - 2; c < release_cycle + RESET_ACCEPT; c++)
        words.push_back(delay_code(50.0));
      words.push_back(header(OP_COMMAND, COMMAND_START | COMMAND_SWAP));
      words.push_back(header(OP_RATIO, 0));
      words.push_back(32'h0001_0000);
      last_cycle = send_raw(words, words.size() - 1);
    end
    last_cycle = send(packet_preset(7, delay_code(31.5)));
    advance_to(last_cycle + PRESET_LATENCY_LIMIT + 30);
    start = cycle + 300;
    random_table(8, 500);
    setup_session(session, start, 0);
    run(700);
  endtask

  task automatic test_cancel();
    session_t session;
    int start;
    int last_cycle;
    bit seen_large;
    session = default_session();
    session.kp = 0;
    session.ki = 0;
    session.threshold = 0;
    session.ratio = 0;
    session.entries = 1;
    preset_jitter = 0;
    for (int s = 0; s < SUBARRAYS; s++) begin
      wave_kind[s] = WAVE_PATTERN;
      true_delay[s] = 8.5;
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      bit [23:0] layer0;
      layer0 = (p < 2) ? weight_bits(1915, -1915) : weight_bits(-1512, 1512);
      entry_image[p][0] = {weight_bits(1915, -1915), layer0, weight_bits(1915, -1915), layer0};
    end
    random_pilot();
    start = cfg_next() + 300;
    setup_session(session, start, 1);
    seen_large = 0;
    repeat (600) begin
      ulc_track primary;
      run(1);
      current_lead(primary);
      if (primary != null && primary.expected0.size() > 0) begin
        expect_t entry;
        entry = primary.expected0[$];
        if (entry.partial_i[0] > 9000 && entry.partial_i[1] > 9000 && entry.partial_i[2] < -7000
            && entry.partial_i[3] < -7000 && entry.i > 3900 && entry.i < 4100) begin
          if (!seen_large)
            $display("INFO cancelling partial sums %0d %0d %0d %0d give %0d", entry.partial_i[0], entry.partial_i[1],
                     entry.partial_i[2], entry.partial_i[3], entry.i);
          seen_large = 1;
        end
      end
    end
    if (!seen_large)
      bench_fail("bench stimulus: no cancelling partial sums were formed");
  endtask

  task automatic test_window();
    session_t session;
    int start;
    int last_cycle;
    int integers [10] = '{8, 9, 10, 11, 100, 101, 102, 370, 371, 372};
    int fractions [8] = '{0, 1, 255, 511, 512, 767, 1022, 1023};
    int count;
    session = default_session();
    session.timing = '{sym_len: 64, pilot_off: 0, pilot_len: 16, pilot_period: 255};
    session.kp = 0;
    session.ki = 0;
    session.threshold = 0;
    session.entries = 1;
    for (int s = 0; s < SUBARRAYS; s++)
      wave_kind[s] = WAVE_RANDOM;
    random_table(1, 700);
    random_pilot();
    start = cfg_next() + 300;
    setup_session(session, start, 0);
    advance_to(start + START_LATENCY + 100);

    // every lane alignment and mu region
    count = 0;
    foreach (integers[i]) begin
      foreach (fractions[f]) begin
        int value;
        if (integers[i] == 372 && fractions[f] != 0)
          continue;
        value = (integers[i] << 10) + fractions[f];
        last_cycle = send(packet_preset(count % 8, value));
        count++;
        run(70);
      end
    end

    // one-sample steps both ways, then large steps
    for (int s = 0; s < SUBARRAYS; s += 3) begin
      int base;
      base = delay_code(150.0 + 7.3 * s);
      last_cycle = send(packet_preset(s, base));
      run(70);
      last_cycle = send(packet_preset(s, base + 1024));
      run(70);
      last_cycle = send(packet_preset(s, base));
      run(70);
      last_cycle = send(packet_preset(s, base - 1024));
      run(70);
      last_cycle = send(packet_preset(s, base + 1024 + 700));
      run(70);
      last_cycle = send(packet_preset(s, base + 5 * 1024));
      run(70);
      last_cycle = send(packet_preset(s, base - 40 * 1024));
      run(70);
    end

    // one sample not valid
    for (int k = 0; k < 6; k++) begin
      int s;
      s = draw(0, 7);
      forced_invalid[cycle + 10 + 37 * k] = 1 << s;
    end
    run(300);
  endtask

  // One input sample of every subarray is marked not valid so that its three interpolated
  // samples fall inside the symbol's pilot window, well clear of the first chip.
  function automatic void drop_in_window(int start, timing_t timing, int symbol);
    for (int s = 0; s < SUBARRAYS; s++) begin
      int chip;
      int input_cycle;
      chip = timing.pilot_len / 2 + draw(-timing.pilot_len / 4, timing.pilot_len / 4);
      input_cycle = symbol_cycle(start, timing, symbol) + timing.pilot_off + chip - WINDOW_LATENCY
                    - $rtoi(true_delay[s]);
      if (input_cycle <= cycle)
        continue;
      if (!forced_invalid.exists(input_cycle))
        forced_invalid[input_cycle] = 0;
      forced_invalid[input_cycle] |= 1 << s;
    end
  endfunction

  task automatic test_preset();
    session_t session;
    int start;
    int last_cycle;
    session = default_session();
    session.kp = 40;
    session.ki = 4;
    session.threshold = 2;
    tracking_streams();
    random_table(8, 500);
    random_pilot();
    start = cfg_next() + 360;
    setup_session(session, start, 1);
    for (int k = 2; k < 44; k += 2) begin
      int a;
      int when;
      int subarray;
      ulc_track primary;
      a = symbol_cycle(start, session.timing, k) + session.timing.pilot_off + session.timing.pilot_len;
      when = a - 24 + (k - 2);
      subarray = (k / 2) % 8;

      // samples not valid in the window between two presets
      drop_in_window(start, session.timing, k + 1);

      advance_to(when);
      current_lead(primary);
      send_at(when, packet_preset(subarray, primary.loop[subarray].delay + 700 - 1400 * (k % 2)), last_cycle);
      advance_to(a + 120);
    end
  endtask

  task automatic test_tables();
    session_t session;
    int start;
    int last_cycle;
    int k;
    session = default_session();
    session.threshold = 0;
    tracking_streams();
    random_table(8, 500);
    random_pilot();
    start = cfg_next() + 360;
    setup_session(session, start, 1);

    // writes that meet the per-symbol read, and writes back to back
    for (k = 0; k < 18; k++) begin
      int t;
      int next_t;
      int entry;
      t = symbol_cycle(start, session.timing, k);
      next_t = symbol_cycle(start, session.timing, k + 1);
      advance_to(t + 4);
      send_at(t + 4, packet_command(COMMAND_INDEX, (k + 1) % 8), last_cycle);
      entry = (k + 4) % 8;
      entry_image[k % 4][entry] = (k % 3 == 0) ? extreme_entry() : random_entry(500);
      send_at(next_t - 60 + 3 * (k % 15), packet_weight(k % 4, entry, entry_image[k % 4][entry]), last_cycle);
      entry_image[(k + 1) % 4][entry] = random_entry(500);
      last_cycle = send(packet_weight((k + 1) % 4, entry, entry_image[(k + 1) % 4][entry]));
    end

    // word 2 one cycle ahead of the prefetch, which moves the write, then the same
    // partition's next entry right behind it
    for (int p = 0; p < PARTITIONS; p++) begin
      int t;
      int next_t;
      t = symbol_cycle(start, session.timing, k);
      next_t = symbol_cycle(start, session.timing, k + 1);
      advance_to(t + 4);
      send_at(t + 4, packet_command(COMMAND_INDEX, p + 2), last_cycle);
      entry_image[p][7] = random_entry(500);
      send_at(next_t - PREFETCH_LEAD - WEIGHT_WORD_LATENCY - 4, packet_weight(p, 7, entry_image[p][7]), last_cycle);
      entry_image[p][0] = random_entry(500);
      last_cycle = send(packet_weight(p, 0, entry_image[p][0]));
      k++;
    end

    // both entries in use, and symbol k back on entry k % 8
    for (int n = 0; n < 2; n++) begin
      int t;
      t = symbol_cycle(start, session.timing, k);
      advance_to(t + 4);
      send_at(t + 4, packet_command(COMMAND_INDEX, (k + 1) % 8), last_cycle);
      k++;
    end

    // a table entry written while its symbol is in flight
    begin
      int t;
      t = symbol_cycle(start, session.timing, k);
      advance_to(t + 4);
      send_at(t + 4, packet_command(COMMAND_INDEX, 2), last_cycle);
      entry_image[0][(k) % 8] = random_entry(500);
      entry_image[3][(k) % 8] = random_entry(500);
      last_cycle = send(packet_weight(0, k % 8, entry_image[0][k % 8]));
      last_cycle = send(packet_weight(3, k % 8, entry_image[3][k % 8]));
      t = symbol_cycle(start, session.timing, k + 1);
      advance_to(t + 4);
      send_at(t + 4, packet_command(COMMAND_INDEX, k % 8), last_cycle);
      k += 2;
    end

    // malformed packets
    begin
      int t;
      words_t words;
      t = symbol_cycle(start, session.timing, k);
      advance_to(t + 4);
      send_at(t + 4, packet_command(COMMAND_INDEX, 5), last_cycle);
      words = packet_weight(1, 5, random_entry(900));
      words[0] = (words[0] & 32'h00ff_ffff) | 32'h5a00_0000;
      last_cycle = send(words);
      words = packet_weight(2, 5, random_entry(900));
      last_cycle = send_raw(words, 2);
      idle_until(cfg_next() + 1);
      words = packet_weight(3, 5, random_entry(900));
      words.push_back(header(OP_COMMAND, COMMAND_CLEAR));
      last_cycle = send(words);
      last_cycle = send(packet_gains(session.kp, session.ki));
      for (int opcode = 9; opcode <= 15; opcode++) begin
        words = packet_weight(opcode % 4, 5, random_entry(900));
        words[0] = header(opcode, (opcode % 4) << 8 | 5);
        last_cycle = send(words);
      end
      words = packet_preset(2, delay_code(90.0));
      words[0] = header(0, 2);
      last_cycle = send(words);
      words = packet_gains(90, 90);
      words.push_back(0);
      last_cycle = send(words);
      last_cycle = send(packet_timing('{sym_len: 100, pilot_off: 0, pilot_len: 8, pilot_period: 1}));
      t = symbol_cycle(start, session.timing, k + 1);
      advance_to(t + 4);
      send_at(t + 4, packet_command(COMMAND_INDEX, 6), last_cycle);
      k += 2;
    end

    // pilot writes between a swap command and the swap are dropped
    begin
      int t;
      int saved [PILOT_CHIPS];
      t = symbol_cycle(start, session.timing, k);
      advance_to(t + 100);
      saved = wave_pilot;
      random_pilot();
      load_pilot(session.timing);
      send_at(t + 150, packet_command(COMMAND_SWAP, 0), last_cycle);
      for (int address = 0; address < 3; address++)
        last_cycle = send(packet_pilot(address, $urandom()));
      idle_until(t + 230);
      last_cycle = send(packet_pilot(1, $urandom()));
      t = symbol_cycle(start, session.timing, k + 1);
      advance_to(t + 100);
      send_at(t + 100, packet_command(COMMAND_SWAP, 0), last_cycle);
      t = symbol_cycle(start, session.timing, k + 2);
      advance_to(t + 20);
      wave_pilot = saved;
      run(600);
      k += 4;
    end

    // stop, new timing while stopped, start again
    begin
      int t;
      timing_t timing;
      t = symbol_cycle(start, session.timing, k);
      send_at(t + 140, packet_command(COMMAND_STOP, 0), last_cycle);
      run(200);
      timing = '{sym_len: 200, pilot_off: 20, pilot_len: 48, pilot_period: 2};
      last_cycle = send(packet_timing(timing));
      last_cycle = send(packet_command(COMMAND_INDEX, 3));
      start = last_cycle + 40;
      wave_timing = timing;
      wave_origin = start + START_LATENCY - WINDOW_LATENCY;
      send_at(start, packet_command(COMMAND_START, 0), last_cycle);
      session.timing = timing;
      for (k = 0; k < 8; k++) begin
        t = symbol_cycle(start, timing, k);
        advance_to(t + 4);
        send_at(t + 4, packet_command(COMMAND_INDEX, (k + 5) % 8), last_cycle);
      end
      run(300);
    end

    // Word 2 at the partition pins in the five cycles around the one whose
    // write meets the next symbol's table read (plan, Detailed behaviour: a
    // symbol whose start is at the pins five cycles before word 2 reads the
    // table as the write comes, and the write moves one cycle), for each
    // partition. The entry written is the one after next, which the symbol
    // after the next one takes, so a write lost to the read shows there.
    begin
      int t;
      int next_t;
      int entry;
      k = 10;
      for (int n = 0; n < 20; n++) begin
        t = symbol_cycle(start, session.timing, k);
        next_t = symbol_cycle(start, session.timing, k + 1);
        advance_to(t + 4);
        send_at(t + 4, packet_command(COMMAND_INDEX, 6 + (n + 1) % 2), last_cycle);
        entry = 6 + n % 2;
        entry_image[n % 4][entry] = random_entry(500);
        send_at(next_t - PREFETCH_LEAD + 21 + n / 4 - 2 - WEIGHT_WORD_LATENCY - 3,
                packet_weight(n % 4, entry, entry_image[n % 4][entry]), last_cycle);
        k++;
      end
      t = symbol_cycle(start, session.timing, k);
      advance_to(t + 4);
      send_at(t + 4, packet_command(COMMAND_INDEX, 7), last_cycle);
      run(2 * session.timing.sym_len + 100);
    end
  endtask

  // Streams, timing and entries for the runs that compare whole symbols: every sample is
  // valid, and the one window a run holds is short and sits at its start.
  function automatic session_t symbol_session(int entries);
    session_t session;
    session = default_session();
    session.timing = '{sym_len: 64, pilot_off: 0, pilot_len: 16, pilot_period: 255};
    session.kp = 0;
    session.ki = 0;
    session.threshold = 0;
    session.entries = entries;
    for (int s = 0; s < SUBARRAYS; s++)
      wave_kind[s] = WAVE_RANDOM;
    random_table(entries, 700);
    random_pilot();
    return session;
  endfunction

  task automatic test_reset_weights();
    session_t session;
    int start;
    int last_cycle;
    session = symbol_session(1);
    start = cfg_next() + 300;
    setup_session(session, start, 0);
    mark_stimulus(start + START_LATENCY, "entry 0 as first written");
    session.entries = 0;

    // one packet for each end cycle, from f - 4 to f + 2
    for (int offset = -4; offset <= 2; offset++) begin
      int partition;
      int stop;
      int release_cycle;
      partition = (offset + 7) % 4;
      stop = symbol_cycle(start, session.timing, 2) - START_LATENCY;
      send_at(stop, packet_command(COMMAND_STOP, 0), last_cycle);
      entry_image[partition][0] = random_entry(700);
      send_at(stop + START_LATENCY + 20, packet_weight(partition, 0, entry_image[partition][0]), last_cycle);
      reset_begin = last_cycle - offset;
      reset_cycles = RESET_MINIMUM;
      release_cycle = reset_begin + reset_cycles;
      idle_until(release_cycle + RESET_ACCEPT);
      start = release_cycle + 120;
      setup_session(session, start, 0);
      mark_stimulus(start + START_LATENCY,
                    $sformatf("entry 0 of partition %0d written by a packet that ends %0d cycles from the reset's first cycle",
                              partition, offset));
      advance_to(start);
    end
    send_at(symbol_cycle(start, session.timing, 2) - START_LATENCY, packet_command(COMMAND_STOP, 0), last_cycle);
    run(200);
  endtask

  // Every run but the last stops after `samples` samples of its symbol 1, and the next one
  // starts `gap` cycles after the cycle that follows the stop. Symbol 0 of a run, its symbol 1
  // and symbol 0 of the next run take three entries in turn. The next run's index comes in
  // the first cycle after symbol 1 has taken its own.
  task automatic test_restart();
    session_t session;
    int start;
    int last_cycle;
    int index;
    int samples;
    int gap;
    session = symbol_session(8);
    spawn_readings = 0;
    cycle_limit = cycle + 100000;
    start = cfg_next() + 300;
    setup_session(session, start, 0);
    index = 0;
    mark_stimulus(start + START_LATENCY, "first run");

    // the stop in symbol 1's first sample and a start in the next cycle, then every pair
    for (int k = -1; k < 31 * 31; k++) begin
      int symbol_one;
      int stop;
      samples = (k < 0) ? 1 : k / 31;
      gap = (k < 0) ? 0 : k % 31;
      symbol_one = symbol_cycle(start, session.timing, 1);
      index = (index + 1) % 8;
      send_at(start + 1, packet_command(COMMAND_INDEX, index), last_cycle);
      index = (index + 1) % 8;
      send_at(symbol_one - SETTLE_CYCLES + 1, packet_command(COMMAND_INDEX, index), last_cycle);
      stop = start + session.timing.sym_len + samples;
      send_at(stop, packet_command(COMMAND_STOP, 0), last_cycle);
      start = stop + 1 + gap;
      send_at(start, packet_command(COMMAND_START, 0), last_cycle);
      mark_stimulus(symbol_one, $sformatf("symbol 1 of a run stopped after %0d of its samples, next start %0d cycles later",
                                          samples, gap + 1));
      mark_stimulus(start + START_LATENCY,
                    $sformatf("symbol 0 of a run started %0d cycles after a stop that left %0d samples of symbol 1",
                              gap + 1, samples));
      advance_to(start);
    end

    // a preset of one stream whose first new-delay sample is the fourth or fifth of a stopped
    // run's last symbol, 40 settings of 8 cases. The cases of a setting take the two streams of
    // one partition in turn, and the one longer run among them gives each stream the four pairs
    // of the symbol tag and the phasor bank in use. In the last 64 cases the first new-delay
    // sample is the seventh or eighth, so that the update reaches the weight banks after the new
    // run's held prefetch has taken its tag and before the stopped symbol starts, at the base's
    // preset latency and at the revisions', which is one cycle longer.
    cycle_limit = cycle + 55000;
    for (int k = 0; k < 384; k++) begin
      int full;
      int lead;
      int subarray;
      int stop;
      if (k < 320) begin
        full = (k % 8 == 4) ? 2 : 1;
        samples = 4 + (k / 8) % 10;
        gap = k / 160;
        lead = 25 + (k / 80) % 2 - samples;
        subarray = 2 * ((k / 8) % PARTITIONS) + k % 2;
      end else begin
        full = 1 + (k / 8) % 2;
        samples = 8 + 3 * ((k - 320) / 32);
        gap = (k - 320) / 32;
        lead = 28 + (k / 16) % 2 - samples;
        subarray = k % 8;
      end
      for (int n = 1; n <= full; n++) begin
        index = (index + 1) % 8;
        send_at((n == 1) ? start + 30 : symbol_cycle(start, session.timing, n - 1) - SETTLE_CYCLES + 1,
                packet_command(COMMAND_INDEX, index), last_cycle);
      end
      index = (index + 1) % 8;
      send_at(symbol_cycle(start, session.timing, full) - SETTLE_CYCLES + 1, packet_command(COMMAND_INDEX, index),
              last_cycle);
      stop = start + full * session.timing.sym_len + samples;
      send_at(stop, packet_command(COMMAND_STOP, 0), last_cycle);
      mark_stimulus(symbol_cycle(start, session.timing, full),
                    $sformatf("last symbol of a run stopped after %0d of its samples, next start %0d cycles later, preset of subarray %0d %0d cycles after the stop",
                              samples, gap + 1, subarray, lead));
      start = stop + 1 + gap;
      send_at(start, packet_command(COMMAND_START, 0), last_cycle);
      send_at(stop + lead - 1, packet_preset(subarray, delay_code(10.0 + draw(0, 900) / 10.0)), last_cycle);
      mark_stimulus(start + START_LATENCY, $sformatf("symbol 0 of a run started %0d cycles after a stop, preset %0d cycles after the stop",
                                                     gap + 1, lead));
      advance_to(start + 30);
    end
    send_at(symbol_cycle(start, session.timing, 2) - START_LATENCY, packet_command(COMMAND_STOP, 0), last_cycle);
    run(200);

    // two stops with new starts, run A's symbol 1 and run C's symbol 0 21 to 27 cycles apart,
    // with the pilot window after run B's stop
    session.timing.pilot_off = 8;
    session.timing.pilot_len = 8;
    wave_timing = session.timing;
    last_cycle = send(packet_timing(session.timing));
    start = cfg_next() + 30;
    wave_origin = start + START_LATENCY - WINDOW_LATENCY;
    send_at(start, packet_command(COMMAND_START, 0), last_cycle);
    cycle_limit = cycle + 20000;
    for (int k = 0; k < 28; k++) begin
      int first;
      int second;
      int spacing;
      int middle;
      spacing = 21 + k % 7;
      first = 1 + 2 * (k / 7);
      second = (spacing - 2 - first > 6) ? 6 : spacing - 2 - first;
      double_restart(session, start, first, 0, second, spacing - 2 - first - second, "", index, middle);
      start = cfg_next() + 30;
      send_at(start, packet_command(COMMAND_START, 0), last_cycle);
    end
    send_at(symbol_cycle(start, session.timing, 1) - START_LATENCY, packet_command(COMMAND_STOP, 0), last_cycle);
    run(200);

    // three stops with new starts: run A's symbol 1 two samples long, runs B and C of one
    // symbol, and the first samples of each symbol and the symbol two later 21 or 22 cycles
    // apart. The one-sample pilot window sits after run B's stop and before run A's.
    session.timing.pilot_off = 20;
    session.timing.pilot_len = 1;
    wave_timing = session.timing;
    last_cycle = send(packet_timing(session.timing));
    start = cfg_next() + 30;
    wave_origin = start + START_LATENCY - WINDOW_LATENCY;
    send_at(start, packet_command(COMMAND_START, 0), last_cycle);
    cycle_limit = cycle + 10000;
    for (int k = 0; k < 16; k++) begin
      int setting [4][4] = '{'{18, 0, 1, 0}, '{17, 1, 1, 0}, '{17, 0, 2, 0}, '{17, 0, 1, 1}};
      int second;
      second = setting[k % 4][0];
      triple_restart(session, start, 2, second, setting[k % 4][1], setting[k % 4][2], setting[k % 4][3], index);
      start = cfg_next() + 30;
      send_at(start, packet_command(COMMAND_START, 0), last_cycle);
    end
    send_at(symbol_cycle(start, session.timing, 1) - START_LATENCY, packet_command(COMMAND_STOP, 0), last_cycle);
    run(200);

    // From here each case starts from a reset, and a case with a mismatch is counted. The run
    // fails at its end while any case misses.
    counting_cases = 1;
    case_misses = 0;
    session.entries = 0;

    // double restarts with a preset: run A's symbol 1 one or two samples long, run B 7 samples
    // two cycles after its start, run C 22 to 24 cycles after it, and a preset of one stream
    // whose update reaches the weight banks 0 to 2 cycles after run C's prefetch
    session.timing.pilot_off = 8;
    session.timing.pilot_len = 8;
    cycle_limit = cycle + 80000;
    for (int k = 0; k < 144; k++) begin
      int first;
      int after;
      int spacing;
      int subarray;
      int middle;
      first = 1 + k % 2;
      after = (k / 2) % 3;
      spacing = 22 + (k / 6) % 3;
      subarray = (k / 18) % 2;
      case_from_reset(session, (k / 36) % 2, ((k / 72) % 2) ? subarray : -1, index, start);
      double_restart(session, start, first, 0, 7, spacing - 9 - first,
                     $sformatf("tag phase %0d, phasor bank %0d, run A's symbol 1 %0d samples, run C %0d cycles after it, preset of subarray %0d %0d cycles after run C's prefetch, ",
                               (k / 36) % 2, (k / 72) % 2, first, spacing, subarray, after), index, middle, subarray,
                     4 + after);
    end
    run(100);

    // three stops with new starts, run A's symbol 1 one or two samples long, with the symbols
    // two apart 21 to 24 cycles apart. The first eight settings are those in which both
    // spacings are 22 cycles or less when run A's symbol 1 is one sample long.
    session.timing.pilot_off = 20;
    session.timing.pilot_len = 1;
    cycle_limit = cycle + 60000;
    for (int k = 0; k < 96; k++) begin
      int setting [12][4] = '{'{17, 1, 1, 0}, '{18, 0, 1, 0}, '{18, 1, 1, 0}, '{19, 0, 1, 0}, '{18, 0, 2, 0},
                              '{17, 1, 2, 0}, '{18, 0, 1, 1}, '{17, 1, 1, 1}, '{19, 0, 2, 0}, '{19, 0, 1, 1},
                              '{19, 1, 1, 0}, '{18, 1, 2, 0}};
      int first;
      int row;
      first = 1 + k % 2;
      row = (k / 2) % 12;
      case_from_reset(session, (k / 24) % 2, ((k / 48) % 2) ? k % 4 / 2 : -1, index, start);
      triple_restart(session, start, first, setting[row][0], setting[row][1], setting[row][2], setting[row][3], index);
    end
    run(100);
    counting_cases = 0;
    if (case_misses > 0)
      bench_fail($sformatf("%0d cases from a reset miss, the first listed above as MISS", case_misses));
  endtask

  // A case from a reset: a preset of `bank_subarray` (none when negative) moves that stream to
  // its other phasor bank, and a run of one symbol ahead of the case (when `leading` is set)
  // moves the symbol tags to their other phase. The preset lands before the session's ratio
  // packet, since a ratio write may not meet a preset in flight.
  task automatic case_from_reset(inout session_t session, input bit leading, input int bank_subarray, input int index,
                                 output int start);
    int last_cycle;
    case_missed = 0;
    do_reset(RESET_MINIMUM);
    start = reset_begin + reset_cycles + 120;
    if (bank_subarray >= 0) begin
      last_cycle = send(packet_preset(bank_subarray, delay_code(10.0 + draw(0, 900) / 10.0)));
      idle_until(last_cycle + PRESET_LATENCY_LIMIT + 25);
      start = start + 80;
    end
    session.first_index = index;
    setup_session(session, start, 0);
    if (leading) begin
      send_at(start + session.timing.sym_len, packet_command(COMMAND_STOP, 0), last_cycle);
      start = start + session.timing.sym_len + 40;
      send_at(start, packet_command(COMMAND_START, 0), last_cycle);
    end
  endtask

  // Run A stops after `first` samples of its symbol 1, run B after `second` samples and run C
  // after `third`, each with its gap of idle cycles before the next start, and run D plays its
  // symbol 0 alone. The five symbols take five entries in turn, each index 66 cycles or a
  // little more ahead of its symbol.
  task automatic triple_restart(session_t session, int start, int first, int second, int gap, int third,
                                int gap_after, inout int index);
    int last_cycle;
    int begins [4];
    int when [$];
    int code [$];
    begins[0] = symbol_cycle(start, session.timing, 1) - START_LATENCY;
    begins[1] = start + session.timing.sym_len + first + 1;
    begins[2] = begins[1] + second + 1 + gap;
    begins[3] = begins[2] + third + 1 + gap_after;

    // stops (-1) and starts (-2), then the indexes moved off their cycles
    when = '{begins[1] - 1, begins[1], begins[2] - 1 - gap, begins[2], begins[3] - 1 - gap_after, begins[3],
             begins[3] + session.timing.sym_len};
    code = '{-1, -2, -1, -2, -1, -2, -1};
    for (int n = 0; n < 4; n++) begin
      int at;
      at = begins[n] + START_LATENCY - SETTLE_CYCLES - 2;
      while (at inside {when})
        at--;
      when.push_back(at);
      code.push_back((index + 1 + n) % 8);
    end
    for (int i = 0; i < when.size(); i++)
      for (int j = i + 1; j < when.size(); j++)
        if (when[j] < when[i]) begin
          int swap;
          swap = when[i];
          when[i] = when[j];
          when[j] = swap;
          swap = code[i];
          code[i] = code[j];
          code[j] = swap;
        end
    foreach (when[i])
      send_at(when[i], (code[i] == -1) ? packet_command(COMMAND_STOP, 0)
                       : (code[i] == -2) ? packet_command(COMMAND_START, 0)
                       : packet_command(COMMAND_INDEX, code[i]), last_cycle);
    index = (index + 4) % 8;
    mark_stimulus(begins[0] + START_LATENCY,
                  $sformatf("three stops with new starts: run A's symbol 1 %0d samples, run B %0d, gap %0d, run C %0d, gap %0d",
                            first, second, gap, third, gap_after));
    advance_to(begins[3] + session.timing.sym_len + 60);
  endtask

  // Run A stops after `first` samples of its symbol 1, run B after `second` samples of its
  // symbol 0, and run C plays its symbol 0 alone, with `gap` and `gap_after` idle cycles before
  // the new starts. The four symbols take four entries in turn. A preset of `preset_subarray`
  // (none when negative) is sent `preset_lead` cycles after run C's start, at least 2.
  task automatic double_restart(session_t session, int start, int first, int gap, int second, int gap_after,
                                string label, inout int index, output int middle, input int preset_subarray = -1,
                                input int preset_lead = 0);
    int last_cycle;
    int symbol_one;
    int stop;
    int last;
    int spacing;
    symbol_one = symbol_cycle(start, session.timing, 1);
    stop = start + session.timing.sym_len + first;
    middle = stop + 1 + gap;
    last = middle + second + 1 + gap_after;
    spacing = last + START_LATENCY - symbol_one;
    send_at(start + 1, packet_command(COMMAND_INDEX, (index + 1) % 8), last_cycle);
    send_at(symbol_one - SETTLE_CYCLES + 1, packet_command(COMMAND_INDEX, (index + 2) % 8), last_cycle);
    send_at(middle + START_LATENCY - SETTLE_CYCLES + 1, packet_command(COMMAND_INDEX, (index + 3) % 8), last_cycle);
    send_at(stop, packet_command(COMMAND_STOP, 0), last_cycle);
    send_at(middle, packet_command(COMMAND_START, 0), last_cycle);
    send_at(middle + second, packet_command(COMMAND_STOP, 0), last_cycle);
    send_at(last, packet_command(COMMAND_START, 0), last_cycle);
    index = (index + 4) % 8;
    send_at(last + 1, packet_command(COMMAND_INDEX, index), last_cycle);
    if (preset_subarray >= 0)
      send_at(last + preset_lead, packet_preset(preset_subarray, delay_code(10.0 + draw(0, 900) / 10.0)), last_cycle);
    send_at(last + session.timing.sym_len, packet_command(COMMAND_STOP, 0), last_cycle);
    mark_stimulus(start + START_LATENCY, {label, "symbol 0 of run A"});
    mark_stimulus(symbol_one, $sformatf("%ssymbol 1 of run A, stopped after %0d samples, next start %0d cycles later",
                                        label, first, gap + 1));
    mark_stimulus(middle + START_LATENCY,
                  $sformatf("%srun B, stopped after %0d samples, next start %0d cycles later; run A's symbol 1 to run C %0d cycles",
                            label, second, gap_after + 1, spacing));
    mark_stimulus(last + START_LATENCY, {label, "run C"});
    advance_to(last + session.timing.sym_len + 60);
  endtask

  // Run A stops after `first` samples of its symbol 1, run B after `second` samples of its
  // symbol 0, and run C plays its symbol 0 alone. The four symbols take four entries in turn.
  // Each case starts from a stopped timebase, and a case with a mismatch ends in a reset.
  task automatic test_restart_limit();
    session_t session;
    int start;
    int last_cycle;
    int index;
    int cases [2];
    int missed [2];
    int middle_misses;
    session = symbol_session(8);

    // run B stops before its pilot window, which no stop may meet
    session.timing.pilot_off = 8;
    session.timing.pilot_len = 8;
    spawn_readings = 0;
    counting_cases = 1;
    cycle_limit = cycle + 250000;
    start = cfg_next() + 300;
    setup_session(session, start, 0);
    session.entries = 0;
    index = 0;
    cases = '{0, 0};
    missed = '{0, 0};
    middle_misses = 0;

    // run A's symbol 1 1 to 7 samples, run B 1 to 6, gaps 0 to 6: symbols 4 to 27 cycles apart
    for (int k = 0; k < 384; k++) begin
      int first;
      int gap;
      int second;
      int gap_after;
      int middle;
      bit near;
      first = 1 + 2 * (k % 4);
      gap = 2 * ((k / 4) % 4);
      second = 1 + (k / 16) % 6;
      gap_after = 2 * (k / 96);
      near = (first + gap + second + gap_after + 2 <= 20);
      cases[near]++;
      double_restart(session, start, first, gap, second, gap_after, $sformatf("case %0d, ", k), index, middle);

      if (case_missed) begin
        missed[near]++;
        if (case_miss_cycle >= middle + START_LATENCY && case_miss_cycle < middle + START_LATENCY + second)
          middle_misses++;
        do_reset(RESET_MINIMUM);
        case_missed = 0;
        start = reset_begin + reset_cycles + 120;
        session.first_index = index;
        setup_session(session, start, 0);
      end else begin
        start = cfg_next() + 30;
        send_at(start, packet_command(COMMAND_START, 0), last_cycle);
      end
    end
    send_at(symbol_cycle(start, session.timing, 1) - START_LATENCY, packet_command(COMMAND_STOP, 0), last_cycle);
    run(200);
    counting_cases = 0;
    $display("INFO run A's symbol 1 and run C's symbol 0 20 cycles apart or less: %0d of %0d cases miss; further apart: %0d of %0d; %0d misses first in run B",
             missed[1], cases[1], missed[0], cases[0], middle_misses);
    if (missed[0] + missed[1] > 0)
      bench_fail($sformatf("%0d of %0d cases miss, the first listed above as MISS", missed[0] + missed[1],
                           cases[0] + cases[1]));
  endtask

  // Chains of short runs at the closest spacing that the specification allows, each after a
  // run of two symbols whose symbol 1 is cut after 1 to 3 samples. Every command word from 20
  // cycles into that run to the chain's end also sets the weight index, to the next of 40
  // entries in turn, so that symbols close together take different entries.
  localparam int BURST_ENTRIES = 40;
  localparam int BURST_CHAINS = 24;
  localparam int BURST_RUNS = 40;

  task automatic burst_command(int when, int bits, inout int index);
    int last_cycle;
    index = (index + 1) % BURST_ENTRIES;
    send_at(when, packet_command(bits | COMMAND_INDEX, index), last_cycle);
  endtask

  // A chain of one-sample runs that start every second cycle, or of runs of 1 to 3 samples with
  // 0 to 2 idle cycles after each. From chain 8 on, a preset of one stream halfway through the
  // chain gives the stream its first new-delay sample among the chain's samples, as a large
  // step in chains 8 to 15 and a step of less than one sample after that. The chain pauses
  // for it, since a start must come at least 8 cycles after a preset.
  task automatic test_restart_burst();
    session_t session;
    int start;
    int when;
    int index;
    int last_cycle;
    session = symbol_session(BURST_ENTRIES);
    session.timing.pilot_off = 8;
    session.timing.pilot_len = 8;
    spawn_readings = 0;
    start = cfg_next() + 16 * BURST_ENTRIES + 300;
    cycle_limit = start + BURST_CHAINS * 400 + 1000;
    setup_session(session, start, 0);
    index = 0;

    for (int k = 0; k < BURST_CHAINS; k++) begin
      bit dense;
      int cut;
      int subarray;
      int preset_cycle;
      string preset_text;
      int run_start [$];
      int run_samples [$];
      int run_gap [$];
      dense = (k % 3 == 0);
      cut = 1 + k % 3;
      subarray = (k >= 8) ? (k - 8) % SUBARRAYS : -1;
      preset_cycle = NEVER;
      preset_text = "";

      // the run ahead of the chain
      if (k > 0)
        burst_command(start, COMMAND_START, index);
      for (when = start + 20; when < start + session.timing.sym_len + cut; when++)
        burst_command(when, 0, index);
      burst_command(when, COMMAND_STOP, index);
      mark_stimulus(start + START_LATENCY, $sformatf("chain %0d: the run of two symbols ahead of it, symbol 1 cut after %0d samples",
                                                     k, cut));
      when = when + 1 + k % 2;

      for (int j = 0; j < BURST_RUNS; j++) begin
        int samples;
        int gap;
        samples = dense ? 1 : draw(1, 3);
        gap = dense ? 0 : draw(0, 2);

        // preset pause, one cycle longer in odd chains
        if (subarray >= 0 && j == BURST_RUNS / 2) begin
          ulc_track primary;
          int value;
          if (k % 2) begin
            burst_command(when, 0, index);
            when++;
          end
          advance_to(when);
          current_lead(primary);
          if (k < 16) begin
            value = delay_code(10.0 + draw(0, 900) / 10.0);
          end else begin
            value = primary.loop[subarray].delay + draw(100, 900) * (draw(0, 1) ? 1 : -1);
            if (value < DELAY_MIN)
              value = DELAY_MIN + draw(100, 900);
          end
          send_at(when, packet_preset(subarray, value), preset_cycle);
          preset_text = $sformatf(", preset of subarray %0d to %0d.%04d from cycle %0d", subarray, value >> 10,
                                  ((value & 1023) * 10000) / 1024, preset_cycle);
          for (when = preset_cycle + 1; when < preset_cycle + 8; when++)
            burst_command(when, 0, index);
        end

        burst_command(when, COMMAND_START, index);
        for (int n = 1; n < samples; n++)
          burst_command(when + n, 0, index);
        burst_command(when + samples, COMMAND_STOP, index);
        for (int n = 1; n <= gap; n++)
          burst_command(when + samples + n, 0, index);
        run_start.push_back(when);
        run_samples.push_back(samples);
        run_gap.push_back(gap);
        when = when + samples + 1 + gap;
      end

      // labels, naming the preset on the runs whose samples can take its delay first
      foreach (run_start[j]) begin
        int first;
        first = run_start[j] + START_LATENCY;
        mark_stimulus(first, $sformatf("chain %0d, run %0d: %0d samples, then %0d idle cycles%s", k, j, run_samples[j],
                                       run_gap[j], (first + run_samples[j] > preset_cycle
                                                    && first <= preset_cycle + PRESET_LATENCY_LIMIT) ? preset_text : ""));
      end
      start = when;
      advance_to(start);
    end

    burst_command(start, COMMAND_START, index);
    send_at(start + session.timing.sym_len, packet_command(COMMAND_STOP, 0), last_cycle);
    run(200);
  endtask

  // MAIN

  // A run may name several tests, separated by commas, each after a reset.
  function automatic names_t test_names(string list);
    names_t names;
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    return names;
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "ready": test_ready();
      "reset": test_reset();
      "boundary": test_boundary();
      "windup": test_windup();
      "framing": test_framing();
      "cancel": test_cancel();
      "window": test_window();
      "preset": test_preset();
      "tables": test_tables();
      "integral": test_integral();
      "restart_burst": test_restart_burst();
      "reset_weights": test_reset_weights();
      "restart": test_restart();
      "restart_limit": test_restart_limit();
      default: bench_fail({"unknown test ", name});
    endcase
  endtask

  task automatic power_on();
    reset_begin = 0;
    reset_cycles = RESET_MINIMUM + 4;
    run(RESET_MINIMUM + 4 + RESET_ACCEPT + 2);
  endtask

  initial begin
    names_t names;
    chip = new;
    collapse_tracks();
    for (int n = 0; n < PILOT_CHIPS; n++)
      wave_pilot[n] = 0;
    for (int p = 0; p < PARTITIONS; p++)
      for (int e = 0; e < TABLE_ENTRIES; e++)
        entry_image[p][e] = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    names = test_names(test_name);
    power_on();
    foreach (names[n]) begin
      if (n > 0)
        do_reset(RESET_MINIMUM);
      run_test(names[n]);
    end
    run(80);
    if (failing)
      finish_failing();
    $display("INFO %0d and %0d layer samples compared, %0d packets dropped as malformed, %0d presets resolved, longest %0d cycles",
             transfers[0], transfers[1], packets_dropped, presets_resolved, preset_latency_max);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(2ms);
    $display("BENCH FAIL: %s: watchdog: simulation time ran out", run_name());
    $finish;
  end

endmodule
