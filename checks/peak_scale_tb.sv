`timescale 1ns/1ps

module peak_scale_tb;

  localparam int SCALE_LATENCY = 16;
  localparam int RANDOM_SAMPLES = 4000;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic signed [15:0] comp_i = '0;
  logic signed [15:0] comp_q = '0;
  logic [15:0]        comp_threshold = '0;
  logic [31:0]        power;
  logic               power_above;
  logic               peak;
  logic               peak_copy;
  logic [1:0]         copies_pending;
  logic signed [11:0] weight_i;
  logic signed [11:0] weight_q;

  cfr_peak_detect u_peak_detect (
    .clk            (clk),
    .rst_n          (rst_n),
    .comp_i         (comp_i),
    .comp_q         (comp_q),
    .comp_threshold (comp_threshold),
    .comp_copy      (1'b0),
    .cfr_enable     (1'b1),
    .power          (power),
    .power_above    (power_above),
    .peak           (peak),
    .peak_copy      (peak_copy),
    .copies_pending (copies_pending)
  );

  cfr_peak_scale u_peak_scale (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .comp_i         (comp_i),
    .comp_q         (comp_q),
    .comp_threshold (comp_threshold),
    .power          (power),
    .candidate      (power_above),
    .weight_i       (weight_i),
    .weight_q       (weight_q)
  );

  always #3.125 clk = ~clk;

  // samples in the order they enter the composite register
  typedef struct {
    longint i;
    longint q;
    longint threshold;
  } sample_t;

  sample_t samples [$];
  int      cycle = 0;
  int      errors = 0;
  int      candidates = 0;
  int      at_threshold = 0;
  int      above_by_one = 0;
  int      held = 0;

  function automatic longint isqrt(longint value);
    longint root;
    root = 0;
    while ((root + 1) * (root + 1) <= value) begin
      root++;
    end
    return root;
  endfunction

  function automatic longint expected_weight(longint x, longint power, longint threshold);
    longint magnitude;
    longint gain;
    longint product;
    magnitude = isqrt(power);
    gain = (magnitude > threshold) ? (4096 * (magnitude - threshold)) / magnitude : 0;
    product = (x * gain + 32768) >>> 16;
    return longint'(12'(product));
  endfunction

  function automatic void add(longint i, longint q, longint threshold);
    sample_t sample;
    sample.i = i;
    sample.q = q;
    sample.threshold = threshold;
    samples.push_back(sample);
  endfunction

  // every threshold gets samples just under, at and just over it, and at the next root
  initial begin
    automatic longint thresholds [6] = '{16'h3200, 16'h4000, 16'h1000, 16'h0100, 16'h7ffe, 16'h2d41};
    foreach (thresholds[t]) begin
      add(thresholds[t] - 1, 0, thresholds[t]);
      add(thresholds[t], 0, thresholds[t]);
      add(0, -thresholds[t], thresholds[t]);
      add(thresholds[t], 1, thresholds[t]);
      add(-thresholds[t], -1, thresholds[t]);
      add(thresholds[t] + 1, 0, thresholds[t]);
      add(thresholds[t], thresholds[t] / 3, thresholds[t]);
      add(0, 0, thresholds[t]);
    end
    for (int n = 0; n < RANDOM_SAMPLES; n++) begin
      add($signed(16'($urandom)) >>> ($urandom_range(0, 3)), $signed(16'($urandom)) >>> ($urandom_range(0, 3)),
          16'($urandom_range(16'h0800, 16'h6000)));
    end
  end

  // drive one sample per cycle after reset, then zeros
  sample_t driven [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 4) begin
      rst_n <= 1'b1;
    end
    if (cycle >= 8 && samples.size() > 0) begin
      sample_t sample;
      sample = samples.pop_front();
      comp_i <= 16'(sample.i);
      comp_q <= 16'(sample.q);
      comp_threshold <= 16'(sample.threshold);
      driven.push_back(sample);
    end else if (cycle >= 8) begin
      sample_t sample;
      sample.i = 0;
      sample.q = 0;
      sample.threshold = 16'h4000;
      comp_i <= '0;
      comp_q <= '0;
      comp_threshold <= 16'h4000;
      driven.push_back(sample);
    end
  end

  // a sample is in the composite register one cycle after it is driven; its power and flag come two
  // cycles later and its weight sixteen cycles later
  sample_t      in_flight [$];
  bit           flags [$];
  logic [11:0]  previous_i;
  logic [11:0]  previous_q;

  always @(negedge clk) begin
    if (rst_n && driven.size() > 2) begin
      sample_t at_power;
      longint  expected_power;
      bit      expected_flag;
      at_power = driven[driven.size() - 3];
      expected_power = at_power.i * at_power.i + at_power.q * at_power.q;
      expected_flag = expected_power > at_power.threshold * at_power.threshold;
      if (power !== 32'(expected_power) || power_above !== expected_flag) begin
        $display("PEAK SCALE FAIL cycle %0d: power %0d flag %b, expected %0d flag %b (i %0d q %0d threshold %0d)",
                 cycle, power, power_above, expected_power, expected_flag, at_power.i, at_power.q, at_power.threshold);
        errors++;
      end
      if (expected_power == at_power.threshold * at_power.threshold) begin
        at_threshold++;
      end
      if (expected_power == at_power.threshold * at_power.threshold + 1) begin
        above_by_one++;
      end
      in_flight.push_back(at_power);
      flags.push_back(expected_flag);
    end
    if (in_flight.size() > SCALE_LATENCY - 2) begin
      sample_t at_weight;
      bit      flagged;
      at_weight = in_flight.pop_front();
      flagged = flags.pop_front();
      if (flagged) begin
        longint power_value;
        longint want_i;
        longint want_q;
        power_value = at_weight.i * at_weight.i + at_weight.q * at_weight.q;
        want_i = expected_weight(at_weight.i, power_value, at_weight.threshold);
        want_q = expected_weight(at_weight.q, power_value, at_weight.threshold);
        candidates++;
        if (weight_i !== 12'(want_i) || weight_q !== 12'(want_q)) begin
          $display("PEAK SCALE FAIL cycle %0d: weight %0d %0d, expected %0d %0d (i %0d q %0d threshold %0d)",
                   cycle, weight_i, weight_q, want_i, want_q, at_weight.i, at_weight.q, at_weight.threshold);
          errors++;
        end
      end else if (weight_i !== previous_i || weight_q !== previous_q) begin
        $display("PEAK SCALE FAIL cycle %0d: the weight changed for a sample below the threshold", cycle);
        errors++;
      end else begin
        held++;
      end
    end
    previous_i = weight_i;
    previous_q = weight_q;
  end

  initial begin
    wait (cycle == 8 + 48 + RANDOM_SAMPLES + 40);
    if (candidates < 100 || at_threshold < 6 || above_by_one < 12 || held < 100) begin
      $display("PEAK SCALE FAIL too few cases: %0d candidates, %0d at the threshold, %0d one above, %0d held",
               candidates, at_threshold, above_by_one, held);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "PEAK SCALE FAIL %0d errors", errors);
    end
    $display("PEAK SCALE PASS %0d flagged weights checked, %0d samples at the threshold, %0d one above, %0d weights held",
             candidates, at_threshold, above_by_one, held);
    $finish;
  end

endmodule
