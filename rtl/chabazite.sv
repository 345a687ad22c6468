module chabazite #(
  parameter int GENERATORS = 2
) (
  input  logic        clk_mod,
  input  logic        rst_mod_n,
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        car0_valid,
  input  logic [31:0] car0_data,
  input  logic        car0_start,
  output logic        car0_ready,
  input  logic        car1_valid,
  input  logic [31:0] car1_data,
  input  logic        car1_start,
  output logic        car1_ready,
  input  logic        car2_valid,
  input  logic [31:0] car2_data,
  input  logic        car2_start,
  output logic        car2_ready,
  input  logic        car3_valid,
  input  logic [31:0] car3_data,
  input  logic        car3_start,
  output logic        car3_ready,
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic smp_clock;
  logic mod_clock;
  logic ring_clock;

  logic smp_rst_n;
  logic mod_rst_in_smp_n;
  logic ring_rst_in_smp_n;
  logic mod_rst_n;
  logic smp_rst_in_mod_n;
  logic ring_rst_n;
  logic smp_rst_in_ring_n;
  logic buffer_write_rst_n;
  logic buffer_read_rst_n;

  logic [3:0]                   carrier_valid;
  logic [3:0][31:0]             carrier_data;
  logic [3:0]                   carrier_start;
  logic [3:0]                   carrier_ready;
  logic [3:0]                   sample_valid;
  logic [3:0][31:0]             sample_data;
  logic [3:0]                   sample_start;
  logic [3:0]                   underrun;

  logic                         cfr_enable;
  logic                         adapt_enable;
  logic [3:0]                   carrier_enable;
  logic [7:0]                   start_level;
  logic [15:0]                  threshold_init;
  logic [15:0]                  threshold_min;
  logic [15:0]                  threshold_max;
  logic [15:0]                  threshold_step;
  logic [15:0]                  energy_floor;
  logic [3:0][15:0]             evm_budget;
  logic [1:0][3:0][7:0]         share;
  logic                         load_threshold;
  logic                         arm;
  logic                         reload;
  logic                         reload_active;
  logic                         reload_armed;
  logic                         table_write;
  logic [7:0]                   table_address;
  logic [31:0]                  table_data;

  logic [15:0]                  threshold;
  logic signed [15:0]           comp_i;
  logic signed [15:0]           comp_q;
  logic [15:0]                  comp_threshold;
  logic                         comp_copy;
  logic                         active_copy;
  logic                         swap_armed;
  logic [31:0]                  power;
  logic                         peak;
  logic                         peak_copy;
  logic [1:0]                   copies_pending;
  logic [GENERATORS-1:0]        grant;
  logic                         grant_copy;
  logic                         granted;
  logic                         dropped;
  logic signed [11:0]           weight_i;
  logic signed [11:0]           weight_q;
  logic [GENERATORS-1:0][18:0]  cancel_i;
  logic [GENERATORS-1:0][18:0]  cancel_q;
  logic [GENERATORS-1:0][1:0]   generator_held;
  logic [1:0]                   held;
  logic signed [15:0]           delayed_i;
  logic signed [15:0]           delayed_q;

  // chains are stitched in the layout
  assign scan_out = 8'd0;

  // clock selection
  cfr_clock_mux u_clock_mux_smp (
    .clk_func  (clk_smp),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (smp_clock)
  );

  cfr_clock_mux u_clock_mux_mod (
    .clk_func  (clk_mod),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (mod_clock)
  );

  cfr_clock_mux u_clock_mux_ring (
    .clk_func  (clk_ring),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ring_clock)
  );

  // reset synchronizers
  cfr_reset_sync u_reset_sync_smp (
    .clk         (smp_clock),
    .reset_in_n  (rst_smp_n),
    .scan_mode   (scan_mode),
    .reset_out_n (smp_rst_n)
  );

  cfr_reset_sync u_reset_sync_mod_in_smp (
    .clk         (smp_clock),
    .reset_in_n  (rst_mod_n),
    .scan_mode   (scan_mode),
    .reset_out_n (mod_rst_in_smp_n)
  );

  cfr_reset_sync u_reset_sync_ring_in_smp (
    .clk         (smp_clock),
    .reset_in_n  (rst_ring_n),
    .scan_mode   (scan_mode),
    .reset_out_n (ring_rst_in_smp_n)
  );

  cfr_reset_sync u_reset_sync_mod (
    .clk         (mod_clock),
    .reset_in_n  (rst_mod_n),
    .scan_mode   (scan_mode),
    .reset_out_n (mod_rst_n)
  );

  cfr_reset_sync u_reset_sync_smp_in_mod (
    .clk         (mod_clock),
    .reset_in_n  (rst_smp_n),
    .scan_mode   (scan_mode),
    .reset_out_n (smp_rst_in_mod_n)
  );

  cfr_reset_sync u_reset_sync_ring (
    .clk         (ring_clock),
    .reset_in_n  (rst_ring_n),
    .scan_mode   (scan_mode),
    .reset_out_n (ring_rst_n)
  );

  cfr_reset_sync u_reset_sync_smp_in_ring (
    .clk         (ring_clock),
    .reset_in_n  (rst_smp_n),
    .scan_mode   (scan_mode),
    .reset_out_n (smp_rst_in_ring_n)
  );

  // each buffer is one reset unit
  assign buffer_write_rst_n = mod_rst_n & smp_rst_in_mod_n;
  assign buffer_read_rst_n = smp_rst_n & mod_rst_in_smp_n;

  // carrier buffers
  assign carrier_valid = {car3_valid, car2_valid, car1_valid, car0_valid};
  assign carrier_data = {car3_data, car2_data, car1_data, car0_data};
  assign carrier_start = {car3_start, car2_start, car1_start, car0_start};
  assign car0_ready = carrier_ready[0];
  assign car1_ready = carrier_ready[1];
  assign car2_ready = carrier_ready[2];
  assign car3_ready = carrier_ready[3];

  for (genvar k = 0; k < 4; k++) begin : g_carrier
    cfr_carrier_buffer u_buffer (
      .clk_mod      (mod_clock),
      .clk_smp      (smp_clock),
      .scan_mode    (scan_mode),
      .scan_en      (scan_en),
      .wr_rst_n     (buffer_write_rst_n),
      .rd_rst_n     (buffer_read_rst_n),
      .in_valid     (carrier_valid[k]),
      .in_data      (carrier_data[k]),
      .in_start     (carrier_start[k]),
      .in_ready     (carrier_ready[k]),
      .enable       (carrier_enable[k]),
      .start_level  (start_level),
      .sample_valid (sample_valid[k]),
      .sample_data  (sample_data[k]),
      .sample_start (sample_start[k]),
      .underrun     (underrun[k])
    );
  end

  // composite
  cfr_carrier_sum u_carrier_sum (
    .clk            (smp_clock),
    .rst_n          (smp_rst_n),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_start   (sample_start),
    .threshold      (threshold),
    .arm            (arm),
    .reload         (reload),
    .reload_active  (reload_active),
    .reload_armed   (reload_armed),
    .comp_i         (comp_i),
    .comp_q         (comp_q),
    .comp_threshold (comp_threshold),
    .comp_copy      (comp_copy),
    .active_copy    (active_copy),
    .swap_armed     (swap_armed)
  );

  cfr_delay_line u_delay_line (
    .clk       (smp_clock),
    .rst_n     (smp_rst_n),
    .scan_mode (scan_mode),
    .comp_i    (comp_i),
    .comp_q    (comp_q),
    .delayed_i (delayed_i),
    .delayed_q (delayed_q)
  );

  // peaks
  cfr_peak_detect u_peak_detect (
    .clk            (smp_clock),
    .rst_n          (smp_rst_n),
    .comp_i         (comp_i),
    .comp_q         (comp_q),
    .comp_threshold (comp_threshold),
    .comp_copy      (comp_copy),
    .cfr_enable     (cfr_enable),
    .power          (power),
    .peak           (peak),
    .peak_copy      (peak_copy),
    .copies_pending (copies_pending)
  );

  cfr_allocator #(
    .GENERATORS (GENERATORS)
  ) u_allocator (
    .clk        (smp_clock),
    .rst_n      (smp_rst_n),
    .peak       (peak),
    .peak_copy  (peak_copy),
    .grant      (grant),
    .grant_copy (grant_copy),
    .granted    (granted),
    .dropped    (dropped)
  );

  cfr_peak_scale u_peak_scale (
    .clk            (smp_clock),
    .rst_n          (smp_rst_n),
    .comp_i         (comp_i),
    .comp_q         (comp_q),
    .comp_threshold (comp_threshold),
    .power          (power),
    .weight_i       (weight_i),
    .weight_q       (weight_q)
  );

  // cancellation pulse generators
  for (genvar g = 0; g < GENERATORS; g++) begin : g_generator
    cfr_pulse_gen u_pulse_gen (
      .clk_smp       (smp_clock),
      .clk_ring      (ring_clock),
      .smp_rst_n     (smp_rst_n),
      .scan_mode     (scan_mode),
      .scan_en       (scan_en),
      .grant         (grant[g]),
      .grant_copy    (grant_copy),
      .weight_i      (weight_i),
      .weight_q      (weight_q),
      .table_write   (table_write),
      .table_address (table_address),
      .table_data    (table_data),
      .cancel_i      (cancel_i[g]),
      .cancel_q      (cancel_q[g]),
      .held          (generator_held[g])
    );
  end

  // a copy counts as held from the composite register of any sample that may
  // still be granted, so a swap never frees it under a pulse about to start
  always_comb begin
    held = copies_pending;
    if (granted) begin
      held[grant_copy] = 1'b1;
    end
    for (int g = 0; g < GENERATORS; g++) begin
      held |= generator_held[g];
    end
  end

  cfr_output #(
    .GENERATORS (GENERATORS)
  ) u_output (
    .clk       (smp_clock),
    .rst_n     (smp_rst_n),
    .cancel_i  (cancel_i),
    .cancel_q  (cancel_q),
    .delayed_i (delayed_i),
    .delayed_q (delayed_q),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  // threshold and ring
  cfr_threshold_ctrl u_threshold_ctrl (
    .clk            (smp_clock),
    .rst_n          (smp_rst_n),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .granted        (granted),
    .grant_copy     (grant_copy),
    .weight_i       (weight_i),
    .weight_q       (weight_q),
    .adapt_enable   (adapt_enable),
    .carrier_enable (carrier_enable),
    .threshold_init (threshold_init),
    .threshold_min  (threshold_min),
    .threshold_max  (threshold_max),
    .threshold_step (threshold_step),
    .energy_floor   (energy_floor),
    .evm_budget     (evm_budget),
    .share          (share),
    .load_threshold (load_threshold),
    .threshold      (threshold)
  );

  cfr_ring_node #(
    .GENERATORS (GENERATORS)
  ) u_ring_node (
    .clk_ring          (ring_clock),
    .clk_smp           (smp_clock),
    .ring_rst_n        (ring_rst_n),
    .smp_rst_in_ring_n (smp_rst_in_ring_n),
    .smp_rst_n         (smp_rst_n),
    .ring_rst_in_smp_n (ring_rst_in_smp_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_data        (table_data),
    .cfr_enable        (cfr_enable),
    .adapt_enable      (adapt_enable),
    .carrier_enable    (carrier_enable),
    .start_level       (start_level),
    .threshold_init    (threshold_init),
    .threshold_min     (threshold_min),
    .threshold_max     (threshold_max),
    .threshold_step    (threshold_step),
    .energy_floor      (energy_floor),
    .evm_budget        (evm_budget),
    .share             (share),
    .load_threshold    (load_threshold),
    .arm               (arm),
    .reload            (reload),
    .reload_active     (reload_active),
    .reload_armed      (reload_armed),
    .active_copy       (active_copy),
    .swap_armed        (swap_armed),
    .held              (held),
    .underrun          (underrun),
    .granted           (granted),
    .dropped           (dropped),
    .threshold         (threshold)
  );

endmodule
