module cfr_peak_detect (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] comp_i,
  input  logic signed [15:0] comp_q,
  input  logic [15:0]        comp_threshold,
  input  logic               comp_copy,
  input  logic               cfr_enable,
  output logic [31:0]        power,
  output logic               peak,
  output logic               peak_copy,
  output logic [1:0]         copies_pending
);

  logic [30:0]        i_square;
  logic [30:0]        q_square;
  logic [15:0]        square_threshold;
  logic               square_copy;
  logic [31:0]        threshold_square;
  logic               power_copy;
  logic [31:0]        next_power;
  logic               next_above;
  logic               next_copy;
  logic [31:0]        candidate_power;
  logic               candidate_above;
  logic               candidate_rising;
  logic               candidate_copy;

  // squares, at most 2^30 each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_square <= '0;
      q_square <= '0;
      square_threshold <= '0;
      square_copy <= 1'b0;
    end else begin
      i_square <= 31'(comp_i * comp_i);
      q_square <= 31'(comp_q * comp_q);
      square_threshold <= comp_threshold;
      square_copy <= comp_copy;
    end
  end

  // power, and the threshold squared a cycle after the sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
      threshold_square <= '0;
      power_copy <= 1'b0;
    end else begin
      power <= {1'b0, i_square} + {1'b0, q_square};
      threshold_square <= square_threshold * square_threshold;
      power_copy <= square_copy;
    end
  end

  // threshold compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_power <= '0;
      next_above <= 1'b0;
      next_copy <= 1'b0;
    end else begin
      next_power <= power;
      next_above <= (power > threshold_square);
      next_copy <= power_copy;
    end
  end

  // candidate hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_power <= '0;
      candidate_above <= 1'b0;
      candidate_rising <= 1'b0;
      candidate_copy <= 1'b0;
    end else begin
      candidate_power <= next_power;
      candidate_above <= next_above;
      candidate_rising <= (next_power >= candidate_power);
      candidate_copy <= next_copy;
    end
  end

  // local maximum, decided in the grant cycle
  assign peak = cfr_enable & candidate_above & candidate_rising & (candidate_power > next_power);
  assign peak_copy = candidate_copy;

  // copies of samples that may still be granted
  always_comb begin
    copies_pending = 2'b00;
    copies_pending[square_copy] = 1'b1;
    copies_pending[power_copy] = 1'b1;
    copies_pending[next_copy] = 1'b1;
    copies_pending[candidate_copy] = 1'b1;
  end

endmodule
