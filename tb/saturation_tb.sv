`timescale 1ns/1ps

module saturation_tb;
  import cfr_model_pkg::*;

  localparam int REG_ID = 'h000;
  localparam int REG_CTRL = 'h001;
  localparam int REG_START_LEVEL = 'h002;
  localparam int REG_THR_INIT = 'h003;
  localparam int REG_SWAP = 'h00D;
  localparam int REG_TABLE_I = 'h00E;
  localparam int REG_STATUS = 'h00F;
  localparam int REG_SHARE = 'h010;
  localparam int REG_UNDERRUNS = 'h018;
  localparam int REG_PEAKS_CANCELLED = 'h01C;
  localparam int REG_PEAKS_DROPPED = 'h01D;
  localparam int REG_WRITES_DROPPED = 'h01E;
  localparam int REG_THRESHOLD = 'h01F;
  localparam int REG_TABLE = 'h100;

  localparam int FULL = 'hFFFF;
  localparam int RING_LATENCY = 3;

  // stimulus
  localparam int START_LEVEL = 16;
  localparam int THRESHOLD = 'h1000;
  localparam int SHARE = 64;
  localparam int SIGNAL_START = 128;
  localparam int READ_PERIOD = 4096;
  localparam int PROGRESS_PERIOD = 1 << 19;

  // A counter read that leaves the ring while output sample s is the last one out shows every
  // event of the samples up to s + 7 and none beyond s + 82: the grant is 83 cycles ahead of the
  // output and the snapshot is at most 0.5 us (72 cycles) old. Both bounds get 16 samples of margin.
  localparam int SHOWN_BEFORE = -9;
  localparam int SHOWN_AFTER = 98;
  localparam int HISTORY_DEPTH = 2048;
  localparam int WAITING_LIMIT = 16384;

  // ports
  logic clk_smp = 0;
  logic clk_mod = 0;
  logic clk_ring = 0;
  logic rst_smp_n = 0;
  logic rst_mod_n = 0;
  logic rst_ring_n = 0;
  logic [3:0] car_valid = 0;
  logic [31:0] car_data[4] = '{0, 0, 0, 0};
  logic [3:0] car_start = 0;
  wire [3:0] car_ready;
  wire out_valid;
  wire [31:0] out_data;
  logic ring_in_valid = 0;
  logic [15:0] ring_in_data = 0;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire [7:0] scan_out;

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
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // run control
  int seed = 1;
  int expected_generators = 0;
  int generators = 0;
  int extra_events = 128;
  int writes_past = 1000;
  int failure_limit = 10;
  string table_file = "tests/cases/pulse_plan_a.hex";
  longint cycle_limit = 0;
  int failures = 0;
  bit finished = 0;
  int status_word = 0;
  int writes_dropped_expected[$];
  int writes_dropped_values[$];
  int writes_dropped_at[longint];

  function automatic void fail(string text);
    failures++;
    if (failures <= failure_limit)
      $display("SATURATION FAIL at %0.3f ns: %s", $realtime, text);
    if (failures == failure_limit && !finished)
      finish_run();
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  function automatic string complex_text(int value_i, int value_q);
    return $sformatf("%0d%s%0dj", value_i, (value_q < 0) ? "-" : "+", (value_q < 0) ? -value_q : value_q);
  endfunction

  function automatic string word_text(logic [31:0] word);
    if ($isunknown(word))
      return $sformatf("%h", word);
    return complex_text(int'(signed'(word[31:16])), int'(signed'(word[15:0])));
  endfunction

  function automatic string register_name(int address);
    case (address)
      REG_ID: return "ID";
      REG_STATUS: return "STATUS";
      REG_PEAKS_CANCELLED: return "PEAKS_CANCELLED";
      REG_PEAKS_DROPPED: return "PEAKS_DROPPED";
      REG_WRITES_DROPPED: return "WRITES_DROPPED";
      REG_THRESHOLD: return "THRESHOLD";
      REG_UNDERRUNS, REG_UNDERRUNS + 1, REG_UNDERRUNS + 2, REG_UNDERRUNS + 3:
        return $sformatf("UNDERRUNS%0d", address - REG_UNDERRUNS);
      REG_SHARE, REG_SHARE + 1, REG_SHARE + 2, REG_SHARE + 3, REG_SHARE + 4, REG_SHARE + 5, REG_SHARE + 6, REG_SHARE + 7:
        return $sformatf("SHARE%0d_%0d", (address - REG_SHARE) / 4, (address - REG_SHARE) % 4);
      default: return $sformatf("register %03h", address);
    endcase
  endfunction

  function automatic string hex(int value);
    string digits;
    digits = $sformatf("%04h", 16'(value));
    return {"0x", digits.toupper()};
  endfunction

  function automatic int saturate(longint value);
    return int'((value > FULL) ? FULL : value);
  endfunction

  function automatic int unsigned mix(int unsigned value);
    value ^= value >> 16;
    value *= 32'h7FEB_352D;
    value ^= value >> 15;
    value *= 32'h846C_A68B;
    value ^= value >> 16;
    return value;
  endfunction

  // seed, carrier streams and clock offsets
  int unsigned stream_key[4];

  initial begin
    real mod_offset;
    real ring_offset;
    void'($value$plusargs("seed=%d", seed));
    for (int k = 0; k < 4; k++)
      stream_key[k] = mix(seed * 4 + k + 1);
    mod_offset = 0.5 + 5.0 * real'(mix(seed) % 1000) / 1000.0;
    ring_offset = 0.5 + 15.0 * real'(mix(seed + 7) % 1000) / 1000.0;
    fork
      forever #(6.944 / 2.0) clk_smp = ~clk_smp;
      begin
        #(mod_offset);
        forever #(6.667 / 2.0) clk_mod = ~clk_mod;
      end
      begin
        #(ring_offset);
        forever #(20.0 / 2.0) clk_ring = ~clk_ring;
      end
    join_none
  end

  // epoch cycles
  bit smp_live = 0;
  longint smp_cycles = 0;

  always @(posedge rst_smp_n)
    smp_live = 1;

  always @(posedge clk_smp)
    if (smp_live)
      smp_cycles++;

  // Every carrier sends a marker at entry 0 (I = 2^k, carrier 0 with the start flag), zeros up to
  // SIGNAL_START and then its signal. Carrier 0 alternates a strong and a weak sample and the other
  // three stay weak, so every second composite sample is a peak whatever the carriers' alignment.
  longint accepted[4] = '{0, 0, 0, 0};

  function automatic int spread(int unsigned value, int low, int high);
    return low + int'(value % (high - low + 1));
  endfunction

  function automatic logic [32:0] carrier_entry(int k, longint index);
    int unsigned hash_i;
    int unsigned hash_q;
    int value_i;
    int value_q;
    if (index == 0)
      return {k == 0, 16'(1 << k), 16'd0};
    if (index < SIGNAL_START)
      return 33'd0;
    hash_i = mix(32'(index) ^ stream_key[k]);
    hash_q = mix(hash_i ^ 32'h68E3_1DA4);
    if (k == 0 && (index - SIGNAL_START) % 2 == 0) begin
      value_i = spread(hash_i >> 1, 6000, 10000);
      value_q = spread(hash_q >> 1, 6000, 10000);
      if (hash_i[0])
        value_i = -value_i;
      if (hash_q[0])
        value_q = -value_q;
    end else if (k == 0) begin
      value_i = spread(hash_i, -1200, 1200);
      value_q = spread(hash_q, -1200, 1200);
    end else begin
      value_i = spread(hash_i, -600, 600);
      value_q = spread(hash_q, -600, 600);
    end
    return {1'b0, 16'(value_i), 16'(value_q)};
  endfunction

  always @(negedge clk_mod)
    for (int k = 0; k < 4; k++) begin
      logic [32:0] entry;
      entry = carrier_entry(k, accepted[k]);
      car_valid[k] <= 1'b1;
      car_data[k] <= entry[31:0];
      car_start[k] <= entry[32];
    end

  always @(posedge clk_mod)
    for (int k = 0; k < 4; k++)
      if (car_valid[k] === 1'b1 && car_ready[k] === 1'b1)
        accepted[k]++;

  // reference model
  cfr_model model;
  longint join_sample[4] = '{-1, -1, -1, -1};
  bit aligned = 0;
  longint count_history[2][HISTORY_DEPTH];
  longint decided = -1;
  longint full_sample[2] = '{-1, -1};

  function automatic void model_advance(longint count);
    while (model.sample_count < count) begin
      int value_i[4];
      int value_q[4];
      bit start;
      longint n;
      n = model.sample_count;
      start = 0;
      for (int k = 0; k < 4; k++) begin
        logic [32:0] entry;
        entry = (n >= join_sample[k]) ? carrier_entry(k, n - join_sample[k]) : 33'd0;
        value_i[k] = int'(signed'(entry[31:16]));
        value_q[k] = int'(signed'(entry[15:0]));
        start |= entry[32];
      end
      model.push(value_i, value_q, start);
      if (n >= 1) begin
        decided = n - 1;
        count_history[0][decided % HISTORY_DEPTH] = model.peaks_cancelled;
        count_history[1][decided % HISTORY_DEPTH] = model.peaks_dropped;
        if (full_sample[0] < 0 && model.peaks_cancelled >= FULL)
          full_sample[0] = decided;
        if (full_sample[1] < 0 && model.peaks_dropped >= FULL)
          full_sample[1] = decided;
      end
    end
  endfunction

  // events of samples 0 to n, as the model counted them
  function automatic longint count_at(int counter, longint n);
    if (n < 0)
      return 0;
    if (n > decided || n <= decided - HISTORY_DEPTH) begin
      fail($sformatf("model count of sample %0d is not held (model decided up to %0d)", n, decided));
      return 0;
    end
    return count_history[counter][n % HISTORY_DEPTH];
  endfunction

  // composite output
  logic [31:0] waiting_outputs[$];
  longint output_count = 0;
  longint checked = 0;
  longint mismatches = 0;

  always @(negedge clk_smp)
    if (smp_live) begin
      if ($isunknown(out_valid)) begin
        fail("out_valid is unknown");
      end else if (out_valid) begin
        waiting_outputs.push_back(out_data);
        output_count++;
        if (!aligned)
          find_markers(output_count - 1, out_data);
      end else begin
        if (output_count > 0)
          fail($sformatf("out_valid fell after %0d output samples", output_count));
        if (out_data !== 32'd0)
          fail($sformatf("out_data is %h while out_valid is low", out_data));
      end
      check_outputs();
    end

  function automatic void find_markers(longint n, logic [31:0] word);
    int value_i;
    bit all;
    if ($isunknown(word)) begin
      fail($sformatf("output sample %0d is %h", n, word));
      return;
    end
    value_i = int'(signed'(word[31:16]));
    if (word[15:0] != 16'd0 || value_i < 0 || value_i > 15) begin
      fail($sformatf("output sample %0d is %s before every carrier has joined", n, word_text(word)));
      return;
    end
    for (int k = 0; k < 4; k++)
      if (value_i[k]) begin
        if (join_sample[k] >= 0)
          fail($sformatf("marker of carrier %0d seen again at output sample %0d", k, n));
        join_sample[k] = n;
      end
    all = 1;
    for (int k = 0; k < 4; k++)
      if (join_sample[k] < 0)
        all = 0;
    if (all) begin
      aligned = 1;
      note($sformatf("carriers joined at composite samples %0d, %0d, %0d, %0d",
                     join_sample[0], join_sample[1], join_sample[2], join_sample[3]));
    end
  endfunction

  function automatic void check_outputs();
    if (!aligned || model == null) begin
      if (waiting_outputs.size() == WAITING_LIMIT)
        fail($sformatf("%0d output samples wait for the carriers to join", WAITING_LIMIT));
      return;
    end
    while (waiting_outputs.size() > 0) begin
      logic [31:0] word;
      int value_i;
      int value_q;
      word = waiting_outputs.pop_front();
      model_advance(checked + LOOKAHEAD + 1);
      model.output_sample(checked, value_i, value_q);
      if ($isunknown(word) || int'(signed'(word[31:16])) != value_i || int'(signed'(word[15:0])) != value_q) begin
        mismatches++;
        fail($sformatf("output sample %0d: out_data %s, model %s (composite %s)", checked, word_text(word),
                       complex_text(value_i, value_q), complex_text(model.composite_i(checked), model.composite_q(checked))));
      end
      checked++;
    end
    judge_counter_reads();
  endfunction

  // register ring
  localparam int KIND_WRITE = 0;
  localparam int KIND_VALUE = 1;
  localparam int KIND_EXACT = 2;
  localparam int KIND_COUNTER = 3;

  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    bit rejected;
    int kind;
    int expected;
    int id;
    int cycle;
    longint count;
  } frame_t;

  typedef struct {
    int counter;
    int value;
    longint sample;
    longint cycle;
  } counter_read_t;

  frame_t send_queue[$];
  frame_t in_flight[$];
  frame_t current_frame;
  bit data_next = 0;
  bit header_seen = 0;
  int ring_cycles = 0;
  int ring_live_cycle = -1;
  int next_id = 0;
  int read_results[int];
  longint dropped_sent = 0;
  longint rejected_returned = 0;
  counter_read_t counter_reads[$];

  always @(posedge clk_ring) begin
    ring_cycles++;
    if (rst_ring_n && ring_live_cycle < 0)
      ring_live_cycle = ring_cycles + 3;
  end

  always @(negedge clk_ring) begin
    if (data_next) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= current_frame.data;
      data_next = 0;
    end else if (send_queue.size() > 0) begin
      current_frame = send_queue.pop_front();
      current_frame.cycle = ring_cycles;
      in_flight.push_back(current_frame);
      ring_in_valid <= 1'b1;
      ring_in_data <= current_frame.header;
      data_next = 1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'(mix(ring_cycles));
    end
  end

  always @(negedge clk_ring)
    if (ring_live_cycle >= 0 && ring_cycles >= ring_live_cycle) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid is unknown");
      else if (ring_out_valid)
        ring_word_out(ring_out_data);
      else if (ring_out_data !== 16'd0)
        fail($sformatf("ring_out_data is %h while ring_out_valid is low", ring_out_data));
      if (in_flight.size() > 0 && ring_cycles > in_flight[0].cycle + RING_LATENCY + 1) begin
        fail($sformatf("ring frame %h %h never returned", in_flight[0].header, in_flight[0].data));
        void'(in_flight.pop_front());
        header_seen = 0;
      end
    end

  function automatic void ring_word_out(logic [15:0] word);
    frame_t frame;
    logic [15:0] expected;
    if (in_flight.size() == 0) begin
      fail($sformatf("ring word %h came out unasked", word));
      return;
    end
    frame = in_flight[0];
    if (!header_seen) begin
      expected = frame.header | 16'h4000 | (frame.rejected ? 16'h2000 : 16'h0000);
      if (ring_cycles != frame.cycle + RING_LATENCY)
        fail($sformatf("header %h came out %0d cycles after it went in", frame.header, ring_cycles - frame.cycle));
      if (word !== expected)
        fail($sformatf("%s of %s: header returned %h, expected %h", frame.header[15] ? "write" : "read",
                       register_name(frame.header[9:0]), word, expected));
      if (frame.rejected && word === expected)
        rejected_returned++;
      header_seen = 1;
      return;
    end
    void'(in_flight.pop_front());
    header_seen = 0;
    if (frame.kind == KIND_WRITE) begin
      if (word !== frame.data)
        fail($sformatf("write of %s: data returned %h, sent %h", register_name(frame.header[9:0]), word, frame.data));
      return;
    end
    if ($isunknown(word)) begin
      fail($sformatf("read of %s returned %h", register_name(frame.header[9:0]), word));
      return;
    end
    case (frame.kind)
      KIND_VALUE: read_results[frame.id] = word;
      KIND_EXACT: begin
        if (word != frame.expected)
          fail($sformatf("%s reads %s, expected %s", register_name(frame.header[9:0]), hex(word), hex(frame.expected)));
        if (frame.header[9:0] == REG_WRITES_DROPPED) begin
          writes_dropped_values.push_back(word);
          writes_dropped_at[frame.count] = word;
        end
      end
      KIND_COUNTER: begin
        counter_read_t item;
        item.counter = (frame.header[9:0] == REG_PEAKS_CANCELLED) ? 0 : 1;
        item.value = word;
        item.sample = output_count - 1;
        item.cycle = smp_cycles;
        counter_reads.push_back(item);
        judge_counter_reads();
      end
    endcase
  endfunction

  function automatic int queue_frame(bit write, int address, int data, bit rejected, int kind, int expected = 0);
    frame_t frame;
    frame.header = {write, 5'd0, 10'(address)};
    frame.data = 16'(data);
    frame.rejected = rejected;
    frame.kind = kind;
    frame.expected = expected;
    frame.id = next_id++;
    frame.count = dropped_sent;
    send_queue.push_back(frame);
    return frame.id;
  endfunction

  task automatic wait_queue_room();
    while (send_queue.size() >= 16)
      @(negedge clk_ring);
  endtask

  task automatic write_register(int address, int data);
    wait_queue_room();
    void'(queue_frame(1, address, data, 0, KIND_WRITE));
  endtask

  task automatic expect_register(int address, int expected);
    wait_queue_room();
    void'(queue_frame(0, address, mix(next_id), 0, KIND_EXACT, expected));
  endtask

  task automatic read_register(int address, output int value);
    int id;
    wait_queue_room();
    id = queue_frame(0, address, mix(next_id), 0, KIND_VALUE);
    while (!read_results.exists(id) && !finished)
      @(negedge clk_ring);
    value = read_results.exists(id) ? read_results[id] : 0;
    read_results.delete(id);
  endtask

  task automatic ring_drain();
    while ((send_queue.size() > 0 || in_flight.size() > 0) && !finished)
      @(negedge clk_ring);
  endtask

  task automatic wait_status(int mask, int value, real timeout_ns, string what);
    int status;
    realtime limit;
    limit = $realtime + timeout_ns;
    do begin
      read_register(REG_STATUS, status);
      if ((status & mask) == value)
        return;
    end while ($realtime < limit && !finished);
    fail($sformatf("%s: STATUS stayed %s", what, hex(status)));
  endtask

  // counter reads against the model
  int counter_address[2] = '{REG_PEAKS_CANCELLED, REG_PEAKS_DROPPED};
  longint counter_reads_judged[2] = '{0, 0};
  int last_value[2] = '{0, 0};
  longint last_low[2] = '{0, 0};
  longint last_high[2] = '{0, 0};
  longint first_full_cycle[2] = '{-1, -1};
  longint first_full_high[2] = '{0, 0};
  longint held_reads[2] = '{0, 0};
  longint events_while_full[2] = '{0, 0};
  longint last_below_cycle[2] = '{-1, -1};
  int last_below_value[2] = '{0, 0};

  function automatic void judge_counter_reads();
    while (counter_reads.size() > 0 && aligned && model != null) begin
      counter_read_t item;
      longint low;
      longint high;
      string name;
      item = counter_reads[0];
      if (item.sample + SHOWN_AFTER + 2 > checked + HISTORY - 256)
        return;
      void'(counter_reads.pop_front());
      model_advance(item.sample + SHOWN_AFTER + 2);
      low = count_at(item.counter, item.sample + SHOWN_BEFORE);
      high = count_at(item.counter, item.sample + SHOWN_AFTER);
      name = register_name(counter_address[item.counter]);
      counter_reads_judged[item.counter]++;
      last_value[item.counter] = item.value;
      last_low[item.counter] = low;
      last_high[item.counter] = high;
      if (saturate(low) == FULL && item.value != FULL)
        fail($sformatf("%s is not held at 0xFFFF: reads %s at clk_smp cycle %0d, after %0d events in the model",
                       name, hex(item.value), item.cycle, low));
      else if (item.value < saturate(low) || item.value > saturate(high))
        fail($sformatf("%s reads %s at clk_smp cycle %0d, model %s to %s", name, hex(item.value), item.cycle,
                       hex(saturate(low)), hex(saturate(high))));
      if (item.value != FULL) begin
        last_below_cycle[item.counter] = item.cycle;
        last_below_value[item.counter] = item.value;
      end
      if (low >= FULL && item.value == FULL) begin
        if (first_full_cycle[item.counter] < 0) begin
          first_full_cycle[item.counter] = item.cycle;
          first_full_high[item.counter] = high;
        end else if (low > first_full_high[item.counter]) begin
          held_reads[item.counter]++;
          events_while_full[item.counter] = low - first_full_high[item.counter];
        end
      end
    end
  endfunction

  function automatic bit counter_held(int counter);
    return held_reads[counter] > 0 && events_while_full[counter] >= extra_events;
  endfunction

  // the frame carries the number of dropped writes queued ahead of it
  task automatic expect_writes_dropped();
    writes_dropped_expected.push_back(saturate(dropped_sent));
    expect_register(REG_WRITES_DROPPED, saturate(dropped_sent));
  endtask

  // resets: all three together, then each released in turn
  task automatic reset_all();
    rst_smp_n = 0;
    rst_mod_n = 0;
    rst_ring_n = 0;
    #(200.0);
    rst_ring_n = 1;
    #(3.1);
    rst_mod_n = 1;
    #(2.3);
    rst_smp_n = 1;
  endtask

  // setup
  task automatic read_generators();
    int value;
    read_register(REG_ID, value);
    if (value[15:8] != 8'hCF || value[7:0] < 2 || value[7:0] > 4) begin
      fail($sformatf("ID reads %s", hex(value)));
      generators = 2;
    end else begin
      generators = value[7:0];
    end
    if (expected_generators != 0 && generators != expected_generators)
      fail($sformatf("ID reads %s, expected %s for %0d generators", hex(value), hex('hCF00 + expected_generators),
                     expected_generators));
    note($sformatf("ID reads %s, %0d generators", hex(value), generators));
  endtask

  task automatic load_table();
    logic [31:0] taps[128];
    $readmemh(table_file, taps);
    for (int j = 0; j < 128; j++)
      if ($isunknown(taps[j]))
        fail($sformatf("%s: tap %0d missing", table_file, j));
    if (taps[64] !== 32'h4000_0000)
      fail($sformatf("%s: centre tap is %h, not 16384 + j0", table_file, taps[64]));
    for (int j = 0; j < 128; j++) begin
      write_register(REG_TABLE_I, taps[j][31:16]);
      write_register(REG_TABLE + 128 + j, taps[j][15:0]);
      model.set_tap(1, j, int'(signed'(taps[j][31:16])), int'(signed'(taps[j][15:0])));
    end
  endtask

  // Plan in copy 1, swapped in by the start flag of carrier 0's first sample, with the carriers and
  // CFR enabled by the same transfer. The datapath sees zeros up to that transfer, so the model
  // takes it at sample 0.
  task automatic start_plan();
    cfr_config values;
    model = new(generators);
    values = new();
    values.cfr_enable = 1;
    values.adapt_enable = 0;
    values.carrier_enable = 4'b1111;
    values.start_level = START_LEVEL;
    values.threshold_init = THRESHOLD;
    for (int k = 0; k < 4; k++)
      values.share[1][k] = SHARE;

    wait_status('h8, 'h8, 5000.0, "copy 1 writable after reset");
    write_register(REG_START_LEVEL, START_LEVEL);
    write_register(REG_THR_INIT, THRESHOLD);
    for (int k = 0; k < 4; k++)
      write_register(REG_SHARE + 4 + k, SHARE);
    load_table();
    write_register(REG_CTRL, values.ctrl_word());
    write_register(REG_SWAP, 'h7);
    ring_drain();

    model.transfer(values, 1, 1);
    model.arm_swap();
  endtask

  // dropped writes, alternately to the active copy's table and to its energy shares
  task automatic queue_dropped_write();
    int unsigned hash;
    hash = mix(32'(dropped_sent) ^ 32'h5EED_0000 ^ seed);
    wait_queue_room();
    if (dropped_sent % 2 == 0)
      void'(queue_frame(1, REG_TABLE + 128 + int'(hash % 128), hash >> 8, 1, KIND_WRITE));
    else
      void'(queue_frame(1, REG_SHARE + 4 + int'(hash % 4), hash >> 8, 1, KIND_WRITE));
    dropped_sent++;
  endtask

  task automatic drop_writes();
    for (longint w = 1; w <= FULL + writes_past && !finished; w++) begin
      queue_dropped_write();
      if (w == FULL - 1 || w == FULL || w == FULL + writes_past || w % 8192 == 0)
        expect_writes_dropped();
    end
    ring_drain();
    note($sformatf("%0d writes dropped, %0d answered with REJECTED", dropped_sent, rejected_returned));
  endtask

  bit reading = 0;

  task automatic read_counters();
    while (reading && !finished) begin
      repeat (READ_PERIOD) @(posedge clk_smp);

      // no wait for room, since the stream of dropped writes would take every free place first
      void'(queue_frame(0, REG_PEAKS_CANCELLED, mix(next_id), 0, KIND_COUNTER));
      void'(queue_frame(0, REG_PEAKS_DROPPED, mix(next_id), 0, KIND_COUNTER));
    end
  endtask

  // final state, read through the ring
  task automatic final_reads();
    int status;
    for (int k = 0; k < 4; k++)
      expect_register(REG_UNDERRUNS + k, 0);
    for (int k = 0; k < 4; k++) begin
      expect_register(REG_SHARE + k, 0);
      expect_register(REG_SHARE + 4 + k, SHARE);
    end
    expect_register(REG_THRESHOLD, THRESHOLD);
    expect_register(REG_ID, 'hCF00 + generators);
    expect_writes_dropped();
    void'(queue_frame(0, REG_PEAKS_CANCELLED, mix(next_id), 0, KIND_COUNTER));
    void'(queue_frame(0, REG_PEAKS_DROPPED, mix(next_id), 0, KIND_COUNTER));
    read_register(REG_STATUS, status);
    status_word = status;
    if (status[1:0] != 2'b10)
      fail($sformatf("STATUS %s: copy 1 is not active with no swap armed", hex(status)));
    if (status[3:2] != 2'b01)
      fail($sformatf("STATUS %s: copy 0 should be writable and copy 1 not", hex(status)));
    if (!status[4] || !status[12])
      fail($sformatf("STATUS %s: the dropped-write and dropped-peak flags are not both set", hex(status)));
    if (status[11:8] != 4'd0)
      fail($sformatf("STATUS %s: an underrun flag is set", hex(status)));
    ring_drain();
  endtask

  // a pass needs every piece of evidence, not only the absence of failures
  function automatic void judge_evidence();
    for (int counter = 0; counter < 2; counter++)
      if (!counter_held(counter))
        fail($sformatf("%s was not seen held at 0xFFFF over %0d further events", register_name(counter_address[counter]),
                       extra_events));
    if (dropped_sent != FULL + writes_past || rejected_returned != dropped_sent)
      fail($sformatf("%0d writes dropped and %0d answered with REJECTED, expected %0d", dropped_sent, rejected_returned,
                     FULL + writes_past));
    if (writes_dropped_values.size() != writes_dropped_expected.size() || writes_dropped_values != writes_dropped_expected)
      fail($sformatf("WRITES_DROPPED reads %p, expected %p", writes_dropped_values, writes_dropped_expected));
    if (mismatches == 0 && checked + 200 < output_count)
      fail($sformatf("only %0d of %0d output samples compared", checked, output_count));
  endfunction

  // results, with the verdict in the last five lines
  function automatic void report_counter(int counter);
    string name;
    name = register_name(counter_address[counter]);
    $display("RESULT %s: event 65535 at composite sample %0d, %0d events in the model at the end, %0d reads judged",
             name, full_sample[counter], (counter == 0) ? model.peaks_cancelled : model.peaks_dropped,
             counter_reads_judged[counter]);
    $display("RESULT %s: last read below 0xFFFF was %s at clk_smp cycle %0d", name, hex(last_below_value[counter]),
             last_below_cycle[counter]);
  endfunction

  function automatic void summarize_counter(int counter);
    if (first_full_cycle[counter] < 0)
      $display("RESULT %s: never read at 0xFFFF", register_name(counter_address[counter]));
    else
      $display("RESULT %s: 0xFFFF from clk_smp cycle %0d, %0d later reads at 0xFFFF over %0d further events",
               register_name(counter_address[counter]), first_full_cycle[counter], held_reads[counter],
               events_while_full[counter]);
  endfunction

  function automatic string dropped_text(longint count);
    return writes_dropped_at.exists(count) ? hex(writes_dropped_at[count]) : "no read";
  endfunction

  function automatic void finish_run();
    finished = 1;
    if (model != null) begin
      report_counter(0);
      report_counter(1);
    end
    $display("RESULT WRITES_DROPPED: %0d writes dropped, %0d answered with REJECTED, reads %p", dropped_sent,
             rejected_returned, writes_dropped_values);
    $display("RESULT STATUS at the end %s, output samples %0d", hex(status_word), output_count);
    $display("RESULT %0d generators, %0d clk_smp cycles in the reset epoch", generators, smp_cycles);
    summarize_counter(0);
    summarize_counter(1);
    $display("RESULT WRITES_DROPPED: %s after %0d dropped writes, %s after %0d, %s after %0d",
             dropped_text(FULL - 1), FULL - 1, dropped_text(FULL), FULL, dropped_text(FULL + writes_past), FULL + writes_past);
    if (failures == 0) begin
      $display("SATURATION PASS: %0d clk_smp cycles, %0d output samples compared, 0 mismatches", smp_cycles, checked);
      $finish;
    end else begin
      $display("SATURATION FAIL: %0d failures, %0d clk_smp cycles, %0d output samples compared, %0d mismatches",
               failures, smp_cycles, checked, mismatches);
      $fatal(1, "saturation run failed");
    end
  endfunction

  // cycle limit
  always @(posedge clk_smp)
    if (smp_live && cycle_limit > 0 && smp_cycles == cycle_limit && !finished) begin
      fail($sformatf("no saturation of every counter within %0d clk_smp cycles", cycle_limit));
      finish_run();
    end

  // progress
  always @(posedge clk_smp)
    if (smp_live && smp_cycles % PROGRESS_PERIOD == 0 && smp_cycles > 0 && !finished)
      note($sformatf("cycle %0d: PEAKS_CANCELLED %s (model %0d), PEAKS_DROPPED %s (model %0d), %0d samples compared",
                     smp_cycles, hex(last_value[0]), last_low[0], hex(last_value[1]), last_low[1], checked));

  initial begin
    void'($value$plusargs("generators=%d", expected_generators));
    void'($value$plusargs("extra_events=%d", extra_events));
    void'($value$plusargs("writes_past=%d", writes_past));
    void'($value$plusargs("failure_limit=%d", failure_limit));
    void'($value$plusargs("table=%s", table_file));

    reset_all();
    wait (ring_live_cycle >= 0 && ring_cycles >= ring_live_cycle);
    read_generators();

    // PEAKS_CANCELLED grows by at most GENERATORS per 128 samples
    cycle_limit = longint'(FULL) * 128 / generators * 5 / 4 + 200000;
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    note($sformatf("cycle limit %0d", cycle_limit));

    start_plan();
    repeat (20000)
      if (!aligned)
        @(posedge clk_smp);
    if (!aligned) begin
      fail("the carriers' markers did not all reach the output within 20000 cycles");
      finish_run();
    end
    wait_status('h3, 'h2, 5000.0, "copy 1 active after the swap");

    reading = 1;
    fork
      read_counters();
    join_none
    drop_writes();
    while (!finished && !(counter_held(0) && counter_held(1)))
      repeat (1024) @(posedge clk_smp);
    reading = 0;

    if (!finished) begin
      final_reads();
      while (counter_reads.size() > 0 && !finished)
        @(posedge clk_smp);
      judge_evidence();
      if (!finished)
        finish_run();
    end
  end

endmodule
