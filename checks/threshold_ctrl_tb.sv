`timescale 1ns/1ps

module threshold_ctrl_tb;

  localparam int WINDOWS = 6;
  localparam int PEAK_SPACING = 150;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 granted = 1'b0;
  logic                 grant_copy = 1'b0;
  logic [11:0]          weight_i = '0;
  logic [11:0]          weight_q = '0;
  logic [1:0][3:0][7:0] share;
  logic [15:0]          threshold;

  cfr_threshold_ctrl u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .sample_valid   (4'b0000),
    .sample_data    ('0),
    .granted        (granted),
    .grant_copy     (grant_copy),
    .weight_i       (weight_i),
    .weight_q       (weight_q),
    .adapt_enable   (1'b0),
    .carrier_enable (4'b1111),
    .threshold_init (16'h3000),
    .threshold_min  (16'h1000),
    .threshold_max  (16'h7fff),
    .threshold_step (16'h0040),
    .energy_floor   (16'h0000),
    .evm_budget     ({4{16'h0100}}),
    .share          (share),
    .load_threshold (1'b0),
    .threshold      (threshold)
  );

  always #3.125 clk = ~clk;

  // the charge of one peak to each carrier's error sum
  longint window_sum [4];
  longint expected [4];
  int     cycle = 0;
  int     windows = 0;
  int     peaks = 0;
  int     checked = 0;
  int     errors = 0;
  int     next_peak = 200;

  initial begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 4; k++) begin
        share[c][k] = 8'($urandom_range(1, 255));
      end
    end
    foreach (window_sum[k]) begin
      window_sum[k] = 0;
      expected[k] = 0;
    end
  end

  // A peak is granted well inside a window, with its weight held from the grant until the next
  // one, so the controller reads it eleven cycles after the grant; peaks are 150 cycles apart.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 5) begin
      rst_n <= 1'b1;
    end
    granted <= 1'b0;
    if (rst_n && cycle >= next_peak && u_dut.sample_index > 12'd100 && u_dut.sample_index < 12'd4000) begin
      logic signed [11:0] value_i;
      logic signed [11:0] value_q;
      logic               copy;
      longint             magnitude;
      value_i = 12'($urandom);
      value_q = 12'($urandom);
      copy = $urandom_range(0, 1);
      granted <= 1'b1;
      grant_copy <= copy;
      weight_i <= value_i;
      weight_q <= value_q;
      magnitude = longint'(value_i) * longint'(value_i) + longint'(value_q) * longint'(value_q);
      for (int k = 0; k < 4; k++) begin
        window_sum[k] += (magnitude * share[copy][k]) >> 8;
      end
      peaks++;
      next_peak <= cycle + PEAK_SPACING + $urandom_range(0, 40);
    end
  end

  // the windows close at sample index 20 (carriers 0 and 1) and 21 (carriers 2 and 3)
  always @(negedge clk) begin
    if (rst_n && u_dut.sample_index == 12'd22) begin
      for (int k = 0; k < 4; k++) begin
        if (u_dut.error_window[k] !== 32'(expected[k])) begin
          $display("THRESHOLD CTRL FAIL window %0d carrier %0d: error window %0d, expected %0d",
                   windows, k, u_dut.error_window[k], expected[k]);
          errors++;
        end
        checked++;
      end
      windows++;
    end
    if (rst_n && u_dut.sample_index == 12'd21) begin
      for (int k = 0; k < 4; k++) begin
        expected[k] = window_sum[k];
        window_sum[k] = 0;
      end
    end
  end

  initial begin
    wait (windows == WINDOWS);
    if (peaks < 4 * (WINDOWS - 1)) begin
      $display("THRESHOLD CTRL FAIL only %0d peaks", peaks);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "THRESHOLD CTRL FAIL %0d errors", errors);
    end
    $display("THRESHOLD CTRL PASS %0d error windows of %0d peaks checked", checked, peaks);
    $finish;
  end

endmodule
