`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SCAN_PERIOD = 40.0;

  logic scan_clk = 0;
  logic scan_mode = 1;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [3:0] car_ready;
  wire out_valid;
  wire [31:0] out_data;
  wire ring_out_valid;
  wire [15:0] ring_out_data;

  // functional clocks idle, resets inactive, functional inputs quiet
  chabazite dut (
    .clk_mod        (1'b0),
    .rst_mod_n      (1'b1),
    .clk_smp        (1'b0),
    .rst_smp_n      (1'b1),
    .clk_ring       (1'b0),
    .rst_ring_n     (1'b1),
    .car0_valid     (1'b0),
    .car0_data      (32'd0),
    .car0_start     (1'b0),
    .car0_ready     (car_ready[0]),
    .car1_valid     (1'b0),
    .car1_data      (32'd0),
    .car1_start     (1'b0),
    .car1_ready     (car_ready[1]),
    .car2_valid     (1'b0),
    .car2_data      (32'd0),
    .car2_start     (1'b0),
    .car2_ready     (car_ready[2]),
    .car3_valid     (1'b0),
    .car3_data      (32'd0),
    .car3_start     (1'b0),
    .car3_ready     (car_ready[3]),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  int length[CHAINS];
  int longest = 0;
  int mismatches[CHAINS];
  int matched[CHAINS];
  int failures = 0;

  logic pattern[CHAINS][];
  int cycles;

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) || length[i] <= 0) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d (+length%0d)", i, i);
        $fatal(1);
      end
      if (length[i] > longest)
        longest = length[i];
    end
    cycles = 2 * longest + 64;

    // a pseudo-random stream per chain, so that a chain short or long by any
    // number of flops shows mismatches
    for (int i = 0; i < CHAINS; i++) begin
      automatic logic [15:0] state = 16'hace1 ^ (16'(i) * 16'h1f35);
      pattern[i] = new[cycles];
      for (int c = 0; c < cycles; c++) begin
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        pattern[i][c] = state[0];
      end
    end

    // sample the output of the last edge, then drive the next bit, both at the falling edge
    for (int c = 0; c < cycles; c++) begin
      @(negedge scan_clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (c >= length[i]) begin
          if (scan_out[i] === pattern[i][c - length[i]]) begin
            matched[i]++;
          end else begin
            mismatches[i]++;
            if (mismatches[i] <= 3)
              $display("chain %0d: bit %0d left as %b after %0d cycles, %b expected",
                       i, c - length[i], scan_out[i], length[i], pattern[i][c - length[i]]);
          end
        end
        scan_in[i] = pattern[i][c];
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i] == 0 && matched[i] > longest) begin
        $display("PASS chain %0d: %0d flops, %0d bits through", i, length[i], matched[i]);
      end else begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong", i, length[i], mismatches[i],
                 mismatches[i] + matched[i]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
      $finish;
    end
    $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $fatal(1);
  end

endmodule
