module cfr_ring_node #(
  parameter int GENERATORS = 3
) (
  input  logic                 clk_ring,
  input  logic                 clk_smp,
  input  logic                 ring_rst_n,
  input  logic                 smp_rst_in_ring_n,
  input  logic                 smp_rst_n,
  input  logic                 ring_rst_in_smp_n,
  input  logic                 ring_in_valid,
  input  logic [15:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic [15:0]          ring_out_data,
  output logic                 table_write,
  output logic [7:0]           table_address,
  output logic [31:0]          table_data,
  output logic                 cfr_enable,
  output logic                 adapt_enable,
  output logic [3:0]           carrier_enable,
  output logic [7:0]           start_level,
  output logic [15:0]          threshold_init,
  output logic [15:0]          threshold_min,
  output logic [15:0]          threshold_max,
  output logic [15:0]          threshold_step,
  output logic [15:0]          energy_floor,
  output logic [3:0][15:0]     evm_budget,
  output logic [1:0][3:0][7:0] share,
  output logic                 load_threshold,
  output logic                 arm,
  output logic                 reload,
  output logic                 reload_active,
  output logic                 reload_armed,
  input  logic                 active_copy,
  input  logic                 swap_armed,
  input  logic [1:0]           held,
  input  logic [3:0]           underrun,
  input  logic                 granted,
  input  logic                 dropped,
  input  logic [15:0]          threshold
);

  localparam logic [15:0] IDENTITY = 16'hCF00 + 16'(GENERATORS);

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_START_LEVEL = 10'h002;
  localparam logic [9:0] ADDRESS_THR_INIT = 10'h003;
  localparam logic [9:0] ADDRESS_THR_MIN = 10'h004;
  localparam logic [9:0] ADDRESS_THR_MAX = 10'h005;
  localparam logic [9:0] ADDRESS_THR_STEP = 10'h006;
  localparam logic [9:0] ADDRESS_ENERGY_FLOOR = 10'h007;
  localparam logic [9:0] ADDRESS_COMMIT = 10'h00C;
  localparam logic [9:0] ADDRESS_SWAP = 10'h00D;
  localparam logic [9:0] ADDRESS_TABLE_I = 10'h00E;
  localparam logic [9:0] ADDRESS_STATUS = 10'h00F;
  localparam logic [9:0] ADDRESS_PEAKS_CANCELLED = 10'h01C;
  localparam logic [9:0] ADDRESS_PEAKS_DROPPED = 10'h01D;
  localparam logic [9:0] ADDRESS_WRITES_DROPPED = 10'h01E;
  localparam logic [9:0] ADDRESS_THRESHOLD = 10'h01F;

  // ring side register file
  logic                 file_cfr_enable;
  logic                 file_adapt_enable;
  logic [3:0]           file_carrier_enable;
  logic [7:0]           file_start_level;
  logic [15:0]          file_threshold_init;
  logic [15:0]          file_threshold_min;
  logic [15:0]          file_threshold_max;
  logic [15:0]          file_threshold_step;
  logic [15:0]          file_energy_floor;
  logic [3:0][15:0]     file_evm_budget;
  logic [15:0]          file_table_i;
  logic [1:0][3:0][7:0] file_share;
  logic [15:0]          writes_dropped;
  logic                 write_dropped_flag;

  // ring protocol
  logic                 port_valid;
  logic [15:0]          port_word;
  logic                 middle_valid;
  logic [15:0]          middle_word;
  logic                 expect_data;
  logic                 frame_mine;
  logic                 frame_write;
  logic                 frame_rejected;
  logic [9:0]           frame_address;
  logic                 header_arrives;
  logic                 data_arrives;
  logic                 header_mine;
  logic [9:0]           header_address;
  logic                 header_table;
  logic                 header_share;
  logic                 header_rejected;
  logic                 write_now;
  logic                 drop_now;
  logic                 read_now;
  logic [15:0]          read_value;
  logic [15:0]          status_word;

  // configuration transfer, ring side
  logic                 transfer_rst_n;
  logic                 transfer_running;
  logic                 request;
  logic                 acknowledge;
  logic                 acknowledge_ring;
  logic                 busy;
  logic                 commit_now;
  logic                 commit_arm;
  logic                 queued;
  logic                 queued_load_threshold;
  logic                 queued_clear;
  logic                 queued_arm;
  logic                 reload_pending;
  logic                 start;
  logic                 take_queue;
  logic [1:0]           sequence_number;
  logic                 held_valid;
  logic                 held_cfr_enable;
  logic                 held_adapt_enable;
  logic [3:0]           held_carrier_enable;
  logic [7:0]           held_start_level;
  logic [15:0]          held_threshold_init;
  logic [15:0]          held_threshold_min;
  logic [15:0]          held_threshold_max;
  logic [15:0]          held_threshold_step;
  logic [15:0]          held_energy_floor;
  logic [3:0][15:0]     held_evm_budget;
  logic [1:0][3:0][7:0] held_share;
  logic                 held_load_threshold;
  logic                 held_clear;
  logic                 held_arm;
  logic                 held_reload;
  logic                 held_reload_active;
  logic                 held_reload_armed;
  logic [1:0]           held_sequence;

  // write gate
  logic                 report_received;
  logic                 swap_waiting;
  logic                 swap_started;
  logic [1:0]           swap_sequence;
  logic [1:0]           copy_writable;
  logic                 swap_armed_ring;
  logic                 armed_seen;
  logic                 swap_arming;

  // swap state known to the ring side
  logic                 armed_ring_previous;
  logic                 armed_fell;
  logic                 swap_taken;
  logic                 known_active;
  logic                 known_armed;

  // status report, ring side
  logic                 report_request;
  logic                 report_request_ring;
  logic                 report_seen;
  logic                 report_arrives;
  logic                 record_active;
  logic                 record_armed;
  logic [1:0]           record_writable;
  logic [3:0][15:0]     record_underruns;
  logic [15:0]          record_peaks_cancelled;
  logic [15:0]          record_peaks_dropped;
  logic [15:0]          record_threshold;
  logic [3:0]           record_underrun_flags;
  logic                 record_dropped_flag;

  // clk_smp side
  logic                 request_smp;
  logic                 request_seen;
  logic                 load;
  logic                 loaded;
  logic [1:0]           loaded_sequence;
  logic                 report_enable;
  logic                 active_previous;
  logic [2:0]           swap_settle;
  logic                 settled;
  logic [1:0]           writable;
  logic                 report_acknowledge_smp;
  logic                 report_start;
  logic [3:0][15:0]     underruns;
  logic [15:0]          peaks_cancelled;
  logic [15:0]          peaks_dropped;
  logic [3:0]           underrun_flags;
  logic                 dropped_flag;
  logic                 report_active;
  logic                 report_armed;
  logic [1:0]           report_writable;
  logic [1:0]           report_sequence;
  logic [3:0][15:0]     report_underruns;
  logic [15:0]          report_peaks_cancelled;
  logic [15:0]          report_peaks_dropped;
  logic [15:0]          report_threshold;
  logic [3:0]           report_underrun_flags;
  logic                 report_dropped_flag;

  // port registers and pass-through, three cycles from ring_in to ring_out
  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      port_valid <= 1'b0;
      port_word <= '0;
      middle_valid <= 1'b0;
      middle_word <= '0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      port_valid <= ring_in_valid;
      port_word <= ring_in_data;
      middle_valid <= port_valid;
      if (header_mine) begin
        middle_word <= {port_word[15], 1'b1, header_rejected, port_word[12:0]};
      end else if (read_now) begin
        middle_word <= read_value;
      end else begin
        middle_word <= port_word;
      end
      ring_out_valid <= middle_valid;
      ring_out_data <= middle_valid ? middle_word : 16'd0;
    end
  end

  // frame decode
  assign header_arrives = port_valid & ~expect_data;
  assign data_arrives = port_valid & expect_data;
  assign header_mine = header_arrives & (port_word[12:10] == 3'd0) & ~port_word[14];
  assign header_address = port_word[9:0];
  assign header_table = (header_address[9:8] == 2'b01);
  assign header_share = (header_address[9:3] == 7'b0000010);
  assign header_rejected = port_word[15] & ((header_table & ~copy_writable[header_address[7]]) | (header_share & ~copy_writable[header_address[2]]));

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      expect_data <= 1'b0;
      frame_mine <= 1'b0;
      frame_write <= 1'b0;
      frame_rejected <= 1'b0;
      frame_address <= '0;
    end else if (header_arrives) begin
      expect_data <= 1'b1;
      frame_mine <= header_mine;
      frame_write <= port_word[15];
      frame_rejected <= header_rejected;
      frame_address <= header_address;
    end else if (data_arrives) begin
      expect_data <= 1'b0;
    end
  end

  assign write_now = data_arrives & frame_mine & frame_write & ~frame_rejected;
  assign drop_now = data_arrives & frame_mine & frame_write & frame_rejected;
  assign read_now = data_arrives & frame_mine & ~frame_write;

  // register reads
  assign status_word = {3'd0, record_dropped_flag, record_underrun_flags, 2'd0, busy | queued | reload_pending, write_dropped_flag, copy_writable, known_active, swap_waiting | known_armed};

  always_comb begin
    read_value = 16'd0;
    case (frame_address)
      ADDRESS_ID: read_value = IDENTITY;
      ADDRESS_CTRL: read_value = {8'd0, file_carrier_enable, 2'd0, file_adapt_enable, file_cfr_enable};
      ADDRESS_START_LEVEL: read_value = {8'd0, file_start_level};
      ADDRESS_THR_INIT: read_value = file_threshold_init;
      ADDRESS_THR_MIN: read_value = file_threshold_min;
      ADDRESS_THR_MAX: read_value = file_threshold_max;
      ADDRESS_THR_STEP: read_value = file_threshold_step;
      ADDRESS_ENERGY_FLOOR: read_value = file_energy_floor;
      10'h008: read_value = file_evm_budget[0];
      10'h009: read_value = file_evm_budget[1];
      10'h00A: read_value = file_evm_budget[2];
      10'h00B: read_value = file_evm_budget[3];
      ADDRESS_TABLE_I: read_value = file_table_i;
      ADDRESS_STATUS: read_value = status_word;
      10'h010: read_value = {8'd0, file_share[0][0]};
      10'h011: read_value = {8'd0, file_share[0][1]};
      10'h012: read_value = {8'd0, file_share[0][2]};
      10'h013: read_value = {8'd0, file_share[0][3]};
      10'h014: read_value = {8'd0, file_share[1][0]};
      10'h015: read_value = {8'd0, file_share[1][1]};
      10'h016: read_value = {8'd0, file_share[1][2]};
      10'h017: read_value = {8'd0, file_share[1][3]};
      10'h018: read_value = record_underruns[0];
      10'h019: read_value = record_underruns[1];
      10'h01A: read_value = record_underruns[2];
      10'h01B: read_value = record_underruns[3];
      ADDRESS_PEAKS_CANCELLED: read_value = record_peaks_cancelled;
      ADDRESS_PEAKS_DROPPED: read_value = record_peaks_dropped;
      ADDRESS_WRITES_DROPPED: read_value = writes_dropped;
      ADDRESS_THRESHOLD: read_value = record_threshold;
      default: read_value = 16'd0;
    endcase
  end

  // register writes
  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      file_cfr_enable <= 1'b0;
      file_adapt_enable <= 1'b0;
      file_carrier_enable <= '0;
      file_start_level <= 8'h10;
      file_threshold_init <= 16'h4000;
      file_threshold_min <= 16'h1000;
      file_threshold_max <= 16'h7FFF;
      file_threshold_step <= 16'h0040;
      file_energy_floor <= 16'h0001;
      file_evm_budget <= {4{16'h0100}};
      file_table_i <= '0;
      file_share <= '0;
    end else if (write_now) begin
      case (frame_address)
        ADDRESS_CTRL: begin
          file_cfr_enable <= port_word[0];
          file_adapt_enable <= port_word[1];
          file_carrier_enable <= port_word[7:4];
        end
        ADDRESS_START_LEVEL: file_start_level <= port_word[7:0];
        ADDRESS_THR_INIT: file_threshold_init <= port_word;
        ADDRESS_THR_MIN: file_threshold_min <= port_word;
        ADDRESS_THR_MAX: file_threshold_max <= port_word;
        ADDRESS_THR_STEP: file_threshold_step <= port_word;
        ADDRESS_ENERGY_FLOOR: file_energy_floor <= port_word;
        10'h008: file_evm_budget[0] <= port_word;
        10'h009: file_evm_budget[1] <= port_word;
        10'h00A: file_evm_budget[2] <= port_word;
        10'h00B: file_evm_budget[3] <= port_word;
        ADDRESS_TABLE_I: file_table_i <= port_word;
        10'h010: file_share[0][0] <= port_word[7:0];
        10'h011: file_share[0][1] <= port_word[7:0];
        10'h012: file_share[0][2] <= port_word[7:0];
        10'h013: file_share[0][3] <= port_word[7:0];
        10'h014: file_share[1][0] <= port_word[7:0];
        10'h015: file_share[1][1] <= port_word[7:0];
        10'h016: file_share[1][2] <= port_word[7:0];
        10'h017: file_share[1][3] <= port_word[7:0];
        default: ;
      endcase
    end
  end

  // table write request
  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      table_write <= 1'b0;
    end else begin
      table_write <= write_now & (frame_address[9:8] == 2'b01);
    end
  end

  always_ff @(posedge clk_ring) begin
    if (write_now) begin
      table_address <= frame_address[7:0];
      table_data <= {file_table_i, port_word};
    end
  end

  // dropped writes
  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      writes_dropped <= '0;
      write_dropped_flag <= 1'b0;
    end else if (take_queue && queued_clear) begin
      writes_dropped <= '0;
      write_dropped_flag <= 1'b0;
    end else if (drop_now) begin
      if (writes_dropped != 16'hFFFF) begin
        writes_dropped <= writes_dropped + 16'd1;
      end
      write_dropped_flag <= 1'b1;
    end
  end

  // A swap counts as armed from its SWAP until the clk_smp side has taken it. The armed state comes
  // through its own synchronizer, because the last status report lags that side by up to one report.
  cfr_sync u_sync_armed (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (swap_armed),
    .q     (swap_armed_ring)
  );

  assign armed_seen = swap_waiting | swap_armed_ring;

  // commit and swap requests, one more transfer is queued while one is in progress.
  // a swap written while one is armed or waiting for its report commits without arming
  assign commit_now = write_now & ((frame_address == ADDRESS_COMMIT) | ((frame_address == ADDRESS_SWAP) & port_word[0]));
  assign commit_arm = (frame_address == ADDRESS_SWAP);
  assign transfer_rst_n = ring_rst_n & smp_rst_in_ring_n;
  assign busy = request ^ acknowledge_ring;
  assign start = transfer_running & ~busy & (reload_pending | queued);
  assign take_queue = start & ~reload_pending;

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      queued <= 1'b0;
      queued_load_threshold <= 1'b0;
      queued_clear <= 1'b0;
      queued_arm <= 1'b0;
    end else if (commit_now) begin
      queued <= 1'b1;
      queued_load_threshold <= port_word[1] | (queued_load_threshold & ~take_queue);
      queued_clear <= port_word[2] | (queued_clear & ~take_queue);
      queued_arm <= (commit_arm & ~armed_seen) | (queued_arm & ~take_queue);
    end else if (take_queue) begin
      queued <= 1'b0;
      queued_load_threshold <= 1'b0;
      queued_clear <= 1'b0;
      queued_arm <= 1'b0;
    end
  end

  // set by rst_smp_n, so a reload follows its release once the ring side runs
  always_ff @(posedge clk_ring or negedge smp_rst_in_ring_n) begin
    if (!smp_rst_in_ring_n) begin
      reload_pending <= 1'b1;
    end else if (start) begin
      reload_pending <= 1'b0;
    end
  end

  // no transfer starts while either side is in reset
  always_ff @(posedge clk_ring or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      transfer_running <= 1'b0;
      request <= 1'b0;
    end else begin
      transfer_running <= 1'b1;
      if (start) begin
        request <= ~request;
      end
    end
  end

  cfr_sync u_sync_acknowledge (
    .clk   (clk_ring),
    .rst_n (transfer_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sequence_number <= '0;
      held_valid <= 1'b0;
    end else if (start) begin
      sequence_number <= sequence_number + 2'd1;
      held_valid <= 1'b1;
    end
  end

  // held registers, stable while the transfer is in progress; a reload resends the last transfer and its threshold.
  // a reload re-arms only a swap whose transfer has started, a queued one arms itself later. Once a
  // swap is seen to have taken effect, a started transfer re-arms only if it arms a new swap.
  always_ff @(posedge clk_ring) begin
    if (start) begin
      held_load_threshold <= reload_pending | (take_queue & queued_load_threshold);
      held_clear <= take_queue & queued_clear;
      held_arm <= take_queue & queued_arm;
      held_reload <= reload_pending;
      held_reload_active <= known_active;
      held_reload_armed <= (swap_waiting & swap_started & (swap_arming | ~swap_taken)) | known_armed;
      held_sequence <= sequence_number + 2'd1;
    end
    if (start && (take_queue || !held_valid)) begin
      held_cfr_enable <= file_cfr_enable;
      held_adapt_enable <= file_adapt_enable;
      held_carrier_enable <= file_carrier_enable;
      held_start_level <= file_start_level;
      held_threshold_init <= file_threshold_init;
      held_threshold_min <= file_threshold_min;
      held_threshold_max <= file_threshold_max;
      held_threshold_step <= file_threshold_step;
      held_energy_floor <= file_energy_floor;
      held_evm_budget <= file_evm_budget;
      held_share <= file_share;
    end
  end

  // write gate, closed from the swap decode until a report of the swap's transfer
  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      report_received <= 1'b0;
      swap_waiting <= 1'b0;
      swap_started <= 1'b0;
      swap_arming <= 1'b0;
      swap_sequence <= '0;
    end else begin
      if (report_arrives) begin
        report_received <= 1'b1;
      end
      if (commit_now && commit_arm) begin
        swap_waiting <= 1'b1;
        swap_started <= 1'b0;
      end else begin
        if (start && swap_waiting) begin
          swap_started <= 1'b1;
          swap_arming <= take_queue & queued_arm;
          swap_sequence <= sequence_number + 2'd1;
        end
        if (report_arrives && swap_started && report_sequence == swap_sequence) begin
          swap_waiting <= 1'b0;
        end
      end
    end
  end

  assign copy_writable = (report_received & ~swap_waiting) ? record_writable : 2'b00;

  // A swap that takes effect after the last report was taken shows here first as a fall of the
  // synchronized armed state. rst_smp_n clears that state too, and its own synchronizer here may be
  // a cycle slower, so a fall counts only if the clk_smp side is still out of reset a cycle later.
  // A report that arrives in that cycle is judged with it, since it may still be older than the swap.
  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      armed_ring_previous <= 1'b0;
      armed_fell <= 1'b0;
      swap_taken <= 1'b0;
    end else begin
      armed_ring_previous <= swap_armed_ring;
      armed_fell <= armed_ring_previous & ~swap_armed_ring;
      if (armed_fell && smp_rst_in_ring_n) begin
        swap_taken <= report_arrives ? report_armed : record_armed;
      end else if (report_arrives && (report_active != record_active || !report_armed)) begin
        swap_taken <= 1'b0;
      end
    end
  end

  // the record with the swap applied; a repeat of the last report, as rst_smp_n clears the report
  // request, leaves it as it is
  assign known_active = record_active ^ swap_taken;
  assign known_armed = record_armed & ~swap_taken;

  // status report arrival
  cfr_sync u_sync_report_request (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (report_request),
    .q     (report_request_ring)
  );

  assign report_arrives = report_request_ring ^ report_seen;

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      report_seen <= 1'b0;
      record_active <= 1'b0;
      record_armed <= 1'b0;
      record_writable <= '0;
      record_underruns <= '0;
      record_peaks_cancelled <= '0;
      record_peaks_dropped <= '0;
      record_threshold <= '0;
      record_underrun_flags <= '0;
      record_dropped_flag <= 1'b0;
    end else begin
      report_seen <= report_request_ring;
      if (report_arrives) begin
        record_active <= report_active;
        record_armed <= report_armed;
        record_writable <= report_writable;
        record_underruns <= report_underruns;
        record_peaks_cancelled <= report_peaks_cancelled;
        record_peaks_dropped <= report_peaks_dropped;
        record_threshold <= report_threshold;
        record_underrun_flags <= report_underrun_flags;
        record_dropped_flag <= report_dropped_flag;
      end
    end
  end

  // clk_smp side: transfer detector, held equal to the request while the ring side is in reset
  cfr_sync u_sync_request (
    .clk   (clk_smp),
    .rst_n (smp_rst_n),
    .d     (request),
    .q     (request_smp)
  );

  assign load = ring_rst_in_smp_n & (request_smp ^ request_seen);
  assign acknowledge = request_seen;

  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      request_seen <= 1'b0;
      loaded <= 1'b0;
      loaded_sequence <= '0;
      report_enable <= 1'b0;
    end else begin
      request_seen <= request_smp;
      loaded <= load;
      // numbering restarts with the ring side after rst_ring_n
      if (!ring_rst_in_smp_n) begin
        loaded_sequence <= '0;
      end else if (load) begin
        loaded_sequence <= held_sequence;
      end
      if (load && held_reload) begin
        report_enable <= 1'b1;
      end
    end
  end

  // configuration, loaded in one cycle
  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      cfr_enable <= 1'b0;
      adapt_enable <= 1'b0;
      carrier_enable <= '0;
      start_level <= 8'h10;
      threshold_init <= 16'h4000;
      threshold_min <= 16'h1000;
      threshold_max <= 16'h7FFF;
      threshold_step <= 16'h0040;
      energy_floor <= 16'h0001;
      evm_budget <= {4{16'h0100}};
    end else if (load) begin
      cfr_enable <= held_cfr_enable;
      adapt_enable <= held_adapt_enable;
      carrier_enable <= held_carrier_enable;
      start_level <= held_start_level;
      threshold_init <= held_threshold_init;
      threshold_min <= held_threshold_min;
      threshold_max <= held_threshold_max;
      threshold_step <= held_threshold_step;
      energy_floor <= held_energy_floor;
      evm_budget <= held_evm_budget;
    end
  end

  // a copy's shares change only while no pulse can use that copy, or at a full reload
  for (genvar c = 0; c < 2; c++) begin : g_share
    always_ff @(posedge clk_smp or negedge smp_rst_n) begin
      if (!smp_rst_n) begin
        share[c] <= '0;
      end else if (load && (held_reload || writable[c])) begin
        share[c] <= held_share[c];
      end
    end
  end

  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      load_threshold <= 1'b0;
      arm <= 1'b0;
      reload <= 1'b0;
      reload_active <= 1'b0;
      reload_armed <= 1'b0;
    end else begin
      load_threshold <= load & held_load_threshold;
      arm <= load & held_arm;
      reload <= load & held_reload;
      if (load) begin
        reload_active <= held_reload_active;
        reload_armed <= held_reload_armed;
      end
    end
  end

  // samples already past the composite register keep the old copy for a few cycles after a
  // swap before their grant marks it held, so the old copy is kept closed over that gap
  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      active_previous <= 1'b0;
      swap_settle <= '0;
    end else begin
      active_previous <= active_copy;
      if (active_copy != active_previous) begin
        swap_settle <= 3'd7;
      end else if (swap_settle != 3'd0) begin
        swap_settle <= swap_settle - 3'd1;
      end
    end
  end

  assign settled = (active_copy == active_previous) & (swap_settle == 3'd0);
  assign writable[0] = active_copy & ~swap_armed & ~held[0] & settled;
  assign writable[1] = ~active_copy & ~swap_armed & ~held[1] & settled;

  // counters and sticky flags
  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      underruns <= '0;
      peaks_cancelled <= '0;
      peaks_dropped <= '0;
      underrun_flags <= '0;
      dropped_flag <= 1'b0;
    end else if (load && held_clear) begin
      underruns <= '0;
      peaks_cancelled <= '0;
      peaks_dropped <= '0;
      underrun_flags <= '0;
      dropped_flag <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (underrun[k] && underruns[k] != 16'hFFFF) begin
          underruns[k] <= underruns[k] + 16'd1;
        end
      end
      if (granted && peaks_cancelled != 16'hFFFF) begin
        peaks_cancelled <= peaks_cancelled + 16'd1;
      end
      if (dropped && peaks_dropped != 16'hFFFF) begin
        peaks_dropped <= peaks_dropped + 16'd1;
      end
      underrun_flags <= underrun_flags | underrun;
      dropped_flag <= dropped_flag | dropped;
    end
  end

  // status report; none starts before the reload after rst_smp_n, nor in the cycle after a
  // load, when the swap state from the composite register has not yet followed the load
  cfr_sync u_sync_report_acknowledge (
    .clk   (clk_smp),
    .rst_n (smp_rst_n),
    .d     (report_seen),
    .q     (report_acknowledge_smp)
  );

  assign report_start = ring_rst_in_smp_n & report_enable & ~loaded & (report_request == report_acknowledge_smp);

  // rst_ring_n also idles the report handshake, so the first report after it is a new snapshot
  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      report_request <= 1'b0;
    end else if (!ring_rst_in_smp_n) begin
      report_request <= 1'b0;
    end else if (report_start) begin
      report_request <= ~report_request;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (report_start) begin
      report_active <= active_copy;
      report_armed <= swap_armed;
      report_writable <= writable;
      report_sequence <= loaded_sequence;
      report_underruns <= underruns;
      report_peaks_cancelled <= peaks_cancelled;
      report_peaks_dropped <= peaks_dropped;
      report_threshold <= threshold;
      report_underrun_flags <= underrun_flags;
      report_dropped_flag <= dropped_flag;
    end
  end

endmodule
