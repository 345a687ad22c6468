module cfr_delay_line (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,
  input  logic signed [15:0] comp_i,
  input  logic signed [15:0] comp_q,
  output logic signed [15:0] delayed_i,
  output logic signed [15:0] delayed_q
);

  // a sample is read back 83 cycles after it is written, and the write
  // address follows the read address one cycle late, hence 84
  localparam logic [7:0] WRITE_OFFSET = 8'd84;

  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic        enable;

  // addresses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= 8'd0;
    end else begin
      read_address <= read_address + 8'd1;
    end
  end

  // write pins, without reset
  always_ff @(posedge clk) begin
    write_address <= read_address + WRITE_OFFSET;
    write_data <= {comp_i, comp_q};
  end

  assign enable = ~scan_mode;

  cfr_sram_2p u_sram (
    .a_clk  (clk),
    .a_men  (enable),
    .a_wen  (enable),
    .a_ren  (1'b0),
    .a_addr (write_address),
    .a_din  (write_data),
    .a_dout (),
    .b_clk  (clk),
    .b_men  (enable),
    .b_wen  (1'b0),
    .b_ren  (enable),
    .b_addr (read_address),
    .b_din  (32'd0),
    .b_dout (read_data)
  );

  // read data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_i <= '0;
      delayed_q <= '0;
    end else begin
      delayed_i <= read_data[31:16];
      delayed_q <= read_data[15:0];
    end
  end

endmodule
