module cfr_carrier_sum (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         sample_valid,
  input  logic [3:0][31:0]   sample_data,
  input  logic [3:0]         sample_start,
  input  logic [15:0]        threshold,
  input  logic               arm,
  input  logic               reload,
  input  logic               reload_active,
  input  logic               reload_armed,
  output logic signed [15:0] comp_i,
  output logic signed [15:0] comp_q,
  output logic [15:0]        comp_threshold,
  output logic               comp_copy,
  output logic               active_copy,
  output logic               swap_armed
);

  logic signed [17:0] carrier_sum_i;
  logic signed [17:0] carrier_sum_q;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic               sum_start;
  logic               copy_before;
  logic               armed_before;
  logic               swap_now;
  logic               sample_copy;

  // sum of the four carriers
  always_comb begin
    carrier_sum_i = '0;
    carrier_sum_q = '0;
    for (int k = 0; k < 4; k++) begin
      carrier_sum_i += 18'(signed'(sample_data[k][31:16]));
      carrier_sum_q += 18'(signed'(sample_data[k][15:0]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
      sum_start <= 1'b0;
    end else begin
      sum_i <= carrier_sum_i;
      sum_q <= carrier_sum_q;
      sum_start <= |(sample_start & sample_valid);
    end
  end

  // plan swap at the first start flag after arming
  assign copy_before = reload ? reload_active : active_copy;
  assign armed_before = reload ? reload_armed : swap_armed;
  assign swap_now = armed_before & sum_start;
  assign sample_copy = copy_before ^ swap_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_copy <= 1'b0;
      swap_armed <= 1'b0;
      comp_copy <= 1'b0;
    end else begin
      active_copy <= sample_copy;
      swap_armed <= arm | (armed_before & ~swap_now);
      comp_copy <= sample_copy;
    end
  end

  // composite register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comp_i <= '0;
      comp_q <= '0;
      comp_threshold <= '0;
    end else begin
      comp_i <= saturate(sum_i);
      comp_q <= saturate(sum_q);
      comp_threshold <= threshold;
    end
  end

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

endmodule
