package ulc_model_pkg;

  // SIZES

  localparam int FARROW_ORDER = 2;
  localparam int TAP_COUNT = FARROW_ORDER + 1;
  localparam int TAP_FIRST = (FARROW_ORDER == 4) ? -2 : -1;
  localparam int INTERPOLATOR_DEPTH = 2 * FARROW_ORDER + 3;
  localparam int SUBARRAYS = 8;
  localparam int PARTITIONS = 4;
  localparam int LAYERS = 2;
  localparam int HISTORY = 1024;
  localparam int TABLE_ENTRIES = 256;
  localparam int PILOT_WORDS = 256;
  localparam int PILOT_CHIPS = 4096;

  // PIPELINE FIGURES

  localparam int WINDOW_LATENCY = 16;
  localparam int START_LATENCY = 40;
  localparam int UPDATE_PIN_LATENCY = 10;
  localparam int UPDATE_WINDOW_LATENCY = 3;
  localparam int LOOP_LATENCY_LIMIT = 24;
  localparam int PRESET_LATENCY_LIMIT = 40;
  localparam int SETTLE_CYCLES = 64;
  localparam int LARGE_STEP_GAP = 3;
  localparam int RESET_MINIMUM = 8;
  localparam int RESET_ENTRY = 4;    // rst_n low at the pin to the first cycle with the logic in reset
  localparam int RESET_ACCEPT = 6;   // first cycle with rst_n high to the first input that is taken
  localparam int RESET_LAST_END = 1; // last packet end, from the first cycle with rst_n low, that takes effect
  localparam int PREFETCH_LEAD = 28;      // tb_weight_load at the partition pins to the symbol's first sample
  localparam int WEIGHT_WORD_LATENCY = 5; // packet end to weight word 2 at the partition pins

  // LIMITS

  localparam int DELAY_MIN = 8 << 10;
  localparam int DELAY_MAX = 372 << 10;
  localparam int PHASOR_ONE = 1023;
  localparam int CHECK_FIELD = 8'hA5;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int PAST = -32'sd1000000;

  // OPCODES

  localparam int OP_WEIGHT = 1;
  localparam int OP_PILOT = 2;
  localparam int OP_GAINS = 3;
  localparam int OP_THRESHOLD = 4;
  localparam int OP_PRESET = 5;
  localparam int OP_RATIO = 6;
  localparam int OP_TIMING = 7;
  localparam int OP_COMMAND = 8;

  localparam int COMMAND_START = 1;
  localparam int COMMAND_STOP = 2;
  localparam int COMMAND_SWAP = 4;
  localparam int COMMAND_CLEAR = 8;
  localparam int COMMAND_INDEX = 16;

  // TYPES

  typedef struct {
    longint re;
    longint im;
  } complex_t;

  typedef struct {
    int i;
    int q;
    bit valid;
    bit overrange;
  } sample_t;

  typedef struct {
    int sym_len;
    int pilot_off;
    int pilot_len;
    int pilot_period;
  } timing_t;

  typedef struct {
    int delay;
    int integral;
  } loop_state_t;

  typedef struct {
    int subarray;
    int window;        // first window formed with this delay
    int delay;
    complex_t phasor;
    int window_end;    // pilot window that produced it, or NEVER for a preset
  } update_t;

  typedef struct {
    int subarray;
    int value;
    int window;
    int mode;
    int window_end;
  } preset_t;

  typedef struct {
    int m;
    int cycle;
    int i;
    int q;
    int partial_i [PARTITIONS];
    int partial_q [PARTITIONS];
  } expect_t;

  typedef struct {
    int opcode;
    int operand;
    int payload [3];
    int cycle;
  } packet_t;

  typedef struct {
    bit active;          // an aligned sample is in the interpolator output registers
    int m;
    int symbol;
    bit in_window;
    int chip;
    bit first;
    bit last;
    int chip_early;
    int chip_prompt;
    int chip_late;
    complex_t weight [SUBARRAYS][LAYERS];
  } timebase_t;

  typedef struct {
    int start;
    int stop;            // NEVER until a stop comes
    int entry;
    complex_t weight [SUBARRAYS][LAYERS];
  } queued_run_t;

  typedef int farrow_matrix_t [0:4][0:4];

  localparam int PRESET_BEFORE = 0;
  localparam int PRESET_CANCEL = 1;
  localparam int PRESET_AFTER = 2;

  // ARITHMETIC

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) << (bits - 1)) - 1;
    low = -(longint'(1) << (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint sign_extend(longint value, int bits);
    longint mask;
    mask = (longint'(1) << bits) - 1;
    value = value & mask;
    if (value >= (longint'(1) << (bits - 1)))
      value = value - (longint'(1) << bits);
    return value;
  endfunction

  function automatic int clamp_delay(longint value);
    if (value < DELAY_MIN)
      return DELAY_MIN;
    if (value > DELAY_MAX)
      return DELAY_MAX;
    return int'(value);
  endfunction

  // FARROW INTERPOLATOR

  function automatic int factorial(int n);
    int result;
    result = 1;
    for (int i = 2; i <= n; i++)
      result = result * i;
    return result;
  endfunction

  // Rows are powers of mu, columns the taps k = TAP_FIRST upward.
  function automatic farrow_matrix_t farrow_matrix(int order);
    farrow_matrix_t matrix;
    int first;
    first = (order == 4) ? -2 : -1;
    for (int m = 0; m <= 4; m++)
      for (int j = 0; j <= 4; j++)
        matrix[m][j] = 0;
    for (int j = 0; j <= order; j++) begin
      longint polynomial [0:5];
      longint denominator;
      longint scale;
      int k;
      k = first + j;
      for (int p = 0; p <= 5; p++)
        polynomial[p] = 0;
      polynomial[0] = 1;
      denominator = 1;
      for (int i = 0; i <= order; i++) begin
        int tap;
        if (i == j)
          continue;
        tap = first + i;
        for (int p = 5; p >= 1; p--)
          polynomial[p] = polynomial[p - 1] - tap * polynomial[p];
        polynomial[0] = -tap * polynomial[0];
        denominator = denominator * (k - tap);
      end
      scale = factorial(order) / denominator;
      for (int m = 0; m <= order; m++)
        matrix[m][j] = int'(polynomial[m] * scale);
    end
    return matrix;
  endfunction

  farrow_matrix_t farrow_coefficients = farrow_matrix(FARROW_ORDER);

  function automatic int farrow_scale(int order);
    case (order)
      2: return 1;
      default: return 683;
    endcase
  endfunction

  function automatic int farrow_shift(int order);
    case (order)
      2: return 1;
      3: return 12;
      default: return 14;
    endcase
  endfunction

  // The specification's rounding term 2^(S-4) is a fraction for order 2, where the
  // normalisation is a plain left shift by two.
  function automatic longint farrow_normalise(longint h0, int order);
    int k;
    int s;
    longint scaled;
    k = farrow_scale(order);
    s = farrow_shift(order);
    scaled = h0 * k;
    if (s >= 4)
      return saturate((scaled + (longint'(1) << (s - 4))) >>> (s - 3), 12);
    return saturate(scaled <<< (3 - s), 12);
  endfunction

  // Taps in column order (k = TAP_FIRST upward), mu unsigned 10 bits.
  function automatic longint farrow_interpolate(longint taps [0:4], int mu);
    longint branch [0:4];
    longint horner;
    for (int m = 0; m <= FARROW_ORDER; m++) begin
      branch[m] = 0;
      for (int j = 0; j <= FARROW_ORDER; j++)
        branch[m] += longint'(farrow_coefficients[m][j]) * taps[j];
    end
    horner = branch[FARROW_ORDER];
    for (int m = FARROW_ORDER - 1; m >= 0; m--)
      horner = branch[m] + ((horner * mu) >>> 10);
    return farrow_normalise(horner, FARROW_ORDER);
  endfunction

  // PHASE AND WEIGHTS

  function automatic complex_t phasor(int ratio, int delay);
    complex_t result;
    longint product;
    int phase;
    real angle;
    product = longint'(ratio) * longint'(delay);
    phase = int'((product >> 16) & 1023);
    angle = 2.0 * 3.14159265358979323846 * phase / 1024.0;
    result.re = longint'($rtoi($floor(1023.0 * $cos(angle) + 0.5)));
    result.im = -longint'($rtoi($floor(1023.0 * $sin(angle) + 0.5)));
    return result;
  endfunction

  function automatic complex_t phasor_one();
    complex_t result;
    result.re = PHASOR_ONE;
    result.im = 0;
    return result;
  endfunction

  function automatic bit same_complex(complex_t a, complex_t b);
    return a.re == b.re && a.im == b.im;
  endfunction

  // Raw weight {I, Q}, I in the upper 12 bits.
  function automatic complex_t unpack_weight(bit [23:0] raw);
    complex_t result;
    result.re = sign_extend(longint'(raw[23:12]), 12);
    result.im = sign_extend(longint'(raw[11:0]), 12);
    return result;
  endfunction

  function automatic complex_t rotate(complex_t weight, complex_t p);
    complex_t result;
    longint re;
    longint im;
    re = weight.re * p.re - weight.im * p.im;
    im = weight.re * p.im + weight.im * p.re;
    result.re = saturate((re + 512) >>> 10, 12);
    result.im = saturate((im + 512) >>> 10, 12);
    return result;
  endfunction

  // LAYER COMBINING

  function automatic complex_t layer_product(complex_t y, complex_t weight, bit valid);
    complex_t result;
    result.re = 0;
    result.im = 0;
    if (valid) begin
      result.re = y.re * weight.re - y.im * weight.im;
      result.im = y.re * weight.im + y.im * weight.re;
    end
    return result;
  endfunction

  function automatic complex_t pair_sum(complex_t product_a, complex_t product_b);
    complex_t result;
    result.re = saturate((product_a.re + product_b.re + 512) >>> 10, 16);
    result.im = saturate((product_a.im + product_b.im + 512) >>> 10, 16);
    return result;
  endfunction

  function automatic complex_t top_sum(complex_t partial [PARTITIONS]);
    complex_t result;
    longint re;
    longint im;
    re = 0;
    im = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      re += partial[p].re;
      im += partial[p].im;
    end
    result.re = saturate(re, 16);
    result.im = saturate(im, 16);
    return result;
  endfunction

  // CORRELATORS AND DISCRIMINATOR

  // Chip bit 0 set means cI = -1, bit 1 set means cQ = -1.
  function automatic complex_t despread(complex_t y, int chip);
    complex_t result;
    longint ci;
    longint cq;
    ci = chip[0] ? -1 : 1;
    cq = chip[1] ? -1 : 1;
    result.re = y.re * ci + y.im * cq;
    result.im = y.im * ci - y.re * cq;
    return result;
  endfunction

  function automatic longint magnitude(complex_t z);
    longint a;
    longint b;
    a = (z.re < 0) ? -z.re : z.re;
    b = (z.im < 0) ? -z.im : z.im;
    if (a >= b)
      return a + (b >> 1);
    return b + (a >> 1);
  endfunction

  function automatic int leading_one(longint value);
    int position;
    position = 0;
    for (int i = 0; i < 63; i++)
      if (value[i])
        position = i;
    return position;
  endfunction

  // A prompt magnitude of zero is taken to have its leading one at bit 0.
  function automatic int discriminator(complex_t early, complex_t prompt, complex_t late, int threshold);
    longint prompt_magnitude;
    longint difference;
    int k;
    prompt_magnitude = magnitude(prompt);
    if (prompt_magnitude < longint'(threshold) * 256)
      return 0;
    difference = magnitude(early) - magnitude(late);
    k = leading_one(prompt_magnitude);
    if (k >= 10)
      return int'(saturate(difference >>> (k - 10), 12));
    return int'(saturate(difference <<< (10 - k), 12));
  endfunction

  // LOOP FILTER

  function automatic loop_state_t loop_filter(loop_state_t state, int error, int kp, int ki);
    loop_state_t next;
    longint proportional;
    longint delta;
    bit hold;
    proportional = (longint'(error) * kp) >>> 6;
    hold = (state.delay == DELAY_MAX && error > 0) || (state.delay == DELAY_MIN && error < 0);
    next.integral = state.integral;
    if (!hold)
      next.integral = int'(saturate(longint'(state.integral) + longint'(error) * ki, 24));
    delta = proportional + (longint'(next.integral) >>> 8);
    next.delay = clamp_delay(longint'(state.delay) + delta);
    return next;
  endfunction

  // TIMEBASE AND PILOT STORE

  function automatic int pilot_chip_number(timing_t timing, int m);
    int symbol;
    int position;
    symbol = m / timing.sym_len;
    position = m % timing.sym_len;
    if (symbol % timing.pilot_period != 0)
      return -1;
    if (position < timing.pilot_off || position >= timing.pilot_off + timing.pilot_len)
      return -1;
    return position - timing.pilot_off;
  endfunction

  function automatic int chip_from_word(bit [31:0] word, int chip);
    int lane;
    lane = chip % 16;
    return int'(word[2 * lane +: 2]);
  endfunction

  function automatic int packet_length(int opcode);
    case (opcode)
      OP_WEIGHT: return 4;
      OP_PILOT: return 2;
      OP_GAINS: return 2;
      OP_THRESHOLD: return 2;
      OP_PRESET: return 2;
      OP_RATIO: return 2;
      OP_TIMING: return 3;
      OP_COMMAND: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic int header(int opcode, int operand);
    return (CHECK_FIELD << 24) | ((opcode & 15) << 20) | (operand & 32'hfffff);
  endfunction

  // CHIP STATE SHARED BY ALL READINGS

  class ulc_chip;
    int cycle;

    sample_t history [SUBARRAYS][HISTORY];
    int accept_from;

    bit reset_low;
    bit reset_cleared;
    int reset_start;
    int reset_release;

    bit previous_valid;
    bit previous_last;
    bit collecting;
    int words [$];

    int kp;
    int ki;
    int threshold;
    int ratio;
    timing_t timing;
    bit running;
    bit stopping;
    int stop_cycle;
    int start_cycle;
    int next_read;
    queued_run_t queued [$];   // runs started while the one before them still ends
    int weight_index;
    int index_cycles [$];
    int index_values [$];
    bit [95:0] weight_table [PARTITIONS][TABLE_ENTRIES];
    bit weight_known [PARTITIONS][TABLE_ENTRIES];
    int entry_written [PARTITIONS][TABLE_ENTRIES];
    int symbol_entry [4];
    complex_t symbol_weight [4][SUBARRAYS][LAYERS];
    bit [31:0] pilot_bank [2][PILOT_WORDS];
    bit pilot_known [2][PILOT_WORDS];
    int active_bank;
    bit swap_pending;
    int swap_cycle;
    int window_bank;
    int last_flip;

    int gains_changed;
    int threshold_changed;
    int ratio_changed;
    int last_window_end;
    int last_preset;

    timebase_t now;
    packet_t acted [$];
    packet_t dropped [$];
    string violations [$];

    function new();
      cycle = 0;
      accept_from = NEVER;
      reset_low = 0;
      reset_cleared = 1;
      reset_start = 0;
      reset_release = 0;
      previous_valid = 0;
      previous_last = 0;
      for (int s = 0; s < SUBARRAYS; s++)
        for (int n = 0; n < HISTORY; n++)
          history[s][n] = '{i: 0, q: 0, valid: 0, overrange: 0};
      for (int p = 0; p < PARTITIONS; p++)
        for (int e = 0; e < TABLE_ENTRIES; e++) begin
          weight_table[p][e] = '0;
          weight_known[p][e] = 0;
          entry_written[p][e] = PAST;
        end
      for (int b = 0; b < 2; b++)
        for (int w = 0; w < PILOT_WORDS; w++) begin
          pilot_bank[b][w] = '0;
          pilot_known[b][w] = 0;
        end
      clear_state();
    endfunction

    // Reset values. The weight table and the pilot banks are SRAM and keep their contents.
    function void clear_state();
      collecting = 0;
      words.delete();
      kp = 0;
      ki = 0;
      threshold = 0;
      ratio = 0;
      timing = '{sym_len: 64, pilot_off: 0, pilot_len: 1, pilot_period: 1};
      running = 0;
      stopping = 0;
      stop_cycle = 0;
      start_cycle = 0;
      next_read = 0;
      queued.delete();
      weight_index = 0;
      index_cycles = '{PAST};
      index_values = '{0};
      for (int k = 0; k < 4; k++)
        symbol_entry[k] = -1;
      active_bank = 0;
      swap_pending = 0;
      swap_cycle = 0;
      window_bank = 0;
      last_flip = PAST;
      gains_changed = PAST;
      threshold_changed = PAST;
      ratio_changed = PAST;
      last_window_end = PAST;
      last_preset = PAST;
      now.active = 0;
    endfunction

    function void violation(string text);
      violations.push_back($sformatf("cycle %0d: %s", cycle, text));
    endfunction

    function sample_t sample(int subarray, int n);
      sample_t result;
      result = '{i: 0, q: 0, valid: 0, overrange: 0};
      if (n < accept_from || n > cycle || n <= cycle - HISTORY)
        return result;
      return history[subarray][n % HISTORY];
    endfunction

    function int symbol_start(int symbol);
      return start_cycle + START_LATENCY + symbol * timing.sym_len;
    endfunction

    // First cycle a >= from at which a pilot window's last chip has been taken in.
    function int next_window_end(int from);
      int m;
      int symbol;
      int end_m;
      if (!running)
        return NEVER;
      m = from - 1 - start_cycle - START_LATENCY;
      if (m < 0)
        m = 0;
      symbol = m / timing.sym_len;
      for (int k = symbol; k < symbol + 2 * timing.pilot_period + 2; k++) begin
        if (k % timing.pilot_period != 0)
          continue;
        end_m = k * timing.sym_len + timing.pilot_off + timing.pilot_len - 1;
        if (start_cycle + START_LATENCY + end_m + 1 >= from)
          return start_cycle + START_LATENCY + end_m + 1;
      end
      return NEVER;
    endfunction

    function int next_window_start(int from);
      int m;
      int symbol;
      int start_m;
      if (!running)
        return NEVER;
      m = from - start_cycle - START_LATENCY;
      if (m < 0)
        m = 0;
      symbol = m / timing.sym_len;
      for (int k = symbol; k < symbol + 2 * timing.pilot_period + 2; k++) begin
        if (k % timing.pilot_period != 0)
          continue;
        start_m = k * timing.sym_len + timing.pilot_off;
        if (start_cycle + START_LATENCY + start_m >= from)
          return start_cycle + START_LATENCY + start_m;
      end
      return NEVER;
    endfunction

    function int pilot_chip(int bank, int chip);
      int number;
      number = ((chip % PILOT_CHIPS) + PILOT_CHIPS) % PILOT_CHIPS;
      if (!pilot_known[bank][number / 16])
        violation($sformatf("pilot word %0d of bank %0d read before it was written", number / 16, bank));
      return chip_from_word(pilot_bank[bank][number / 16], number);
    endfunction

    function void read_weights(int index, output complex_t weight [SUBARRAYS][LAYERS]);
      for (int p = 0; p < PARTITIONS; p++) begin
        bit [95:0] entry;
        if (!weight_known[p][index])
          violation($sformatf("weight entry %0d of partition %0d used before it was written", index, p));
        entry = weight_table[p][index];
        weight[2 * p][0] = unpack_weight(entry[23:0]);
        weight[2 * p][1] = unpack_weight(entry[47:24]);
        weight[2 * p + 1][0] = unpack_weight(entry[71:48]);
        weight[2 * p + 1][1] = unpack_weight(entry[95:72]);
      end
    endfunction

    function void read_symbol(int symbol);
      int slot;
      slot = symbol % 4;
      symbol_entry[slot] = weight_index;
      read_weights(weight_index, symbol_weight[slot]);
    endfunction

    // Index set by the last command in cycle `when` or earlier, for a `when` that no
    // earlier call has passed
    function int index_at(int when);
      while (index_cycles.size() > 1 && index_cycles[1] <= when) begin
        void'(index_cycles.pop_front());
        void'(index_values.pop_front());
      end
      return index_values[0];
    endfunction

    // Symbol 0's entry is read at the start command, so the entry must stand 64 cycles
    // ahead of the symbol's first sample.
    function int first_symbol_entry(int first_sample);
      int index;
      if (last_preset + PRESET_LATENCY_LIMIT >= first_sample - INTERPOLATOR_DEPTH)
        violation("timebase started before a delay preset is surely in use");
      index = index_at(first_sample - SETTLE_CYCLES);
      for (int p = 0; p < PARTITIONS; p++)
        if (entry_written[p][index] > first_sample - SETTLE_CYCLES)
          violation("weight entry written too late for symbol 0");
      return index;
    endfunction

    // ONE CYCLE AT THE PINS

    function void clock(int c, bit rst_n, bit [63:0] sa_i, bit [63:0] sa_q, bit [7:0] sa_valid,
                        bit [7:0] sa_ovr, bit cfg_valid, bit cfg_last, bit [31:0] cfg_data);
      cycle = c;
      acted.delete();
      dropped.delete();

      // Packets that end early in the reset still act, so the state is cleared after them.
      if (!rst_n && !reset_low) begin
        reset_low = 1;
        reset_cleared = 0;
        reset_start = c;
        accept_from = NEVER;
      end
      if (rst_n && reset_low) begin
        reset_low = 0;
        reset_release = c;
        accept_from = c + RESET_ACCEPT;
        if (!reset_cleared)
          clear_state();
        reset_cleared = 1;
      end

      for (int s = 0; s < SUBARRAYS; s++) begin
        sample_t entry;
        entry.i = int'(sign_extend(longint'(sa_i[8 * s +: 8]), 8));
        entry.q = int'(sign_extend(longint'(sa_q[8 * s +: 8]), 8));
        entry.valid = sa_valid[s] && c >= accept_from;
        entry.overrange = sa_ovr[s];
        history[s][c % HISTORY] = entry;
      end

      decode(cfg_valid, cfg_last, cfg_data);
      if (reset_low && !reset_cleared && c >= reset_start + RESET_LAST_END) begin
        clear_state();
        reset_cleared = 1;
      end
      advance_timebase();
    endfunction

    function void decode(bit cfg_valid, bit cfg_last, bit [31:0] cfg_data);
      bit header_allowed;
      header_allowed = !previous_valid || previous_last;
      previous_valid = cfg_valid;
      previous_last = cfg_last;
      if (cycle < accept_from && !(reset_low && cycle <= reset_start + RESET_LAST_END)) begin
        if (cfg_valid && header_allowed && cycle >= accept_from - 2 && accept_from != NEVER)
          violation("a header in the two cycles before inputs are taken after reset");
        collecting = 0;
        return;
      end
      if (!cfg_valid) begin
        collecting = 0;
        return;
      end
      if (header_allowed) begin
        words.delete();
        collecting = 1;
      end
      if (!collecting)
        return;
      words.push_back(int'(cfg_data));
      if (cfg_last) begin
        finish_packet();
        collecting = 0;
      end else if (words.size() > 4) begin
        collecting = 0;
      end
    endfunction

    function void finish_packet();
      packet_t packet;
      int first;
      first = words[0];
      packet.opcode = (first >> 20) & 15;
      packet.operand = first & 32'hfffff;
      packet.cycle = cycle;
      for (int i = 0; i < 3; i++)
        packet.payload[i] = (i + 1 < words.size()) ? words[i + 1] : 0;
      if (((first >> 24) & 255) != CHECK_FIELD || packet_length(packet.opcode) == 0
          || words.size() != packet_length(packet.opcode)) begin
        dropped.push_back(packet);
        return;
      end
      act(packet);
    endfunction

    function void act(packet_t packet);
      int c;
      c = packet.cycle;

      // Inside the reset only the tables keep what a packet writes.
      if (reset_low && packet.opcode != OP_WEIGHT && packet.opcode != OP_PILOT)
        return;

      case (packet.opcode)
        OP_WEIGHT: begin
          int p;
          int e;
          p = (packet.operand >> 8) & 3;
          e = packet.operand & 255;
          weight_table[p][e] = {packet.payload[2], packet.payload[1], packet.payload[0]};
          weight_known[p][e] = 1;
          entry_written[p][e] = c;
        end
        OP_PILOT: begin
          int w;
          w = packet.operand & 255;
          if (c - last_flip < 16)
            violation("pilot write too close to a bank swap taking effect");
          if (swap_pending) begin
            dropped.push_back(packet);
            return;
          end
          pilot_bank[1 - active_bank][w] = packet.payload[0];
          pilot_known[1 - active_bank][w] = 1;
        end
        OP_GAINS: begin
          if (running && last_window_end >= c - 24)
            violation("gains changed while the filter works");
          kp = packet.payload[0] & 255;
          ki = (packet.payload[0] >> 8) & 255;
          gains_changed = c;
        end
        OP_THRESHOLD: begin
          threshold = packet.payload[0] & 16'hffff;
          threshold_changed = c;
        end
        OP_PRESET: begin
          if (ratio_changed > c - SETTLE_CYCLES - 8)
            violation("delay preset too soon after a ratio change");
          last_preset = c;
        end
        OP_RATIO: begin
          if (running && last_window_end >= c - 24)
            violation("ratio changed while the filter works");
          if (last_preset >= c - PRESET_LATENCY_LIMIT - 24)
            violation("ratio changed while a delay preset is in flight");
          ratio = packet.payload[0] & 24'hffffff;
          ratio_changed = c;
        end
        OP_TIMING: begin
          if (running) begin
            dropped.push_back(packet);
            return;
          end
          timing.sym_len = packet.payload[0] & 16'hffff;
          timing.pilot_off = (packet.payload[0] >> 16) & 16'hffff;
          timing.pilot_len = packet.payload[1] & 13'h1fff;
          timing.pilot_period = (packet.payload[1] >> 16) & 255;
        end
        OP_COMMAND: begin
          if ((packet.operand & COMMAND_STOP) && queued.size() > 0) begin
            if (queued[$].stop == NEVER)
              queued[$].stop = c;
          end else if ((packet.operand & COMMAND_STOP) && running && !stopping) begin
            stopping = 1;
            stop_cycle = c;
          end
          if (packet.operand & COMMAND_INDEX) begin
            weight_index = (packet.operand >> 8) & 255;
            index_cycles.push_back(c);
            index_values.push_back(weight_index);
          end
          if ((packet.operand & COMMAND_SWAP) && !swap_pending) begin
            swap_pending = 1;
            swap_cycle = c;
          end
          if ((packet.operand & COMMAND_START) && !(packet.operand & COMMAND_STOP)) begin
            if (!running) begin
              running = 1;
              start_cycle = c;
              symbol_entry[0] = first_symbol_entry(c + START_LATENCY);
              read_weights(symbol_entry[0], symbol_weight[0]);
              next_read = 1;
            end else if (queued.size() > 0 ? queued[$].stop != NEVER : stopping) begin
              // The stopped run's last samples are still counted, so the new run waits for them.
              queued_run_t run;
              run.start = c;
              run.stop = NEVER;
              run.entry = first_symbol_entry(c + START_LATENCY);
              read_weights(run.entry, run.weight);
              queued.push_back(run);
            end
          end
        end
        default: ;
      endcase
      acted.push_back(packet);
    endfunction

    // TIMEBASE OF THE CURRENT CYCLE

    function void advance_timebase();
      int c;
      int m;
      int slot;
      c = cycle;
      now.active = 0;
      now.in_window = 0;
      now.first = 0;
      now.last = 0;
      if (!running || reset_low)
        return;
      if (stopping && c >= stop_cycle + START_LATENCY) begin
        running = 0;
        stopping = 0;
        if (queued.size() == 0)
          return;
        running = 1;
        start_cycle = queued[0].start;
        stopping = (queued[0].stop != NEVER);
        stop_cycle = queued[0].stop;
        symbol_entry[0] = queued[0].entry;
        symbol_weight[0] = queued[0].weight;
        void'(queued.pop_front());
        next_read = 1;
      end

      if (c == symbol_start(next_read) - SETTLE_CYCLES) begin
        read_symbol(next_read);
        next_read++;
      end

      m = c - start_cycle - START_LATENCY;
      if (m < 0)
        return;
      now.active = 1;
      now.m = m;
      now.symbol = m / timing.sym_len;
      slot = now.symbol % 4;
      if (m % timing.sym_len == 0 && now.symbol > 0) begin
        for (int p = 0; p < PARTITIONS; p++)
          if (entry_written[p][symbol_entry[slot]] > c - SETTLE_CYCLES)
            violation("weight entry in use written within 64 cycles of its symbol start");
      end
      for (int s = 0; s < SUBARRAYS; s++)
        for (int l = 0; l < LAYERS; l++)
          now.weight[s][l] = symbol_weight[slot][s][l];

      now.chip = pilot_chip_number(timing, m);
      if (now.chip < 0)
        return;
      if (stopping)
        violation("a pilot window while the timebase stops");
      now.in_window = 1;
      now.first = (now.chip == 0);
      now.last = (now.chip == timing.pilot_len - 1);
      if (now.first) begin
        if (swap_pending && c - swap_cycle >= SETTLE_CYCLES) begin
          active_bank = 1 - active_bank;
          swap_pending = 0;
          last_flip = c;
        end
        window_bank = active_bank;
      end
      now.chip_early = pilot_chip(window_bank, now.chip + 1);
      now.chip_prompt = pilot_chip(window_bank, now.chip);
      now.chip_late = pilot_chip(window_bank, now.chip - 1);
      if (now.last) begin
        if (gains_changed > c + 1 - SETTLE_CYCLES - 8)
          violation("gains changed within 64 cycles of a window end");
        if (threshold_changed > c + 1 - SETTLE_CYCLES - 8)
          violation("threshold changed within 64 cycles of a window end");
        if (ratio_changed > c + 1 - SETTLE_CYCLES - 8)
          violation("ratio changed within 64 cycles of a window end");
        last_window_end = c + 1;
      end
    endfunction
  endclass

  // ONE READING OF THE DELAY STATE (THE BENCH KEEPS SEVERAL)

  class ulc_track;
    int delay [SUBARRAYS];
    complex_t phase [SUBARRAYS];
    int gap [SUBARRAYS];
    update_t pending [$];
    loop_state_t loop [SUBARRAYS];
    bit discard [SUBARRAYS];
    preset_t deferred [$];
    complex_t early [SUBARRAYS];
    complex_t prompt [SUBARRAYS];
    complex_t late [SUBARRAYS];
    expect_t expected0 [$];
    expect_t expected1 [$];

    bit legit;
    bit broken;
    string label;
    int shift_window;
    int shift_subarray;
    int shift_offset;

    int errors [SUBARRAYS];
    int window_end;
    sample_t flags [SUBARRAYS];
    complex_t interpolated [SUBARRAYS];
    complex_t partial0 [PARTITIONS];
    complex_t partial1 [PARTITIONS];

    function new();
      legit = 1;
      broken = 0;
      label = "specified";
      shift_window = -1;
      shift_subarray = -1;
      shift_offset = 0;
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SUBARRAYS; s++) begin
        delay[s] = DELAY_MIN;
        phase[s] = phasor_one();
        gap[s] = 0;
        loop[s] = '{delay: DELAY_MIN, integral: 0};
        discard[s] = 0;
        early[s] = '{re: 0, im: 0};
        prompt[s] = '{re: 0, im: 0};
        late[s] = '{re: 0, im: 0};
        errors[s] = 0;
      end
      pending.delete();
      deferred.delete();
      expected0.delete();
      expected1.delete();
      window_end = PAST;
    endfunction

    function ulc_track copy();
      ulc_track result;
      result = new this;
      return result;
    endfunction

    // DELAY EVENTS

    function void commit(update_t update);
      int old_integer;
      int new_integer;
      old_integer = delay[update.subarray] >> 10;
      new_integer = update.delay >> 10;
      if (new_integer - old_integer > 1 || old_integer - new_integer > 1)
        gap[update.subarray] = LARGE_STEP_GAP;
      delay[update.subarray] = update.delay;
      phase[update.subarray] = update.phasor;
    endfunction

    function void commit_due(int window);
      forever begin
        int best;
        best = -1;
        for (int i = 0; i < pending.size(); i++)
          if (pending[i].window <= window && (best < 0 || pending[i].window < pending[best].window))
            best = i;
        if (best < 0)
          break;
        commit(pending[best]);
        pending.delete(best);
      end
    endfunction

    function void send(int subarray, int window, int value, int ratio, int window_end_cycle);
      update_t update;
      update.subarray = subarray;
      update.window = window;
      update.delay = value;
      update.phasor = phasor(ratio, value);
      update.window_end = window_end_cycle;
      pending.push_back(update);
    endfunction

    // Returns 0 when the reading does not apply (a cancel with nothing to cancel).
    function bit preset(ulc_chip chip, int subarray, int value, int window, int mode, int near_end);
      if (mode != PRESET_BEFORE && near_end > window_end) begin
        deferred.push_back('{subarray: subarray, value: value, window: window, mode: mode, window_end: near_end});
        return 1;
      end
      return apply_preset(chip, subarray, value, window, mode, near_end);
    endfunction

    function bit apply_preset(ulc_chip chip, int subarray, int value, int window, int mode, int near_end);
      bit processed;
      processed = (near_end != NEVER && near_end <= window_end);
      if (mode == PRESET_CANCEL || (mode == PRESET_BEFORE && processed)) begin
        int found;
        found = -1;
        for (int i = 0; i < pending.size(); i++)
          if (pending[i].subarray == subarray && pending[i].window_end == near_end)
            found = i;
        if (found < 0)
          return 0;
        pending.delete(found);
      end
      if (mode == PRESET_AFTER) begin
        bit found;
        found = 0;
        for (int i = 0; i < pending.size(); i++)
          if (pending[i].subarray == subarray && pending[i].window_end == near_end) begin
            found = 1;
            if (pending[i].window + 8 > window)
              return 0;
          end
        if (!found && chip.cycle - near_end < 4)
          return 0;
      end
      loop[subarray].delay = clamp_delay(value);
      loop[subarray].integral = 0;
      discard[subarray] = !(mode == PRESET_BEFORE && processed);
      send(subarray, window, clamp_delay(value), chip.ratio, NEVER);
      return 1;
    endfunction

    // ONE CYCLE OF THE INTERPOLATOR OUTPUT REGISTERS

    function bit step(ulc_chip chip);
      int c;
      timebase_t tb;
      bit ended;
      c = chip.cycle;
      tb = chip.now;
      ended = 0;
      commit_due(c - INTERPOLATOR_DEPTH);

      for (int s = 0; s < SUBARRAYS; s++) begin
        longint taps_i [0:4];
        longint taps_q [0:4];
        int base;
        bit valid;
        bit overrange;
        base = c - WINDOW_LATENCY - (delay[s] >> 10);
        valid = (gap[s] == 0);
        overrange = 0;
        for (int j = 0; j <= 4; j++) begin
          taps_i[j] = 0;
          taps_q[j] = 0;
        end
        for (int j = 0; j <= FARROW_ORDER; j++) begin
          sample_t x;
          x = chip.sample(s, base - (TAP_FIRST + j));
          taps_i[j] = x.i;
          taps_q[j] = x.q;
          valid = valid && x.valid;
          overrange = overrange || x.overrange;
        end
        if (gap[s] > 0)
          gap[s]--;
        interpolated[s].re = farrow_interpolate(taps_i, delay[s] & 1023);
        interpolated[s].im = farrow_interpolate(taps_q, delay[s] & 1023);
        flags[s].valid = valid;
        flags[s].overrange = overrange;
      end

      if (!tb.active)
        return 0;

      for (int p = 0; p < PARTITIONS; p++) begin
        complex_t product [2][LAYERS];
        for (int b = 0; b < 2; b++)
          for (int l = 0; l < LAYERS; l++)
            product[b][l] = layer_product(interpolated[2 * p + b], rotate(tb.weight[2 * p + b][l], phase[2 * p + b]),
                                          flags[2 * p + b].valid);
        partial0[p] = pair_sum(product[0][0], product[1][0]);
        partial1[p] = pair_sum(product[0][1], product[1][1]);
      end
      begin
        complex_t sum0;
        complex_t sum1;
        expect_t entry0;
        expect_t entry1;
        sum0 = top_sum(partial0);
        sum1 = top_sum(partial1);
        entry0.m = tb.m;
        entry0.cycle = c;
        entry0.i = int'(sum0.re);
        entry0.q = int'(sum0.im);
        entry1.m = tb.m;
        entry1.cycle = c;
        entry1.i = int'(sum1.re);
        entry1.q = int'(sum1.im);
        for (int p = 0; p < PARTITIONS; p++) begin
          entry0.partial_i[p] = int'(partial0[p].re);
          entry0.partial_q[p] = int'(partial0[p].im);
          entry1.partial_i[p] = int'(partial1[p].re);
          entry1.partial_q[p] = int'(partial1[p].im);
        end
        expected0.push_back(entry0);
        expected1.push_back(entry1);
      end

      if (!tb.in_window)
        return 0;
      for (int s = 0; s < SUBARRAYS; s++) begin
        if (tb.first) begin
          early[s] = '{re: 0, im: 0};
          prompt[s] = '{re: 0, im: 0};
          late[s] = '{re: 0, im: 0};
        end
        if (flags[s].valid) begin
          complex_t term;
          term = despread(interpolated[s], tb.chip_early);
          early[s].re += term.re;
          early[s].im += term.im;
          term = despread(interpolated[s], tb.chip_prompt);
          prompt[s].re += term.re;
          prompt[s].im += term.im;
          term = despread(interpolated[s], tb.chip_late);
          late[s].re += term.re;
          late[s].im += term.im;
        end
      end
      if (tb.last) begin
        filter(chip, c + 1);
        ended = 1;
      end
      return ended;
    endfunction

    // LOOP FILTER, ONE SUBARRAY A CYCLE

    function void filter(ulc_chip chip, int a);
      window_end = a;
      for (int s = 0; s < SUBARRAYS; s++) begin
        errors[s] = discriminator(early[s], prompt[s], late[s], chip.threshold);
        if (discard[s]) begin
          discard[s] = 0;
          continue;
        end
        loop[s] = loop_filter(loop[s], errors[s], chip.kp, chip.ki);
        send(s, a + UPDATE_PIN_LATENCY + UPDATE_WINDOW_LATENCY + s, loop[s].delay, chip.ratio, a);
      end
      for (int i = 0; i < deferred.size(); i++)
        if (deferred[i].window_end == a)
          if (!apply_preset(chip, deferred[i].subarray, deferred[i].value, deferred[i].window,
                            deferred[i].mode, a))
            broken = 1;
      for (int i = deferred.size() - 1; i >= 0; i--)
        if (deferred[i].window_end == a)
          deferred.delete(i);
    endfunction

    // Moves the updates of one window; subarray -1 moves all eight.
    function void shift_updates(int a, int subarray, int offset);
      for (int i = 0; i < pending.size(); i++)
        if (pending[i].window_end == a && (subarray < 0 || pending[i].subarray == subarray))
          pending[i].window += offset;
    endfunction

    // COMPARISON WITH THE OUTPUTS

    // Finds the observed sample among the expected ones; skipped is the number passed over.
    function bit observe(int layer, int i, int q, bit allow_skip, output int skipped, output expect_t matched);
      int found;
      skipped = 0;
      matched.m = -1;
      matched.cycle = 0;
      matched.i = 0;
      matched.q = 0;
      found = -1;
      if (layer == 0) begin
        for (int k = 0; k < expected0.size(); k++) begin
          if (expected0[k].i == i && expected0[k].q == q) begin
            found = k;
            break;
          end
          if (!allow_skip)
            break;
        end
        if (found < 0) begin
          if (expected0.size() > 0)
            matched = expected0[0];
          return 0;
        end
        matched = expected0[found];
        for (int k = 0; k <= found; k++) begin
          if (k < found)
            skipped++;
          void'(expected0.pop_front());
        end
      end else begin
        for (int k = 0; k < expected1.size(); k++) begin
          if (expected1[k].i == i && expected1[k].q == q) begin
            found = k;
            break;
          end
          if (!allow_skip)
            break;
        end
        if (found < 0) begin
          if (expected1.size() > 0)
            matched = expected1[0];
          return 0;
        end
        matched = expected1[found];
        for (int k = 0; k <= found; k++) begin
          if (k < found)
            skipped++;
          void'(expected1.pop_front());
        end
      end
      return 1;
    endfunction

    function int oldest_expected(int layer);
      if (layer == 0)
        return (expected0.size() > 0) ? expected0[0].cycle : NEVER;
      return (expected1.size() > 0) ? expected1[0].cycle : NEVER;
    endfunction

    function void flush();
      expected0.delete();
      expected1.delete();
    endfunction

    // Two readings that agree here give the same outputs from now on.
    function bit same_as(ulc_track other);
      for (int s = 0; s < SUBARRAYS; s++) begin
        if (delay[s] != other.delay[s] || gap[s] != other.gap[s] || discard[s] != other.discard[s])
          return 0;
        if (!same_complex(phase[s], other.phase[s]))
          return 0;
        if (loop[s].delay != other.loop[s].delay || loop[s].integral != other.loop[s].integral)
          return 0;
        if (!same_complex(early[s], other.early[s]) || !same_complex(prompt[s], other.prompt[s])
            || !same_complex(late[s], other.late[s]))
          return 0;
      end
      if (pending.size() != other.pending.size() || deferred.size() != other.deferred.size())
        return 0;
      for (int i = 0; i < pending.size(); i++) begin
        bit matched;
        matched = 0;
        for (int k = 0; k < other.pending.size(); k++)
          if (pending[i].subarray == other.pending[k].subarray && pending[i].window == other.pending[k].window
              && pending[i].delay == other.pending[k].delay && same_complex(pending[i].phasor, other.pending[k].phasor))
            matched = 1;
        if (!matched)
          return 0;
      end
      for (int i = 0; i < deferred.size(); i++)
        if (deferred[i].subarray != other.deferred[i].subarray || deferred[i].value != other.deferred[i].value
            || deferred[i].window != other.deferred[i].window || deferred[i].mode != other.deferred[i].mode
            || deferred[i].window_end != other.deferred[i].window_end)
          return 0;
      if (expected0.size() != other.expected0.size() || expected1.size() != other.expected1.size())
        return 0;
      for (int i = 0; i < expected0.size(); i++)
        if (expected0[i].i != other.expected0[i].i || expected0[i].q != other.expected0[i].q)
          return 0;
      for (int i = 0; i < expected1.size(); i++)
        if (expected1[i].i != other.expected1[i].i || expected1[i].q != other.expected1[i].q)
          return 0;
      return 1;
    endfunction

    function longint signature();
      longint h;
      h = 64'hcbf29ce484222325;
      for (int s = 0; s < SUBARRAYS; s++) begin
        h = (h ^ longint'(delay[s])) * 64'h100000001b3;
        h = (h ^ phase[s].re ^ (phase[s].im << 16)) * 64'h100000001b3;
        h = (h ^ longint'(gap[s]) ^ (longint'(discard[s]) << 8)) * 64'h100000001b3;
        h = (h ^ longint'(loop[s].delay) ^ (longint'(loop[s].integral) << 24)) * 64'h100000001b3;
        h = (h ^ early[s].re ^ (late[s].re << 8) ^ (prompt[s].im << 16)) * 64'h100000001b3;
      end
      for (int i = 0; i < pending.size(); i++)
        h = h + ((longint'(pending[i].window) << 20) ^ longint'(pending[i].delay)) * 64'h9e3779b97f4a7c15;
      h = (h ^ longint'(expected0.size()) ^ (longint'(expected1.size()) << 12)) * 64'h100000001b3;
      for (int i = 0; i < expected0.size(); i++)
        h = (h ^ longint'(expected0[i].i) ^ (longint'(expected0[i].q) << 20)) * 64'h100000001b3;
      for (int i = 0; i < expected1.size(); i++)
        h = (h ^ longint'(expected1[i].i) ^ (longint'(expected1[i].q) << 20)) * 64'h100000001b3;
      return h;
    endfunction
  endclass

endpackage
