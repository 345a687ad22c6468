module cfr_pulse_gen (
  input  logic               clk_smp,
  input  logic               clk_ring,
  input  logic               smp_rst_n,
  input  logic               scan_mode,
  input  logic               scan_en,
  input  logic               grant,
  input  logic               grant_copy,
  input  logic signed [11:0] weight_i,
  input  logic signed [11:0] weight_q,
  input  logic               table_write,
  input  logic [7:0]         table_address,
  input  logic [31:0]        table_data,
  output logic signed [18:0] cancel_i,
  output logic signed [18:0] cancel_q,
  output logic [1:0]         held
);

  // edges from the grant to the address of tap 0
  localparam logic [3:0] LAUNCH_DELAY = 4'd11;

  logic               smp_gated;
  logic               clock_enable;
  logic [3:0]         launch_count;
  logic               launch_copy;
  logic               launch;
  logic signed [11:0] pulse_weight_i;
  logic signed [11:0] pulse_weight_q;
  logic               reading;
  logic [7:0]         tap_address;
  logic               read_enable;
  logic [31:0]        read_data;
  logic               dout_valid;
  logic               dout_first;
  logic [31:0]        tap_data;
  logic               tap_valid;
  logic signed [15:0] tap_i;
  logic signed [15:0] tap_q;
  logic signed [11:0] tap_weight_i;
  logic signed [11:0] tap_weight_q;
  logic signed [5:0]  weight_high_i;
  logic signed [5:0]  weight_high_q;
  logic signed [6:0]  weight_low_i;
  logic signed [6:0]  weight_low_q;
  logic signed [21:0] high_ii;
  logic signed [21:0] high_qq;
  logic signed [21:0] high_iq;
  logic signed [21:0] high_qi;
  logic signed [22:0] low_ii;
  logic signed [22:0] low_qq;
  logic signed [22:0] low_iq;
  logic signed [22:0] low_qi;
  logic               product_valid;
  logic               cancel_valid;
  logic signed [28:0] sum_i;
  logic signed [28:0] sum_q;
  logic               write_enable;
  logic [7:0]         write_address;
  logic [31:0]        write_data;

  // clock runs from the grant until zeros have reached the cancel register
  assign clock_enable = grant
                      | (launch_count != 4'd0)
                      | reading
                      | dout_valid
                      | tap_valid
                      | product_valid
                      | cancel_valid;

  cfr_clock_gate u_clock_gate (
    .clk         (clk_smp),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (smp_gated)
  );

  // grant delay
  assign launch = (launch_count == 4'd1);

  always_ff @(posedge smp_gated or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      launch_count <= 4'd0;
      launch_copy <= 1'b0;
    end else if (grant) begin
      launch_count <= LAUNCH_DELAY;
      launch_copy <= grant_copy;
    end else if (launch_count != 4'd0) begin
      launch_count <= launch_count - 4'd1;
    end
  end

  // weight of the pulse
  always_ff @(posedge smp_gated or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      pulse_weight_i <= '0;
      pulse_weight_q <= '0;
    end else if (launch) begin
      pulse_weight_i <= weight_i;
      pulse_weight_q <= weight_q;
    end
  end

  // tap address
  always_ff @(posedge smp_gated or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      reading <= 1'b0;
      tap_address <= 8'd0;
    end else if (launch) begin
      reading <= 1'b1;
      tap_address <= {launch_copy, 7'd0};
    end else if (reading) begin
      reading <= (tap_address[6:0] != 7'd127);
      tap_address[6:0] <= tap_address[6:0] + 7'd1;
    end
  end

  // copies in use by this generator
  always_comb begin
    held = 2'b00;
    if (launch_count != 4'd0) begin
      held[launch_copy] = 1'b1;
    end
    if (reading) begin
      held[tap_address[7]] = 1'b1;
    end
  end

  // table write port, without reset
  always_ff @(posedge clk_ring) begin
    write_enable <= table_write;
    write_address <= table_address;
    write_data <= table_data;
  end

  // pulse table
  assign read_enable = reading & ~scan_mode;

  cfr_sram_2p u_sram (
    .a_clk  (clk_ring),
    .a_men  (write_enable & ~scan_mode),
    .a_wen  (write_enable & ~scan_mode),
    .a_ren  (1'b0),
    .a_addr (write_address),
    .a_din  (write_data),
    .a_dout (),
    .b_clk  (smp_gated),
    .b_men  (read_enable),
    .b_wen  (1'b0),
    .b_ren  (read_enable),
    .b_addr (tap_address),
    .b_din  (32'd0),
    .b_dout (read_data)
  );

  // read data register, straight from DOUT because the skew schedule
  // leaves no time for logic after the macro
  always_ff @(posedge smp_gated or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      dout_valid <= 1'b0;
      dout_first <= 1'b0;
      tap_data <= 32'd0;
      tap_valid <= 1'b0;
    end else begin
      dout_valid <= reading;
      dout_first <= reading & (tap_address[6:0] == 7'd0);
      tap_data <= read_data;
      tap_valid <= dout_valid;
    end
  end

  // weight beside tap 0
  // a pulse granted 128 samples after the previous one loads its weight while
  // the last two taps of the previous pulse still wait for the multiplier
  always_ff @(posedge smp_gated or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      tap_weight_i <= '0;
      tap_weight_q <= '0;
    end else if (dout_first) begin
      tap_weight_i <= pulse_weight_i;
      tap_weight_q <= pulse_weight_q;
    end
  end

  // complex multiply, products
  assign tap_i = tap_data[31:16];
  assign tap_q = tap_data[15:0];

  // each weight splits into a signed upper and an unsigned lower six bits, so that
  // a cycle holds only a 6x16 multiply and the next one the sum of the partial products
  assign weight_high_i = tap_weight_i[11:6];
  assign weight_high_q = tap_weight_q[11:6];
  assign weight_low_i = $signed({1'b0, tap_weight_i[5:0]});
  assign weight_low_q = $signed({1'b0, tap_weight_q[5:0]});

  always_ff @(posedge smp_gated or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      high_ii <= '0;
      high_qq <= '0;
      high_iq <= '0;
      high_qi <= '0;
      low_ii <= '0;
      low_qq <= '0;
      low_iq <= '0;
      low_qi <= '0;
      product_valid <= 1'b0;
    end else begin
      product_valid <= tap_valid;
      if (tap_valid) begin
        high_ii <= weight_high_i * tap_i;
        high_qq <= weight_high_q * tap_q;
        high_iq <= weight_high_i * tap_q;
        high_qi <= weight_high_q * tap_i;
        low_ii <= weight_low_i * tap_i;
        low_qq <= weight_low_q * tap_q;
        low_iq <= weight_low_i * tap_q;
        low_qi <= weight_low_q * tap_i;
      end else begin
        high_ii <= '0;
        high_qq <= '0;
        high_iq <= '0;
        high_qi <= '0;
        low_ii <= '0;
        low_qq <= '0;
        low_iq <= '0;
        low_qi <= '0;
      end
    end
  end

  // complex multiply, sums
  assign sum_i = (29'(high_ii) <<< 6) + 29'(low_ii) - (29'(high_qq) <<< 6) - 29'(low_qq);
  assign sum_q = (29'(high_iq) <<< 6) + 29'(low_iq) + (29'(high_qi) <<< 6) + 29'(low_qi);

  always_ff @(posedge smp_gated or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      cancel_i <= '0;
      cancel_q <= '0;
      cancel_valid <= 1'b0;
    end else begin
      cancel_i <= 19'(sum_i >>> 10);
      cancel_q <= 19'(sum_q >>> 10);
      cancel_valid <= product_valid;
    end
  end

endmodule
