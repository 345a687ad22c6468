`timescale 1ns/1ps

module chabazite_tb;
  import cfr_model_pkg::*;

  // minimum reset lengths of the specification
  localparam real MOD_RESET_NS = 30.0;
  localparam real SMP_RESET_NS = 100.0;
  localparam real RING_RESET_NS = 100.0;

  localparam int ENTRIES = 131072;
  localparam int SAMPLES = 262144;
  localparam int READ_EDGE = 3;
  localparam int OUTPUT_EDGE = 94;
  localparam int RING_LATENCY = 3;
  localparam real PI = 3.14159265358979;

  localparam int REG_ID = 'h000;
  localparam int REG_CTRL = 'h001;
  localparam int REG_START_LEVEL = 'h002;
  localparam int REG_THR_INIT = 'h003;
  localparam int REG_THR_MIN = 'h004;
  localparam int REG_THR_MAX = 'h005;
  localparam int REG_THR_STEP = 'h006;
  localparam int REG_ENERGY_FLOOR = 'h007;
  localparam int REG_EVM_BUDGET = 'h008;
  localparam int REG_COMMIT = 'h00C;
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

  localparam int LOAD_THR = 2;
  localparam int CLEAR = 4;

  localparam int EVENT_JOIN = 0;
  localparam int EVENT_LEAVE = 1;
  localparam int EVENT_RESUME = 2;
  localparam int EVENT_CONFIG = 3;
  localparam int EVENT_HICCUP = 4;

  // ports
  logic clk_smp = 0;
  logic clk_mod = 0;
  logic clk_ring = 0;
  logic scan_clk = 0;
  logic rst_smp_n = 0;
  logic rst_mod_n = 0;
  logic rst_ring_n = 0;
  logic [3:0] car_valid = 0;
  logic [31:0] car_data[4];
  logic [3:0] car_start = 0;
  wire [3:0] car_ready;
  wire out_valid;
  wire [31:0] out_data;
  logic ring_in_valid = 0;
  logic [15:0] ring_in_data = 0;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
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
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run control
  string test_name;
  int generators = 3;
  int seed;
  int failures = 0;
  real smp_period = 6.944;
  real mod_period = 6.667;
  real ring_period = 20.0;
  real watchdog_ns = 2000000.0;

  // extra clk cycles that a synchronizer may take, one where the simulation models metastability
  int sync_slack = 0;

  // the functional clocks stop low while a scan case runs, and scan_clk runs only then
  localparam real SCAN_PERIOD = 40.0;
  bit functional_clocks_stopped = 0;
  bit scan_clock_running = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 12)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    if (failures == 12) begin
      $display("BENCH FAIL: stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic string complex_text(int value_i, int value_q);
    return $sformatf("%0d%s%0dj", value_i, (value_q < 0) ? "-" : "+", (value_q < 0) ? -value_q : value_q);
  endfunction

  function automatic string word_text(logic [31:0] word);
    if ($isunknown(word))
      return $sformatf("%h", word);
    return complex_text(int'(signed'(word[31:16])), int'(signed'(word[15:0])));
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // random numbers
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic real random_unit();
    return real'(random_word()) / 4294967296.0;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // clocks
  initial begin
    real offset_mod;
    real offset_ring;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", smp_period))
      smp_period = 6.944;
    void'($value$plusargs("mod_period_ns=%f", mod_period));
    if (!$value$plusargs("sync_slack=%d", sync_slack))
      sync_slack = 0;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    void'(random_word());
    offset_mod = 0.5 + 5.0 * random_unit();
    offset_ring = 0.5 + 15.0 * random_unit();
    fork
      forever #(smp_period / 2.0) clk_smp = ~clk_smp & ~functional_clocks_stopped;
      begin
        #(offset_mod);
        forever #(mod_period / 2.0) clk_mod = ~clk_mod & ~functional_clocks_stopped;
      end
      begin
        #(offset_ring);
        forever #(ring_period / 2.0) clk_ring = ~clk_ring & ~functional_clocks_stopped;
      end
      forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk & scan_clock_running;
    join_none
  end

  initial begin
    #1;
    #(watchdog_ns);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // clock edges and resets
  int smp_edges = 0;
  int smp_reset_edges = 0;
  bit smp_released = 0;
  realtime smp_edge_time = 0;
  realtime mod_edge_time = 0;
  realtime ring_edge_time = 0;
  int mod_reset_edges = 0;
  int mod_release_edges = 100;
  int mod_smp_release_edges = 100;

  // the count is cleared at every edge outside the reset, so a check in the time step in which
  // rst_smp_n falls never sees the count of the reset before
  always @(posedge clk_smp) begin
    smp_edge_time = $realtime;
    smp_edges++;
    if (!rst_smp_n)
      smp_reset_edges++;
    else
      smp_reset_edges = 0;
  end

  always @(negedge rst_smp_n)
    smp_reset_edges = 0;

  always @(posedge clk_mod) begin
    mod_edge_time = $realtime;
    if (!rst_mod_n)
      mod_reset_edges++;
    else
      mod_release_edges++;
    if (rst_smp_n)
      mod_smp_release_edges++;
  end

  realtime mod_assert_time = 0;

  always @(negedge rst_mod_n) begin
    mod_reset_edges = 0;
    mod_assert_time = $realtime;
  end

  realtime mod_release_time = -1.0;

  always @(posedge rst_mod_n) begin
    mod_release_edges = 0;
    mod_release_time = $realtime;
  end

  // rst_smp_n may reach the write side through clk_smp, so ready is given three edges of each clock to fall
  realtime smp_assert_time = 0;

  always @(negedge rst_smp_n) begin
    smp_assert_time = $realtime;
  end

  realtime smp_release_time = -1.0;

  always @(posedge rst_smp_n) begin
    mod_smp_release_edges = 0;
    smp_release_time = $realtime;
  end

  // registered outputs
  always @(out_valid or out_data)
    if (smp_released && !functional_clocks_stopped && $realtime != smp_edge_time && $realtime > 0)
      fail($sformatf("out_valid or out_data changed away from a clk_smp edge"));

  always @(car_ready)
    if (smp_released && !functional_clocks_stopped && $realtime != mod_edge_time && $realtime > 0)
      fail($sformatf("car_ready %b changed away from a clk_mod edge", car_ready));

  always @(ring_out_valid or ring_out_data)
    if (smp_released && !functional_clocks_stopped && $realtime != ring_edge_time && $realtime > 0)
      fail("ring output changed away from a clk_ring edge");

  // in scan mode every output moves only at a scan_clk edge
  realtime scan_edge_time = -1.0;
  int scan_edges = 0;
  bit scan_outputs_checked = 0;

  always @(posedge scan_clk) begin
    scan_edge_time = $realtime;
    scan_edges++;
  end

  always @(out_valid or out_data or car_ready or ring_out_valid or ring_out_data)
    if (scan_outputs_checked && $realtime != scan_edge_time)
      fail("an output changed away from a scan_clk edge in scan mode");

  // scan_out stays low in functional mode
  always @(negedge clk_ring) begin
    scan_in <= random_word();
    if (scan_out !== 8'd0 && smp_released)
      fail($sformatf("scan_out is %h in functional mode", scan_out));
  end

  // carrier sources

  real carrier_offset[4] = '{-0.30, -0.10, 0.10, 0.30};
  real carrier_phase[4] = '{0.0, 1.0, 2.0, 3.0};
  real carrier_amplitude[4] = '{0.0, 0.0, 0.0, 0.0};
  real phase_noise = 0.8;
  logic [32:0] script[4][$];
  bit start_request[4];
  bit carrier_drive[4];
  logic [32:0] offered[4];
  bit offer_valid[4];

  logic [32:0] accepted[4][];
  int accepted_count[4];

  bit segment_break[4];
  realtime segment_break_time[4];
  bit segment_check_ready[4];
  int segment_start[4];
  int segment_count[4];
  bit segment_joined[4];
  bit resume_pending[4];
  int datapath_start_level = 16;

  // CTRL bits as last transferred
  bit [3:0] datapath_enable = 0;
  realtime enable_change_time[4];

  function automatic logic [32:0] background_sample(int k);
    int value_i;
    int value_q;
    logic [32:0] entry;
    carrier_phase[k] += 2.0 * PI * carrier_offset[k] + phase_noise * (random_unit() - 0.5);
    if (carrier_phase[k] > PI)
      carrier_phase[k] -= 2.0 * PI;
    if (carrier_phase[k] < -PI)
      carrier_phase[k] += 2.0 * PI;
    value_i = int'(carrier_amplitude[k] * $cos(carrier_phase[k]));
    value_q = int'(carrier_amplitude[k] * $sin(carrier_phase[k]));
    entry = {start_request[k], value_i[15:0], value_q[15:0]};
    start_request[k] = 0;
    return entry;
  endfunction

  function automatic logic [32:0] next_sample(int k);
    if (script[k].size() > 0)
      return script[k].pop_front();
    return background_sample(k);
  endfunction

  always @(negedge clk_mod) begin
    for (int k = 0; k < 4; k++) begin
      if (!offer_valid[k] && carrier_drive[k]) begin
        offered[k] = next_sample(k);
        offer_valid[k] = 1;
      end
      car_valid[k] <= carrier_drive[k];
      if (carrier_drive[k]) begin
        car_data[k] <= offered[k][31:0];
        car_start[k] <= offered[k][32];
      end else begin
        car_data[k] <= random_word();
        car_start[k] <= random_word() % 2;
      end
    end
  end

  function automatic int start_entries();
    return (datapath_start_level == 0) ? 1 : datapath_start_level;
  endfunction

  // the port register takes a sample at its transfer edge, so the buffer write is one clk_mod edge later
  bit join_due[4];

  always @(posedge clk_mod) begin
    register_joins();
    for (int k = 0; k < 4; k++) begin
      string reason;
      reason = "";
      if (!rst_mod_n && mod_assert_time >= mod_release_time && mod_reset_edges >= 3 + sync_slack)
        reason = "rst_mod_n is asserted";
      if (rst_mod_n && mod_release_edges >= 1 && mod_release_edges <= 3)
        reason = "rst_mod_n was released less than three edges ago";
      if (!rst_smp_n && smp_assert_time >= smp_release_time && $realtime > smp_assert_time + 3 * smp_period + 3 * mod_period)
        reason = "rst_smp_n is asserted";
      if (rst_smp_n && mod_smp_release_edges >= 1 && mod_smp_release_edges <= 3)
        reason = "rst_smp_n was released less than three edges ago";
      if (!datapath_enable[k] && $realtime > enable_change_time[k] + 1000.0)
        reason = "the carrier is disabled";
      if (segment_break[k] && segment_check_ready[k] && $realtime > segment_break_time[k]) begin
        segment_check_ready[k] = 0;
        if (reason == "")
          reason = "its buffer is being emptied";
      end
      if (smp_released && $isunknown(car_ready[k]))
        fail($sformatf("car%0d_ready is unknown", k));
      if (reason != "" && car_ready[k] !== 1'b0)
        fail($sformatf("car%0d_ready is high while %s", k, reason));
      if (car_valid[k] && car_ready[k] === 1'b1 && smp_released)
        accept(k);
    end
  end

  // reference model and carrier alignment

  class stream_state;
    bit joined[4];
    longint join_sample[4];
    int read_index[4];
    int gap_index[4];
    longint underruns[4];
    int join_index[4];
    int joins[4];
    bit hiccup[4];
    longint leave_sample[4];

    function new();
      for (int k = 0; k < 4; k++) begin
        joined[k] = 0;
        join_sample[k] = -1;
        read_index[k] = 0;
        gap_index[k] = -1;
        underruns[k] = 0;
        join_index[k] = 0;
        joins[k] = 0;
        hiccup[k] = 0;
        leave_sample[k] = -1;
      end
    endfunction

    function void copy_from(stream_state other);
      joined = other.joined;
      join_sample = other.join_sample;
      read_index = other.read_index;
      gap_index = other.gap_index;
      underruns = other.underruns;
      join_index = other.join_index;
      joins = other.joins;
      hiccup = other.hiccup;
      leave_sample = other.leave_sample;
    endfunction

  endclass

  typedef struct {
    int kind;
    int carrier;
    bit [3:0] mask;
    int index;
    longint low;
    longint high;
    longint at;
    bit resolved;
    bit optional;
    bit unique_match;
    int edge_reference;
    int settings_index;
    bit load_threshold;
    bit clear;
    bit arm_swap;
    string name;
  } event_t;

  cfr_model model;
  stream_state stream;
  event_t events[$];
  cfr_config event_settings[$];
  logic [31:0] observed[];
  int observed_count = 0;
  longint pushed = 0;
  longint checked = 0;
  longint checked_total = 0;
  longint unchecked_total = 0;
  bit checker_hold = 1;
  bit checker_dead = 0;
  int epoch = 0;
  int tag_index[4] = '{-1, -1, -1, -1};
  longint tag_sample[4] = '{-1, -1, -1, -1};

  // reload contents after rst_smp_n
  cfr_config last_transfer;
  realtime ring_reset_time = -1.0e9;

  initial begin
    model = new(3);
    stream = new();
    last_transfer = new();
    observed = new[SAMPLES];
    for (int k = 0; k < 4; k++) begin
      accepted[k] = new[ENTRIES];
      accepted_count[k] = 0;
      segment_break[k] = 1;
      segment_break_time[k] = 0;
      segment_check_ready[k] = 0;
      segment_joined[k] = 0;
      resume_pending[k] = 0;
      join_due[k] = 0;
      segment_start[k] = 0;
      segment_count[k] = 0;
      carrier_drive[k] = 0;
      offer_valid[k] = 0;
      start_request[k] = 0;
      enable_change_time[k] = 0;
      car_data[k] = 0;
    end
  end

  function automatic longint sample_now();
    return longint'(smp_edges) - READ_EDGE;
  endfunction

  function automatic longint samples_in(real nanoseconds);
    return longint'($ceil(nanoseconds / smp_period));
  endfunction

  function automatic void add_event(event_t item);
    if (item.low < pushed) begin
      fail($sformatf("%s registered after its first candidate sample %0d (model at %0d)", item.name, item.low, pushed));
      item.low = pushed;
      if (item.high < item.low)
        item.high = item.low;
    end
    item.resolved = 0;
    item.at = -1;
    events.push_back(item);
  endfunction

  function automatic event_t blank_event(int kind, string name);
    event_t item;
    item.kind = kind;
    item.carrier = 0;
    item.mask = 0;
    item.index = 0;
    item.low = 0;
    item.high = 0;
    item.at = -1;
    item.resolved = 0;
    item.optional = 0;
    item.unique_match = 1;
    item.edge_reference = 0;
    item.settings_index = -1;
    item.load_threshold = 0;
    item.clear = 0;
    item.arm_swap = 0;
    item.name = name;
    return item;
  endfunction

  function automatic void register_joins();
    for (int k = 0; k < 4; k++)
      if (join_due[k]) begin
        event_t item;
        join_due[k] = 0;
        item = blank_event(EVENT_JOIN, $sformatf("join of carrier %0d", k));
        item.carrier = k;
        item.index = segment_start[k];
        item.edge_reference = smp_edges;
        item.low = longint'(smp_edges) + 1 - READ_EDGE;
        item.high = longint'(smp_edges) + 8 - READ_EDGE;
        // a carrier whose disable is on its way may be left before it joins
        item.optional = !datapath_enable[k];
        add_event(item);
        if (start_entries() <= 2)
          add_hiccups(k, item.low, item.high);
      end
  endfunction

  // Where the simulation lets the write pointer's synchronizer take a cycle more, a carrier that
  // reads with one entry to spare or none may underrun once or twice more, each time slipping a sample.
  function automatic void add_hiccups(int k, longint low, longint high);
    if (sync_slack == 0)
      return;
    for (int h = 0; h < 2; h++) begin
      event_t item;
      item = blank_event(EVENT_HICCUP, $sformatf("extra underrun %0d of carrier %0d", h, k));
      item.carrier = k;
      item.optional = 1;
      item.unique_match = 0;
      item.low = low + 1;
      item.high = high + 40;
      add_event(item);
    end
  endfunction

  function automatic void accept(int k);
    int index;
    event_t item;
    index = accepted_count[k];
    if (index >= ENTRIES) begin
      fail($sformatf("carrier %0d accepted more than %0d samples", k, ENTRIES));
      return;
    end
    accepted[k][index] = offered[k];
    accepted_count[k] = index + 1;
    offer_valid[k] = 0;

    if (segment_break[k] && $realtime > segment_break_time[k]) begin
      segment_break[k] = 0;
      segment_start[k] = index;
      segment_count[k] = 0;
      segment_joined[k] = 0;
    end

    if (resume_pending[k]) begin
      resume_pending[k] = 0;
      item = blank_event(EVENT_RESUME, $sformatf("resume of carrier %0d", k));
      item.carrier = k;
      item.index = index;
      item.unique_match = 0;
      item.edge_reference = smp_edges;
      item.low = longint'(smp_edges) + 1 - READ_EDGE;
      item.high = longint'(smp_edges) + 8 - READ_EDGE;
      add_event(item);
      add_hiccups(k, item.low, item.high);
    end

    segment_count[k]++;
    if (!segment_break[k] && !segment_joined[k] && segment_count[k] >= start_entries()) begin
      segment_joined[k] = 1;
      join_due[k] = 1;
    end
  endfunction

  // one composite sample
  function automatic bit push_sample(cfr_model target, stream_state state, bit live);
    int value_i[4];
    int value_q[4];
    bit start;
    start = 0;
    for (int k = 0; k < 4; k++) begin
      value_i[k] = 0;
      value_q[k] = 0;
      if (state.leave_sample[k] >= 0 && target.sample_count >= state.leave_sample[k]) begin
        state.joined[k] = 0;
        state.leave_sample[k] = -1;
      end
      if (!state.joined[k])
        continue;
      if (state.hiccup[k]) begin
        state.hiccup[k] = 0;
        state.underruns[k]++;
        continue;
      end
      if (state.gap_index[k] >= 0 && state.read_index[k] >= state.gap_index[k]) begin
        state.underruns[k]++;
        continue;
      end
      if (state.read_index[k] >= accepted_count[k]) begin
        if (live)
          fail($sformatf("carrier %0d: sample %0d reads entry %0d, but only %0d were accepted",
                         k, target.sample_count, state.read_index[k], accepted_count[k]));
        return 0;
      end
      begin
        logic [32:0] entry;
        entry = accepted[k][state.read_index[k]];
        if (live && state.read_index[k] == tag_index[k])
          tag_sample[k] = target.sample_count;
        state.read_index[k]++;
        value_i[k] = int'(signed'(entry[31:16]));
        value_q[k] = int'(signed'(entry[15:0]));
        start = start | entry[32];
      end
    end
    target.push(value_i, value_q, start);
    return 1;
  endfunction

  function automatic void apply_event(event_t item, cfr_model target, stream_state state);
    case (item.kind)
      EVENT_JOIN: begin
        state.joined[item.carrier] = 1;
        state.leave_sample[item.carrier] = -1;
        state.join_sample[item.carrier] = target.sample_count;
        state.read_index[item.carrier] = item.index;
        state.join_index[item.carrier] = item.index;
        state.joins[item.carrier]++;
        state.gap_index[item.carrier] = -1;
      end
      EVENT_LEAVE: begin
        for (int k = 0; k < 4; k++)
          if (item.mask[k]) begin
            state.joined[k] = 0;
            state.leave_sample[k] = -1;
          end
      end
      EVENT_RESUME: begin
        state.gap_index[item.carrier] = -1;
      end
      EVENT_HICCUP: begin
        state.hiccup[item.carrier] = 1;
      end
      EVENT_CONFIG: begin
        cfr_config values;
        values = event_settings[item.settings_index];
        target.transfer(values, item.load_threshold, item.clear);
        // the threshold is registered beside the next composite sample, while the samples that were
        // read before the load still reach the composite with the carrier it disables
        for (int k = 0; k < 4; k++)
          if (!values.carrier_enable[k] && state.joined[k] && state.leave_sample[k] < 0)
            state.leave_sample[k] = target.sample_count + READ_EDGE;
        if (item.clear)
          for (int k = 0; k < 4; k++)
            state.underruns[k] = 0;
        if (item.arm_swap)
          target.arm_swap();
      end
      default: ;
    endcase
  endfunction

  function automatic void apply_due(cfr_model target, stream_state state, longint n);
    for (int e = 0; e < events.size(); e++)
      if (events[e].resolved && events[e].at == n)
        apply_event(events[e], target, state);
  endfunction

  function automatic bit output_matches(cfr_model target, longint n);
    int value_i;
    int value_q;
    target.output_sample(n, value_i, value_q);
    return observed[n] === {value_i[15:0], value_q[15:0]};
  endfunction

  // event location
  int group[$];
  longint group_choice[8];
  longint group_first[8];
  longint group_low[8];
  longint group_high[8];
  int group_match_count;

  // One model and one stream for every trial, filled as cfr_model::clone fills a new one, because a
  // search of many placements otherwise leaves a copy of the model per trial to the collector.
  cfr_model trial_model;
  stream_state trial_stream;

  function automatic void fill_trial(output cfr_model trial, output stream_state state);
    if (trial_model == null || trial_model.generators != model.generators) begin
      trial_model = model.clone();
      trial_stream = new();
    end
    trial = trial_model;
    trial.settings.copy_from(model.settings);
    trial.pulse_i = model.pulse_i;
    trial.pulse_q = model.pulse_q;
    trial.sample_count = model.sample_count;
    trial.x_i = model.x_i;
    trial.x_q = model.x_q;
    trial.threshold_of = model.threshold_of;
    trial.copy_of = model.copy_of;
    trial.power_of = model.power_of;
    trial.cancel_i = model.cancel_i;
    trial.cancel_q = model.cancel_q;
    trial.grant_sample = model.grant_sample;
    trial.grant_copy = model.grant_copy;
    trial.active_copy = model.active_copy;
    trial.swap_armed = model.swap_armed;
    trial.threshold = model.threshold;
    trial.signal_energy = model.signal_energy;
    trial.error_energy = model.error_energy;
    trial.peaks_cancelled = model.peaks_cancelled;
    trial.peaks_dropped = model.peaks_dropped;
    trial.threshold_steps_up = model.threshold_steps_up;
    trial.threshold_steps_down = model.threshold_steps_down;
    state = trial_stream;
    state.copy_from(stream);
  endfunction

  function automatic bit run_trial(int depth, longint last_push, longint last_compare, bit verbose);
    cfr_model trial;
    stream_state state;
    fill_trial(trial, state);
    for (longint n = pushed; n <= last_push; n++) begin
      longint output_index;
      apply_due(trial, state, n);
      for (int g = 0; g < depth; g++)
        if (group_choice[g] == n)
          apply_event(events[group[g]], trial, state);
      if (!push_sample(trial, state, 0)) begin
        if (verbose)
          note($sformatf("  no carrier data for sample %0d", n));
        return 0;
      end
      output_index = n - LOOKAHEAD;
      if (output_index >= checked && output_index <= last_compare && !output_matches(trial, output_index)) begin
        if (verbose) begin
          int value_i;
          int value_q;
          trial.output_sample(output_index, value_i, value_q);
          note($sformatf("  sample %0d: expected %s, observed %s", output_index,
                         complex_text(value_i, value_q), word_text(observed[output_index])));
        end
        return 0;
      end
    end
    return 1;
  endfunction

  // output distance, zero on a match
  function automatic longint trial_error(longint horizon);
    cfr_model trial;
    stream_state state;
    longint error;
    fill_trial(trial, state);
    error = 0;
    for (longint n = pushed; n <= horizon + LOOKAHEAD; n++) begin
      longint output_index;
      apply_due(trial, state, n);
      for (int g = 0; g < group.size(); g++)
        if (group_choice[g] == n)
          apply_event(events[group[g]], trial, state);
      if (!push_sample(trial, state, 0))
        return 64'h7FFF_FFFF_FFFF;
      output_index = n - LOOKAHEAD;
      if (output_index >= checked && output_index <= horizon) begin
        int value_i;
        int value_q;
        int error_i;
        int error_q;
        trial.output_sample(output_index, value_i, value_q);
        error_i = value_i - int'(signed'(observed[output_index][31:16]));
        error_q = value_q - int'(signed'(observed[output_index][15:0]));
        error += ((error_i < 0) ? -error_i : error_i) + ((error_q < 0) ? -error_q : error_q);
      end
    end
    return error;
  endfunction

  // coordinate descent over the group
  function automatic bit descend(longint horizon);
    longint best_error;
    longint best;
    longint previous;
    foreach (group[g]) begin
      int e;
      e = group[g];
      group_choice[g] = events[e].low;
      if (events[e].kind == EVENT_JOIN && events[e].low + 3 <= events[e].high)
        group_choice[g] = events[e].low + 3;
      if (events[e].kind == EVENT_HICCUP)
        group_choice[g] = -2;
    end
    for (int sweep = 0; sweep < 6; sweep++) begin
      bit changed;
      changed = 0;
      foreach (group[g]) begin
        longint top;
        int e;
        e = group[g];
        top = events[e].optional ? events[e].high + 1 : events[e].high;
        previous = group_choice[g];
        best = previous;
        best_error = -1;
        for (longint candidate = events[e].low; candidate <= top; candidate++) begin
          longint error;
          group_choice[g] = (candidate > events[e].high) ? -2 : candidate;
          error = trial_error(horizon);
          if (best_error < 0 || error < best_error) begin
            best_error = error;
            best = group_choice[g];
          end
        end
        if (best != previous)
          changed = 1;
        group_choice[g] = best;
      end
      if (trial_error(horizon) == 0)
        return 1;
      if (!changed && sweep > 0 && !move_pairs(horizon))
        return 0;
    end
    return 0;
  endfunction

  // An extra underrun right behind a join or resume looks, one event at a time, like a join or resume
  // a sample later, so it is also moved together with that join or resume. 1 where the error fell.
  function automatic bit move_pairs(longint horizon);
    longint current;
    bit moved;
    current = trial_error(horizon);
    moved = 0;
    foreach (group[h]) begin
      if (events[group[h]].kind != EVENT_HICCUP)
        continue;
      foreach (group[g]) begin
        longint best_error;
        longint best_h;
        longint best_g;
        if (events[group[g]].carrier != events[group[h]].carrier ||
            !(events[group[g]].kind inside {EVENT_JOIN, EVENT_RESUME}))
          continue;
        best_error = current;
        best_h = group_choice[h];
        best_g = group_choice[g];
        for (longint candidate_g = events[group[g]].low; candidate_g <= events[group[g]].high; candidate_g++)
          for (longint candidate_h = events[group[h]].low; candidate_h <= events[group[h]].high + 1; candidate_h++) begin
            longint error;
            group_choice[g] = candidate_g;
            group_choice[h] = (candidate_h > events[group[h]].high) ? -2 : candidate_h;
            error = trial_error(horizon);
            if (error < best_error) begin
              best_error = error;
              best_h = group_choice[h];
              best_g = group_choice[g];
            end
          end
        group_choice[h] = best_h;
        group_choice[g] = best_g;
        if (best_error < current) begin
          current = best_error;
          moved = 1;
        end
      end
    end
    return moved;
  endfunction

  // placements that one search may try before it gives up, and fails
  localparam int SEARCH_TRIALS = 200000;
  int search_trials;

  function automatic void search(int level, longint horizon);
    longint top;
    int e;
    if (search_trials >= SEARCH_TRIALS)
      return;
    if (level == group.size()) begin
      search_trials++;
      if (run_trial(level, horizon + LOOKAHEAD, horizon, 0)) begin
        group_match_count++;
        for (int g = 0; g < level; g++) begin
          if (group_match_count == 1) begin
            group_first[g] = group_choice[g];
            group_low[g] = group_choice[g];
            group_high[g] = group_choice[g];
          end
          if (group_choice[g] < group_low[g])
            group_low[g] = group_choice[g];
          if (group_choice[g] > group_high[g])
            group_high[g] = group_choice[g];
        end
      end
      return;
    end
    e = group[level];
    top = events[e].optional ? events[e].high + 1 : events[e].high;
    for (longint candidate = events[e].low; candidate <= top; candidate++) begin
      group_choice[level] = (candidate > events[e].high) ? -2 : candidate;
      if (level + 1 < group.size()) begin
        longint limit;
        limit = events[group[level + 1]].low - 1;
        if (limit - LOOKAHEAD >= checked) begin
          search_trials++;
          if (!run_trial(level + 1, limit, limit - LOOKAHEAD, 0))
            continue;
        end
      end
      search(level + 1, horizon);
    end
  endfunction

  // an event that may never happen needs a longer stretch of output
  function automatic longint settle_span(int e);
    return events[e].optional ? 300 : 8;
  endfunction

  // 1 resolved, 0 waiting for output, -1 failed
  function automatic int resolve_group(int first, bit flush);
    longint horizon;
    longint reach;
    bit grown;
    string names;
    group.delete();
    group.push_back(first);
    reach = events[first].high + settle_span(first) + LOOKAHEAD;
    do begin
      grown = 0;
      for (int e = 0; e < events.size(); e++)
        if (!events[e].resolved && !(e inside {group}) && events[e].low <= reach) begin
          group.push_back(e);
          if (events[e].high + settle_span(e) + LOOKAHEAD > reach)
            reach = events[e].high + settle_span(e) + LOOKAHEAD;
          grown = 1;
        end
    end while (grown);
    group.sort() with (events[item].low);
    if (group.size() > 8) begin
      fail($sformatf("%0d events too close together to locate", group.size()));
      return -1;
    end
    horizon = reach - LOOKAHEAD;
    names = "";
    foreach (group[g])
      names = {names, (g > 0) ? " and " : "", events[group[g]].name};

    if (horizon >= observed_count) begin
      if (!flush)
        return 0;
      horizon = observed_count - 1;
      // The epoch ends inside a window, so an event may have taken effect or not. One placed up to
      // LOOKAHEAD samples after the last output still shows in it through the pulses of later peaks,
      // so its window is cut there, and one that starts later can only be left out.
      if (horizon < events[group[group.size() - 1]].high) begin
        note($sformatf("%s cut at the end of the epoch", names));
        foreach (group[g])
          if (events[group[g]].high > horizon) begin
            if (events[group[g]].low > horizon + LOOKAHEAD)
              events[group[g]].high = events[group[g]].low - 1;
            else if (events[group[g]].high > horizon + LOOKAHEAD)
              events[group[g]].high = horizon + LOOKAHEAD;
            events[group[g]].optional = 1;
            events[group[g]].unique_match = 0;
          end
      end
    end

    group_match_count = 0;
    if (descend(horizon)) begin
      group_match_count = 1;
      foreach (group[g]) begin
        group_first[g] = group_choice[g];
        group_low[g] = group_choice[g];
        group_high[g] = group_choice[g];
      end
      // uniqueness
      foreach (group[g])
        if (events[group[g]].unique_match) begin
          longint top;
          top = events[group[g]].optional ? events[group[g]].high + 1 : events[group[g]].high;
          for (longint candidate = events[group[g]].low; candidate <= top; candidate++) begin
            group_choice[g] = (candidate > events[group[g]].high) ? -2 : candidate;
            if (group_choice[g] != group_first[g] && run_trial(group.size(), horizon + LOOKAHEAD, horizon, 0)) begin
              if (group_choice[g] < group_low[g])
                group_low[g] = group_choice[g];
              if (group_choice[g] > group_high[g])
                group_high[g] = group_choice[g];
            end
          end
          group_choice[g] = group_first[g];
        end
    end else begin
      // descent can stop short of a placement that matches, as where the joins after a reset land on
      // three different samples, so every placement is then tried
      search_trials = 0;
      search(0, horizon);
    end
    if (group_match_count == 0) begin
      fail($sformatf("%s: no candidate samples match the output", names));
      if (search_trials >= SEARCH_TRIALS)
        note($sformatf("  the search stopped after %0d trials", search_trials));
      void'(descend(horizon));
      foreach (group[g])
        note($sformatf("  %s: candidates %0d..%0d, closest %0d", events[group[g]].name,
                       events[group[g]].low, events[group[g]].high, group_choice[g]));
      void'(run_trial(group.size(), horizon + LOOKAHEAD, horizon, 1));
      return -1;
    end

    foreach (group[g]) begin
      int e;
      e = group[g];
      if (events[e].unique_match && group_low[g] != group_high[g]) begin
        fail($sformatf("%s: samples %0d to %0d all match the output", events[e].name, group_low[g], group_high[g]));
        return -1;
      end
      events[e].resolved = 1;
      events[e].at = group_first[g];
      if (events[e].at == -2) begin
        note($sformatf("%s did not take effect", events[e].name));
      end else if (events[e].kind == EVENT_JOIN) begin
        int delay;
        delay = int'(events[e].at + READ_EDGE - events[e].edge_reference);
        note($sformatf("%s at sample %0d, %0d clk_smp edges after its start level was written to the buffer",
                       events[e].name, events[e].at, delay));
        if (delay < 2 || delay > 4 + sync_slack)
          fail($sformatf("%s: first read %0d clk_smp edges after the write of its start level, not 2 to %0d",
                         events[e].name, delay, 4 + sync_slack));
      end else begin
        note($sformatf("%s at sample %0d", events[e].name, events[e].at));
      end
    end
    for (int e = events.size() - 1; e >= 0; e--)
      if (events[e].resolved && events[e].at == -2)
        events.delete(e);
    return 1;
  endfunction

  function automatic int earliest_unresolved();
    int best;
    best = -1;
    for (int e = 0; e < events.size(); e++)
      if (!events[e].resolved && (best < 0 || events[e].low < events[best].low))
        best = e;
    return best;
  endfunction

  function automatic void drop_applied(longint n);
    for (int e = events.size() - 1; e >= 0; e--)
      if (events[e].resolved && events[e].at >= 0 && events[e].at <= n)
        events.delete(e);
  endfunction

  function automatic void checker_step(bit flush);
    if (checker_hold || checker_dead)
      return;
    while (checked < observed_count) begin
      while (pushed <= checked + LOOKAHEAD) begin
        int e;
        e = earliest_unresolved();
        if (e >= 0 && events[e].low <= pushed) begin
          int result;
          result = resolve_group(e, flush);
          if (result == 0)
            return;
          if (result < 0) begin
            checker_dead = 1;
            return;
          end
          continue;
        end
        apply_due(model, stream, pushed);
        drop_applied(pushed);
        if (!push_sample(model, stream, 1)) begin
          if (flush)
            return;
          checker_dead = 1;
          return;
        end
        pushed++;
      end
      if (!output_matches(model, checked)) begin
        int value_i;
        int value_q;
        model.output_sample(checked, value_i, value_q);
        fail($sformatf("sample %0d: out_data %s, model %s (composite %s, threshold %0d)",
                       checked, word_text(observed[checked]), complex_text(value_i, value_q),
                       complex_text(model.composite_i(checked), model.composite_q(checked)),
                       model.threshold_at(checked)));
      end
      checked++;
      checked_total++;
    end
  endfunction

  // composite output

  int first_valid_edge = -1;
  int epoch_delay = 0;
  int output_count_window = 0;

  always @(negedge clk_smp) begin
    if (smp_released) begin
      if ($isunknown(out_valid))
        fail("out_valid is unknown");
      if (out_valid !== 1'b1 && out_data !== 32'd0)
        fail($sformatf("out_data is %h while out_valid is low", out_data));
    end
    if (!rst_smp_n) begin
      if (smp_reset_edges >= 3 + sync_slack && out_valid !== 1'b0 && smp_released)
        fail("out_valid is high while rst_smp_n is asserted");
      if (out_valid === 1'b1 && smp_released && smp_edges >= OUTPUT_EDGE)
        record_output();
    end else if (smp_released) begin
      if (smp_edges < OUTPUT_EDGE && out_valid !== 1'b0)
        fail($sformatf("out_valid is high at clk_smp edge %0d after release", smp_edges));
      // a reset synchronizer that releases late moves the whole epoch, events already placed too
      if (smp_edges >= OUTPUT_EDGE && out_valid !== 1'b1 && first_valid_edge < 0 && epoch_delay < sync_slack) begin
        smp_edges--;
        epoch_delay++;
        foreach (events[e]) begin
          events[e].low--;
          events[e].high--;
          events[e].edge_reference--;
        end
      end else if (smp_edges >= OUTPUT_EDGE && out_valid !== 1'b1) begin
        fail($sformatf("out_valid is low at clk_smp edge %0d after release", smp_edges));
      end
      if (out_valid === 1'b1 && first_valid_edge < 0)
        first_valid_edge = smp_edges;
      if (out_valid === 1'b1)
        record_output();
    end
    checker_step(0);
  end

  function automatic void record_output();
    int n;
    n = smp_edges - OUTPUT_EDGE;
    if (n != observed_count) begin
      fail($sformatf("output sample %0d recorded out of order (expected %0d)", n, observed_count));
      return;
    end
    if (n >= SAMPLES) begin
      fail("too many output samples for one reset epoch");
      return;
    end
    observed[n] = out_data;
    observed_count = n + 1;
    output_count_window++;
  endfunction

  always @(posedge rst_smp_n) begin
    checker_step(1);
    unchecked_total += observed_count - checked;
    if (observed_count > checked && epoch > 0)
      note($sformatf("%0d output samples left unchecked at rst_smp_n", observed_count - checked));
    epoch++;
    smp_edges = 0;
    epoch_delay = 0;
    observed_count = 0;
    checked = 0;
    pushed = 0;
    events.delete();
    begin
      int copy;
      bit armed;
      copy = model.active_copy;
      armed = model.swap_armed;
      if (!rst_ring_n || $realtime < ring_reset_time + 1500.0) begin
        copy = 0;
        armed = 0;
      end
      model.reset();
      model.settings.copy_from(last_transfer);
      model.active_copy = copy;
      model.swap_armed = armed;
    end
    stream = new();
    checker_dead = 0;
    checker_hold = 1;
    first_valid_edge = -1;
    smp_released = 1;
    for (int k = 0; k < 4; k++)
      tag_sample[k] = -1;
  end

  always @(negedge rst_mod_n)
    if (smp_released && rst_smp_n && !checker_hold) begin
      event_t item;
      item = blank_event(EVENT_LEAVE, "leave at rst_mod_n");
      item.mask = 4'b1111;
      item.low = sample_now() - 2;
      item.high = sample_now() + 12;
      item.unique_match = 0;
      add_event(item);
    end

  always @(negedge rst_smp_n or negedge rst_mod_n) begin
    for (int k = 0; k < 4; k++) begin
      join_due[k] = 0;
      segment_break[k] = 1;
      segment_break_time[k] = $realtime + (rst_smp_n ? 3.5 * mod_period : 3 * smp_period + 4 * mod_period);
      segment_check_ready[k] = 1;
    end
  end

  // register ring

  typedef struct {
    logic [15:0] word;
    int cycle;
    int frame;
    bit header;
    bit lossy;
  } ring_word_t;

  ring_word_t ring_pending[$];
  logic [15:0] frame_header[int];
  logic [15:0] frame_data[int];
  bit frame_done[int];
  int ring_cycles = 0;
  int next_frame = 0;
  bit ring_node_released = 0;
  bit ring_judged = 0;

  always @(posedge clk_ring) begin
    ring_edge_time = $realtime;
    ring_cycles++;
  end

  always @(negedge clk_ring) begin
    if (ring_node_released && $isunknown(ring_out_valid))
      fail("ring_out_valid is unknown");
    if (ring_node_released && ring_out_valid !== 1'b1 && ring_out_data !== 16'd0)
      fail($sformatf("ring_out_data is %h while ring_out_valid is low", ring_out_data));
    if (ring_out_valid === 1'b1 && ring_judged) begin
      if (ring_pending.size() == 0) begin
        fail($sformatf("unexpected ring word %h", ring_out_data));
      end else begin
        ring_word_t word;
        while (ring_pending.size() > 1 && ring_pending[0].cycle + RING_LATENCY < ring_cycles) begin
          word = ring_pending.pop_front();
          if (!word.lossy)
            fail($sformatf("ring word %h did not come out", word.word));
          if (!word.header)
            frame_done[word.frame] = 1;
          else
            frame_header[word.frame] = 16'hxxxx;
        end
        word = ring_pending.pop_front();
        if (ring_cycles != word.cycle + RING_LATENCY && !word.lossy)
          fail($sformatf("ring word %h came out %0d cycles after it went in", word.word, ring_cycles - word.cycle));
        if (word.header) begin
          frame_header[word.frame] = ring_out_data;
        end else begin
          frame_data[word.frame] = ring_out_data;
          frame_done[word.frame] = 1;
        end
      end
    end else if (ring_pending.size() > 0 && ring_cycles > ring_pending[0].cycle + RING_LATENCY) begin
      ring_word_t word;
      word = ring_pending.pop_front();
      if (!word.lossy)
        fail($sformatf("ring word %h did not come out", word.word));
      if (!word.header)
        frame_done[word.frame] = 1;
      else
        frame_header[word.frame] = 16'hxxxx;
    end
  end

  // words inside the node at rst_ring_n may be lost
  int ring_reset_edges = 0;

  always @(negedge rst_ring_n) begin
    ring_node_released = 0;
    ring_reset_time = $realtime;
    last_transfer.set_reset_values();
    ring_reset_edges = 0;
    foreach (ring_pending[w])
      ring_pending[w].lossy = 1;
  end

  always @(posedge clk_ring)
    if (!rst_ring_n) begin
      ring_reset_edges++;
      if (ring_reset_edges >= 3)
        ring_judged = 1;
      if (ring_reset_edges >= 3 + sync_slack && ring_out_valid !== 1'b0 && smp_released)
        fail("ring_out_valid is high while rst_ring_n is asserted");
    end else begin
      ring_reset_edges = 0;
    end

  int ring_release_cycle = 0;

  always @(posedge rst_ring_n) begin
    ring_release_cycle = ring_cycles;
    repeat (3) @(posedge clk_ring);
    ring_node_released = 1;
  end

  task automatic ring_word(logic [15:0] word, int frame, bit header, bit expect_out);
    ring_word_t item;
    @(negedge clk_ring);
    ring_in_valid <= 1;
    ring_in_data <= word;
    item.word = word;
    item.cycle = ring_cycles;
    item.frame = frame;
    item.header = header;
    item.lossy = !rst_ring_n || ring_cycles < ring_release_cycle + 3 + sync_slack;
    if (expect_out)
      ring_pending.push_back(item);
  endtask

  task automatic ring_idle();
    @(negedge clk_ring);
    ring_in_valid <= 0;
    ring_in_data <= random_word();
  endtask

  task automatic ring_send(bit write, int node, int address, int data, output int frame, input int gap = 0);
    logic [15:0] header;
    header = {write, 1'b0, 1'b0, 3'(node), 10'(address)};
    frame = next_frame++;
    frame_done[frame] = 0;
    ring_word(header, frame, 1, 1);
    repeat (gap)
      ring_idle();
    ring_word(16'(data), frame, 0, 1);
  endtask

  task automatic ring_collect(int frame, output logic [15:0] header, output logic [15:0] data);
    int waited;
    waited = 0;
    ring_idle();
    while (!frame_done[frame] && waited < 20) begin
      @(negedge clk_ring);
      waited++;
    end
    if (!frame_done[frame]) begin
      fail($sformatf("ring frame %0d never returned", frame));
      header = 16'hxxxx;
      data = 16'hxxxx;
      return;
    end
    header = frame_header[frame];
    data = frame_data[frame];
    frame_header.delete(frame);
    frame_data.delete(frame);
    frame_done.delete(frame);
  endtask

  function automatic bit header_ok(logic [15:0] sent, logic [15:0] returned, bit rejected, string what);
    logic [15:0] expected;
    expected = sent | 16'h4000 | (rejected ? 16'h2000 : 16'h0000);
    if (returned !== expected) begin
      fail($sformatf("%s: header returned %h, expected %h", what, returned, expected));
      return 0;
    end
    return 1;
  endfunction

  // register file mirror
  int mirror[0:31];

  function automatic int write_mask(int address);
    case (address)
      REG_CTRL: return 'h00F3;
      REG_START_LEVEL: return 'h00FF;
      REG_SHARE, REG_SHARE + 1, REG_SHARE + 2, REG_SHARE + 3,
      REG_SHARE + 4, REG_SHARE + 5, REG_SHARE + 6, REG_SHARE + 7: return 'h00FF;
      default: return 'hFFFF;
    endcase
  endfunction

  function automatic void reset_mirror();
    for (int a = 0; a < 32; a++)
      mirror[a] = 0;
    mirror[REG_ID] = 'hCF00 + generators;
    mirror[REG_START_LEVEL] = 'h10;
    mirror[REG_THR_INIT] = 'h4000;
    mirror[REG_THR_MIN] = 'h1000;
    mirror[REG_THR_MAX] = 'h7FFF;
    mirror[REG_THR_STEP] = 'h40;
    mirror[REG_ENERGY_FLOOR] = 1;
    for (int k = 0; k < 4; k++)
      mirror[REG_EVM_BUDGET + k] = 'h100;
  endfunction

  function automatic bit is_writable_register(int address);
    return (address >= REG_CTRL && address <= REG_EVM_BUDGET + 3) || address == REG_TABLE_I ||
           (address >= REG_SHARE && address <= REG_SHARE + 7);
  endfunction

  // write with a known outcome
  task automatic ring_write(int address, int data, bit expect_rejected = 0);
    int frame;
    logic [15:0] header;
    logic [15:0] returned;
    ring_send(1, 0, address, data, frame);
    ring_collect(frame, header, returned);
    void'(header_ok({1'b1, 5'd0, 10'(address)}, header, expect_rejected, $sformatf("write of %03h", address)));
    if (returned !== 16'(data))
      fail($sformatf("write of %03h: data word returned %h, sent %h", address, returned, 16'(data)));
    if (!expect_rejected && address < 32 && is_writable_register(address))
      mirror[address] = data & write_mask(address);
  endtask

  // write with either outcome
  task automatic ring_write_outcome(int address, int data, output bit rejected);
    int frame;
    logic [15:0] header;
    logic [15:0] returned;
    ring_send(1, 0, address, data, frame);
    ring_collect(frame, header, returned);
    rejected = header[13];
    void'(header_ok({1'b1, 5'd0, 10'(address)}, header, rejected, $sformatf("write of %03h", address)));
    if (returned !== 16'(data))
      fail($sformatf("write of %03h: data word returned %h, sent %h", address, returned, 16'(data)));
    if (!rejected && address < 32 && is_writable_register(address))
      mirror[address] = data & write_mask(address);
  endtask

  // two words sent at falling edges of clk_ring, back RING_LATENCY cycles later, collected at a falling edge
  function automatic real ring_read_ns();
    return real'(3 + RING_LATENCY) * ring_period;
  endfunction

  task automatic ring_read(int address, output int value);
    int frame;
    logic [15:0] header;
    logic [15:0] returned;
    ring_send(0, 0, address, random_word(), frame);
    ring_collect(frame, header, returned);
    void'(header_ok({1'b0, 5'd0, 10'(address)}, header, 0, $sformatf("read of %03h", address)));
    if ($isunknown(returned))
      fail($sformatf("read of %03h returned %h", address, returned));
    value = returned;
  endtask

  task automatic expect_register(int address, int expected, string what);
    int value;
    ring_read(address, value);
    if (value != expected)
      fail($sformatf("%s: register %03h reads %h, expected %h", what, address, value, expected));
  endtask

  // frames for other nodes
  task automatic ring_pass_through();
    int frame;
    logic [15:0] header;
    logic [15:0] returned;
    logic [15:0] sent;
    for (int node = 1; node < 8; node++) begin
      ring_send(node % 2, node, REG_CTRL, 'h5A5A ^ node, frame);
      ring_collect(frame, header, returned);
      sent = {1'(node % 2), 2'b00, 3'(node), 10'(REG_CTRL)};
      if (header !== sent || returned !== 16'('h5A5A ^ node))
        fail($sformatf("frame for node %0d came back as %h %h", node, header, returned));
    end
    frame = next_frame++;
    frame_done[frame] = 0;
    ring_word(16'hC000 | REG_CTRL, frame, 1, 1);
    ring_word(16'h00F3, frame, 0, 1);
    ring_collect(frame, header, returned);
    if (header !== (16'hC000 | REG_CTRL) || returned !== 16'h00F3)
      fail($sformatf("served frame came back as %h %h", header, returned));
  endtask

  // idle cycles inside a frame
  task automatic ring_gaps();
    int frame;
    logic [15:0] header;
    logic [15:0] returned;
    for (int gap = 1; gap < 4; gap++) begin
      ring_send(1, 0, REG_THR_MIN, 'h1100 * gap, frame, gap);
      ring_collect(frame, header, returned);
      void'(header_ok({1'b1, 5'd0, 10'(REG_THR_MIN)}, header, 0, "write with idle cycles"));
      ring_send(0, 0, REG_THR_MIN, 0, frame, gap + 1);
      ring_collect(frame, header, returned);
      if (header !== {1'b0, 1'b1, 4'd0, 10'(REG_THR_MIN)} || returned !== 16'('h1100 * gap))
        fail($sformatf("read with %0d idle cycles came back as %h %h", gap + 1, header, returned));
    end
    ring_write(REG_THR_MIN, 'h1000);
  endtask

  task automatic check_register_file(string what);
    for (int a = 0; a < 32; a++) begin
      if (a == REG_STATUS || a == REG_THRESHOLD || (a >= REG_UNDERRUNS && a <= REG_WRITES_DROPPED))
        continue;
      if (a == REG_COMMIT || a == REG_SWAP)
        expect_register(a, 0, what);
      else
        expect_register(a, mirror[a], what);
    end
  endtask

  task automatic wait_ns(real nanoseconds);
    #(nanoseconds);
  endtask

  task automatic wait_smp(int cycles);
    repeat (cycles) @(posedge clk_smp);
  endtask

  // configuration transfers

  function automatic cfr_config mirror_settings();
    cfr_config values;
    values = new();
    values.set_ctrl_word(mirror[REG_CTRL]);
    values.start_level = mirror[REG_START_LEVEL];
    values.threshold_init = mirror[REG_THR_INIT];
    values.threshold_min = mirror[REG_THR_MIN];
    values.threshold_max = mirror[REG_THR_MAX];
    values.threshold_step = mirror[REG_THR_STEP];
    values.energy_floor = mirror[REG_ENERGY_FLOOR];
    for (int k = 0; k < 4; k++) begin
      values.evm_budget[k] = mirror[REG_EVM_BUDGET + k];
      values.share[0][k] = mirror[REG_SHARE + k];
      values.share[1][k] = mirror[REG_SHARE + 4 + k];
    end
    return values;
  endfunction

  function automatic void follow_enables(cfr_config values, real settle_ns);
    for (int k = 0; k < 4; k++)
      if (values.carrier_enable[k] != datapath_enable[k]) begin
        enable_change_time[k] = $realtime + settle_ns;
        if (!values.carrier_enable[k]) begin
          segment_break[k] = 1;
          segment_break_time[k] = $realtime + settle_ns + 4 * mod_period;
          segment_check_ready[k] = 1;
        end
      end
    for (int k = 0; k < 4; k++)
      datapath_enable[k] = values.carrier_enable[k];
    datapath_start_level = values.start_level;
  endfunction

  // COMMIT or SWAP, loaded within 0.4 us
  task automatic transfer(bit swap, int options, bit optional_load = 0, bit settle = 1);
    event_t item;
    cfr_config values;
    longint low;
    values = mirror_settings();
    low = sample_now() + 1;
    ring_write(swap ? REG_SWAP : REG_COMMIT, options | (swap ? 1 : 0));
    event_settings.push_back(values);
    item = blank_event(EVENT_CONFIG, swap ? "swap transfer" : "commit transfer");
    item.settings_index = event_settings.size() - 1;
    item.load_threshold = (options & LOAD_THR) != 0;
    item.clear = (options & CLEAR) != 0;
    item.arm_swap = swap;
    item.low = low;
    item.high = sample_now() + samples_in(settle ? 400.0 : 800.0);
    item.unique_match = 0;
    item.optional = optional_load;
    add_event(item);
    last_transfer.copy_from(values);
    follow_enables(values, 400.0);
    if (settle)
      wait_ns(400.0);
  endtask

  task automatic write_ctrl(bit cfr_enable, bit adapt_enable, bit [3:0] carriers);
    ring_write(REG_CTRL, {carriers, 2'b00, adapt_enable, cfr_enable});
  endtask

  task automatic load_table(int copy, string file_name);
    logic [31:0] taps[128];
    int frames[$];
    int frame;
    logic [15:0] header;
    logic [15:0] returned;
    $readmemh(file_name, taps);
    for (int j = 0; j < 128; j++)
      if ($isunknown(taps[j])) begin
        fail($sformatf("%s: tap %0d missing", file_name, j));
        return;
      end
    if (taps[64] !== 32'h4000_0000)
      fail($sformatf("%s: centre tap is %h, not 16384 + j0", file_name, taps[64]));
    for (int j = 0; j < 128; j++) begin
      ring_send(1, 0, REG_TABLE_I, taps[j][31:16], frame);
      frames.push_back(frame);
      ring_send(1, 0, REG_TABLE + copy * 128 + j, taps[j][15:0], frame);
      frames.push_back(frame);
    end
    foreach (frames[f]) begin
      ring_collect(frames[f], header, returned);
      if (header[14:13] !== 2'b10)
        fail($sformatf("table write frame %0d came back as %h", f, header));
    end
    mirror[REG_TABLE_I] = taps[127][31:16];
    for (int j = 0; j < 128; j++)
      model.set_tap(copy, j, int'(signed'(taps[j][31:16])), int'(signed'(taps[j][15:0])));
  endtask

  task automatic wait_status(int mask, int value, real timeout_ns, string what);
    int status;
    realtime limit;
    limit = $realtime + timeout_ns;
    do begin
      ring_read(REG_STATUS, status);
      if ((status & mask) == value)
        return;
    end while ($realtime < limit);
    fail($sformatf("%s: STATUS stayed %h", what, status));
  endtask

  task automatic wait_joined(bit [3:0] carriers, real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while ($realtime < limit) begin
      bit all;
      all = 1;
      for (int k = 0; k < 4; k++)
        if (carriers[k] && !stream.joined[k])
          all = 0;
      if (all)
        return;
      @(posedge clk_smp);
    end
    fail($sformatf("carriers %b did not join", carriers));
  endtask

  task automatic expect_joined(bit [3:0] carriers, string what);
    for (int k = 0; k < 4; k++)
      if (stream.joined[k] != carriers[k])
        fail($sformatf("%s: carrier %0d %s", what, k, carriers[k] ? "has not joined" : "is joined"));
  endtask

  // the threshold after rst_smp_n is read back before checking resumes
  task automatic release_checker(bit read_threshold);
    int value;
    if (read_threshold) begin
      wait_ns(1200.0);
      ring_read(REG_THRESHOLD, value);
      note($sformatf("threshold after the reset of clk_smp: %h", value));
      model.threshold = value;
    end
    checker_hold = 0;
  endtask

  task automatic wait_resolved(real nanoseconds);
    realtime limit;
    limit = $realtime + nanoseconds;
    while ($realtime < limit && !checker_dead && earliest_unresolved() >= 0)
      @(posedge clk_smp);
    if (earliest_unresolved() >= 0 && !checker_dead)
      fail("an event was never located in the output");
  endtask

  task automatic wait_checked(real nanoseconds);
    longint target;
    realtime limit;
    target = observed_count;
    limit = $realtime + nanoseconds;
    while (checked < target && $realtime < limit)
      @(posedge clk_smp);
  endtask

  // counters after a quiet stretch
  task automatic quiet_counters(string what);
    real saved[4];
    saved = carrier_amplitude;
    for (int k = 0; k < 4; k++)
      if (carrier_amplitude[k] > 1000.0)
        carrier_amplitude[k] = 1000.0;
    wait_ns(2500.0);
    check_counters(what);
    carrier_amplitude = saved;
  endtask

  task automatic check_counters(string what);
    int value;
    int status;
    wait_checked(2000.0);
    wait_ns(600.0);
    ring_read(REG_PEAKS_CANCELLED, value);
    if (value != model.saturate_count(model.peaks_cancelled))
      fail($sformatf("%s: PEAKS_CANCELLED %0d, model %0d", what, value, model.peaks_cancelled));
    ring_read(REG_PEAKS_DROPPED, value);
    if (value != model.saturate_count(model.peaks_dropped))
      fail($sformatf("%s: PEAKS_DROPPED %0d, model %0d", what, value, model.peaks_dropped));
    for (int k = 0; k < 4; k++) begin
      ring_read(REG_UNDERRUNS + k, value);
      if (value != model.saturate_count(stream.underruns[k]))
        fail($sformatf("%s: UNDERRUNS%0d %0d, model %0d", what, k, value, stream.underruns[k]));
    end
    ring_read(REG_THRESHOLD, value);
    if (value != model.threshold)
      fail($sformatf("%s: THRESHOLD %h, model %h", what, value, model.threshold));
    ring_read(REG_STATUS, status);
    if (status[1] != model.active_copy)
      fail($sformatf("%s: STATUS reports copy %0d active, model %0d", what, status[1], model.active_copy));
    if (status[12] != (model.peaks_dropped > 0))
      fail($sformatf("%s: STATUS bit 12 is %0d with %0d peaks dropped", what, status[12], model.peaks_dropped));
    for (int k = 0; k < 4; k++)
      if (status[8 + k] != (stream.underruns[k] > 0))
        fail($sformatf("%s: STATUS bit %0d is %0d with %0d underruns", what, 8 + k, status[8 + k], stream.underruns[k]));
    note($sformatf("%s: %0d peaks cancelled, %0d dropped, threshold %h, %0d samples checked",
                   what, model.peaks_cancelled, model.peaks_dropped, model.threshold, checked_total));
  endtask

  // resets

  // all three asserted together, each released after its minimum length
  task automatic pulse_minimum_resets();
    rst_smp_n = 0;
    rst_mod_n = 0;
    rst_ring_n = 0;
    fork
      begin
        wait_ns(MOD_RESET_NS);
        rst_mod_n = 1;
      end
      begin
        wait_ns(RING_RESET_NS);
        rst_ring_n = 1;
      end
      begin
        wait_ns(SMP_RESET_NS);
        rst_smp_n = 1;
      end
    join
  endtask

  task automatic reset_all(real length_ns);
    rst_smp_n <= 0;
    rst_mod_n <= 0;
    rst_ring_n <= 0;
    wait_ns(length_ns);
    rst_ring_n <= 1;
    wait_ns(3.1);
    rst_mod_n <= 1;
    wait_ns(2.3);
    rst_smp_n <= 1;
    wait_ns(1.0);
  endtask

  // generator count from ID
  task automatic read_generators();
    int value;
    ring_read(REG_ID, value);
    if (value[15:8] != 8'hCF || value[7:0] < 2 || value[7:0] > 4)
      fail($sformatf("ID reads %h", value));
    generators = value[7:0];
    model.generators = generators;
    mirror[REG_ID] = value;
    note($sformatf("%0d generators", generators));
  endtask

  task automatic start_run();
    reset_mirror();
    for (int k = 0; k < 4; k++)
      carrier_drive[k] = 1;
    wait_ns(20.0 + 10.0 * random_unit());
    reset_all(200.0);
    release_checker(0);
    wait_ns(200.0);
    read_generators();
  endtask

  // plan in copy 1, swapped in at the first sample of carrier 0
  task automatic program_plan(int threshold, bit adapt, bit [3:0] carriers);
    wait_status('h8, 'h8, 3000.0, "copy 1 writable after reset");
    ring_write(REG_START_LEVEL, 16);
    ring_write(REG_THR_INIT, threshold);
    ring_write(REG_THR_MIN, 'h1000);
    ring_write(REG_THR_MAX, 'h7000);
    ring_write(REG_THR_STEP, 'h0200);
    ring_write(REG_ENERGY_FLOOR, 16);
    for (int k = 0; k < 4; k++) begin
      ring_write(REG_EVM_BUDGET + k, 'h0020 + 'h08 * k);
      ring_write(REG_SHARE + 4 + k, 64);
    end
    load_table(1, "tests/cases/pulse_plan_a.hex");
    write_ctrl(1, adapt, 4'b0001);
    start_request[0] = 1;
    transfer(1, LOAD_THR | CLEAR);
    wait_joined(4'b0001, 4000.0);
    for (int k = 1; k < 4; k++)
      if (carriers[k]) begin
        write_ctrl(1, adapt, 4'(mirror[REG_CTRL] >> 4) | 4'(1 << k));
        transfer(0, 0);
        wait_joined(4'(1 << k), 4000.0);
      end
  endtask

  task automatic set_amplitudes(real a0, real a1, real a2, real a3);
    carrier_amplitude[0] = a0;
    carrier_amplitude[1] = a1;
    carrier_amplitude[2] = a2;
    carrier_amplitude[3] = a3;
  endtask

  // runs

  function automatic logic [32:0] sample_entry(int value_i, int value_q, bit start = 0);
    return {start, value_i[15:0], value_q[15:0]};
  endfunction

  // buffer entry read for composite sample n
  function automatic int entry_of_sample(int k, longint n);
    if (!stream.joined[k])
      fail($sformatf("carrier %0d is not joined", k));
    return int'(longint'(stream.join_index[k]) + (n - stream.join_sample[k]));
  endfunction

  // scripted samples from a given entry on
  task automatic place_samples(int k, int first, logic [32:0] samples[$]);
    int next;
    next = accepted_count[k] + (offer_valid[k] ? 1 : 0) + script[k].size();
    if (first < next) begin
      fail($sformatf("carrier %0d: entry %0d is already on its way (next %0d)", k, first, next));
      return;
    end
    while (next < first) begin
      script[k].push_back(background_sample(k));
      next++;
    end
    foreach (samples[i])
      script[k].push_back(samples[i]);
  endtask

  // one scripted sample on carrier 0
  task automatic place_at_sample(longint n, int value_i, int value_q, bit start = 0);
    logic [32:0] samples[$];
    samples.push_back(sample_entry(value_i, value_q, start));
    place_samples(0, entry_of_sample(0, n), samples);
  endtask

  task automatic wait_sample(longint n);
    while (sample_now() < n)
      @(posedge clk_smp);
  endtask

  task automatic wait_output(longint n);
    realtime limit;
    limit = $realtime + 20000.0;
    while (checked <= n && $realtime < limit)
      @(posedge clk_smp);
    if (checked <= n)
      fail($sformatf("output sample %0d was never checked", n));
  endtask

  task automatic wait_rejoined(bit [3:0] carriers, int joins_before[4], real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while ($realtime < limit) begin
      bit all;
      all = 1;
      for (int k = 0; k < 4; k++)
        if (carriers[k] && (stream.joins[k] <= joins_before[k] || !stream.joined[k]))
          all = 0;
      if (all)
        return;
      @(posedge clk_smp);
    end
    fail($sformatf("carriers %b did not join again", carriers));
  endtask

  task automatic pulse_ring_reset(real length_ns);
    rst_ring_n = 0;
    #(length_ns);
    rst_ring_n = 1;
  endtask

  task automatic pulse_mod_reset(real length_ns);
    rst_mod_n = 0;
    #(length_ns);
    rst_mod_n = 1;
  endtask

  task automatic pulse_smp_reset(real length_ns);
    rst_smp_n = 0;
    #(length_ns);
    rst_smp_n = 1;
    #1;
  endtask

  // register file refill after rst_ring_n
  task automatic restore_registers(cfr_config values, bit commit);
    ring_write(REG_CTRL, values.ctrl_word());
    ring_write(REG_START_LEVEL, values.start_level);
    ring_write(REG_THR_INIT, model.threshold);
    ring_write(REG_THR_MIN, values.threshold_min);
    ring_write(REG_THR_MAX, values.threshold_max);
    ring_write(REG_THR_STEP, values.threshold_step);
    ring_write(REG_ENERGY_FLOOR, values.energy_floor);
    for (int k = 0; k < 4; k++)
      ring_write(REG_EVM_BUDGET + k, values.evm_budget[k]);
    if (commit)
      transfer(0, 0);
  endtask

  // transfer that a reset may cut short
  task automatic send_transfer(bit swap, int options);
    event_t item;
    cfr_config values;
    int frame;
    values = mirror_settings();
    event_settings.push_back(values);
    item = blank_event(EVENT_CONFIG, "commit under reset");
    item.settings_index = event_settings.size() - 1;
    item.load_threshold = (options & LOAD_THR) != 0;
    item.clear = (options & CLEAR) != 0;
    item.arm_swap = swap;
    item.low = sample_now() + 1;
    item.high = sample_now() + samples_in(600.0);
    item.unique_match = 0;
    item.optional = 1;
    if (rst_smp_n && !checker_hold)
      add_event(item);
    last_transfer.copy_from(values);
    follow_enables(values, 600.0);
    ring_send(1, 0, swap ? REG_SWAP : REG_COMMIT, options | (swap ? 1 : 0), frame);
    ring_idle();
  endtask

  task automatic run_workload();
    set_amplitudes(4500.0, 4140.0, 4320.0, 3960.0);
    start_run();
    program_plan('h3400, 1, 4'b1111);

    // throughput
    wait_smp(200);
    output_count_window = 0;
    wait_smp(1000);
    $display("FIGURE samples_per_kcycle %0d", output_count_window);
    if (output_count_window != 1000)
      fail($sformatf("%0d output samples in 1,000 cycles", output_count_window));

    // burst starts without an armed swap
    while (sample_now() < 3 * 4096 + 600) begin
      wait_ns(2000.0);
      start_request[random_range(0, 3)] = 1;
    end

    // where the data of a seed kept every window within budget, louder windows follow until one
    // is over it, so that the threshold has stepped both ways
    for (int window = 4; window < 7 && model.threshold_steps_up == 0; window++) begin
      set_amplitudes(6500.0, 6000.0, 6200.0, 5800.0);
      while (sample_now() < window * 4096 + 600) begin
        wait_ns(2000.0);
        start_request[random_range(0, 3)] = 1;
      end
    end

    set_amplitudes(1500.0, 1500.0, 1500.0, 1500.0);
    wait_ns(2000.0);
    check_counters("workload");
    if (model.threshold_steps_up == 0 || model.threshold_steps_down == 0)
      fail($sformatf("workload stepped the threshold %0d times up and %0d times down",
                     model.threshold_steps_up, model.threshold_steps_down));
  endtask

  task automatic check_register_access();
    int value;
    check_register_file("after reset");
    expect_register(REG_STATUS, 'h0008, "STATUS after reset");

    // masks, read-only and unused addresses
    ring_write(REG_CTRL, 'hFFFF);
    expect_register(REG_CTRL, 'h00F3, "CTRL write mask");
    ring_write(REG_START_LEVEL, 'h1234);
    expect_register(REG_START_LEVEL, 'h0034, "START_LEVEL write mask");
    ring_write(REG_SHARE + 5, 'hABCD);
    expect_register(REG_SHARE + 5, 'h00CD, "SHARE write mask");
    ring_write(REG_THR_STEP, 'hFFFF);
    expect_register(REG_THR_STEP, 'hFFFF, "THR_STEP");
    ring_write(REG_ID, 'h1234);
    ring_write(REG_PEAKS_DROPPED, 'h1234);
    ring_write('h0FF, 'h1234);
    ring_write('h3FF, 'h1234);
    expect_register(REG_ID, 'hCF00 + generators, "ID after a write");
    expect_register(REG_PEAKS_DROPPED, 0, "PEAKS_DROPPED after a write");
    expect_register('h020, 0, "unused address");
    expect_register('h0FF, 0, "unused address");
    expect_register('h3FF, 0, "unused address");
    expect_register(REG_TABLE + 5, 0, "TABLE read");
    expect_register(REG_COMMIT, 0, "COMMIT read");
    expect_register(REG_SWAP, 0, "SWAP read");
    ring_pass_through();
    ring_gaps();

    ring_write(REG_CTRL, 0);
    ring_write(REG_START_LEVEL, 'h10);
    ring_write(REG_SHARE + 5, 0);
    ring_write(REG_THR_STEP, 'h40);
    check_register_file("after restoring");
  endtask

  task automatic run_peaks();
    longint start;
    logic [32:0] burst[$];
    set_amplitudes(1200.0, 0.0, 0.0, 0.0);
    start_run();
    check_register_access();
    program_plan('h3000, 0, 4'b0001);
    wait_ns(1000.0);

    // more peaks than generators, then peaks at the end of each busy span
    start = sample_now() + 400;
    for (int i = 0; i < 40; i++)
      burst.push_back((i % 4 == 0) ? sample_entry(16000 + 300 * i, (i % 8 == 0) ? 2000 : -3000) : sample_entry(700, -500));
    place_samples(0, entry_of_sample(0, start), burst);
    burst.delete();
    for (int i = 0; i < 14; i++)
      burst.push_back((i % 2 == 1 && i >= 3) ? sample_entry(-17000, 9000 - 1000 * i) : sample_entry(300, 900));
    place_samples(0, entry_of_sample(0, start + 124), burst);
    wait_sample(start + 400);
    check_counters("peak bursts");

    // CFR_EN clear
    write_ctrl(0, 0, 4'b0001);
    transfer(0, 0);
    burst.delete();
    for (int i = 0; i < 20; i++)
      burst.push_back((i % 5 == 0) ? sample_entry(20000, 20000) : sample_entry(500, 500));
    start = sample_now() + 400;
    place_samples(0, entry_of_sample(0, start), burst);
    wait_sample(start + 300);
    check_counters("peaks with CFR_EN clear");

    // CLEAR
    write_ctrl(1, 0, 4'b0001);
    transfer(0, CLEAR);
    check_counters("after CLEAR");

    // COMMIT during a transfer
    ring_write(REG_THR_INIT, 'h2800);
    transfer(0, LOAD_THR, 0, 0);
    ring_write(REG_THR_INIT, 'h3800);
    transfer(0, LOAD_THR, 0, 0);
    wait_ns(1500.0);
    expect_register(REG_THRESHOLD, 'h3800, "threshold after two commits");
    wait_status('h20, 0, 1000.0, "no transfer pending");
    burst.delete();
    for (int i = 0; i < 30; i++)
      burst.push_back((i % 10 == 0) ? sample_entry(14000 + 300 * i, 0) : sample_entry(500, 500));
    start = sample_now() + 400;
    place_samples(0, entry_of_sample(0, start), burst);
    wait_sample(start + 300);
    check_counters("threshold 3800");
  endtask

  // ring words back to back on scan_clk, started between edges. each word comes back three edges
  // after it went in, and one that does not come back reads as 0
  task automatic scan_words(logic [15:0] words[$], output logic [15:0] returned[$]);
    returned.delete();
    for (int j = 0; j < words.size() + 3; j++) begin
      if (j >= 3)
        returned.push_back((ring_out_valid === 1'b1) ? ring_out_data : 16'h0000);
      ring_in_valid = (j < words.size());
      ring_in_data = (j < words.size()) ? words[j] : 16'h0000;
      @(posedge scan_clk);
      @(negedge scan_clk);
    end
  endtask

  // header as the serving node returns it
  function automatic logic [15:0] served(bit write, int address, bit rejected = 0);
    return {write, 1'b1, rejected, 3'd0, 10'(address)};
  endfunction

  // scan_mode low for part of a low phase of scan_clk: every domain whose reset input has been
  // asserted for two edges is cleared and released again, with no clock edge
  task automatic scan_mode_dip();
    @(negedge scan_clk);
    scan_outputs_checked = 0;
    #(SCAN_PERIOD / 8.0);
    scan_mode = 0;
    #(SCAN_PERIOD / 8.0);
    scan_mode = 1;
    @(negedge scan_clk);
    scan_outputs_checked = 1;
  endtask

  // scan_mode high and scan_en low with the functional clocks stopped: every domain runs on
  // scan_clk, and no reset synchronizer delays the release
  task automatic scan_mode_case();
    logic [15:0] words[$];
    logic [15:0] returned[$];
    int release_edge;
    int commit_edge;
    int active;
    int dropped;

    // resets act with the functional clocks running, which then stop before the release
    wait_ns(150.0);
    functional_clocks_stopped = 1;
    wait_ns(20.0);
    rst_smp_n = 1;
    rst_mod_n = 1;
    rst_ring_n = 1;
    scan_clock_running = 1;
    @(negedge scan_clk);
    scan_mode = 1;
    scan_outputs_checked = 1;
    release_edge = scan_edges;

    // the node serves a header taken at the first scan_clk edge
    scan_words('{{1'b0, 5'd0, 10'(REG_ID)}, 16'h0000}, returned);
    if (returned[0] !== served(0, REG_ID) || returned[1][15:8] !== 8'hCF)
      fail($sformatf("scan mode: read of ID at the first scan_clk edge came back as %h %h", returned[0], returned[1]));

    // carrier 0 enabled by a transfer, then ready on the clk_mod side
    scan_words('{{1'b1, 5'd0, 10'(REG_CTRL)}, 16'h0010, {1'b1, 5'd0, 10'(REG_COMMIT)}, 16'h0000}, returned);
    if (returned[0] !== served(1, REG_CTRL) || returned[1] !== 16'h0010 || returned[2] !== served(1, REG_COMMIT))
      fail($sformatf("scan mode: writes of CTRL and COMMIT came back as %h %h %h", returned[0], returned[1], returned[2]));
    commit_edge = scan_edges;
    while (car_ready[0] !== 1'b1 && scan_edges < commit_edge + 40) begin
      @(negedge scan_clk);
      if (car_ready[3:1] !== 3'b000)
        fail($sformatf("scan mode: car_ready is %b with carrier 0 alone enabled", car_ready));
    end
    if (car_ready[0] !== 1'b1)
      fail("scan mode: car0_ready did not rise after the transfer");
    else
      note($sformatf("scan mode: car0_ready rose %0d scan_clk edges after the COMMIT frame", scan_edges - commit_edge));

    // every sample of carrier 0 starts a burst, so an armed swap takes effect at once
    car_valid[0] = 1;
    car_start[0] = 1;
    car_data[0] = 32'd0;

    // sample 0 is read at the first edge instead of the third, so out_valid rises two edges early
    while (scan_edges < release_edge + OUTPUT_EDGE - 2) begin
      if (out_valid !== 1'b0 || out_data !== 32'd0)
        fail($sformatf("scan mode: out_valid %b, out_data %h after %0d scan_clk edges", out_valid, out_data, scan_edges - release_edge));
      @(negedge scan_clk);
    end
    if (out_valid !== 1'b1)
      fail($sformatf("scan mode: out_valid is %b after %0d scan_clk edges", out_valid, scan_edges - release_edge));

    // SWAP with share writes to the inactive copy right behind it. the copy is closed while the
    // swap is armed and then because it is active, so every write is rejected. the status report
    // loop takes six edges here, two synchronizer stages and a load on each side, and the rounds
    // are 49 edges apart, so the SWAP meets each of its six phases once
    active = 0;
    dropped = 0;
    for (int round = 0; round < 6; round++) begin
      repeat (26) @(negedge scan_clk);
      words.delete();
      words.push_back({1'b1, 5'd0, 10'(REG_SWAP)});
      words.push_back(16'h0001);
      for (int i = 0; i < 8; i++) begin
        words.push_back({1'b1, 5'd0, 10'(REG_SHARE + 4 * (1 - active) + i % 4)});
        words.push_back(16'(i));
      end
      scan_words(words, returned);
      if (returned[0] !== served(1, REG_SWAP) || returned[1] !== 16'h0001)
        fail($sformatf("scan mode: SWAP in round %0d came back as %h %h", round, returned[0], returned[1]));
      for (int i = 0; i < 8; i++)
        if (returned[2 + 2 * i] !== served(1, REG_SHARE + 4 * (1 - active) + i % 4, 1))
          fail($sformatf("scan mode: share write %0d behind SWAP in round %0d came back as %h", i, round, returned[2 + 2 * i]));
        else
          dropped++;
      active = 1 - active;
    end
    repeat (24) @(negedge scan_clk);
    scan_words('{{1'b0, 5'd0, 10'(REG_STATUS)}, 16'h0000, {1'b0, 5'd0, 10'(REG_WRITES_DROPPED)}, 16'h0000}, returned);
    if (returned[1][1] !== 1'(active) || returned[1][0] !== 1'b0 || returned[3] !== 16'(dropped))
      fail($sformatf("scan mode: STATUS %h and WRITES_DROPPED %0d after the swaps, expected copy %0d active and %0d dropped",
                     returned[1], returned[3], active, dropped));

    // the four carriers get the same samples at the same edges, run dry together and are reset
    // together between two edges while their buffers are empty, so they count the same underruns
    car_valid[0] = 0;
    car_start[0] = 0;
    rst_mod_n = 0;
    repeat (3) @(negedge scan_clk);
    scan_mode_dip();
    rst_mod_n = 1;
    repeat (3) @(negedge scan_clk);
    scan_words('{{1'b1, 5'd0, 10'(REG_CTRL)}, 16'h00F0, {1'b1, 5'd0, 10'(REG_COMMIT)}, 16'(CLEAR)}, returned);
    if (returned[0] !== served(1, REG_CTRL) || returned[2] !== served(1, REG_COMMIT))
      fail($sformatf("scan mode: writes of CTRL and COMMIT came back as %h %h", returned[0], returned[2]));
    commit_edge = scan_edges;
    while (car_ready !== 4'b1111 && scan_edges < commit_edge + 40)
      @(negedge scan_clk);
    if (car_ready !== 4'b1111)
      fail($sformatf("scan mode: car_ready is %b with all four carriers enabled", car_ready));
    for (int k = 0; k < 4; k++)
      car_data[k] = 32'd0;
    car_valid = 4'b1111;
    repeat (20) @(negedge scan_clk);
    car_valid = 4'b0000;
    repeat (40) @(negedge scan_clk);
    rst_mod_n = 0;
    repeat (3) @(negedge scan_clk);
    scan_mode_dip();
    rst_mod_n = 1;
    repeat (24) @(negedge scan_clk);
    words.delete();
    for (int k = 0; k < 4; k++) begin
      words.push_back({1'b0, 5'd0, 10'(REG_UNDERRUNS + k)});
      words.push_back(16'h0000);
    end
    words.push_back({1'b0, 5'd0, 10'(REG_STATUS)});
    words.push_back(16'h0000);
    scan_words(words, returned);
    note($sformatf("scan mode: UNDERRUNS0 to 3 read %0d %0d %0d %0d, STATUS %h",
                   returned[1], returned[3], returned[5], returned[7], returned[9]));
    // each synchronizer that takes a cycle more under +sync_slack can count one underrun more
    if (returned[1] == 16'd0 || returned[9][11:8] !== 4'hF)
      fail("scan mode: four carriers with the same history counted different underruns");
    for (int k = 1; k < 4; k++)
      if (returned[2 * k + 1] > returned[1] + sync_slack || returned[1] > returned[2 * k + 1] + sync_slack)
        fail("scan mode: four carriers with the same history counted different underruns");

    // resets asserted in scan mode have acted once scan_mode has fallen, with no clock edge
    scan_outputs_checked = 0;
    rst_smp_n = 0;
    rst_mod_n = 0;
    rst_ring_n = 0;
    repeat (3) @(negedge scan_clk);
    scan_clock_running = 0;
    wait_ns(SCAN_PERIOD);
    scan_mode = 0;
    #1;
    if (out_valid !== 1'b0 || out_data !== 32'd0 || car_ready !== 4'd0 || ring_out_valid !== 1'b0)
      fail($sformatf("scan mode left with the resets asserted: out_valid %b, out_data %h, car_ready %b, ring_out_valid %b",
                     out_valid, out_data, car_ready, ring_out_valid));
    functional_clocks_stopped = 0;
  endtask

  task automatic run_resets();
    bit rejected;
    int value;
    int joins_before[4];
    cfr_config saved;
    set_amplitudes(4500.0, 4140.0, 4320.0, 3960.0);
    scan_mode_case();
    start_run();
    program_plan('h3400, 0, 4'b1111);
    wait_ns(2000.0 + 100.0 * random_unit());

    // rst_ring_n alone, frames during and right after it
    saved = model.settings.clone();
    rst_ring_n = 0;
    wait_ns(40.0);
    ring_word({1'b0, 5'd0, 10'(REG_ID)}, -1, 1, 0);
    ring_word(16'h0000, -1, 0, 0);
    wait_ns(60.0);
    rst_ring_n = 1;
    ring_in_valid = 1;
    ring_in_data = {1'b0, 5'd0, 10'(REG_ID)};
    @(posedge clk_ring);
    @(negedge clk_ring);
    ring_in_data = 16'h0000;
    @(negedge clk_ring);
    ring_in_valid = 0;
    repeat (6) @(negedge clk_ring);
    reset_mirror();
    ring_write_outcome(REG_SHARE + 1, 'h55, rejected);
    note($sformatf("share write right after rst_ring_n %s", rejected ? "rejected" : "accepted"));
    expect_register(REG_SHARE + 1, rejected ? 0 : 'h55, "share after its write");
    expect_register(REG_WRITES_DROPPED, rejected ? 1 : 0, "WRITES_DROPPED after rst_ring_n");
    check_register_file("after rst_ring_n");
    wait_ns(1000.0);
    expect_register(REG_THRESHOLD, model.threshold, "datapath threshold kept through rst_ring_n");
    wait_status('h2, model.active_copy << 1, 100.0, "active copy kept through rst_ring_n");
    for (int k = 0; k < 4; k++)
      ring_write(REG_SHARE + k, 0);
    restore_registers(saved, 1);
    wait_ns(1000.0);

    // rst_mod_n alone
    for (int k = 0; k < 4; k++)
      joins_before[k] = stream.joins[k];
    wait_ns(100.0 * random_unit());
    pulse_mod_reset(100.0);
    wait_rejoined(4'b1111, joins_before, 4000.0);
    wait_ns(1000.0);

    // rst_smp_n alone, a frame right after it
    wait_ns(100.0 * random_unit());
    rst_smp_n = 0;
    wait_ns(100.0);
    rst_smp_n = 1;
    ring_read(REG_CTRL, value);
    if (value != mirror[REG_CTRL])
      fail($sformatf("CTRL reads %h right after rst_smp_n", value));
    release_checker(1);
    wait_joined(4'b1111, 4000.0);
    quiet_counters("after rst_smp_n");
    check_register_file("after rst_smp_n");
  endtask

  task automatic run_reset_sweep_config();
    int value;
    cfr_config saved;
    real ring_reset_ns;
    real smp_reset_ns;
    // shorter pulses only to show that a check catches them
    if (!$value$plusargs("ring_reset_ns=%f", ring_reset_ns))
      ring_reset_ns = RING_RESET_NS;
    if (!$value$plusargs("smp_reset_ns=%f", smp_reset_ns))
      smp_reset_ns = SMP_RESET_NS;
    set_amplitudes(5200.0, 5000.0, 5100.0, 0.0);
    reset_mirror();
    for (int k = 0; k < 4; k++)
      carrier_drive[k] = 1;

    // all three at minimum length from power-up
    wait_ns(10.0 + 10.0 * random_unit());
    pulse_minimum_resets();
    wait_ns(1.0);
    release_checker(0);
    wait_ns(300.0);
    read_generators();
    program_plan('h3400, 0, 4'b0111);
    wait_ns(1000.0);

    // rst_ring_n across a configuration transfer
    for (int offset = 0; offset < 18; offset++) begin
      saved = model.settings.clone();
      ring_write(REG_THR_INIT, (offset % 2) ? 'h3000 : 'h3800);
      wait_ns(50.0 * random_unit());
      fork
        send_transfer(0, LOAD_THR);
        begin
          repeat (offset) @(posedge clk_ring);
          wait_ns(19.0 * random_unit());
          pulse_ring_reset(ring_reset_ns);
        end
      join
      wait_ns(200.0);
      reset_mirror();
      expect_register(REG_CTRL, 0, "CTRL after rst_ring_n");
      expect_register(REG_THR_INIT, 'h4000, "THR_INIT after rst_ring_n");
      wait_resolved(5000.0);
      expect_register(REG_THRESHOLD, model.threshold, $sformatf("threshold, rst_ring_n %0d cycles into a transfer", offset));
      restore_registers(saved, 1);
    end

    // rst_ring_n and rst_smp_n after a CLEAR and a stretch of counting, two trials of each at a random
    // phase, then four aimed 1 ns after a clk_ring edge with the transfer request set
    for (int trial = 0; trial < 6; trial++)
      ring_reset_trial(ring_reset_ns, trial, trial, trial >= 2);
    for (int trial = 0; trial < 6; trial++)
      smp_reset_trial(smp_reset_ns, trial, 60.0 * trial, trial >= 2, 4'b0111);

    // rst_smp_n at every clk_smp edge of a configuration transfer, which takes at most 0.3 us
    for (int offset = 0; offset < samples_in(300.0); offset++) begin
      bit [3:0] carriers;
      carriers = (offset % 2) ? 4'b0011 : 4'b0111;
      write_ctrl(1, 0, carriers);
      ring_write(REG_THR_INIT, (offset % 2) ? 'h3200 : 'h3600);
      fork
        send_transfer(0, LOAD_THR);
        begin
          repeat (offset) @(posedge clk_smp);
          wait_ns(6.0 * random_unit());
          pulse_smp_reset(smp_reset_ns);
        end
      join
      release_checker(1);
      wait_joined(carriers, 4000.0);
      wait_ns(300.0);
      expect_joined(carriers, $sformatf("rst_smp_n %0d cycles into a transfer", offset));
      expect_register(REG_CTRL, mirror[REG_CTRL], "CTRL after rst_smp_n");
      expect_register(REG_THR_INIT, mirror[REG_THR_INIT], "THR_INIT after rst_smp_n");
      wait_status('h22, 'h02, 1000.0, "after rst_smp_n");
    end

    // STATUS bit 5 while rst_smp_n holds the reload back, then until the reload is in; the
    // reload may start only once the release has passed the reset synchronizers
    fork
      pulse_smp_reset(1000.0);
      begin
        wait_ns(500.0);
        ring_read(REG_STATUS, value);
        if (value[5] !== 1'b1)
          fail($sformatf("STATUS %h while rst_smp_n holds the reload back", value));
      end
    join
    begin
      int frames[$];
      real edges[$];
      int frame;
      logic [15:0] header;
      logic [15:0] returned;
      real released;
      real fallen;
      released = smp_release_time;
      for (int i = 0; i < 14; i++) begin
        ring_send(0, 0, REG_STATUS, random_word(), frame);
        frames.push_back(frame);
        edges.push_back($realtime + ring_period / 2.0);
      end
      fallen = -1.0;
      foreach (frames[f]) begin
        ring_collect(frames[f], header, returned);
        void'(header_ok({1'b0, 5'd0, 10'(REG_STATUS)}, header, 0, "STATUS read after rst_smp_n"));
        if (returned[5] === 1'b1 && fallen >= 0.0)
          fail($sformatf("STATUS bit 5 set again %0.0f ns after rst_smp_n", edges[f] - released));
        if (returned[5] === 1'b1 && edges[f] - released >= 300.0 + 3.0 * ring_period + 3.0 * smp_period)
          fail($sformatf("STATUS bit 5 still set %0.0f ns after rst_smp_n", edges[f] - released));
        if (returned[5] !== 1'b1 && fallen < 0.0)
          fallen = edges[f] - released;
      end
      if (fallen < 0.0)
        fail("STATUS bit 5 never fell after rst_smp_n");
      else
        note($sformatf("STATUS bit 5 fell %0.0f ns after the release of rst_smp_n", fallen));
    end
    release_checker(1);
    wait_joined(4'b0011, 4000.0);
    wait_ns(300.0);
    quiet_counters("end of the sweep");
  endtask

  task automatic run_reset_sweep_crossing();
    int joins_before[4];
    real mod_reset_ns;
    real ring_reset_ns;
    real smp_reset_ns;
    if (!$value$plusargs("mod_reset_ns=%f", mod_reset_ns))
      mod_reset_ns = MOD_RESET_NS;
    if (!$value$plusargs("ring_reset_ns=%f", ring_reset_ns))
      ring_reset_ns = RING_RESET_NS;
    if (!$value$plusargs("smp_reset_ns=%f", smp_reset_ns))
      smp_reset_ns = SMP_RESET_NS;
    set_amplitudes(4500.0, 4140.0, 4320.0, 3960.0);
    start_run();
    program_plan('h3400, 0, 4'b1111);
    wait_ns(1000.0);

    // rst_mod_n across a write pointer crossing
    for (int offset = 0; offset < 24; offset++) begin
      for (int k = 0; k < 4; k++)
        joins_before[k] = stream.joins[k];
      @(posedge clk_smp);
      wait_ns(offset * 3.0 * smp_period / 24.0);
      pulse_mod_reset(mod_reset_ns);
      wait_rejoined(4'b1111, joins_before, 4000.0);
      wait_ns(200.0 * random_unit());
    end
    quiet_counters("after rst_mod_n sweep");

    // rst_ring_n across status reports, each trial after a CLEAR and a stretch of counting; the
    // last four are aimed 1 ns after a clk_ring edge with the transfer request set
    for (int trial = 0; trial < 29; trial++)
      ring_reset_trial(ring_reset_ns, trial, trial < 25 ? trial : 0, trial >= 25);

    // rst_smp_n across status reports, in the same way
    for (int trial = 0; trial < 12; trial++)
      smp_reset_trial(smp_reset_ns, trial, trial < 8 ? 60.0 * trial : 0.0, trial >= 8, 4'b1111);

    // all three together in traffic
    for (int round = 0; round < 2; round++) begin
      wait_ns(500.0 * random_unit());
      pulse_minimum_resets();
      wait_ns(1.0);
      release_checker(0);
      reset_mirror();
      datapath_enable = 0;
      wait_ns(300.0);
      check_register_file("after all three resets");
      wait_ns(1000.0);
      expect_joined(4'b0000, "after all three resets");
      program_plan('h3400, 0, 4'b1111);
      quiet_counters($sformatf("all three resets, round %0d", round));
    end
  endtask

  // reset trials whose repeated load would show

  // the ring node's transfer request as the trials expect it: every transfer start toggles it, rst_ring_n
  // clears it, and rst_smp_n clears it before the start of the reload sets it
  bit trial_request = 0;
  real trial_amplitude[4];

  task automatic quiet_carriers();
    trial_amplitude = carrier_amplitude;
    for (int k = 0; k < 4; k++)
      if (carrier_amplitude[k] > 1000.0)
        carrier_amplitude[k] = 1000.0;
  endtask

  task automatic resume_carriers();
    carrier_amplitude = trial_amplitude;
  endtask

  // The CLEAR is loaded while no peak is near, so that the model places it exactly, and the carriers
  // then count. They are quiet again at the reset, so the model's counts are final. Each quiet stretch
  // waits out the 1.8 us of samples that the buffers can hold. An aimed trial needs the CLEAR's start
  // to set the request, so a plain transfer goes first where it would clear it.
  task automatic clear_and_count(string what, bit aimed);
    if (aimed && trial_request) begin
      transfer(0, 0);
      trial_request = 0;
    end
    quiet_carriers();
    wait_ns(2500.0);
    transfer(0, CLEAR);
    trial_request = !trial_request;
    resume_carriers();
    wait_ns(3000.0);
    quiet_carriers();
    wait_ns(2500.0);
    wait_checked(2000.0);
    if (!checker_dead && model.peaks_cancelled + model.peaks_dropped == 0)
      fail($sformatf("%s: no peak was counted between the CLEAR and the reset", what));
  endtask

  // A reset asserted 1 ns after a clk_ring edge misses that edge, so its synchronizer clears the
  // request as late as it can. Where the synchronizer model is compiled in (RTL only), the request
  // itself is checked.
  task automatic aim_at_ring_edge(string what);
    @(posedge clk_ring);
    #1;
`ifdef CFR_SYNC_UNCERTAINTY
    if (dut.u_ring_node.request !== 1'b1)
      fail($sformatf("%s: aimed while the ring node's transfer request is clear", what));
`endif
  endtask

  // Counters below the model's are what a repeated CLEAR leaves behind; the counters and flags are
  // then compared in full. A checker that has stopped holds no counts to judge a repeat by.
  task automatic check_trial_counters(string what);
    int cancelled;
    int dropped;
    wait_checked(2000.0);
    wait_ns(600.0);
    ring_read(REG_PEAKS_CANCELLED, cancelled);
    ring_read(REG_PEAKS_DROPPED, dropped);
    if (!checker_dead && cancelled <= model.peaks_cancelled && dropped <= model.peaks_dropped &&
        cancelled + dropped < model.peaks_cancelled + model.peaks_dropped)
      fail($sformatf("%s: the last transfer's CLEAR loaded again, PEAKS_CANCELLED %0d and PEAKS_DROPPED %0d, model %0d and %0d",
                     what, cancelled, dropped, model.peaks_cancelled, model.peaks_dropped));
    check_counters(what);
  endtask

  // rst_ring_n after a CLEAR, at a random phase some edges on or aimed; the register file is then
  // refilled, and the next trial's CLEAR transfers it
  task automatic ring_reset_trial(real length_ns, int trial, int edges, bit aimed);
    cfr_config saved;
    string what;
    what = $sformatf("rst_ring_n of %0.1f ns, trial %0d%s", length_ns, trial, aimed ? " at a clk_ring edge" : "");
    saved = model.settings.clone();
    clear_and_count(what, aimed);
    if (aimed) begin
      aim_at_ring_edge(what);
    end else begin
      repeat (edges) @(posedge clk_ring);
      wait_ns(19.0 * random_unit());
    end
    pulse_ring_reset(length_ns);
    trial_request = 0;
    wait_ns(100.0);
    reset_mirror();
    wait_ns(1000.0);
    wait_status('h2, model.active_copy << 1, 100.0, $sformatf("%s: active copy", what));
    expect_register(REG_THRESHOLD, model.threshold, $sformatf("%s: threshold", what));
    check_trial_counters(what);
    resume_carriers();
    restore_registers(saved, 0);
  endtask

  // rst_smp_n after a CLEAR, in traffic, at a random phase or aimed; the reload brings back the last
  // transfer with its THR_INIT as the threshold
  task automatic smp_reset_trial(real length_ns, int trial, real delay_ns, bit aimed, bit [3:0] carriers);
    string what;
    what = $sformatf("rst_smp_n of %0.1f ns, trial %0d%s", length_ns, trial, aimed ? " at a clk_ring edge" : "");
    clear_and_count(what, aimed);
    resume_carriers();
    if (aimed) begin
      aim_at_ring_edge(what);
    end else begin
      @(posedge clk_ring);
      wait_ns(delay_ns + 19.0 * random_unit());
    end
    pulse_smp_reset(length_ns);
    trial_request = 1;
    release_checker(1);
    if (model.threshold != last_transfer.threshold_init)
      fail($sformatf("%s: threshold %h after the reload, the last transfer's THR_INIT is %h",
                     what, model.threshold, last_transfer.threshold_init));
    wait_joined(carriers, 4000.0);
    quiet_carriers();
    wait_ns(2500.0);
    check_trial_counters(what);
    resume_carriers();
  endtask

  task automatic check_cut(longint n, int threshold, string what);
    int value_i;
    int value_q;
    real magnitude;
    wait_output(n);
    value_i = int'(signed'(observed[n][31:16]));
    value_q = int'(signed'(observed[n][15:0]));
    magnitude = $sqrt(real'(value_i) * value_i + real'(value_q) * value_q);
    note($sformatf("%s: sample %0d leaves as %s, magnitude %0.1f against threshold %0d",
                   what, n, complex_text(value_i, value_q), magnitude, threshold));
    if (magnitude > threshold + 24.0 || magnitude < threshold - 24.0)
      fail($sformatf("%s: peak left with magnitude %0.1f, threshold %0d", what, magnitude, threshold));
  endtask

  task automatic run_isolated_peak();
    int peak_i[6] = '{24576, -20000, 30000, 12000, 20000, -22784};
    int peak_q[6] = '{0, 15000, -30000, 12000, -9000, 742};
    longint n;
    logic [32:0] pair[$];
    set_amplitudes(900.0, 0.0, 0.0, 0.0);
    start_run();
    program_plan('h4000, 0, 4'b0001);
    wait_ns(1000.0);

    // the last peak has a weight that lands exactly on a half before rounding
    for (int p = 0; p < 6; p++) begin
      n = sample_now() + 400;
      place_at_sample(n, peak_i[p], peak_q[p]);
      check_cut(n, 'h4000, $sformatf("isolated peak %0d", p));
    end

    // equal neighbours, the second is the peak
    n = sample_now() + 400;
    pair.push_back(sample_entry(21000, 7000));
    pair.push_back(sample_entry(21000, 7000));
    place_samples(0, entry_of_sample(0, n), pair);
    check_cut(n + 1, 'h4000, "second of two equal samples");
    check_counters("isolated peaks");

    // a threshold with its low bits set: a sample 4 LSB under it is no peak, one 4 LSB over it is
    ring_write(REG_THR_INIT, 'h3FF8);
    transfer(0, LOAD_THR);
    n = sample_now() + 400;
    place_at_sample(n, 16372, 0);
    place_at_sample(n + 200, 0, 16380);
    wait_output(n + 200);
    check_counters("threshold with low bits set");

    // output saturation at both rails of I and Q. tap 69 of plan A is -8143, so a full-scale
    // peak pushes a sample of 29000, five after it and under the threshold, past the rail
    ring_write(REG_THR_INIT, 30000);
    transfer(0, LOAD_THR);
    for (int r = 0; r < 4; r++) begin
      int rail;
      int level;
      logic [15:0] word;
      rail = (r % 2) ? -32768 : 32767;
      level = (r % 2) ? -29000 : 29000;
      pair.delete();
      pair.push_back(sample_entry(rail, rail));
      for (int i = 0; i < 4; i++)
        pair.push_back(sample_entry(500, -500));
      pair.push_back((r < 2) ? sample_entry(level, 0) : sample_entry(0, level));
      n = sample_now() + 400;
      place_samples(0, entry_of_sample(0, n), pair);
      wait_output(n + 5);
      word = (r < 2) ? observed[n + 5][31:16] : observed[n + 5][15:0];
      note($sformatf("%s saturated at sample %0d: %s", (r < 2) ? "I" : "Q", n + 5, word_text(observed[n + 5])));
      if (word !== 16'(rail))
        fail($sformatf("sample %0d leaves with %s %h, expected the rail %h", n + 5, (r < 2) ? "I" : "Q", word, 16'(rail)));
    end
    check_counters("output saturation");
  endtask

  task automatic write_table_word(int copy, int tap, int value_i, int value_q, bit expect_rejected);
    ring_write(REG_TABLE_I, value_i);
    ring_write(REG_TABLE + copy * 128 + tap, value_q, expect_rejected);
    if (!expect_rejected)
      model.set_tap(copy, tap, int'(signed'(16'(value_i))), int'(signed'(16'(value_q))));
  endtask

  // clk_smp edge that reads sample n, and the last sample read by a given time
  function automatic real sample_read_time(longint n);
    return smp_edge_time + real'(n + READ_EDGE - smp_edges) * smp_period;
  endfunction

  function automatic longint sample_read_by(real moment);
    return longint'(smp_edges) - READ_EDGE + longint'($floor((moment - smp_edge_time) / smp_period));
  endfunction

  real timed_write_time;

  // COMMIT or SWAP with STATUS reads right behind it. Bit 5 must be set at the first read and
  // clear within 0.3 us of the write, and the load must show in the output by then.
  task automatic timed_transfer(bit swap, int options, int writes = 1, bit unique_load = 0);
    int frames[$];
    real edges[$];
    bit is_write[$];
    int frame;
    logic [15:0] header;
    logic [15:0] returned;
    cfr_config values;
    real first_write;
    real last_write;
    real cleared;
    bit pending;
    longint low;
    string what;
    if (swap)
      what = "SWAP";
    else
      what = "COMMIT";
    values = mirror_settings();

    // the first data word reaches the node 40 ns after this clk_ring edge
    @(posedge clk_ring);
    first_write = $realtime + 2.0 * ring_period;
    timed_write_time = first_write;
    low = sample_now() + 1;
    for (int w = 0; w < writes; w++) begin
      event_t item;
      event_settings.push_back(values);
      item = blank_event(EVENT_CONFIG, $sformatf("timed %s transfer", what));
      item.settings_index = event_settings.size() - 1;
      item.load_threshold = (options & LOAD_THR) != 0;
      item.clear = (options & CLEAR) != 0;
      item.arm_swap = swap && w == 0;
      item.low = low;
      item.high = sample_read_by(first_write + 300.0 * writes) + 1;
      item.unique_match = unique_load;
      add_event(item);
    end
    last_transfer.copy_from(values);
    follow_enables(values, 400.0);

    for (int w = 0; w < writes; w++) begin
      ring_send(1, 0, swap ? REG_SWAP : REG_COMMIT, options | (swap ? 1 : 0), frame);
      last_write = $realtime + ring_period / 2.0;
      frames.push_back(frame);
      edges.push_back(last_write);
      is_write.push_back(1);
      ring_send(0, 0, REG_STATUS, random_word(), frame);
      frames.push_back(frame);
      edges.push_back($realtime + ring_period / 2.0);
      is_write.push_back(0);
    end
    for (int i = 0; i < 2 + 8 * writes; i++) begin
      ring_send(0, 0, REG_STATUS, random_word(), frame);
      frames.push_back(frame);
      edges.push_back($realtime + ring_period / 2.0);
      is_write.push_back(0);
    end
    if (edges[0] < first_write - 0.5 || edges[0] > first_write + 0.5)
      fail($sformatf("%s reached the node at %0.3f ns, not at %0.3f ns", what, edges[0], first_write));

    pending = 1;
    cleared = -1.0;
    foreach (frames[f]) begin
      real elapsed;
      ring_collect(frames[f], header, returned);
      if (is_write[f]) begin
        void'(header_ok({1'b1, 5'd0, 10'(swap ? REG_SWAP : REG_COMMIT)}, header, 0, what));
        if (returned !== 16'(options | (swap ? 1 : 0)))
          fail($sformatf("%s: data word returned %h", what, returned));
        continue;
      end
      void'(header_ok({1'b0, 5'd0, 10'(REG_STATUS)}, header, 0, $sformatf("STATUS read behind %s", what)));
      elapsed = edges[f] - first_write;
      if (f == 1 && returned[5] !== 1'b1)
        fail($sformatf("STATUS bit 5 is clear right behind %s (%h)", what, returned));
      if (returned[5] === 1'b1 && elapsed >= 300.0 * writes)
        fail($sformatf("STATUS bit 5 still set %0.0f ns after %s", elapsed, what));
      if (returned[5] === 1'b1 && !pending && edges[f] > last_write)
        fail($sformatf("STATUS bit 5 set again %0.0f ns after %s", elapsed, what));
      if (returned[5] !== 1'b1 && pending && edges[f] > last_write) begin
        pending = 0;
        cleared = elapsed;
      end
    end
    if (pending)
      fail($sformatf("STATUS bit 5 never cleared after %s", what));
    else
      note($sformatf("%s transfers: %0d, STATUS bit 5 fell %0.0f to %0.0f ns after the write", what, writes,
                     cleared - 2.0 * ring_period, cleared));
  endtask

  // A second SWAP swept one clk_ring edge at a time across the end of an armed swap, which takes
  // effect at the start flag of sample n, read at edge E. A SWAP that reaches the node before E arms
  // nothing. One that reaches it three clk_smp and three clk_ring cycles after E or later must arm,
  // since the node can learn of the swap only through the composite register and a synchronizer.
  task automatic swap_window();
    int offsets[$];
    real settle;
    int status;
    int copy;
    bit armed;
    int wrong;
    int earliest;
    longint lead;
    settle = 3.0 * smp_period + 3.0 * ring_period;
    earliest = -4;
    for (int offset = earliest; offset <= 12; offset++)
      offsets.push_back(offset);

    // the reads start ten clk_ring periods ahead of the chosen edge, which lies up to -earliest
    // periods ahead of the swap, and the wait for them ends one period earlier still
    lead = samples_in((11.0 - earliest) * ring_period);

    // edges 4 and 5 again, where the last report may still show the swap armed
    repeat (4) begin
      offsets.push_back(4);
      offsets.push_back(5);
    end
    ring_read(REG_STATUS, status);
    copy = status[1];
    armed = status[0];
    if (armed)
      fail("a swap is armed before the window sweep");
    wrong = 0;

    foreach (offsets[trial]) begin
      int offset;
      int frames[$];
      real edges[$];
      bit is_swap[$];
      int frame;
      logic [15:0] header;
      logic [15:0] returned;
      longint n;
      real swap_time;
      real target;
      real stream_start;
      real write_time;
      real shown_after;
      real shown_before;
      real delay;
      event_t item;
      cfr_config values;
      string name;
      bit now_armed;
      offset = offsets[trial];

      if (!armed) begin
        timed_transfer(1, 0);
        armed = 1;
      end
      n = sample_now() + 300 + random_range(0, 15);
      place_at_sample(n, 300, 300, 1);
      wait_sample(n - lead);
      wait_ns(0.5);

      // the chosen edge, with four reads ahead of it
      swap_time = sample_read_time(n);
      target = ring_edge_time + ring_period * ($floor((swap_time - ring_edge_time) / ring_period) + 1.0 + offset);
      stream_start = target - 10.0 * ring_period;
      if (stream_start <= $realtime) begin
        fail("window sweep: no time left before the chosen edge");
        continue;
      end
      do
        @(posedge clk_ring);
      while ($realtime < stream_start - 1.0);

      values = mirror_settings();
      name = $sformatf("second SWAP %0d, edge %0d", trial, offset);
      for (int i = 0; i < 21; i++) begin
        if (i == 4) begin
          event_settings.push_back(values);
          item = blank_event(EVENT_CONFIG, name);
          item.settings_index = event_settings.size() - 1;
          item.low = sample_read_by(target) + 2;
          item.high = item.low + samples_in(800.0);
          item.unique_match = 0;
          add_event(item);
          last_transfer.copy_from(values);
          ring_send(1, 0, REG_SWAP, 1, frame);
        end else begin
          ring_send(0, 0, REG_STATUS, random_word(), frame);
        end
        frames.push_back(frame);
        edges.push_back($realtime + ring_period / 2.0);
        is_swap.push_back(i == 4);
      end
      write_time = edges[4];
      delay = write_time - swap_time;
      if (write_time < target - 1.0 || write_time > target + 1.0)
        fail($sformatf("window sweep: SWAP reached the node at %0.3f ns, not at %0.3f ns", write_time, target));

      // the active copy in STATUS, and bit 5 behind the SWAP
      shown_before = -1.0e9;
      shown_after = 1.0e9;
      foreach (frames[f]) begin
        real leaves;
        ring_collect(frames[f], header, returned);
        if (is_swap[f]) begin
          void'(header_ok({1'b1, 5'd0, 10'(REG_SWAP)}, header, 0, name));
          continue;
        end
        void'(header_ok({1'b0, 5'd0, 10'(REG_STATUS)}, header, 0, $sformatf("STATUS read near %s", name)));
        leaves = edges[f] + 2.0 * ring_period;
        if (returned[1] === 1'(copy))
          shown_before = edges[f] - swap_time;
        else if (shown_after > 1.0e8)
          shown_after = edges[f] - swap_time;
        if (returned[1] !== 1'(copy) && leaves < swap_time)
          fail($sformatf("%s: STATUS shows the swap %0.0f ns before it took effect", name, swap_time - leaves));
        if (returned[1] === 1'(copy) && leaves > swap_time + 500.0 + 3.0 * smp_period)
          fail($sformatf("%s: STATUS still shows copy %0d %0.0f ns after the swap", name, copy, leaves - swap_time));
        if (f == 5 && returned[5] !== 1'b1)
          fail($sformatf("%s: STATUS bit 5 is clear right behind the SWAP", name));
        if (f > 4 && returned[5] === 1'b1 && edges[f] - write_time >= 300.0)
          fail($sformatf("%s: STATUS bit 5 still set %0.0f ns after the SWAP", name, edges[f] - write_time));
        if (f < 4 && returned[5] !== 1'b0)
          fail($sformatf("%s: STATUS bit 5 set before the SWAP", name));
      end

      // outcome, once the SWAP's transfer and a report after it are in
      if ($realtime < write_time + 800.0)
        wait_ns(write_time + 800.0 - $realtime);
      ring_read(REG_STATUS, status);
      now_armed = status[0];
      if (status[1] == copy)
        fail($sformatf("%s: the armed swap never took effect (STATUS %h)", name, status));
      if (delay < 0.0 && now_armed) begin
        fail($sformatf("%s: a SWAP %0.1f ns before the swap took effect armed a second swap", name, -delay));
        wrong++;
      end
      if (delay >= settle && !now_armed) begin
        fail($sformatf("%s: a SWAP %0.1f ns after the swap took effect armed nothing", name, delay));
        wrong++;
      end
      note($sformatf("%s: SWAP %0.1f ns after the swap, armed %0d, STATUS showed the swap from %0.0f to %0.0f ns after it",
                     name, delay, now_armed, shown_before, shown_after));

      // the model arms as the node did, the rule above judges it
      begin
        bit found;
        found = 0;
        foreach (events[e])
          if (events[e].name == name && !events[e].resolved) begin
            events[e].arm_swap = now_armed;
            found = 1;
          end
        if (!found)
          fail($sformatf("%s was located before its outcome was read", name));
      end
      copy = 1 - copy;
      armed = now_armed;
    end

    // the last arm, if any, swaps back
    if (armed) begin
      longint n;
      n = sample_now() + 300;
      place_at_sample(n, 300, 300, 1);
      wait_sample(n);
      copy = 1 - copy;
      wait_status('h03, copy << 1, 1000.0, "after the window sweep");
    end
    note($sformatf("window sweep: %0d SWAPs, %0d with the wrong outcome", offsets.size(), wrong));
  endtask

  // A swap armed before rst_smp_n is armed again by the reload, so a SWAP written while the reset
  // holds the clk_smp side must not arm a second one: after the next start flag no swap is armed.
  task automatic swap_across_reset();
    int status;
    int copy;
    int frame;
    logic [15:0] header;
    logic [15:0] returned;
    longint n;
    timed_transfer(1, 0);
    wait_ns(1000.0);
    ring_read(REG_STATUS, status);
    copy = status[1];
    if (status[0] !== 1'b1)
      fail($sformatf("STATUS %h with a swap armed before rst_smp_n", status));

    fork
      pulse_smp_reset(600.0);
      begin
        wait_ns(250.0);
        ring_send(1, 0, REG_SWAP, 1, frame);
        if (rst_smp_n !== 1'b0)
          fail("the SWAP under rst_smp_n came after the release");
        ring_collect(frame, header, returned);
        void'(header_ok({1'b1, 5'd0, 10'(REG_SWAP)}, header, 0, "SWAP under rst_smp_n"));
      end
    join
    release_checker(1);
    wait_joined(4'b0011, 4000.0);
    wait_ns(300.0);

    // one swap, then none
    for (int flag = 0; flag < 2; flag++) begin
      n = sample_now() + 300;
      place_at_sample(n, 300, 300, 1);
      wait_sample(n);
      wait_ns(1000.0);
      ring_read(REG_STATUS, status);
      if (status[1] !== 1'(1 - copy) || status[0] !== 1'b0)
        fail($sformatf("STATUS %h after start flag %0d behind a SWAP under rst_smp_n, copy %0d was active before",
                       status, flag, copy));
    end
  endtask

  // Two SWAPs one frame apart while every sample carries a start flag. The first swap takes effect
  // before the second SWAP's transfer can load, so a second arm would swap straight back.
  task automatic swap_behind_swap();
    logic [32:0] flags[$];
    int status;
    int copy;
    longint n;
    ring_read(REG_STATUS, status);
    copy = status[1];
    n = sample_now() + 300;
    for (int i = 0; i < 200; i++)
      flags.push_back(sample_entry(300, 300, 1));
    place_samples(0, entry_of_sample(0, n), flags);
    wait_sample(n + 20);
    timed_transfer(1, 0, 2);
    wait_sample(n + 200);
    wait_ns(1000.0);
    ring_read(REG_STATUS, status);
    if (status[1] !== 1'(1 - copy) || status[0] !== 1'b0)
      fail($sformatf("STATUS %h after two SWAPs one frame apart, copy %0d was active before", status, copy));
  endtask

  // rst_smp_n swept across the moment an armed swap takes effect at the start flag of sample n,
  // read at edge E. A reset asserted before E reaches the composite register ahead of the start
  // flag, so the reload must arm the swap again. One asserted three clk_smp and three clk_ring cycles
  // after E or later must bring back the new copy with nothing armed, although the last status
  // report may still show the swap armed. The third clk_ring cycle is the one that the node's
  // synchronizer of the armed state may add. In between either outcome may occur, and the model
  // follows the one that STATUS shows.
  task automatic reset_after_swap();
    int offsets[$];
    real settle;
    int status;
    int value;
    int copy;
    int wrong;
    real reload_ns;
    longint quiet;
    int beyond;
    settle = 3.0 * smp_period + 3.0 * ring_period;

    // the peak on the restored copy must be read after the reload is checked, a wait and two reads later
    reload_ns = 1000.0;
    quiet = samples_in(reload_ns + 2.0 * ring_read_ns());
    for (int offset = -4; offset <= 22; offset++)
      offsets.push_back(offset);
    offsets.push_back(26);
    offsets.push_back(32);
    offsets.push_back(43);

    // the first two offsets beyond the window again, where the node learns of the swap last
    beyond = int'($ceil(settle / smp_period - 0.5));
    repeat (10) begin
      offsets.push_back(beyond);
      offsets.push_back(beyond + 1);
    end
    ring_read(REG_STATUS, status);
    copy = status[1];
    if (status[0] !== 1'b0)
      fail($sformatf("STATUS %h: a swap is armed before the reset sweep", status));
    wrong = 0;

    foreach (offsets[trial]) begin
      longint n;
      longint m;
      int first;
      real swap_time;
      real delay;
      bit kept;
      bit taken;
      string name;
      logic [32:0] samples[$];

      // armed, and the arming reported, well before the start flag
      n = sample_now() + 300 + random_range(0, 15);
      place_at_sample(n, 300, 300, 1);
      timed_transfer(1, 0);
      wait_ns(600.0);
      ring_read(REG_STATUS, status);
      if (status[1] !== 1'(copy) || status[0] !== 1'b1)
        fail($sformatf("STATUS %h with a swap armed from copy %0d", status, copy));
      if (sample_now() > n - 20) begin
        fail("reset sweep: the start flag came before the swap was armed");
        continue;
      end

      // reset in the middle of a clk_smp cycle, offset cycles after E
      wait_sample(n - 20);
      swap_time = sample_read_time(n);
      delay = (real'(offsets[trial]) + 0.5) * smp_period;
      name = $sformatf("rst_smp_n %0.1f ns after the swap", delay);
      wait_ns(swap_time + delay - $realtime);
      pulse_smp_reset(SMP_RESET_NS);

      // after the reload, a peak on the restored copy, a start flag, and a peak on the new copy
      first = accepted_count[0] + (offer_valid[0] ? 1 : 0) + script[0].size();
      repeat (quiet)
        samples.push_back(sample_entry(300, 300));
      samples.push_back(sample_entry(17000 - 500 * (trial % 5), 9000));
      repeat (49)
        samples.push_back(sample_entry(300, 300));
      samples.push_back(sample_entry(300, 300, 1));
      repeat (29)
        samples.push_back(sample_entry(300, 300));
      samples.push_back(sample_entry(-15000, 11000 + 400 * (trial % 5)));
      place_samples(0, first, samples);

      // state restored by the reload, before the start flag
      wait_ns(reload_ns);
      ring_read(REG_STATUS, status);
      kept = status[1] === 1'(copy) && status[0] === 1'b1;
      taken = status[1] === 1'(1 - copy) && status[0] === 1'b0;
      if (status[5] !== 1'b0)
        fail($sformatf("%s: STATUS %h, the reload is still pending", name, status));
      if (!kept && !taken)
        fail($sformatf("%s: STATUS %h, copy %0d was active with a swap armed", name, status, copy));
      if (delay < 0.0 && !kept) begin
        fail($sformatf("%s: STATUS %h, the swap armed from copy %0d was not armed again", name, status, copy));
        wrong++;
      end
      if (delay >= settle && !taken) begin
        fail($sformatf("%s: STATUS %h, the reload undid the swap from copy %0d", name, status, copy));
        wrong++;
      end
      if (delay < 0.0) begin
        model.active_copy = copy;
        model.swap_armed = 1;
      end else if (delay >= settle) begin
        model.active_copy = 1 - copy;
        model.swap_armed = 0;
      end else begin
        model.active_copy = status[1];
        model.swap_armed = status[0];
      end
      ring_read(REG_THRESHOLD, value);
      model.threshold = value;
      release_checker(0);
      wait_joined(4'b0011, 4000.0);

      m = stream.join_sample[0] + (first - stream.join_index[0]) + quiet;
      if (m <= sample_now())
        fail($sformatf("%s: the peak on the restored copy came before the reload was checked", name));
      wait_output(m + 100);
      ring_read(REG_STATUS, status);
      if (status[1] !== 1'(1 - copy) || status[0] !== 1'b0)
        fail($sformatf("%s: STATUS %h after the next start flag, copy %0d was active before the swap",
                       name, status, copy));
      ring_read(REG_PEAKS_CANCELLED, value);
      if (value != 2 || model.peaks_cancelled != 2)
        fail($sformatf("%s: PEAKS_CANCELLED %0d, model %0d, both peaks must be granted", name, value,
                       model.peaks_cancelled));
      note($sformatf("%s: reload %s", name, kept ? "armed the swap again" : (taken ? "kept the new copy" : "failed")));
      copy = 1 - copy;
    end
    note($sformatf("reset sweep across a swap: %0d resets, %0d with the wrong outcome", offsets.size(), wrong));
  endtask

  task automatic run_swap();
    int frames[$];
    int frame;
    logic [15:0] header;
    logic [15:0] returned;
    int dropped;
    longint n;
    logic [32:0] samples[$];
    set_amplitudes(1200.0, 1000.0, 0.0, 0.0);
    start_run();
    program_plan('h3000, 0, 4'b0011);
    wait_status('h4, 'h4, 2000.0, "copy 0 writable");
    load_table(0, "tests/cases/pulse_plan_b.hex");
    for (int k = 0; k < 4; k++)
      ring_write(REG_SHARE + k, 40 + k);
    dropped = 0;

    // writes right behind SWAP
    begin
      event_t item;
      cfr_config values;
      values = mirror_settings();
      event_settings.push_back(values);
      item = blank_event(EVENT_CONFIG, "swap");
      item.settings_index = event_settings.size() - 1;
      item.arm_swap = 1;
      item.low = sample_now() + 1;
      item.high = sample_now() + samples_in(700.0);
      item.unique_match = 0;
      add_event(item);
      last_transfer.copy_from(values);
    end
    ring_send(1, 0, REG_SWAP, 1, frame);
    frames.push_back(frame);
    ring_send(1, 0, REG_TABLE_I, 'h0123, frame);
    frames.push_back(frame);
    ring_send(1, 0, REG_TABLE + 5, 'h0456, frame);
    frames.push_back(frame);
    ring_send(1, 0, REG_SHARE + 1, 'h77, frame);
    frames.push_back(frame);
    ring_send(1, 0, REG_TABLE + 128 + 5, 'h0789, frame);
    frames.push_back(frame);
    foreach (frames[f]) begin
      ring_collect(frames[f], header, returned);
      if (header[14] !== 1'b1 || header[13] !== (f >= 2))
        fail($sformatf("frame %0d behind SWAP came back as %h", f, header));
    end
    mirror[REG_TABLE_I] = 'h0123;
    dropped += 3;
    expect_register(REG_SHARE + 1, 41, "share after a dropped write");

    // armed, before the start flag
    wait_ns(1000.0);
    wait_status('h0F, 'h03, 100.0, "swap armed");
    write_table_word(0, 9, 'h1111, 'h2222, 1);
    ring_write(REG_SHARE + 2, 'h12, 1);
    write_table_word(1, 9, 'h1111, 'h2222, 1);
    dropped += 3;
    expect_register(REG_WRITES_DROPPED, dropped, "WRITES_DROPPED while armed");

    // a pulse on copy 1 across the swap
    n = sample_now() + 300;
    samples.push_back(sample_entry(20000, -4000));
    samples.push_back(sample_entry(300, 300));
    samples.push_back(sample_entry(300, 300));
    samples.push_back(sample_entry(300, 300));
    samples.push_back(sample_entry(300, 300, 1));
    place_samples(0, entry_of_sample(0, n), samples);
    wait_sample(n + 6);
    write_table_word(1, 9, 'h3333, 'h4444, 1);
    dropped++;
    wait_status('h2, 'h0, 1000.0, "copy 0 active");

    // old copy free again
    wait_status('h0D, 'h08, 3000.0, "copy 1 writable after the swap");
    write_table_word(1, 9, 'h0055, 'h0066, 0);
    expect_register(REG_WRITES_DROPPED, dropped, "WRITES_DROPPED after the swap");
    wait_status('h10, 'h10, 100.0, "write dropped flag");

    // peaks on plan B
    for (int p = 0; p < 3; p++) begin
      n = sample_now() + 300;
      place_at_sample(n, 18000 - 3000 * p, 9000 + 2000 * p);
      wait_output(n + 70);
    end

    // SWAP while armed
    transfer(1, 0, 0, 0);
    transfer(1, 0);
    wait_ns(600.0);
    start_request[1] = 1;
    wait_ns(3000.0);
    wait_status('h03, 'h02, 1000.0, "one swap back to copy 1");
    start_request[0] = 1;
    wait_ns(3000.0);
    wait_status('h03, 'h02, 1000.0, "no second swap");
    for (int p = 0; p < 3; p++) begin
      n = sample_now() + 300;
      place_at_sample(n, -16000 - 2000 * p, 12000);
      wait_output(n + 70);
    end

    // SWAP at the end of an armed swap, right behind another, and under rst_smp_n
    swap_window();
    swap_behind_swap();
    swap_across_reset();

    // rst_smp_n swept across a swap taking effect
    reset_after_swap();

    // CLEAR
    transfer(0, CLEAR);
    expect_register(REG_WRITES_DROPPED, 0, "WRITES_DROPPED after CLEAR");
    wait_status('h10, 'h00, 1000.0, "write dropped flag after CLEAR");
    check_counters("swap");
  endtask

  // share writes to one copy, back to back until a sample. every write must be accepted, or every
  // write whose header was sent before sample closed_until must be rejected
  task automatic stream_share_writes(int copy, longint until_sample, bit all_accepted, longint closed_until, output int rejected);
    int frames[$];
    longint sent[$];
    int addresses[$];
    int frame;
    logic [15:0] header;
    rejected = 0;
    while (sample_now() < until_sample) begin
      addresses.push_back(REG_SHARE + 4 * copy + frames.size() % 4);
      sent.push_back(sample_now());
      ring_send(1, 0, addresses[$], frames.size() % 256, frame);
      frames.push_back(frame);
    end
    ring_idle();
    repeat (8) @(negedge clk_ring);
    foreach (frames[f]) begin
      if (!frame_done[frames[f]]) begin
        fail($sformatf("share write %0d to copy %0d never returned", f, copy));
        continue;
      end
      header = frame_header[frames[f]];
      void'(header_ok({1'b1, 5'd0, 10'(addresses[f])}, header, header[13], $sformatf("write of %03h", addresses[f])));
      if (frame_data[frames[f]] !== 16'(f % 256))
        fail($sformatf("write of %03h: data word returned %h, sent %h", addresses[f], frame_data[frames[f]], 16'(f % 256)));
      if (header[13] === 1'b1) begin
        rejected++;
        if (all_accepted)
          fail($sformatf("share write to copy %0d sent at sample %0d was rejected", copy, sent[f]));
      end else begin
        mirror[addresses[f]] = f % 256;
        if (sent[f] < closed_until)
          fail($sformatf("share write to copy %0d sent at sample %0d was accepted, the copy is closed until sample %0d",
                         copy, sent[f], closed_until));
      end
      frame_header.delete(frames[f]);
      frame_data.delete(frames[f]);
      frame_done.delete(frames[f]);
    end
    note($sformatf("%0d share writes to copy %0d, %0d rejected", frames.size(), copy, rejected));
  endtask

  task automatic run_single_domain();
    int frames[$];
    int kinds[$];
    int frame;
    logic [15:0] header;
    logic [15:0] returned;
    logic [31:0] taps[128];
    int accepted_writes;
    cfr_config saved;
    longint window_end;
    longint n;
    logic [32:0] samples[$];
    int dropped;
    int rejected;
    longint peaks_before;
    set_amplitudes(4500.0, 4140.0, 4320.0, 3960.0);
    start_run();
    program_plan('h3400, 1, 4'b1111);
    wait_status('h4, 'h4, 2000.0, "copy 0 writable");

    // rst_smp_n while copy 0 is written
    $readmemh("tests/cases/pulse_plan_b.hex", taps);
    fork
      begin
        for (int j = 0; j < 128; j++) begin
          ring_send(1, 0, REG_TABLE_I, taps[j][31:16], frame);
          frames.push_back(frame);
          ring_send(1, 0, REG_TABLE + j, taps[j][15:0], frame);
          frames.push_back(frame);
        end
      end
      begin
        wait_ns(2000.0 + 500.0 * random_unit());
        pulse_smp_reset(SMP_RESET_NS);
      end
    join
    accepted_writes = 0;
    foreach (frames[f]) begin
      ring_collect(frames[f], header, returned);
      if (header[14] !== 1'b1 || (f % 2 == 0 && header[13] !== 1'b0))
        fail($sformatf("table frame %0d came back as %h", f, header));
      if (f % 2 == 1 && header[13] === 1'b0) begin
        model.set_tap(0, f / 2, int'(signed'(taps[f / 2][31:16])), int'(signed'(taps[f / 2][15:0])));
        accepted_writes++;
      end
    end
    mirror[REG_TABLE_I] = taps[127][31:16];
    note($sformatf("%0d of 128 table writes accepted across rst_smp_n", accepted_writes));
    release_checker(1);
    wait_joined(4'b1111, 4000.0);
    wait_status('h2, 'h2, 1000.0, "copy 1 still active after rst_smp_n");
    check_register_file("after rst_smp_n");
    quiet_counters("after rst_smp_n");

    // rst_ring_n while copy 0 is written
    for (int k = 0; k < 4; k++)
      ring_write(REG_EVM_BUDGET + k, 8);
    transfer(0, 0);
    wait_sample(((sample_now() / 4096) + 1) * 4096 + 300);
    saved = model.settings.clone();
    frames.delete();
    fork
      begin
        for (int j = 0; j < 40 && rst_ring_n; j++) begin
          ring_send(1, 0, REG_TABLE_I, taps[j][31:16], frame);
          ring_send(1, 0, REG_TABLE + j, taps[j][15:0], frame);
        end
        ring_idle();
      end
      begin
        wait_ns(300.0 + 300.0 * random_unit());
        pulse_ring_reset(RING_RESET_NS);
      end
    join
    wait_ns(200.0);
    reset_mirror();
    check_register_file("after rst_ring_n");
    wait_ns(1000.0);
    expect_register(REG_THRESHOLD, model.threshold, "threshold kept through rst_ring_n");
    wait_status('h2, 'h2, 100.0, "copy 1 kept through rst_ring_n");
    window_end = ((sample_now() / 4096) + 1) * 4096 + 128;
    wait_sample(window_end + 200);
    wait_ns(1000.0);
    expect_register(REG_THRESHOLD, model.threshold, "threshold step with the kept shares");
    note($sformatf("threshold %h after the window that ended at sample %0d", model.threshold, window_end));

    // copy 0 rewritten and swapped in
    restore_registers(saved, 0);
    wait_status('h4, 'h4, 2000.0, "copy 0 writable");
    load_table(0, "tests/cases/pulse_plan_b.hex");
    for (int k = 0; k < 4; k++)
      ring_write(REG_SHARE + k, 64);
    transfer(1, 0);
    wait_ns(1000.0);
    start_request[2] = 1;
    wait_ns(3000.0);
    wait_status('h2, 'h0, 1000.0, "copy 0 active");
    quiet_counters("single-domain resets");

    // copy 1 stays open while a stream of pulses runs on the active copy 0
    ring_write(REG_THR_INIT, 'h3000);
    write_ctrl(1, 0, 4'b1111);
    transfer(0, LOAD_THR);
    ring_read(REG_WRITES_DROPPED, dropped);
    peaks_before = model.peaks_cancelled;
    stream_share_writes(1, sample_now() + 6000, 1, -1, rejected);
    write_table_word(1, 9, 'h0123, 'h0456, 0);
    write_table_word(0, 9, 'h0123, 'h0456, 1);
    ring_write(REG_SHARE + 1, 'h12, 1);
    dropped += rejected + 2;
    expect_register(REG_WRITES_DROPPED, dropped, "WRITES_DROPPED with copy 0 in use");
    wait_checked(2000.0);
    note($sformatf("%0d peaks granted around the writes to copy 1", model.peaks_cancelled - peaks_before));

    // swap to copy 1 across a pulse on copy 0, which keeps copy 0 closed until its last tap is
    // read 140 cycles after the grant, and the grant is eight cycles after the peak is read. a
    // header reaches the node up to two ring cycles after it is sent, so the samples of the last
    // two ring cycles before the end are not judged
    set_amplitudes(1000.0, 1000.0, 1000.0, 1000.0);
    wait_ns(1000.0);
    transfer(1, 0);
    n = sample_now() + 300;
    samples.delete();
    samples.push_back(sample_entry(30000, 0));
    samples.push_back(sample_entry(300, 300));
    samples.push_back(sample_entry(300, 300));
    samples.push_back(sample_entry(300, 300));
    samples.push_back(sample_entry(300, 300, 1));
    place_samples(0, entry_of_sample(0, n), samples);
    wait_sample(n + 5);
    write_table_word(0, 9, 'h0789, 'h0ABC, 1);
    stream_share_writes(0, n + 400, 0, n + 8 + 140 - samples_in(2.0 * ring_period), rejected);
    if (rejected == 0)
      fail("no share write to copy 0 was rejected while its last pulse ran");
    dropped += rejected + 1;
    wait_status('h7, 'h6, 2000.0, "copy 0 writable after its last pulse");
    write_table_word(0, 9, 'h0789, 'h0ABC, 0);
    ring_write(REG_SHARE + 1, 'h34);
    expect_register(REG_WRITES_DROPPED, dropped, "WRITES_DROPPED after the pulse on copy 0");
    check_counters("write gate");
  endtask

  task automatic run_carrier_join();
    event_t item;
    set_amplitudes(3000.0, 3000.0, 3000.0, 3000.0);
    start_run();
    program_plan('h3000, 0, 4'b0111);
    wait_ns(2000.0);

    // carrier 3 joins
    write_ctrl(1, 0, 4'b1111);
    transfer(0, 0);
    wait_joined(4'b1111, 4000.0);
    wait_ns(2000.0);

    // carrier 2 leaves
    write_ctrl(1, 0, 4'b1011);
    transfer(0, 0);
    events[events.size() - 1].unique_match = 1;
    wait_ns(3000.0);
    expect_joined(4'b1011, "carrier 2 disabled");

    // START_LEVEL 0
    ring_write(REG_START_LEVEL, 0);
    write_ctrl(1, 0, 4'b1111);
    transfer(0, 0);
    wait_joined(4'b1111, 4000.0);
    wait_ns(2000.0);

    // START_LEVEL 100
    write_ctrl(1, 0, 4'b1101);
    transfer(0, 0);
    wait_ns(2000.0);
    ring_write(REG_START_LEVEL, 100);
    write_ctrl(1, 0, 4'b1111);
    transfer(0, 0);
    wait_joined(4'b1111, 4000.0);
    wait_ns(3000.0);
    check_counters("carrier join and leave");
  endtask

  task automatic run_threshold_step();
    logic [32:0] samples[$];
    logic [32:0] peak[$];
    longint window;
    int threshold_before;
    set_amplitudes(1000.0, 0.0, 0.0, 0.0);
    start_run();
    program_plan('h3000, 1, 4'b0001);
    ring_write(REG_THR_STEP, 'h400);
    ring_write(REG_EVM_BUDGET, 1);
    transfer(0, 0);
    if (sample_now() > 3600)
      fail("setup ran past the planned peak in window 0");

    // window 0 over budget
    place_at_sample(3800, 20000, 4000);

    // samples between old and new threshold at each step
    samples.delete();
    samples.push_back(sample_entry(12800, 0));
    samples.push_back(sample_entry(400, 0));
    samples.push_back(sample_entry(400, 0));
    samples.push_back(sample_entry(12800, 0));
    samples.push_back(sample_entry(400, 0));
    samples.push_back(sample_entry(400, 0));
    samples.push_back(sample_entry(0, 12800));
    samples.push_back(sample_entry(400, 0));
    samples.push_back(sample_entry(400, 0));
    samples.push_back(sample_entry(-16000, 12000));
    place_samples(0, entry_of_sample(0, 4096 + 128 - 3), samples);
    for (int i = 0; i < 10; i++)
      samples[i] = (i % 3 == 0) ? sample_entry(-9800, 9800) : sample_entry(400, 0);
    samples[9] = sample_entry(20000, 0);
    place_samples(0, entry_of_sample(0, 2 * 4096 + 128 - 3), samples);

    // third step, down after the budget is raised
    for (int i = 0; i < 10; i++)
      samples[i] = (i % 3 == 0) ? sample_entry(14000, 0) : sample_entry(400, 0);
    samples[9] = sample_entry(0, -20000);
    place_samples(0, entry_of_sample(0, 3 * 4096 + 128 - 3), samples);

    wait_sample(4096 + 400);
    wait_ns(1000.0);
    expect_register(REG_THRESHOLD, 'h3400, "first step");
    wait_sample(2 * 4096 + 400);
    wait_ns(1000.0);
    expect_register(REG_THRESHOLD, 'h3800, "second step");
    ring_write(REG_EVM_BUDGET, 'hFFFF);
    transfer(0, 0);
    wait_sample(3 * 4096 + 400);
    wait_ns(1000.0);
    expect_register(REG_THRESHOLD, 'h3400, "third step");
    check_counters("threshold steps");

    // all four carriers, copy 0 with the shares 255, 255, 16 and 16
    set_amplitudes(3000.0, 3000.0, 3000.0, 3000.0);
    for (int k = 1; k < 4; k++) begin
      write_ctrl(1, 1, 4'(mirror[REG_CTRL] >> 4) | 4'(1 << k));
      transfer(0, 0);
      wait_joined(4'(1 << k), 4000.0);
    end
    wait_status('h4, 'h4, 2000.0, "copy 0 writable");
    load_table(0, "tests/cases/pulse_plan_a.hex");
    for (int k = 0; k < 4; k++) begin
      ring_write(REG_SHARE + k, (k < 2) ? 255 : 16);
      ring_write(REG_EVM_BUDGET + k, 'hFFFF);
    end
    ring_write(REG_THR_INIT, 'h3800);
    ring_write(REG_THR_STEP, 'h40);
    transfer(1, LOAD_THR);
    start_request[0] = 1;
    wait_status('h3, 'h0, 2000.0, "copy 0 active");

    // one window per carrier, with a single full-scale peak on carrier 0 alone. only carrier k
    // has a budget that its own share exceeds, and for carriers 0 and 1 that budget is above
    // what the share of carrier k + 2 would charge
    window = sample_now() / 4096 + 1;
    for (int k = 0; k < 4; k++) begin
      int value;
      for (int c = 0; c < 4; c++) begin
        peak.delete();
        peak.push_back((c == 0) ? sample_entry(32767, 32767) : 33'd0);
        place_samples(c, entry_of_sample(c, (window + k) * 4096 + 2000), peak);
      end
      wait_sample((window + k) * 4096 + 128);
      wait_ns(1000.0);
      ring_read(REG_THRESHOLD, value);
      if (k > 0 && value != threshold_before + 'h40)
        fail($sformatf("carrier %0d alone over its budget: THRESHOLD %h, expected %h", k - 1, value, threshold_before + 'h40));
      threshold_before = value;
      for (int c = 0; c < 4; c++)
        ring_write(REG_EVM_BUDGET + c, (c != k) ? 'hFFFF : (k < 2) ? 430 : 16);
      transfer(0, 0);
    end
    wait_sample((window + 4) * 4096 + 128);
    wait_ns(1000.0);
    expect_register(REG_THRESHOLD, threshold_before + 'h40, "carrier 3 alone over its budget");
    check_counters("charge rule");
  endtask

  task automatic silence(int first_sample, int last_sample, bit [3:0] carriers);
    logic [32:0] zeros[$];
    for (int i = first_sample; i <= last_sample; i++)
      zeros.push_back(33'd0);
    for (int k = 0; k < 4; k++)
      if (carriers[k])
        place_samples(k, entry_of_sample(k, first_sample), zeros);
  endtask

  // one sample over the energy floor on every carrier, in phases that cancel in the composite
  task automatic energy_mark(int n);
    logic [32:0] sample[$];
    for (int k = 0; k < 4; k++) begin
      sample.delete();
      sample.push_back(sample_entry((k % 2) ? -6000 : 6000, (k == 1 || k == 2) ? -6000 : 6000));
      place_samples(k, entry_of_sample(k, n), sample);
    end
  endtask

  task automatic run_threshold_idle();
    int threshold;
    int w;
    set_amplitudes(3000.0, 3000.0, 3000.0, 40.0);
    start_run();
    program_plan('h3000, 1, 4'b1111);
    for (int k = 0; k < 3; k++)
      ring_write(REG_EVM_BUDGET + k, 'hFFFF);
    ring_write(REG_EVM_BUDGET + 3, 1);
    ring_write(REG_THR_STEP, 'h300);
    transfer(0, 0);

    // The setup is ring traffic of a fixed length in ns, which fills most of window 0 at 144 MHz and
    // more of it at 160 MHz, so the plan starts in window 1 at every speed, from THR_INIT loaded
    // again after the step of window 0.
    w = 1;
    wait_sample(w * 4096 + 128);
    transfer(0, LOAD_THR);
    if (sample_now() > w * 4096 + 3500)
      fail($sformatf("setup ran past the planned peaks in window %0d", w));

    // window w, carrier 3 charged but silent
    place_at_sample(w * 4096 + 3700, 20000, 0);
    place_at_sample(w * 4096 + 3900, 0, 20000);
    silence((w + 1) * 4096 - 20, (w + 2) * 4096 + 20, 4'b1111);
    wait_sample((w + 1) * 4096 + 400);
    wait_ns(1000.0);
    expect_register(REG_THRESHOLD, 'h3000 - 'h300, "idle carrier does not drive the threshold");

    // window w + 1, all carriers idle
    wait_sample((w + 2) * 4096 + 400);
    wait_ns(1000.0);
    expect_register(REG_THRESHOLD, 'h3000 - 'h300, "idle block holds its threshold");

    // window w + 2, THR_MIN
    ring_write(REG_THR_MIN, 'h3000 - 'h300 - 'h100);
    transfer(0, 0);
    wait_sample((w + 3) * 4096 + 400);
    wait_ns(1000.0);
    expect_register(REG_THRESHOLD, 'h3000 - 'h400, "clamped at THR_MIN");

    // window w + 3, THR_MAX
    ring_write(REG_THR_MAX, 'h3000 - 'h400 + 'h100);
    ring_write(REG_EVM_BUDGET, 1);
    transfer(0, 0);
    place_at_sample((w + 3) * 4096 + 2000, 22000, 0);

    // windows w + 4 to w + 6 silent but for the last sample of the first and the first of the last
    silence((w + 4) * 4096 - 20, (w + 5) * 4096 - 2, 4'b1111);
    energy_mark((w + 5) * 4096 - 1);
    silence((w + 5) * 4096, (w + 6) * 4096 - 1, 4'b1111);
    energy_mark((w + 6) * 4096);
    silence((w + 6) * 4096 + 1, (w + 7) * 4096 + 20, 4'b1111);

    wait_sample((w + 4) * 4096 + 400);
    wait_ns(1000.0);
    expect_register(REG_THRESHOLD, 'h3000 - 'h300, "clamped at THR_MAX");

    // a window holds samples 4096m to 4096m + 4095 of every carrier, no more and no fewer
    ring_write(REG_THR_MIN, 'h1000);
    ring_write(REG_THR_STEP, 'h100);
    transfer(0, 0);
    wait_sample((w + 5) * 4096 + 400);
    wait_ns(1000.0);
    expect_register(REG_THRESHOLD, 'h3000 - 'h400, $sformatf("energy in the last sample of window %0d only", w + 4));
    wait_sample((w + 6) * 4096 + 400);
    wait_ns(1000.0);
    expect_register(REG_THRESHOLD, 'h3000 - 'h400, $sformatf("window %0d silent between two samples with energy", w + 5));
    wait_sample((w + 7) * 4096 + 400);
    wait_ns(1000.0);
    expect_register(REG_THRESHOLD, 'h3000 - 'h500, $sformatf("energy in the first sample of window %0d only", w + 6));
    check_counters("threshold control");
  endtask

  task automatic stall(int k, real length_ns);
    @(negedge clk_mod);
    carrier_drive[k] = 0;
    @(posedge clk_mod);
    @(negedge clk_mod);
    stream.gap_index[k] = accepted_count[k];
    resume_pending[k] = 1;
    wait_ns(length_ns);
    carrier_drive[k] = 1;
  endtask

  // read whose data word leaves the node at the returned time
  task automatic timed_read(int address, output int value, output real leaves);
    int frame;
    logic [15:0] header;
    logic [15:0] returned;
    ring_send(0, 0, address, random_word(), frame);
    leaves = $realtime + ring_period / 2.0 + 2.0 * ring_period;
    ring_collect(frame, header, returned);
    void'(header_ok({1'b0, 5'd0, 10'(address)}, header, 0, $sformatf("read of %03h", address)));
    value = returned;
  endtask

  // All four carriers stall until their underrun counters saturate. While every read of a carrier
  // is an underrun, a count tells the sample behind which the snapshot was taken, so each read
  // gives the age of the snapshot. The count is taken to follow the read of a sample within three
  // clk_smp cycles.
  task automatic saturate_underruns();
    longint first[4];
    int base[4];
    real oldest;
    real youngest;
    real limit;
    real cleared;
    int reads;
    int value;
    int status;
    real leaves;

    for (int k = 0; k < 4; k++)
      base[k] = int'(stream.underruns[k]);
    @(negedge clk_mod);
    for (int k = 0; k < 4; k++)
      carrier_drive[k] = 0;
    @(posedge clk_mod);
    @(negedge clk_mod);
    for (int k = 0; k < 4; k++) begin
      stream.gap_index[k] = accepted_count[k];
      resume_pending[k] = 1;
    end

    // first underrun of each carrier, from the model
    limit = $realtime + 20000.0;
    forever begin
      bit all;
      all = 1;
      for (int k = 0; k < 4; k++)
        if (stream.underruns[k] <= base[k])
          all = 0;
      if (all || $realtime > limit)
        break;
      @(posedge clk_smp);
    end
    for (int k = 0; k < 4; k++) begin
      first[k] = pushed - (stream.underruns[k] - base[k]);
      note($sformatf("carrier %0d underruns from sample %0d", k, first[k]));
    end

    // snapshot age on the way up
    reads = 0;
    oldest = -1.0e9;
    youngest = 1.0e9;
    while (base[0] + sample_read_by($realtime) - first[0] + 1 < 'hFFFF + 2000 && !checker_dead) begin
      int k;
      int counted;
      real age;
      k = reads % 4;
      wait_ns(3000.0);
      timed_read(REG_UNDERRUNS + k, value, leaves);
      reads++;
      counted = value - base[k];
      if (value == 'hFFFF) begin
        if (base[k] + sample_read_by(leaves) - first[k] + 1 < 'hFFFF)
          fail($sformatf("UNDERRUNS%0d reads FFFF after %0d underruns", k, sample_read_by(leaves) - first[k] + 1));
        continue;
      end
      if (counted <= 0 || sample_read_time(first[k] + counted - 1) > leaves) begin
        fail($sformatf("UNDERRUNS%0d reads %0d, more than the underruns read by then", k, value));
        continue;
      end
      age = leaves - sample_read_time(first[k] + counted) - 3.0 * smp_period;
      if (age > 500.0)
        fail($sformatf("UNDERRUNS%0d reads %0d, a snapshot at least %0.0f ns old", k, value, age));
      if (age > oldest)
        oldest = age;
      if (age < youngest)
        youngest = age;
    end
    note($sformatf("%0d UNDERRUNS reads on the way up, snapshots at least %0.0f to %0.0f ns old", reads, youngest, oldest));

    // saturated, and held there
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 4; k++) begin
        timed_read(REG_UNDERRUNS + k, value, leaves);
        if (value != 'hFFFF)
          fail($sformatf("UNDERRUNS%0d reads %h after %0d underruns", k, value, sample_read_by(leaves) - first[k] + 1));
      end
      ring_read(REG_STATUS, status);
      if (status[11:8] != 4'b1111)
        fail($sformatf("STATUS %h with every carrier underrunning", status));
      wait_ns(20000.0);
    end
    note($sformatf("UNDERRUNS0 to 3 read FFFF after %0d underruns", sample_read_by($realtime) - first[0] + 1));

    // CLEAR while the underruns go on: counting restarts from the load, which lies in the 0.3 us
    // after the write
    timed_transfer(0, CLEAR);
    cleared = timed_write_time;
    for (int round = 0; round < 2; round++)
      for (int k = 0; k < 4; k++) begin
        longint most;
        longint least;
        timed_read(REG_UNDERRUNS + k, value, leaves);
        most = sample_read_by(leaves) - sample_read_by(cleared);
        least = sample_read_by(leaves - 500.0 - 3.0 * smp_period) - sample_read_by(cleared + 300.0);
        if (value > most || value < least)
          fail($sformatf("UNDERRUNS%0d reads %0d %0.0f ns after CLEAR, not %0d to %0d", k, value, leaves - cleared,
                         (least < 0) ? 0 : least, most));
        if (round == 1)
          wait_ns(1000.0);
      end

    // carriers resume one at a time, so that each resume is located apart, then the counters clear
    for (int k = 0; k < 4; k++) begin
      carrier_drive[k] = 1;
      wait_ns(4000.0);
    end
    transfer(0, CLEAR);
    check_counters("after saturation and CLEAR");
  endtask

  task automatic run_underrun();
    set_amplitudes(3000.0, 3000.0, 1500.0, 1500.0);
    start_run();
    program_plan('h3800, 0, 4'b1111);
    wait_ns(2000.0);

    // transfer times, with carrier 3 leaving at the load of the first
    write_ctrl(1, 0, 4'b0111);
    timed_transfer(0, 0, 1, 1);
    wait_ns(2500.0);
    write_ctrl(1, 0, 4'b1111);
    timed_transfer(0, 0);
    wait_joined(4'b1000, 4000.0);
    ring_write(REG_THR_INIT, 'h3600);
    timed_transfer(0, LOAD_THR);
    timed_transfer(0, 0, 2);
    wait_ns(1000.0);

    // long stall
    stall(1, 4000.0);
    wait_ns(3000.0);
    check_counters("long stall");
    if (stream.underruns[1] == 0)
      fail("the long stall caused no underrun");

    // short stall
    stall(0, 300.0);
    wait_ns(3000.0);
    check_counters("short stall");

    // CLEAR
    transfer(0, CLEAR);
    check_counters("after CLEAR");

    // saturation
    saturate_underruns();
  endtask

  // A transfer that disables carrier 2 and lowers the threshold, across a train of samples on carrier 0
  // that are peaks under the new threshold only. The samples read before the load keep carrier 2 and
  // already carry the new threshold, so the first peaks after the load show where the carrier leaves.
  task automatic run_transfer_leave();
    longint n;
    logic [32:0] train[$];
    set_amplitudes(100.0, 100.0, 100.0, 0.0);
    start_run();
    program_plan('h3600, 0, 4'b0111);
    wait_ns(1000.0);
    for (int trial = 0; trial < 6; trial++) begin
      train.delete();
      for (int i = 0; i < 160; i++)
        train.push_back((i % 2) ? sample_entry(300, 0) : sample_entry(13300, 0));
      ring_write(REG_THR_INIT, 'h3200);
      write_ctrl(1, 0, 4'b0011);
      n = sample_now() + 400;
      place_samples(0, entry_of_sample(0, n), train);
      wait_sample(n + 20 + 8 * trial);
      transfer(0, LOAD_THR);
      wait_output(n + 160);

      // carrier 2 back under the old threshold once its buffer has emptied
      wait_ns(2000.0);
      ring_write(REG_THR_INIT, 'h3600);
      write_ctrl(1, 0, 4'b0111);
      transfer(0, LOAD_THR);
      wait_joined(4'b0100, 4000.0);
    end
    check_counters("transfers that disable a carrier");
  endtask

  // Frames of a timed stream: SWAP frames whose data words the node takes at the given word slots,
  // and STATUS reads in the gaps between them. The stream starts right after a rising clk_ring edge,
  // and the node takes word w of it at the edge w + 1 edges later. Each frame's edge is that of its
  // data word.
  task automatic swap_stream(int swap_slots[$], int words, output int frames[$], output real edges[$],
                             output bit is_swap[$]);
    int w;
    int frame;
    w = 0;
    while (w < words) begin
      int next_slot;
      next_slot = words + 2;
      foreach (swap_slots[s])
        if (swap_slots[s] > w && swap_slots[s] < next_slot)
          next_slot = swap_slots[s];
      if (next_slot == w + 1) begin
        ring_send(1, 0, REG_SWAP, 1, frame);
        is_swap.push_back(1);
      end else if (w + 2 < next_slot) begin
        ring_send(0, 0, REG_STATUS, random_word(), frame);
        is_swap.push_back(0);
      end else begin
        ring_idle();
        w++;
        continue;
      end
      frames.push_back(frame);
      edges.push_back($realtime + ring_period / 2.0);
      w += 2;
    end
  endtask

  // a SWAP that arms nothing must leave the node free to arm the next one
  task automatic run_swap_after_unarmed_swap();
    int leads[$];
    int distances[$];
    real settle;
    int status;
    int copy;
    int trials;
    int outcomes[2];
    set_amplitudes(1200.0, 1000.0, 0.0, 0.0);
    start_run();
    program_plan('h3000, 0, 4'b0011);
    wait_status('h3F, 'h06, 2000.0, "copy 1 active, copy 0 writable");
    // counted from the read edge of the start flag, three clk_smp edges ahead of the swap's effect
    settle = 3.0 * smp_period + 3.0 * ring_period;
    leads = {6, 11, 16, 21, 27};
    distances = {5, 6, 7, 8, 9};
    outcomes = '{0, 0};
    trials = 0;

    foreach (distances[d])
      foreach (leads[l]) begin
        int frames[$];
        real edges[$];
        bit is_swap[$];
        int slots[$];
        logic [15:0] header;
        logic [15:0] returned;
        longint n;
        longint best;
        real best_error;
        real swap_time;
        real second_time;
        real third_time;
        real start_edge;
        real delay;
        bit must_arm;
        bit armed;
        bit reported[3];
        string name;
        cfr_config values;
        event_t item;

        // first SWAP, armed and reported
        wait_status('h01, 'h00, 2000.0, "nothing armed before the first SWAP");
        ring_read(REG_STATUS, status);
        copy = status[1];
        transfer(1, 0);
        wait_status('h03, 'h01 | (copy << 1), 100.0, "first SWAP armed");

        // the start flag whose read edge lies the chosen lead after a clk_ring edge
        @(posedge clk_smp);
        best = -1;
        best_error = 1.0e9;
        for (longint m = sample_now() + 300; m < sample_now() + 340; m++) begin
          real edge_time;
          real error;
          edge_time = sample_read_time(m) - leads[l];
          error = edge_time - ring_edge_time - ring_period * $floor((edge_time - ring_edge_time) / ring_period);
          if (error < best_error) begin
            best_error = error;
            best = m;
          end
        end
        n = best;
        swap_time = sample_read_time(n);
        second_time = swap_time - leads[l] - best_error;
        third_time = second_time + distances[d] * ring_period;
        delay = third_time - swap_time;
        must_arm = delay >= settle;
        name = $sformatf("trial %0d, second SWAP %0.1f ns before the swap, third %0d cycles behind it",
                         trials, swap_time - second_time, distances[d]);
        if (swap_time - second_time < 5.0 || swap_time - second_time > 30.0)
          fail($sformatf("%s: the second SWAP lies outside 5 to 30 ns before the read edge", name));
        place_at_sample(n, 300, 300, 1);

        // ten words ahead of the second SWAP
        start_edge = second_time - 10.0 * ring_period;
        wait_sample(n - samples_in(400.0));
        if (start_edge <= $realtime + ring_period) begin
          fail($sformatf("%s: no time left before the stream", name));
          continue;
        end
        do
          @(posedge clk_ring);
        while ($realtime < start_edge - 1.0);

        values = mirror_settings();
        event_settings.push_back(values);
        item = blank_event(EVENT_CONFIG, {name, ", second"});
        item.settings_index = event_settings.size() - 1;
        item.low = sample_read_by(second_time) + 2;
        item.high = item.low + samples_in(800.0);
        item.unique_match = 0;
        add_event(item);
        item = blank_event(EVENT_CONFIG, {name, ", third"});
        item.settings_index = event_settings.size() - 1;
        item.low = sample_read_by(third_time) + 2;
        item.high = item.low + samples_in(900.0);
        item.unique_match = 0;
        add_event(item);
        last_transfer.copy_from(values);
        slots = {9, 9 + distances[d]};
        swap_stream(slots, 9 + distances[d] + 30, frames, edges, is_swap);

        // STATUS around the three, each rule reported once a trial
        reported = '{0, 0, 0};
        foreach (frames[f]) begin
          ring_collect(frames[f], header, returned);
          if (is_swap[f]) begin
            void'(header_ok({1'b1, 5'd0, 10'(REG_SWAP)}, header, 0, name));
            if (edges[f] < second_time - 1.0 || edges[f] > third_time + 1.0 ||
                (edges[f] > second_time + 1.0 && edges[f] < third_time - 1.0))
              fail($sformatf("%s: a SWAP reached the node at %0.3f ns", name, edges[f]));
            continue;
          end
          void'(header_ok({1'b0, 5'd0, 10'(REG_STATUS)}, header, 0, $sformatf("STATUS read in %s", name)));
          if (edges[f] < second_time && (returned[0] !== 1'b1 || returned[1] !== 1'(copy)) && !reported[0]) begin
            fail($sformatf("%s: STATUS %h %0.0f ns before the second SWAP, copy %0d armed", name, returned,
                           second_time - edges[f], copy));
            reported[0] = 1;
          end
          // the node sees the effect 4 clk_ring cycles after the composite edge, 5 with the extra cycle
          if (edges[f] >= swap_time + settle + (1 + sync_slack) * ring_period && edges[f] < third_time &&
              returned[0] !== 1'b0 && !reported[1]) begin
            fail($sformatf("%s: STATUS %h %0.0f ns after the read edge of the start flag, bit 0 has not fallen", name,
                           returned, edges[f] - swap_time));
            reported[1] = 1;
          end
          if (edges[f] > third_time && must_arm && returned[0] !== 1'b1 && !reported[2]) begin
            fail($sformatf("%s: STATUS %h %0.0f ns after the third SWAP, which reached the node %0.1f ns after the read edge",
                           name, returned, edges[f] - third_time, delay));
            reported[2] = 1;
          end
        end

        // outcome of the third, once its transfer and a report after it are in
        if ($realtime < third_time + 800.0)
          wait_ns(third_time + 800.0 - $realtime);
        ring_read(REG_STATUS, status);
        armed = status[0];
        if (status[1] !== 1'(1 - copy))
          fail($sformatf("%s: STATUS %h, the first swap never took effect", name, status));
        if (must_arm && !armed)
          fail($sformatf("%s: the third SWAP reached the node %0.1f ns after the read edge and armed nothing (STATUS %h)",
                         name, delay, status));
        outcomes[armed]++;
        begin
          bit found;
          found = 0;
          foreach (events[e])
            if (events[e].name == {name, ", third"} && !events[e].resolved) begin
              events[e].arm_swap = armed;
              found = 1;
            end
          if (!found)
            fail($sformatf("%s: the third SWAP was located before its outcome was read", name));
        end

        // the next start flag swaps back where the third armed
        n = sample_now() + 300;
        place_at_sample(n, 300, 300, 1);
        wait_sample(n);
        wait_ns(700.0);
        ring_read(REG_STATUS, status);
        if (status[1] !== 1'(armed ? copy : 1 - copy) || status[0] !== 1'b0)
          fail($sformatf("%s: STATUS %h after the next start flag, the third SWAP %s", name, status,
                         armed ? "armed" : "armed nothing"));
        note($sformatf("%s: third SWAP %0.1f ns after the swap, %s", name, delay, armed ? "armed" : "armed nothing"));
        trials++;
      end
    note($sformatf("%0d trials, the third SWAP armed in %0d", trials, outcomes[1]));
    check_counters("SWAPs behind an unarmed SWAP");
  endtask

  // the first clk_ring edge from a given time on whose next clk_smp edge follows it closest to a
  // given phase
  function automatic real phased_ring_edge(real earliest, real phase);
    real best;
    real best_error;
    best = -1.0;
    best_error = 1.0e9;
    for (int k = 0; k < 40; k++) begin
      real edge_time;
      real after;
      real error;
      edge_time = ring_edge_time + ring_period * ($ceil((earliest - ring_edge_time) / ring_period) + k);
      after = smp_period - (edge_time - smp_edge_time - smp_period * $floor((edge_time - smp_edge_time) / smp_period));
      error = (after > phase) ? after - phase : phase - after;
      if (error < best_error) begin
        best_error = error;
        best = edge_time;
      end
    end
    return best;
  endfunction

  // One SWAP across rst_smp_n with table and share writes to the copy it makes active right behind
  // it. Queued, the SWAP is decoded during the reset and arms through its own transfer after the
  // reload; started, it is cut off by the reset before its load and the reload arms it again. Either
  // way writes stay closed and bit 0 set until the swap has taken effect. The end of the reload and
  // its first report cross to clk_ring through synchronizers of their own, so a queued trial
  // releases the reset at a chosen phase of clk_smp against clk_ring.
  task automatic smp_reset_swap_trial(bit started, real reset_ns, real swap_ns, real phase, int trial);
    int frames[$];
    real edges[$];
    int kinds[$];
    int addresses[$];
    int frame;
    logic [15:0] header;
    logic [15:0] returned;
    int status;
    int copy;
    int target;
    real reset_time;
    real release_time;
    real swap_time;
    longint n;
    logic [32:0] samples[$];
    string name;
    name = $sformatf("trial %0d, SWAP %s rst_smp_n of %0.0f ns", trial, started ? "started before" : "queued under",
                     reset_ns);
    if (!started)
      name = $sformatf("%s, clk_smp phase %0.1f ns", name, phase);
    ring_read(REG_STATUS, status);
    copy = status[1];
    target = 1 - copy;
    if ((status & 'h2F) != ((copy << 1) | (1 << (2 + target))))
      fail($sformatf("%s: STATUS %h before the SWAP, copy %0d active, copy %0d writable", name, status, copy, target));

    // the SWAP and the writes behind it, with the reset in parallel
    @(posedge clk_ring);
    if (started)
      reset_time = $realtime + 2.0 * ring_period + 1.0 + 2.0 * random_unit();
    else
      reset_time = phased_ring_edge($realtime + reset_ns + 20.0, phase) + ring_period / 2.0 - reset_ns;
    release_time = reset_time + reset_ns;
    fork
      begin
        wait_ns(reset_time - $realtime);
        pulse_smp_reset(reset_ns);
      end
      begin
        int group;
        if (!started)
          do
            @(posedge clk_ring);
          while ($realtime + 2.0 * ring_period < reset_time + swap_ns);
        ring_send(1, 0, REG_SWAP, 1, frame);
        swap_time = $realtime + ring_period / 2.0;
        frames.push_back(frame);
        edges.push_back(swap_time);
        kinds.push_back(0);
        addresses.push_back(REG_SWAP);
        ring_send(1, 0, REG_TABLE_I, 'h1230 + trial, frame);
        frames.push_back(frame);
        edges.push_back($realtime + ring_period / 2.0);
        kinds.push_back(1);
        addresses.push_back(REG_TABLE_I);
        group = 0;
        while ($realtime < release_time + 1500.0) begin
          for (int w = 0; w < 2; w++) begin
            if (group % 4 == 3 && w == 1)
              addresses.push_back(REG_SHARE + 4 * target + group % 4);
            else
              addresses.push_back(REG_TABLE + 128 * target + 2 * group + w);
            ring_send(1, 0, addresses[$], 'h0450 + group, frame);
            frames.push_back(frame);
            edges.push_back($realtime + ring_period / 2.0);
            kinds.push_back(2);
          end
          ring_send(0, 0, REG_STATUS, random_word(), frame);
          frames.push_back(frame);
          edges.push_back($realtime + ring_period / 2.0);
          kinds.push_back(3);
          addresses.push_back(REG_STATUS);
          group++;
        end
      end
    join
    if (!started && (swap_time < reset_time + 50.0 || swap_time > release_time - 10.0))
      fail($sformatf("%s: the SWAP reached the node %0.1f ns into the reset", name, swap_time - reset_time));
    if (started && reset_time < swap_time)
      fail($sformatf("%s: the reset came %0.1f ns before the SWAP", name, swap_time - reset_time));

    // the reload, and the SWAP's own transfer where it was queued, arm the swap
    begin
      event_t item;
      cfr_config values;
      values = mirror_settings();
      event_settings.push_back(values);
      item = blank_event(EVENT_CONFIG, $sformatf("%s, arm", name));
      item.settings_index = event_settings.size() - 1;
      item.arm_swap = 1;
      item.low = 1;
      item.high = sample_now() + 1;
      item.unique_match = 0;
      add_event(item);
      last_transfer.copy_from(values);
    end

    // every write behind the SWAP dropped, bit 0 set and no copy writable throughout
    foreach (frames[f]) begin
      ring_collect(frames[f], header, returned);
      case (kinds[f])
        0: void'(header_ok({1'b1, 5'd0, 10'(REG_SWAP)}, header, 0, name));
        1: void'(header_ok({1'b1, 5'd0, 10'(REG_TABLE_I)}, header, 0, name));
        2: if (header !== {1'b1, 2'b11, 3'd0, 10'(addresses[f])})
             fail($sformatf("%s: write of %03h taken %0.0f ns after the release of rst_smp_n came back as %h",
                            name, addresses[f], edges[f] - release_time, header));
        3: begin
          void'(header_ok({1'b0, 5'd0, 10'(REG_STATUS)}, header, 0, name));
          if (returned[0] !== 1'b1 || returned[3:2] !== 2'b00)
            fail($sformatf("%s: STATUS %h %0.0f ns after the release of rst_smp_n, before the swap took effect",
                           name, returned, edges[f] - release_time));
        end
      endcase
    end
    mirror[REG_TABLE_I] = 'h1230 + trial;
    expect_register(REG_TABLE_I, mirror[REG_TABLE_I], {name, ", TABLE_I"});
    release_checker(1);
    wait_joined(4'b0011, 4000.0);
    wait_status('h2F, 'h01 | (copy << 1), 1000.0, {name, ", armed after the reload"});

    // the swap at the next start flag, then a peak on the copy it made active
    n = sample_now() + 300;
    samples.push_back(sample_entry(300, 300, 1));
    repeat (29)
      samples.push_back(sample_entry(300, 300));
    samples.push_back(sample_entry(17000 - 200 * trial, 9000));
    place_samples(0, entry_of_sample(0, n), samples);
    wait_output(n + 130);
    wait_status('h03, target << 1, 1000.0, {name, ", swap taken"});
    wait_status('h0F, (target << 1) | (1 << (2 + copy)), 2000.0, {name, ", old copy writable"});
    note($sformatf("%s: SWAP %0.1f ns %s the reset was asserted, %0d writes behind it dropped", name,
                   started ? reset_time - swap_time : swap_time - reset_time, started ? "before" : "after",
                   (frames.size() - 2) * 2 / 3));
  endtask

  // writes stay closed and bit 0 set from a SWAP decoded around rst_smp_n until its swap takes effect
  task automatic run_swap_under_smp_reset();
    int cancelled;
    set_amplitudes(1200.0, 1000.0, 0.0, 0.0);
    start_run();
    program_plan('h3000, 0, 4'b0011);
    wait_status('h3F, 'h06, 2000.0, "copy 1 active, copy 0 writable");
    load_table(0, "tests/cases/pulse_plan_b.hex");
    for (int k = 0; k < 4; k++)
      ring_write(REG_SHARE + k, 40 + k);
    transfer(0, 0);
    wait_ns(1000.0);

    // queued at sixteen phases, then started four times
    for (int trial = 0; trial < 16; trial++)
      smp_reset_swap_trial(0, 100.0 + 100.0 * (trial % 3), (trial % 3 == 2) ? 220.0 : 52.0 + 2.0 * trial,
                           smp_period * trial / 16.0, trial);
    for (int trial = 16; trial < 20; trial++)
      smp_reset_swap_trial(1, 100.0 + 50.0 * (trial % 4), 0.0, 0.0, trial);
    ring_read(REG_PEAKS_CANCELLED, cancelled);
    if (cancelled == 0)
      fail("no peak was granted on a copy that a swap made active");
    check_counters("SWAPs across rst_smp_n");
  endtask

  // reports resume, writes open and a SWAP works after rst_ring_n cuts into the reload
  task automatic run_ring_reset_after_reload();
    cfr_config saved;
    int status;
    int value;
    int copy;
    int writable;
    int outcomes[2];
    set_amplitudes(1200.0, 1000.0, 0.0, 0.0);
    start_run();
    program_plan('h3000, 0, 4'b0011);
    wait_ns(1000.0);
    saved = model.settings.clone();

    // The reload reaches the datapath, or the node sends it again with the register file's reset
    // values, so either configuration may be in force after a trial. The output is therefore not
    // checked from the first reset to the end of the sweep.
    outcomes = '{0, 0};

    for (int offset = 0; offset <= 120; offset += 8) begin
      string name;
      realtime limit;
      name = $sformatf("rst_ring_n %0d ns after the release of rst_smp_n", offset);

      // both resets at the minimum length
      wait_ns(200.0 * random_unit());
      rst_smp_n = 0;
      wait_ns(SMP_RESET_NS);
      rst_smp_n = 1;
      wait_ns(offset);
      pulse_ring_reset(RING_RESET_NS);
      reset_mirror();
      wait_ns(200.0);

      // The first report, with any reload sent again done. A reload sent after the first report
      // can still move the active copy, so the copy is taken from a report after it.
      limit = $realtime + 3000.0;
      do
        ring_read(REG_STATUS, status);
      while (((status & 'h0C) == 0 || status[5]) && $realtime < limit);
      if ((status & 'h0C) == 0 || status[5]) begin
        fail($sformatf("%s: STATUS %h 3 us after the release of rst_ring_n", name, status));
        continue;
      end
      wait_ns(600.0);
      ring_read(REG_STATUS, status);
      copy = status[1];
      writable = 1 - copy;
      if ((status & 'h2D) != (1 << (2 + writable)))
        fail($sformatf("%s: STATUS %h after the first report", name, status));
      ring_read(REG_THRESHOLD, value);
      if (value == 0)
        fail($sformatf("%s: THRESHOLD reads 0 with STATUS %h", name, status));
      outcomes[value == 'h4000 ? 1 : 0]++;

      // a share write to the writable copy, then a SWAP to it at the next start flags
      ring_write(REG_SHARE + 4 * writable + offset % 4, 'h20 + offset);
      ring_write(REG_THR_INIT, saved.threshold_init);
      expect_register(REG_WRITES_DROPPED, 0, {name, ", WRITES_DROPPED"});
      write_ctrl(1, 0, 4'b0011);
      transfer(1, 0);
      wait_status('h03, 'h01 | (copy << 1), 100.0, {name, ", SWAP armed"});
      wait_ns(1000.0);
      start_request[0] = 1;
      start_request[1] = 1;
      wait_status('h0F, (writable << 1) | (1 << (2 + copy)), 3000.0, {name, ", swap taken"});
      note($sformatf("%s: STATUS %h, threshold %h at the first report", name, status, value));
    end
    note($sformatf("first threshold after the ring reset: reset value in %0d trials, the reloaded one in %0d",
                   outcomes[1], outcomes[0]));

    // all three resets, and the configuration again, so that the model follows once more
    pulse_minimum_resets();
    wait_ns(1.0);
    release_checker(0);
    reset_mirror();
    datapath_enable = 0;
    wait_ns(300.0);
    restore_registers(saved, 1);
    wait_joined(4'b0011, 4000.0);
    quiet_counters("after the ring resets");
  endtask

  // copy 1 active with nothing armed and the four carriers on, after a trial has left either copy
  task automatic make_copy_one_active(cfr_config saved, string what);
    int status;
    realtime limit;
    restore_registers(saved, 1);
    limit = $realtime + 4000.0;
    while (car_ready !== 4'b1111 && $realtime < limit)
      @(posedge clk_smp);
    if (car_ready !== 4'b1111)
      fail($sformatf("%s: car_ready %b 4 us after the COMMIT", what, car_ready));
    ring_read(REG_STATUS, status);
    if (!status[1]) begin
      transfer(1, 0);
      wait_status('h03, 'h01, 100.0, {what, ", SWAP armed"});
      wait_ns(1000.0);
      for (int k = 0; k < 4; k++)
        start_request[k] = 1;
    end
    wait_status('h2F, 'h06, 3000.0, {what, ", copy 1 active and copy 0 writable"});
  endtask

  // rst_ring_n swept across the reload after rst_smp_n with copy 1 active, then TABLE writes to
  // copy 0 back to back from the first cycle whose words the node serves, with STATUS reads among
  // them. A reload that the clk_smp side has loaded before rst_ring_n cuts off its acknowledge is
  // sent again with the reset record and makes copy 0 active, as a lost one does, so where copy 0
  // ends active no write of the stream may come back without REJECTED. The carriers tell the
  // cases apart: they are on at the release of rst_ring_n only if the first reload was loaded, and
  // off afterwards only if a reload was sent again.
  task automatic run_ring_reset_write_gate();
    cfr_config saved;
    int caught;
    int lost;
    int acknowledged;
    set_amplitudes(1200.0, 1000.0, 900.0, 800.0);
    start_run();
    program_plan('h3000, 0, 4'b1111);
    wait_ns(1000.0);
    saved = model.settings.clone();
    caught = 0;
    lost = 0;
    acknowledged = 0;

    for (int offset = 60; offset <= 140; offset += 4) begin
      string name;
      realtime released;
      int release_cycle;
      logic [3:0] ready_at_release;
      int frames[$];
      real sent[$];
      bit is_write[$];
      int frame;
      logic [15:0] header;
      logic [15:0] returned;
      int accepted;
      int rejected;
      int first_accepted;
      int status;
      int value;
      realtime limit;
      name = $sformatf("rst_ring_n %0d ns after the release of rst_smp_n", offset);
      make_copy_one_active(saved, name);

      wait_ns(200.0 * random_unit());
      rst_smp_n = 0;
      wait_ns(SMP_RESET_NS);
      rst_smp_n = 1;
      wait_ns(offset);
      pulse_ring_reset(RING_RESET_NS);
      released = $realtime;
      release_cycle = ring_cycles;
      ready_at_release = car_ready;
      reset_mirror();

      // stream, from the first cycle that loses no word
      while (ring_cycles < release_cycle + 3 + sync_slack)
        @(negedge clk_ring);
      frames.delete();
      sent.delete();
      is_write.delete();
      for (int w = 0; w < 36; w++) begin
        is_write.push_back(w % 4 != 3);
        if (w % 4 != 3)
          ring_send(1, 0, REG_TABLE + w, 0, frame);
        else
          ring_send(0, 0, REG_STATUS, random_word(), frame);
        frames.push_back(frame);
        sent.push_back($realtime - ring_period - released);
      end
      accepted = 0;
      rejected = 0;
      first_accepted = -1;
      foreach (frames[f]) begin
        ring_collect(frames[f], header, returned);
        if (!is_write[f]) begin
          void'(header_ok({1'b0, 5'd0, 10'(REG_STATUS)}, header, 0, {name, ", STATUS read in the stream"}));
        end else if (header_ok({1'b1, 5'd0, 10'(REG_TABLE + f)}, header, header[13], {name, ", TABLE write"})) begin
          if (header[13]) begin
            rejected++;
          end else begin
            accepted++;
            if (first_accepted < 0)
              first_accepted = f;
            model.set_tap(0, f, 0, 0);
          end
        end
      end

      // the first report with any reload sent again done, and the copy from a report after it
      limit = $realtime + 3000.0;
      do
        ring_read(REG_STATUS, status);
      while (((status & 'h0C) == 0 || status[5]) && $realtime < limit);
      if ((status & 'h0C) == 0 || status[5]) begin
        fail($sformatf("%s: STATUS %h 3 us after the release of rst_ring_n", name, status));
        continue;
      end
      wait_ns(600.0);
      ring_read(REG_STATUS, status);

      if (status[1] == 0 && accepted > 0)
        fail($sformatf("%s: %0d TABLE writes to copy 0 came back DONE with copy 0 active, the first sent %0.1f ns after the release of rst_ring_n (STATUS %h)",
                       name, accepted, sent[first_accepted], status));
      if (status[1] == 1 && accepted == 0)
        fail($sformatf("%s: no TABLE write to copy 0 was accepted with copy 1 active (STATUS %h)", name, status));
      ring_read(REG_WRITES_DROPPED, value);
      if (value != rejected)
        fail($sformatf("%s: WRITES_DROPPED reads %0d after %0d rejected writes", name, value, rejected));
      if (status[4] != (rejected > 0))
        fail($sformatf("%s: STATUS %h after %0d rejected writes", name, status, rejected));

      if (ready_at_release !== 4'b1111 && ready_at_release !== 4'b0000)
        fail($sformatf("%s: car_ready %b at the release of rst_ring_n", name, ready_at_release));
      if (ready_at_release === 4'b1111 && car_ready === 4'b0000) begin
        caught++;
        if (status[1] != 0)
          fail($sformatf("%s: the reload was sent again, and STATUS reads %h", name, status));
      end else if (ready_at_release === 4'b1111) begin
        acknowledged++;
      end else begin
        lost++;
      end
      note($sformatf("%s: car_ready %b at the release and %b now, STATUS %h, %0d writes accepted and %0d rejected",
                     name, ready_at_release, car_ready, status, accepted, rejected));
    end
    note($sformatf("first reload lost in %0d trials, loaded and sent again in %0d, acknowledged in %0d",
                   lost, caught, acknowledged));
    if (caught == 0)
      fail("no trial caught a loaded reload before its acknowledge");

    // all three resets, and the configuration again, so that the model follows once more
    pulse_minimum_resets();
    wait_ns(1.0);
    release_checker(0);
    reset_mirror();
    datapath_enable = 0;
    wait_ns(300.0);
    restore_registers(saved, 1);
    wait_joined(4'b1111, 4000.0);
    quiet_counters("after the ring resets");
  endtask

  // The start flag of every buffer entry of every carrier, each the only flag behind its own SWAP,
  // so that the swap must take effect there and not at the next one. A buffer may run up to 254
  // entries ahead of its reads, so the flags are placed a few trials early. The swaps load the
  // settings in force and no sample comes near the threshold, so no pulse reads a copy, and the
  // model is given the active copy at the end.
  typedef struct {
    longint n;
    int carrier;
    int entry;
  } start_flag_t;

  // the earliest sample from first on that reads an untested entry; entries count from the reset
  // of start_run, as the write address does
  task automatic plan_start_flag(ref bit tested[4][256], ref start_flag_t planned[$], input longint first);
    start_flag_t flag;
    logic [32:0] sample[$];
    longint n;
    flag.carrier = -1;
    n = first;
    while (flag.carrier < 0) begin
      for (int k = 0; k < 4 && flag.carrier < 0; k++)
        if (!tested[k][entry_of_sample(k, n) % 256]) begin
          flag.n = n;
          flag.carrier = k;
          flag.entry = entry_of_sample(k, n) % 256;
        end
      n++;
    end
    tested[flag.carrier][flag.entry] = 1;
    sample.push_back(sample_entry(300, 300, 1));
    place_samples(flag.carrier, entry_of_sample(flag.carrier, flag.n), sample);
    planned.push_back(flag);
  endtask

  task automatic run_start_flags();
    bit tested[4][256];
    start_flag_t planned[$];
    longint spacing;
    longint next;
    int copy;
    int status;
    int remaining;
    int late;
    real arm_lead;
    real slowest;
    set_amplitudes(600.0, 600.0, 600.0, 600.0);
    start_run();
    program_plan('h4000, 0, 4'b1111);
    wait_status('h1, 'h0, 2000.0, "no swap armed");
    ring_read(REG_STATUS, status);
    copy = status[1];

    // the SWAP's data word up to 2.5 clk_ring periods after the send, the load 0.3 us after it,
    // and two samples to spare; a trial ends with a read 5 clk_ring periods after the swap
    arm_lead = 2.5 * ring_period + 300.0 + 2.0 * smp_period;
    spacing = samples_in(arm_lead + 3.0 * smp_period + 5.0 * ring_period + ring_read_ns() + 60.0);
    next = sample_now() + 300;
    remaining = 4 * 256;
    late = 0;
    slowest = 0.0;
    while (remaining > 0 && failures < 12) begin
      start_flag_t flag;
      int frame;
      logic [15:0] header;
      logic [15:0] returned;
      real flag_time;
      real deadline;
      string name;

      // flags 400 samples ahead of the next trial
      while (planned.size() < remaining && (planned.size() == 0 || planned[$].n < planned[0].n + 400)) begin
        if (next < sample_now() + 300)
          next = sample_now() + 300;
        plan_start_flag(tested, planned, next);
        next = planned[$].n + spacing;
      end
      flag = planned.pop_front();
      flag_time = sample_read_time(flag.n);
      name = $sformatf("start flag of carrier %0d, buffer entry %0d", flag.carrier, flag.entry);

      // a trial that can no longer arm ahead of its flag is planned again
      if ($realtime > flag_time - arm_lead) begin
        tested[flag.carrier][flag.entry] = 0;
        late++;
        continue;
      end
      wait_ns(flag_time - arm_lead - $realtime);
      ring_send(1, 0, REG_SWAP, 1, frame);
      ring_collect(frame, header, returned);
      void'(header_ok({1'b1, 5'd0, 10'(REG_SWAP)}, header, 0, name));

      // armed, the old copy still active
      ring_read(REG_STATUS, status);
      if ($realtime > flag_time)
        fail($sformatf("%s: the STATUS read ahead of it came back late", name));
      if ((status & 'h3) != ((copy << 1) | 1))
        fail($sformatf("%s: STATUS %h ahead of the flag, copy %0d active with a swap armed", name, status, copy));

      // shown in a read whose data word is taken five clk_ring periods after the swap, and that
      // leaves before the next flag could take its place
      wait_ns(flag_time + 3.0 * smp_period + 5.0 * ring_period - $realtime);
      deadline = (planned.size() > 0) ? sample_read_time(planned[0].n) : flag_time + 1000.0;
      ring_read(REG_STATUS, status);
      while ((status & 'h3) != ((1 - copy) << 1) && $realtime + ring_read_ns() < deadline)
        ring_read(REG_STATUS, status);
      if ((status & 'h3) != ((1 - copy) << 1))
        fail($sformatf("%s: STATUS %h %0.0f ns after it, the swap from copy %0d armed ahead of it did not take effect",
                       name, status, $realtime - flag_time, copy));
      if ($realtime - flag_time > slowest)
        slowest = $realtime - flag_time;
      copy = 1 - copy;
      remaining--;
    end
    note($sformatf("start flags: %0d entries of four carriers, %0d trials planned again, the slowest swap shown %0.0f ns after its flag",
                   4 * 256 - remaining, late, slowest));
    if (remaining > 0)
      fail($sformatf("start flags: %0d entries left untested", remaining));
    model.active_copy = copy;
    model.swap_armed = 0;
    check_counters("start flags");
  endtask

  // one process per run, so that each is compiled apart from the others
  initial begin
    #0.1;
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "peaks") begin
      run_peaks();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "reset_sweep_config") begin
      run_reset_sweep_config();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "reset_sweep_crossing") begin
      run_reset_sweep_crossing();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "isolated_peak") begin
      run_isolated_peak();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "swap") begin
      run_swap();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "single_domain") begin
      run_single_domain();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "carrier_join") begin
      run_carrier_join();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "threshold_step") begin
      run_threshold_step();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "threshold_idle") begin
      run_threshold_idle();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "underrun") begin
      run_underrun();
      finish_run();
    end
    if (test_name == "transfer_leave") begin
      run_transfer_leave();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "swap_after_unarmed_swap") begin
      run_swap_after_unarmed_swap();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "swap_under_smp_reset") begin
      run_swap_under_smp_reset();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "ring_reset_after_reload") begin
      run_ring_reset_after_reload();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "ring_reset_write_gate") begin
      run_ring_reset_write_gate();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "start_flags") begin
      run_start_flags();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name != "workload" &&
        test_name != "peaks" &&
        test_name != "resets" &&
        test_name != "reset_sweep_config" &&
        test_name != "reset_sweep_crossing" &&
        test_name != "isolated_peak" &&
        test_name != "swap" &&
        test_name != "single_domain" &&
        test_name != "carrier_join" &&
        test_name != "threshold_step" &&
        test_name != "threshold_idle" &&
        test_name != "underrun" &&
        test_name != "transfer_leave" &&
        test_name != "swap_after_unarmed_swap" &&
        test_name != "swap_under_smp_reset" &&
        test_name != "ring_reset_after_reload" &&
        test_name != "ring_reset_write_gate" &&
        test_name != "start_flags") begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  task automatic finish_run();
    wait_checked(3000.0);
    if (first_valid_edge > 0)
      $display("FIGURE latency_cycles %0d", first_valid_edge - READ_EDGE);
    note($sformatf("%0d output samples checked against the model, %0d left unchecked",
                   checked_total, unchecked_total + observed_count - checked));
    if (checked_total < 1000)
      fail($sformatf("only %0d output samples were checked", checked_total));
    if (checker_dead)
      fail("the model check stopped early");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask

endmodule
