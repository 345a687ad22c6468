`timescale 1ns/1ps

module scan_reset_tb;

  localparam int CHAINS = 8;
  localparam int RESETS = 3;
  localparam real SCAN_PERIOD = 40.0;
  localparam int REPORTED = 5;

  logic scan_clk = 0;
  logic scan_mode = 1;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [RESETS-1:0] reset_n = '1;
  wire [3:0] car_ready;
  wire out_valid;
  wire [31:0] out_data;
  wire ring_out_valid;
  wire [15:0] ring_out_data;

  // functional clocks idle, functional inputs quiet
  chabazite dut (
    .clk_mod        (1'b0),
    .rst_mod_n      (reset_n[1]),
    .clk_smp        (1'b0),
    .rst_smp_n      (reset_n[0]),
    .clk_ring       (1'b0),
    .rst_ring_n     (reset_n[2]),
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

  // the order of the columns in the expected file
  string reset_names[RESETS] = '{"rst_smp_n", "rst_mod_n", "rst_ring_n"};

  int length[CHAINS];
  int longest = 0;
  int registers = 0;
  string names[CHAINS][];
  logic [RESETS-1:0] clears[CHAINS][];
  logic listed[CHAINS][];
  logic unloaded[CHAINS][];
  int failures = 0;

  task automatic pulse();
    #(SCAN_PERIOD / 2) scan_clk = 1;
    #(SCAN_PERIOD / 2) scan_clk = 0;
  endtask

  task automatic load_ones();
    scan_en = 1;
    scan_in = '1;
    repeat (longest) pulse();
    scan_in = '0;
  endtask

  // scan_out shows the last register of a chain before the first edge. The zeros shifted in
  // behind the registers are read as well, because a broken link that drives a constant 1 would
  // otherwise pass for registers that were not cleared.
  task automatic unload(output int broken[CHAINS]);
    scan_en = 1;
    #(SCAN_PERIOD / 2);
    for (int i = 0; i < CHAINS; i++)
      broken[i] = 0;
    for (int c = 0; c < 2 * longest; c++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (c < length[i])
          unloaded[i][length[i] - 1 - c] = scan_out[i];
        else if (c < 2 * length[i] && scan_out[i] !== 1'b0)
          broken[i]++;
      end
      pulse();
    end
  endtask

  // reset: index into reset_n, or -1 for none
  task automatic run_case(int reset);
    string label = reset < 0 ? "no reset" : reset_names[reset];
    int expected = 0;
    int seen = 0;
    int mismatches = 0;
    int broken[CHAINS];
    logic want;

    load_ones();
    scan_en = 0;
    #(SCAN_PERIOD);
    if (reset >= 0)
      reset_n[reset] = 0;
    #(SCAN_PERIOD);
    reset_n = '1;
    #(SCAN_PERIOD);
    unload(broken);

    for (int i = 0; i < CHAINS; i++) begin
      for (int p = 0; p < length[i]; p++) begin
        want = reset < 0 ? 1'b1 : !clears[i][p][reset];
        if (want == 0)
          expected++;
        if (unloaded[i][p] === 1'b0)
          seen++;
        if (unloaded[i][p] !== want) begin
          mismatches++;
          if (mismatches <= REPORTED)
            $display("%s: %s (chain %0d, position %0d) read %b, %b expected",
                     label, names[i][p], i, p, unloaded[i][p], want);
        end
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      if (broken[i] != 0) begin
        $display("%s: chain %0d let %0d of %0d zeros through", label, i, length[i] - broken[i], length[i]);
        mismatches += broken[i];
      end
    end

    if (mismatches == 0) begin
      $display("PASS %s: %0d registers to clear, %0d cleared, 0 mismatches", label, expected, seen);
    end else begin
      $display("FAIL %s: %0d registers to clear, %0d cleared, %0d mismatches", label, expected, seen,
               mismatches);
      failures++;
    end
  endtask

  initial begin
    string file;
    int stream;
    int chain;
    int position;
    int smp, mod, ring;
    string name;
    int count;

    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) || length[i] <= 0) begin
        $display("RESET IN TEST FAIL: no length for chain %0d (+length%0d)", i, i);
        $fatal(1);
      end
      if (length[i] > longest)
        longest = length[i];
      registers += length[i];
      names[i] = new[length[i]];
      clears[i] = new[length[i]];
      listed[i] = new[length[i]];
      unloaded[i] = new[length[i]];
      for (int p = 0; p < length[i]; p++)
        listed[i][p] = 0;
    end

    if (!$value$plusargs("expected=%s", file)) begin
      $display("RESET IN TEST FAIL: no file of expected resets (+expected)");
      $fatal(1);
    end
    stream = $fopen(file, "r");
    count = 0;
    if (stream == 0) begin
      $display("RESET IN TEST FAIL: cannot read %s", file);
      $fatal(1);
    end
    while ($fscanf(stream, "%d %d %d %d %d %s", chain, position, smp, mod, ring, name) == 6) begin
      if (chain < 0 || chain >= CHAINS || position < 0 || position >= length[chain]
          || listed[chain][position] !== 0) begin
        $display("RESET IN TEST FAIL: %s at chain %0d, position %0d, is outside the chains or listed twice",
                 name, chain, position);
        $fatal(1);
      end
      names[chain][position] = name;
      clears[chain][position] = {ring[0], mod[0], smp[0]};
      listed[chain][position] = 1;
      count++;
    end
    $fclose(stream);
    if (count != registers) begin
      $display("RESET IN TEST FAIL: %s lists %0d registers, the chains hold %0d", file, count, registers);
      $fatal(1);
    end

    run_case(-1);
    for (int r = 0; r < RESETS; r++)
      run_case(r);

    if (failures == 0) begin
      $display("RESET IN TEST PASS: %0d registers, %0d cases", registers, RESETS + 1);
      $finish;
    end
    $display("RESET IN TEST FAIL: %0d of %0d cases", failures, RESETS + 1);
    $fatal(1);
  end

endmodule
