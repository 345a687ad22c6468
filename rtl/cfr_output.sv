module cfr_output #(
  parameter int GENERATORS = 3
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [GENERATORS-1:0][18:0]      cancel_i,
  input  logic [GENERATORS-1:0][18:0]      cancel_q,
  input  logic signed [15:0]               delayed_i,
  input  logic signed [15:0]               delayed_q,
  output logic                             out_valid,
  output logic [31:0]                      out_data
);

  // sample 0 reaches out_data 91 cycles after it is read, and it is read at
  // the first edge after the internal reset ends
  localparam logic [6:0] FILL_CYCLES = 7'd91;

  logic signed [20:0] generator_sum_i;
  logic signed [20:0] generator_sum_q;
  logic signed [20:0] cancel_sum_i;
  logic signed [20:0] cancel_sum_q;
  logic signed [21:0] difference_i;
  logic signed [21:0] difference_q;
  logic [6:0]         fill_count;
  logic               filled;

  // cancellation sum
  always_comb begin
    generator_sum_i = '0;
    generator_sum_q = '0;
    for (int g = 0; g < GENERATORS; g++) begin
      generator_sum_i += 21'(signed'(cancel_i[g]));
      generator_sum_q += 21'(signed'(cancel_q[g]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_sum_i <= '0;
      cancel_sum_q <= '0;
    end else begin
      cancel_sum_i <= generator_sum_i;
      cancel_sum_q <= generator_sum_q;
    end
  end

  // subtract
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_i <= '0;
      difference_q <= '0;
    end else begin
      difference_i <= 22'(delayed_i) - 22'(cancel_sum_i);
      difference_q <= 22'(delayed_q) - 22'(cancel_sum_q);
    end
  end

  // output valid once the delay line holds sample 0
  assign filled = out_valid | (fill_count == FILL_CYCLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= 7'd0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= filled;
      if (!filled) begin
        fill_count <= fill_count + 7'd1;
      end
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 32'd0;
    end else if (filled) begin
      out_data <= {saturate(difference_i), saturate(difference_q)};
    end else begin
      out_data <= 32'd0;
    end
  end

  function automatic logic [15:0] saturate(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'h7fff;
    end
    if (value < -22'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
