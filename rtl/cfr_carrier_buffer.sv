module cfr_carrier_buffer (
  input  logic        clk_mod,
  input  logic        clk_smp,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        wr_rst_n,
  input  logic        rd_rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_start,
  output logic        in_ready,
  input  logic        enable,
  input  logic [7:0]  start_level,
  output logic        sample_valid,
  output logic [31:0] sample_data,
  output logic        sample_start,
  output logic        underrun
);

  function automatic logic [8:0] binary_to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] gray_to_binary(input logic [8:0] value);
    logic [8:0] result;
    result[8] = value[8];
    for (int i = 7; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  logic        write_enable;
  logic [8:0]  read_gray;
  logic [8:0]  read_gray_mod;
  logic [8:0]  read_pointer_mod;
  logic [8:0]  write_used;
  logic        accept;
  logic [8:0]  accept_pointer;
  logic [8:0]  write_gray;
  logic        write_request;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        write_start;
  logic        flag_clock;
  logic [255:0] start_flags;

  logic [8:0]  write_gray_smp;
  logic [8:0]  write_pointer_smp;
  logic [8:0]  read_pointer;
  logic [8:0]  available;
  logic [8:0]  join_level;
  logic        has_entry;
  logic        slot_next;
  logic        read_next;
  logic        flushing;
  logic        joined;
  logic        read_enable;
  logic        read_miss;
  logic [7:0]  read_address;
  logic        read_done;
  logic        miss_done;
  logic        start_read;
  logic [31:0] read_data;
  logic [31:0] sram_read_data;
  logic        read_clock_enable;
  logic        read_clock;

  // write side on clk_mod

  cfr_sync u_sync_enable (
    .clk   (clk_mod),
    .rst_n (wr_rst_n),
    .d     (enable),
    .q     (write_enable)
  );

  for (genvar b = 0; b < 9; b++) begin : g_read_gray
    cfr_sync u_sync (
      .clk   (clk_mod),
      .rst_n (wr_rst_n),
      .d     (read_gray[b]),
      .q     (read_gray_mod[b])
    );
  end

  // free entries, counting the input register
  assign read_pointer_mod = gray_to_binary(read_gray_mod);
  assign write_used = accept_pointer - read_pointer_mod;
  assign accept = in_valid & in_ready;

  always_ff @(posedge clk_mod or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      in_ready <= 1'b0;
      accept_pointer <= '0;
      write_gray <= '0;
    end else begin
      in_ready <= write_enable & (write_used < 9'd254);
      accept_pointer <= accept_pointer + {8'd0, accept};
      write_gray <= binary_to_gray(accept_pointer);
    end
  end

  // input register, drives the sram write port
  always_ff @(posedge clk_mod) begin
    write_request <= accept;
    if (accept) begin
      write_address <= accept_pointer[7:0];
      write_data <= in_data;
      write_start <= in_start;
    end
  end

  // start flags
  cfr_clock_gate u_write_gate (
    .clk         (clk_mod),
    .enable      (write_request),
    .test_enable (scan_en),
    .gclk        (flag_clock)
  );

  always_ff @(posedge flag_clock) begin
    start_flags[write_address] <= write_start;
  end

  cfr_sram_2p u_sram (
    .a_clk  (clk_mod),
    .a_men  (write_request & ~scan_mode),
    .a_wen  (write_request & ~scan_mode),
    .a_ren  (1'b0),
    .a_addr (write_address),
    .a_din  (write_data),
    .a_dout (),
    .b_clk  (clk_smp),
    .b_men  (read_enable & ~scan_mode),
    .b_wen  (1'b0),
    .b_ren  (read_enable & ~scan_mode),
    .b_addr (read_address),
    .b_din  (32'd0),
    .b_dout (sram_read_data)
  );

  // read side on clk_smp

  for (genvar b = 0; b < 9; b++) begin : g_write_gray
    cfr_sync u_sync (
      .clk   (clk_smp),
      .rst_n (rd_rst_n),
      .d     (write_gray[b]),
      .q     (write_gray_smp[b])
    );
  end

  assign write_pointer_smp = gray_to_binary(write_gray_smp);
  assign available = write_pointer_smp - read_pointer;
  assign has_entry = (available != 9'd0);
  assign join_level = (start_level == 8'd0) ? 9'd1 : {1'b0, start_level};
  assign slot_next = enable & (joined | (available >= join_level));
  assign read_next = slot_next & has_entry;
  assign flushing = ~enable & has_entry;

  assign read_clock_enable = enable | joined | flushing | read_enable | read_miss | read_done | miss_done | sample_valid | underrun;

  cfr_clock_gate u_read_gate (
    .clk         (clk_smp),
    .enable      (read_clock_enable),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  // read decision, one cycle ahead of the sram read
  always_ff @(posedge read_clock or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      joined <= 1'b0;
      read_enable <= 1'b0;
      read_miss <= 1'b0;
      read_address <= '0;
      read_pointer <= '0;
    end else begin
      joined <= slot_next;
      read_enable <= read_next;
      read_miss <= slot_next & ~has_entry;
      read_address <= read_pointer[7:0];
      // a flush also moves one entry per cycle, so the gray code never skips a step
      if (enable ? read_next : has_entry) begin
        read_pointer <= read_pointer + 9'd1;
      end
    end
  end

  // read pointer to clk_mod
  always_ff @(posedge clk_smp or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_gray <= '0;
    end else begin
      read_gray <= binary_to_gray(read_pointer);
    end
  end

  // sram read edge
  always_ff @(posedge read_clock or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_done <= 1'b0;
      miss_done <= 1'b0;
      start_read <= 1'b0;
    end else begin
      read_done <= read_enable;
      miss_done <= read_miss;
      if (read_enable) begin
        start_read <= start_flags[read_address];
      end
    end
  end

  // read-data register, nothing between sram dout and this register
  always_ff @(posedge read_clock) begin
    read_data <= sram_read_data;
  end

  always_ff @(posedge read_clock or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      sample_valid <= 1'b0;
      sample_start <= 1'b0;
      underrun <= 1'b0;
    end else begin
      sample_valid <= read_done;
      sample_start <= read_done & start_read;
      underrun <= miss_done;
    end
  end

  assign sample_data = sample_valid ? read_data : 32'd0;

endmodule
