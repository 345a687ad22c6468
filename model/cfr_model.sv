package cfr_model_pkg;

  localparam int TAPS = 128;
  localparam int HALF = 64;
  localparam int WINDOW = 4096;
  localparam int SETTLE = 128;
  localparam int HISTORY = 1024;

  // latest sample whose output is final after sample n has been pushed
  localparam int LOOKAHEAD = 65;

  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint isqrt(longint value);
    longint root;
    longint bit_value;
    root = 0;
    bit_value = longint'(1) << 32;
    while (bit_value > value)
      bit_value = bit_value >> 2;
    while (bit_value != 0) begin
      if (value >= root + bit_value) begin
        value = value - (root + bit_value);
        root = (root >> 1) + bit_value;
      end else begin
        root = root >> 1;
      end
      bit_value = bit_value >> 2;
    end
    return root;
  endfunction

  class cfr_config;
    bit cfr_enable;
    bit adapt_enable;
    bit [3:0] carrier_enable;
    int start_level;
    int threshold_init;
    int threshold_min;
    int threshold_max;
    int threshold_step;
    int energy_floor;
    int evm_budget[4];
    int share[2][4];

    function new();
      set_reset_values();
    endfunction

    function void set_reset_values();
      cfr_enable = 0;
      adapt_enable = 0;
      carrier_enable = 0;
      start_level = 'h10;
      threshold_init = 'h4000;
      threshold_min = 'h1000;
      threshold_max = 'h7FFF;
      threshold_step = 'h40;
      energy_floor = 1;
      foreach (evm_budget[k])
        evm_budget[k] = 'h100;
      foreach (share[c, k])
        share[c][k] = 0;
    endfunction

    function void copy_from(cfr_config other);
      cfr_enable = other.cfr_enable;
      adapt_enable = other.adapt_enable;
      carrier_enable = other.carrier_enable;
      start_level = other.start_level;
      threshold_init = other.threshold_init;
      threshold_min = other.threshold_min;
      threshold_max = other.threshold_max;
      threshold_step = other.threshold_step;
      energy_floor = other.energy_floor;
      evm_budget = other.evm_budget;
      share = other.share;
    endfunction

    function cfr_config clone();
      cfr_config copy;
      copy = new();
      copy.copy_from(this);
      return copy;
    endfunction

    function int ctrl_word();
      return {24'd0, carrier_enable, 2'd0, adapt_enable, cfr_enable};
    endfunction

    function void set_ctrl_word(int value);
      cfr_enable = value[0];
      adapt_enable = value[1];
      carrier_enable = value[7:4];
    endfunction
  endclass

  class cfr_model;
    int generators;
    cfr_config settings;

    // pulse tables, indexed by copy and tap
    int pulse_i[2][TAPS];
    int pulse_q[2][TAPS];

    // composite history, indexed by sample modulo HISTORY
    longint sample_count;
    int x_i[HISTORY];
    int x_q[HISTORY];
    int threshold_of[HISTORY];
    int copy_of[HISTORY];
    longint power_of[HISTORY];
    longint cancel_i[HISTORY];
    longint cancel_q[HISTORY];

    // allocation
    longint grant_sample[4];
    int grant_copy[4];

    // plan swap
    int active_copy;
    bit swap_armed;

    // threshold control, two window sets used alternately
    int threshold;
    longint signal_energy[2][4];
    longint error_energy[2][4];

    // counters, unsaturated
    longint peaks_cancelled;
    longint peaks_dropped;
    longint threshold_steps_up;
    longint threshold_steps_down;

    function new(int generators = 3);
      this.generators = generators;
      settings = new();
      foreach (pulse_i[c, j]) begin
        pulse_i[c][j] = 0;
        pulse_q[c][j] = 0;
      end
      reset();
    endfunction

    // state of the clk_smp side after its reset; the configuration takes its reset values
    function void reset();
      settings.set_reset_values();
      sample_count = 0;
      foreach (x_i[h]) begin
        x_i[h] = 0;
        x_q[h] = 0;
        threshold_of[h] = 0;
        copy_of[h] = 0;
        power_of[h] = 0;
        cancel_i[h] = 0;
        cancel_q[h] = 0;
      end
      foreach (grant_sample[g]) begin
        grant_sample[g] = -1000;
        grant_copy[g] = 0;
      end
      active_copy = 0;
      swap_armed = 0;
      threshold = settings.threshold_init;
      clear_windows();
      clear_counters();
    endfunction

    function void clear_windows();
      foreach (signal_energy[s, k]) begin
        signal_energy[s][k] = 0;
        error_energy[s][k] = 0;
      end
    endfunction

    function void clear_counters();
      peaks_cancelled = 0;
      peaks_dropped = 0;
      threshold_steps_up = 0;
      threshold_steps_down = 0;
    endfunction

    function cfr_model clone();
      cfr_model copy;
      copy = new(generators);
      copy.settings.copy_from(settings);
      copy.pulse_i = pulse_i;
      copy.pulse_q = pulse_q;
      copy.sample_count = sample_count;
      copy.x_i = x_i;
      copy.x_q = x_q;
      copy.threshold_of = threshold_of;
      copy.copy_of = copy_of;
      copy.power_of = power_of;
      copy.cancel_i = cancel_i;
      copy.cancel_q = cancel_q;
      copy.grant_sample = grant_sample;
      copy.grant_copy = grant_copy;
      copy.active_copy = active_copy;
      copy.swap_armed = swap_armed;
      copy.threshold = threshold;
      copy.signal_energy = signal_energy;
      copy.error_energy = error_energy;
      copy.peaks_cancelled = peaks_cancelled;
      copy.peaks_dropped = peaks_dropped;
      copy.threshold_steps_up = threshold_steps_up;
      copy.threshold_steps_down = threshold_steps_down;
      return copy;
    endfunction

    function void set_tap(int copy, int tap, int value_i, int value_q);
      pulse_i[copy][tap] = value_i;
      pulse_q[copy][tap] = value_q;
    endfunction

    // a configuration transfer; shares load only into a copy that is writable
    function void transfer(cfr_config values, bit load_threshold, bit clear);
      int shares[2][4];
      shares = settings.share;
      settings.copy_from(values);
      for (int c = 0; c < 2; c++)
        if (!copy_writable(c))
          settings.share[c] = shares[c];
      if (load_threshold)
        threshold = values.threshold_init;
      if (clear)
        clear_counters();
    endfunction

    function void arm_swap();
      swap_armed = 1;
    endfunction

    function bit copy_held(int copy);
      for (int g = 0; g < generators; g++)
        if (grant_copy[g] == copy && grant_sample[g] + HALF - 1 >= sample_count - 1)
          return 1;
      return 0;
    endfunction

    function bit copy_writable(int copy);
      return copy != active_copy && !swap_armed && !copy_held(copy);
    endfunction

    function int slot(longint n);
      return int'(n % HISTORY);
    endfunction

    // one composite sample from the contributions of the four carriers
    function void push(int a_i[4], int a_q[4], bit start);
      longint n;
      longint sum_i;
      longint sum_q;
      int parity;
      n = sample_count;

      // threshold step of the window that ended 128 samples ago
      if (n >= WINDOW + SETTLE && (n - SETTLE) % WINDOW == 0)
        close_window((n - SETTLE) / WINDOW - 1);

      if (start && swap_armed) begin
        active_copy = 1 - active_copy;
        swap_armed = 0;
      end

      sum_i = 0;
      sum_q = 0;
      parity = int'((n / WINDOW) % 2);
      for (int k = 0; k < 4; k++) begin
        sum_i += a_i[k];
        sum_q += a_q[k];
        signal_energy[parity][k] += longint'(a_i[k] >>> 4) * longint'(a_i[k] >>> 4)
                                  + longint'(a_q[k] >>> 4) * longint'(a_q[k] >>> 4);
      end

      x_i[slot(n)] = int'(sat16(sum_i));
      x_q[slot(n)] = int'(sat16(sum_q));
      threshold_of[slot(n)] = threshold;
      copy_of[slot(n)] = active_copy;
      power_of[slot(n)] = longint'(x_i[slot(n)]) * x_i[slot(n)] + longint'(x_q[slot(n)]) * x_q[slot(n)];
      cancel_i[slot(n + 128)] = 0;
      cancel_q[slot(n + 128)] = 0;
      sample_count = n + 1;

      if (n >= 1)
        decide_peak(n - 1);
    endfunction

    function void decide_peak(longint n);
      longint power;
      longint previous;
      longint limit;
      int free_generator;
      power = power_of[slot(n)];
      previous = (n == 0) ? 0 : power_of[slot(n - 1)];
      limit = longint'(threshold_of[slot(n)]) * threshold_of[slot(n)];
      if (!(power > limit && power >= previous && power > power_of[slot(n + 1)]))
        return;
      if (!settings.cfr_enable)
        return;

      free_generator = -1;
      for (int g = generators - 1; g >= 0; g--)
        if (n - grant_sample[g] >= TAPS)
          free_generator = g;
      if (free_generator < 0) begin
        peaks_dropped++;
        return;
      end

      grant_sample[free_generator] = n;
      grant_copy[free_generator] = copy_of[slot(n)];
      peaks_cancelled++;
      apply_pulse(n);
    endfunction

    function void weight(longint n, output longint w_i, output longint w_q);
      longint magnitude;
      longint gain;
      longint limit;
      magnitude = isqrt(power_of[slot(n)]);
      limit = threshold_of[slot(n)];
      gain = (magnitude > limit) ? (4096 * (magnitude - limit)) / magnitude : 0;
      w_i = (longint'(x_i[slot(n)]) * gain + 32768) >>> 16;
      w_q = (longint'(x_q[slot(n)]) * gain + 32768) >>> 16;
    endfunction

    function void apply_pulse(longint peak);
      longint w_i;
      longint w_q;
      int copy;
      int parity;
      longint magnitude_squared;
      weight(peak, w_i, w_q);
      copy = copy_of[slot(peak)];

      for (int j = 0; j < TAPS; j++) begin
        longint n;
        int index;
        n = peak - HALF + j;
        if (n < 0)
          continue;
        index = slot(n);
        cancel_i[index] = cancel_i[index] + ((w_i * pulse_i[copy][j] - w_q * pulse_q[copy][j]) >>> 10);
        cancel_q[index] = cancel_q[index] + ((w_i * pulse_q[copy][j] + w_q * pulse_i[copy][j]) >>> 10);
      end

      parity = int'((peak / WINDOW) % 2);
      magnitude_squared = w_i * w_i + w_q * w_q;
      for (int k = 0; k < 4; k++)
        error_energy[parity][k] += (magnitude_squared * settings.share[copy][k]) >>> 8;
    endfunction

    function void close_window(longint window);
      int parity;
      bit any_active;
      bit any_over;
      parity = int'(window % 2);
      any_active = 0;
      any_over = 0;
      for (int k = 0; k < 4; k++) begin
        bit active;
        active = settings.carrier_enable[k] && signal_energy[parity][k] > longint'(settings.energy_floor) * 4096;
        if (active) begin
          any_active = 1;
          if (error_energy[parity][k] * 65536 > longint'(settings.evm_budget[k]) * signal_energy[parity][k])
            any_over = 1;
        end
        signal_energy[parity][k] = 0;
        error_energy[parity][k] = 0;
      end
      if (!settings.adapt_enable || !any_active)
        return;
      if (any_over) begin
        threshold = int'((longint'(threshold) + settings.threshold_step > settings.threshold_max)
                         ? settings.threshold_max : threshold + settings.threshold_step);
        threshold_steps_up++;
      end else begin
        threshold = int'((longint'(threshold) - settings.threshold_step < settings.threshold_min)
                         ? settings.threshold_min : threshold - settings.threshold_step);
        threshold_steps_down++;
      end
    endfunction

    function bit output_ready(longint n);
      return n >= 0 && n + LOOKAHEAD < sample_count && n + HISTORY - 128 > sample_count;
    endfunction

    function void output_sample(longint n, output int y_i, output int y_q);
      y_i = int'(sat16(longint'(x_i[slot(n)]) - cancel_i[slot(n)]));
      y_q = int'(sat16(longint'(x_q[slot(n)]) - cancel_q[slot(n)]));
    endfunction

    function int composite_i(longint n);
      return x_i[slot(n)];
    endfunction

    function int composite_q(longint n);
      return x_q[slot(n)];
    endfunction

    function int threshold_at(longint n);
      return threshold_of[slot(n)];
    endfunction

    function int saturate_count(longint value);
      return int'((value > 'hFFFF) ? 'hFFFF : value);
    endfunction
  endclass

endpackage
