`timescale 1ns/1ps

module carrier_buffer_tb;

  localparam int SAMPLES = 3000;

  logic        clk_mod = 1'b0;
  logic        clk_smp = 1'b0;
  logic        wr_rst_n = 1'b0;
  logic        rd_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic        in_start = 1'b0;
  logic        in_ready;
  logic        sample_valid;
  logic [31:0] sample_data;
  logic        sample_start;
  logic        underrun;

  cfr_carrier_buffer u_dut (
    .clk_mod      (clk_mod),
    .clk_smp      (clk_smp),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .wr_rst_n     (wr_rst_n),
    .rd_rst_n     (rd_rst_n),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_start     (in_start),
    .in_ready     (in_ready),
    .enable       (1'b1),
    .start_level  (8'd24),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_start (sample_start),
    .underrun     (underrun)
  );

  always #3.0 clk_mod = ~clk_mod;
  always #3.125 clk_smp = ~clk_smp;

  typedef struct {
    logic [31:0] data;
    logic        start;
  } entry_t;

  entry_t written [$];
  int     sent = 0;
  int     received = 0;
  int     starts = 0;
  int     errors = 0;

  initial begin
    #40;
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
  end

  // every entry with a random start flag, half of them set, the input sometimes idle
  always @(posedge clk_mod) begin
    if (in_valid && in_ready) begin
      entry_t entry;
      entry.data = in_data;
      entry.start = in_start;
      written.push_back(entry);
      sent <= sent + 1;
    end
    if (wr_rst_n && sent + (in_valid && in_ready) < SAMPLES && $urandom_range(0, 9) != 0) begin
      in_valid <= 1'b1;
      in_data <= $urandom;
      in_start <= $urandom_range(0, 1);
    end else begin
      in_valid <= 1'b0;
    end
  end

  // each sample out in the order written, with its own start flag
  always @(posedge clk_smp) begin
    if (sample_valid) begin
      entry_t expected;
      if (written.size() == 0) begin
        $display("CARRIER BUFFER FAIL sample %0d with nothing written", received);
        errors++;
      end else begin
        expected = written.pop_front();
        if (sample_data !== expected.data || sample_start !== expected.start) begin
          $display("CARRIER BUFFER FAIL sample %0d (entry %0d): data %h start %b, expected %h start %b",
                   received, received % 256, sample_data, sample_start, expected.data, expected.start);
          errors++;
        end
        starts += expected.start;
      end
      received++;
    end
  end

  initial begin
    wait (received == SAMPLES || $time > 100000);
    if (received != SAMPLES) begin
      $display("CARRIER BUFFER FAIL %0d of %0d samples read", received, SAMPLES);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "CARRIER BUFFER FAIL %0d errors", errors);
    end
    $display("CARRIER BUFFER PASS %0d samples through every entry, %0d with the start flag set", received, starts);
    $finish;
  end

endmodule
