module cfr_threshold_ctrl (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           sample_valid,
  input  logic [3:0][31:0]     sample_data,
  input  logic                 granted,
  input  logic                 grant_copy,
  input  logic [11:0]          weight_i,
  input  logic [11:0]          weight_q,
  input  logic                 adapt_enable,
  input  logic [3:0]           carrier_enable,
  input  logic [15:0]          threshold_init,
  input  logic [15:0]          threshold_min,
  input  logic [15:0]          threshold_max,
  input  logic [15:0]          threshold_step,
  input  logic [15:0]          energy_floor,
  input  logic [3:0][15:0]     evm_budget,
  input  logic [1:0][3:0][7:0] share,
  input  logic                 load_threshold,
  output logic [15:0]          threshold
);

  // sample_index is the number of the sample whose buffer outputs are at the inputs,
  // so it starts two below zero: sample 0 reaches the inputs at the second edge after reset
  localparam logic [11:0] INDEX_START = 12'd4094;
  localparam logic [11:0] ENERGY_WINDOW_END = 12'd1;
  localparam logic [11:0] ERROR_WINDOW_END = 12'd20;
  localparam logic [11:0] JUDGE_START = 12'd21;
  localparam logic [11:0] THRESHOLD_STEP_INDEX = 12'd128;
  localparam int GRANT_DELAY = 11;

  logic [11:0]            sample_index;

  logic [3:0][11:0]       scaled_i;
  logic [3:0][11:0]       scaled_q;
  logic [3:0][23:0]       energy_term;
  logic [3:0][35:0]       energy_sum;
  logic [3:0][35:0]       energy_window;

  logic [GRANT_DELAY-1:0] grant_delay;
  logic [GRANT_DELAY-1:0] copy_delay;
  logic                   peak_valid;
  logic                   peak_copy;
  logic                   magnitude_valid;
  logic                   magnitude_copy;
  logic [23:0]            magnitude;
  logic                   second_pending;
  logic                   charge_valid;
  logic                   charge_high;
  logic [1:0][23:0]       charge;
  logic [3:0][31:0]       error_sum;
  logic [3:0][31:0]       error_window;

  logic                   first_window;
  logic                   judging;
  logic [1:0]             judge_carrier;
  logic [4:0]             judge_bit;
  logic [51:0]            budget_product;
  logic [35:0]            judge_energy;
  logic [31:0]            judge_error;
  logic [15:0]            judge_budget;
  logic                   carrier_active;
  logic                   carrier_over;
  logic                   any_active;
  logic                   any_over;
  logic                   step_ready;
  logic                   step_raise;
  logic                   step_lower;
  logic [16:0]            raised;
  logic [16:0]            lowered;
  logic [15:0]            raised_clamped;
  logic [15:0]            lowered_clamped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= INDEX_START;
    end else begin
      sample_index <= sample_index + 12'd1;
    end
  end

  // signal energy, squares of the samples shifted by four
  for (genvar k = 0; k < 4; k++) begin : g_energy
    assign scaled_i[k] = sample_valid[k] ? sample_data[k][31:20] : 12'd0;
    assign scaled_q[k] = sample_valid[k] ? sample_data[k][15:4] : 12'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        energy_term[k] <= '0;
        energy_sum[k] <= '0;
        energy_window[k] <= '0;
      end else begin
        energy_term[k] <= 24'($signed(scaled_i[k]) * $signed(scaled_i[k])) + 24'($signed(scaled_q[k]) * $signed(scaled_q[k]));
        if (sample_index == ENERGY_WINDOW_END) begin
          energy_window[k] <= energy_sum[k];
          energy_sum[k] <= {12'd0, energy_term[k]};
        end else begin
          energy_sum[k] <= energy_sum[k] + {12'd0, energy_term[k]};
        end
      end
    end
  end

  // error energy, the weight of a granted peak arrives eleven cycles after its grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_delay <= '0;
      copy_delay <= '0;
    end else begin
      grant_delay <= {grant_delay[GRANT_DELAY-2:0], granted};
      copy_delay <= {copy_delay[GRANT_DELAY-2:0], grant_copy};
    end
  end

  assign peak_valid = grant_delay[GRANT_DELAY-1];
  assign peak_copy = copy_delay[GRANT_DELAY-1];

  // peaks are at least two cycles apart, so two multipliers take carriers 0 and 1, then 2 and 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_copy <= 1'b0;
      magnitude <= '0;
      second_pending <= 1'b0;
      charge_valid <= 1'b0;
      charge_high <= 1'b0;
      charge <= '0;
    end else begin
      magnitude_valid <= peak_valid;
      if (peak_valid) begin
        magnitude_copy <= peak_copy;
        magnitude <= 24'($signed(weight_i) * $signed(weight_i)) + 24'($signed(weight_q) * $signed(weight_q));
      end
      second_pending <= magnitude_valid;
      charge_valid <= magnitude_valid | second_pending;
      charge_high <= second_pending;
      for (int j = 0; j < 2; j++) begin
        charge[j] <= 24'((32'(magnitude) * share[magnitude_copy][second_pending ? j + 2 : j]) >> 8);
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_error
    localparam logic [11:0] WINDOW_END = ERROR_WINDOW_END + 12'(k / 2);

    logic charged;

    assign charged = charge_valid & (charge_high == (k >= 2));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        error_sum[k] <= '0;
        error_window[k] <= '0;
      end else begin
        if (sample_index == WINDOW_END) begin
          error_window[k] <= error_sum[k];
          error_sum[k] <= charged ? {8'd0, charge[k % 2]} : 32'd0;
        end else if (charged) begin
          error_sum[k] <= error_sum[k] + {8'd0, charge[k % 2]};
        end
      end
    end
  end

  // judge the carriers one after another, budget times energy by shift and add
  assign judge_energy = energy_window[judge_carrier];
  assign judge_error = error_window[judge_carrier];
  assign judge_budget = evm_budget[judge_carrier];
  assign carrier_active = carrier_enable[judge_carrier] & (judge_energy > {8'd0, energy_floor, 12'd0});
  assign carrier_over = carrier_active & ({4'd0, judge_error, 16'd0} > budget_product);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_window <= 1'b1;
      judging <= 1'b0;
      judge_carrier <= '0;
      judge_bit <= '0;
      budget_product <= '0;
      any_active <= 1'b0;
      any_over <= 1'b0;
      step_ready <= 1'b0;
      step_raise <= 1'b0;
      step_lower <= 1'b0;
    end else begin
      if (sample_index == JUDGE_START) begin
        first_window <= 1'b0;
        judging <= ~first_window;
        judge_carrier <= '0;
        judge_bit <= '0;
        budget_product <= '0;
        any_active <= 1'b0;
        any_over <= 1'b0;
      end else if (judging) begin
        if (judge_bit == 5'd16) begin
          any_active <= any_active | carrier_active;
          any_over <= any_over | carrier_over;
          judge_bit <= '0;
          budget_product <= '0;
          judge_carrier <= judge_carrier + 2'd1;
          if (judge_carrier == 2'd3) begin
            judging <= 1'b0;
            step_ready <= 1'b1;
            step_raise <= adapt_enable & (any_active | carrier_active) & (any_over | carrier_over);
            step_lower <= adapt_enable & (any_active | carrier_active) & ~(any_over | carrier_over);
          end
        end else begin
          judge_bit <= judge_bit + 5'd1;
          budget_product <= {budget_product[50:0], 1'b0} + (judge_budget[4'd15 - judge_bit[3:0]] ? {16'd0, judge_energy} : 52'd0);
        end
      end else if (step_ready && sample_index == THRESHOLD_STEP_INDEX) begin
        step_ready <= 1'b0;
      end
    end
  end

  // threshold step with clamps
  assign raised = {1'b0, threshold} + {1'b0, threshold_step};
  assign lowered = {1'b0, threshold} - {1'b0, threshold_step};
  assign raised_clamped = (raised > {1'b0, threshold_max}) ? threshold_max : raised[15:0];
  assign lowered_clamped = (lowered[16] || lowered[15:0] < threshold_min) ? threshold_min : lowered[15:0];

  // sample 4096(m + 1) + 128 is the first to carry the new value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 16'h4000;
    end else if (load_threshold) begin
      threshold <= threshold_init;
    end else if (step_ready && sample_index == THRESHOLD_STEP_INDEX) begin
      if (step_raise) begin
        threshold <= raised_clamped;
      end else if (step_lower) begin
        threshold <= lowered_clamped;
      end
    end
  end

endmodule
