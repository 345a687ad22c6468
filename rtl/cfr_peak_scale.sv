module cfr_peak_scale (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] comp_i,
  input  logic signed [15:0] comp_q,
  input  logic [15:0]        comp_threshold,
  input  logic [31:0]        power,
  output logic signed [11:0] weight_i,
  output logic signed [11:0] weight_q
);

  // root bits resolved per cycle, narrow ones first
  localparam int SQRT_STAGES = 6;
  localparam int SQRT_STEPS [SQRT_STAGES] = '{4, 3, 3, 2, 2, 2};

  // quotient bits resolved per cycle, the first beside m - T
  localparam int DIVIDE_STAGES = 7;
  localparam int DIVIDE_STEPS [DIVIDE_STAGES] = '{1, 2, 2, 2, 2, 2, 1};

  // power arrives two cycles after the composite register, x is used 15
  // cycles after it and T 8 cycles after it
  localparam int SAMPLE_DELAY = 15;
  localparam int THRESHOLD_DELAY = 8;

  function automatic int sqrt_done(input int stage);
    int total;
    total = 0;
    for (int s = 0; s <= stage; s++) begin
      total += SQRT_STEPS[s];
    end
    return total;
  endfunction

  function automatic int divide_done(input int stage);
    int total;
    total = 0;
    for (int s = 0; s <= stage; s++) begin
      total += DIVIDE_STEPS[s];
    end
    return total;
  endfunction

  logic [31:0]        sample_delay [SAMPLE_DELAY];
  logic [15:0]        threshold_delay [THRESHOLD_DELAY];
  logic [15:0]        root_in [SQRT_STAGES];
  logic [16:0]        root_remainder_in [SQRT_STAGES];
  logic [31:0]        radicand_in [SQRT_STAGES];
  logic [15:0]        magnitude;
  logic [16:0]        excess;
  logic [15:0]        remainder_in [DIVIDE_STAGES];
  logic [15:0]        divisor_in [DIVIDE_STAGES];
  logic [11:0]        quotient_in [DIVIDE_STAGES];
  logic               above_in [DIVIDE_STAGES];
  logic [11:0]        gain;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [11:0] rounded_i;
  logic signed [11:0] rounded_q;

  // sample and threshold beside the arithmetic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SAMPLE_DELAY; k++) begin
        sample_delay[k] <= '0;
      end
      for (int k = 0; k < THRESHOLD_DELAY; k++) begin
        threshold_delay[k] <= '0;
      end
    end else begin
      sample_delay[0] <= {comp_i, comp_q};
      for (int k = 1; k < SAMPLE_DELAY; k++) begin
        sample_delay[k] <= sample_delay[k-1];
      end
      threshold_delay[0] <= comp_threshold;
      for (int k = 1; k < THRESHOLD_DELAY; k++) begin
        threshold_delay[k] <= threshold_delay[k-1];
      end
    end
  end

  // square root, restoring, two radicand bits per step
  assign root_in[0] = 16'd0;
  assign root_remainder_in[0] = 17'd0;
  assign radicand_in[0] = power;

  for (genvar s = 0; s < SQRT_STAGES; s++) begin : g_sqrt
    localparam int BEFORE = sqrt_done(s) - SQRT_STEPS[s];
    localparam int AFTER = sqrt_done(s);

    logic [15:0] root_work;
    logic [16:0] remainder_work;
    logic [18:0] partial;
    logic [18:0] trial;
    logic [AFTER-1:0] root;

    always_comb begin
      root_work = root_in[s];
      remainder_work = root_remainder_in[s];
      partial = '0;
      trial = '0;
      for (int j = 0; j < SQRT_STEPS[s]; j++) begin
        partial = {remainder_work, radicand_in[s][31-2*(BEFORE+j) -: 2]};
        trial = {1'b0, root_work, 2'b01};
        if (partial >= trial) begin
          remainder_work = 17'(partial - trial);
          root_work = {root_work[14:0], 1'b1};
        end else begin
          remainder_work = partial[16:0];
          root_work = {root_work[14:0], 1'b0};
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        root <= '0;
      end else begin
        root <= root_work[AFTER-1:0];
      end
    end

    if (s < SQRT_STAGES - 1) begin : g_carry
      logic [AFTER:0]      remainder;
      logic [31-2*AFTER:0] radicand;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          remainder <= '0;
          radicand <= '0;
        end else begin
          remainder <= remainder_work[AFTER:0];
          radicand <= radicand_in[s][31-2*AFTER:0];
        end
      end

      assign root_in[s+1] = 16'(root);
      assign root_remainder_in[s+1] = 17'(remainder);
      assign radicand_in[s+1] = 32'(radicand);
    end else begin : g_result
      assign magnitude = root;
    end
  end

  // excess over threshold
  assign excess = {1'b0, magnitude} - {1'b0, threshold_delay[THRESHOLD_DELAY-1]};

  assign remainder_in[0] = excess[15:0];
  assign divisor_in[0] = magnitude;
  assign quotient_in[0] = 12'd0;
  assign above_in[0] = ~excess[16] & (excess[15:0] != 16'd0);

  // gain, restoring division of 4096 (m - T) by m
  for (genvar s = 0; s < DIVIDE_STAGES; s++) begin : g_divide
    localparam int AFTER = divide_done(s);

    logic [15:0] remainder_work;
    logic [11:0] quotient_work;
    logic [16:0] doubled;

    always_comb begin
      remainder_work = remainder_in[s];
      quotient_work = quotient_in[s];
      doubled = '0;
      for (int j = 0; j < DIVIDE_STEPS[s]; j++) begin
        doubled = {remainder_work, 1'b0};
        if (doubled >= {1'b0, divisor_in[s]}) begin
          remainder_work = 16'(doubled - {1'b0, divisor_in[s]});
          quotient_work = 12'({quotient_work, 1'b1});
        end else begin
          remainder_work = doubled[15:0];
          quotient_work = 12'({quotient_work, 1'b0});
        end
      end
    end

    if (s < DIVIDE_STAGES - 1) begin : g_carry
      logic [15:0]      remainder;
      logic [15:0]      divisor;
      logic [AFTER-1:0] quotient;
      logic             above;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          remainder <= '0;
          divisor <= '0;
          quotient <= '0;
          above <= 1'b0;
        end else begin
          remainder <= remainder_work;
          divisor <= divisor_in[s];
          quotient <= quotient_work[AFTER-1:0];
          above <= above_in[s];
        end
      end

      assign remainder_in[s+1] = remainder;
      assign divisor_in[s+1] = divisor;
      assign quotient_in[s+1] = 12'(quotient);
      assign above_in[s+1] = above;
    end else begin : g_result
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          gain <= '0;
        end else if (above_in[s]) begin
          gain <= quotient_work;
        end else begin
          gain <= 12'd0;
        end
      end
    end
  end

  // weight, rounded to nearest
  assign sample_i = sample_delay[SAMPLE_DELAY-1][31:16];
  assign sample_q = sample_delay[SAMPLE_DELAY-1][15:0];
  assign rounded_i = 12'((28'(sample_i * $signed({1'b0, gain})) + 28'sd32768) >>> 16);
  assign rounded_q = 12'((28'(sample_q * $signed({1'b0, gain})) + 28'sd32768) >>> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_i <= '0;
      weight_q <= '0;
    end else begin
      weight_i <= rounded_i;
      weight_q <= rounded_q;
    end
  end

endmodule
