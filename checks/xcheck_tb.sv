`timescale 1ns/1ps

module xcheck_tb;

  localparam real RING_PERIOD = 20.0;
  localparam int CYCLES_AFTER_RESET = 500;

  // the longest synchronized assertion: two clk_ring edges and a metastable first stage
  localparam real RESET_ACTS_NS = 3 * RING_PERIOD;

  logic clk_smp = 0;
  logic clk_mod = 0;
  logic clk_ring = 0;
  logic rst_smp_n = 0;
  logic rst_mod_n = 0;
  logic rst_ring_n = 0;
  logic [3:0] car_valid = '0;
  logic [31:0] car_data[4] = '{default: '0};
  logic [3:0] car_start = '0;
  wire [3:0] car_ready;
  wire out_valid;
  wire [31:0] out_data;
  wire ring_out_valid;
  wire [15:0] ring_out_data;

  chabazite dut (
    .clk_mod        (clk_mod),
    .rst_mod_n      (rst_mod_n),
    .clk_smp        (clk_smp),
    .rst_smp_n      (rst_smp_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .car0_valid     (car_valid[0]),
    .car0_data      (car_data[0]),
    .car0_start     (car_start[0]),
    .car0_ready     (car_ready[0]),
    .car1_valid     (car_valid[1]),
    .car1_data      (car_data[1]),
    .car1_start     (car_start[1]),
    .car1_ready     (car_ready[1]),
    .car2_valid     (car_valid[2]),
    .car2_data      (car_data[2]),
    .car2_start     (car_start[2]),
    .car2_ready     (car_ready[2]),
    .car3_valid     (car_valid[3]),
    .car3_data      (car_data[3]),
    .car3_start     (car_start[3]),
    .car3_ready     (car_ready[3]),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0)
  );

  // clk_smp and clk_mod at the released periods unless a speed grade gives its own
  real smp_period;
  real mod_period;

  // clocks start at random phases, so that each seed meets the resets at other edges
  // resets are asserted together from the start and released one by one after at least 100 ns
  real smp_start;
  real mod_start;
  real ring_start;
  real release_ns[3];
  bit checking = 0;
  bit done = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", smp_period))
      smp_period = 6.944;
    if (!$value$plusargs("mod_period_ns=%f", mod_period))
      mod_period = 6.667;
    $display("clock periods smp %0.3f mod %0.3f ring %0.3f ns", smp_period, mod_period, RING_PERIOD);

    smp_start = $urandom_range(int'(smp_period * 1000.0)) / 1000.0;
    mod_start = $urandom_range(int'(mod_period * 1000.0)) / 1000.0;
    ring_start = $urandom_range(20000) / 1000.0;
    for (int i = 0; i < 3; i++)
      release_ns[i] = 100.0 + $urandom_range(200000) / 1000.0;
    $display("clock phases smp %0.3f mod %0.3f ring %0.3f ns, resets released at smp %0.3f mod %0.3f ring %0.3f ns",
             smp_start, mod_start, ring_start, release_ns[0], release_ns[1], release_ns[2]);

    fork
      begin
        #(smp_start);
        forever #(smp_period / 2) clk_smp = ~clk_smp;
      end
      begin
        #(mod_start);
        forever #(mod_period / 2) clk_mod = ~clk_mod;
      end
      begin
        #(ring_start);
        forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
      end
    join_none

    fork
      #(release_ns[0]) rst_smp_n = 1;
      #(release_ns[1]) rst_mod_n = 1;
      #(release_ns[2]) rst_ring_n = 1;
      #(RESET_ACTS_NS + RING_PERIOD) checking = 1;
    join
    repeat (CYCLES_AFTER_RESET) @(posedge clk_smp);
    done = 1;
  end

  // known, random carrier traffic
  always @(posedge clk_mod) begin
    for (int k = 0; k < 4; k++) begin
      car_valid[k] <= $urandom_range(1);
      car_data[k] <= $urandom;
      car_start[k] <= $urandom_range(15) == 0;
    end
  end

  // each output is sampled at the falling edge of its own clock
  int samples[string];
  int unknowns[string];
  real first_unknown[string];

  function automatic void sample(string name, bit is_unknown);
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknowns[name] = 0;
    end
    samples[name]++;
    if (is_unknown) begin
      if (unknowns[name] == 0)
        first_unknown[name] = $realtime;
      unknowns[name]++;
    end
  endfunction

  always @(negedge clk_mod) begin
    if (checking)
      for (int k = 0; k < 4; k++)
        sample($sformatf("car%0d_ready", k), $isunknown(car_ready[k]));
  end

  always @(negedge clk_smp) begin
    if (checking) begin
      sample("out_valid", $isunknown(out_valid));
      if (out_valid !== 1'b1)
        sample("out_data while out_valid is low", $isunknown(out_data));
    end
  end

  always @(negedge clk_ring) begin
    if (checking) begin
      sample("ring_out_valid", $isunknown(ring_out_valid));
      if (ring_out_valid !== 1'b1)
        sample("ring_out_data while ring_out_valid is low", $isunknown(ring_out_data));
    end
  end

  string names[$] = '{"car0_ready", "car1_ready", "car2_ready", "car3_ready", "out_valid",
                      "out_data while out_valid is low", "ring_out_valid",
                      "ring_out_data while ring_out_valid is low"};
  int failures = 0;

  initial begin
    wait (done);
    foreach (names[i]) begin
      if (!samples.exists(names[i])) begin
        $display("FAIL %s: never sampled", names[i]);
        failures++;
      end else if (unknowns[names[i]] > 0) begin
        $display("FAIL %s: unknown in %0d of %0d samples, first at %0.3f ns", names[i],
                 unknowns[names[i]], samples[names[i]], first_unknown[names[i]]);
        failures++;
      end else begin
        $display("PASS %s: known in all %0d samples", names[i], samples[names[i]]);
      end
    end
    if (failures > 0) begin
      $display("XCHECK FAIL: %0d of %0d outputs unknown after reset", failures, names.size());
      $fatal(1);
    end
    $display("XCHECK PASS: no control output unknown from %0.3f ns to %0.3f ns",
             RESET_ACTS_NS + RING_PERIOD, $realtime);
    $finish;
  end

endmodule
