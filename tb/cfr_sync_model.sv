`timescale 1ns/1ps
`ifdef CFR_SYNC_UNCERTAINTY
// Simulation model of a two-flop synchronizer, bound into every cfr_sync and cfr_reset_sync in place of
// its two stages. The input reaches the first stage after a wire delay drawn per instance and run from
// zero to +sync_arrival_ns, the configuration's arrival figure, which the layout is measured against.
// The delay is a transport delay, so every value and the order of the changes are kept. A change that
// reaches the first stage within +sync_aperture_ns before an edge may be taken at that edge or the next,
// by a choice per edge from the bench seed and the instance. In scan mode every domain runs on scan_clk:
// no delay and no choice.
// +sync_trace prints each instance's delay and each change taken late. +sync_late=PATH@N[,...] takes
// only the named changes late where they fall inside the aperture of an edge (PATH@N: the Nth change of
// the input from time zero, PATH@rN: the Nth after each reset of the instance, PATH@tT: the first from
// T ns on) and prints a named change that falls inside none as on time. PATH@max gives the instance the
// whole figure as its delay and takes every change inside an aperture late.
module cfr_sync_model (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  input  logic scan_mode,
  output logic q
);

  logic        stage1;
  logic        stage2;
  logic        arrived;
  logic        seen;
  logic        last_seen;
  string       name;
  real         arrival_ns;
  real         aperture_ns;
  real         delay_ns;
  logic [31:0] stream_key;
  longint      edges = 0;
  int          changes = 0;
  int          changes_after_reset = 0;
  int          late_taken = 0;
  bit          tracing;
  bit          forcing;
  bit          maximal;
  int          forced[$];
  int          forced_after_reset[$];
  real         forced_after[$];

  // changes inside the window, oldest first; old is the value before the change
  typedef struct {
    realtime at;
    logic    old;
    int      number;
    int      after_reset;
    bit      named;
    bit      windowed;
  } change_t;
  change_t     window[$];

  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h85EB_CA6B;
    value = value ^ (value >> 13);
    value = value * 32'hC2B2_AE35;
    return value ^ (value >> 16);
  endfunction

  initial begin
    string spec;
    string item;
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("sync_arrival_ns=%f", arrival_ns) || !$value$plusargs("sync_aperture_ns=%f", aperture_ns))
      $fatal(1, "cfr_sync_model: +sync_arrival_ns and +sync_aperture_ns are needed");
    if (arrival_ns <= 0.0 || aperture_ns <= 0.0)
      $fatal(1, "cfr_sync_model: arrival figure %0.3f ns and aperture %0.3f ns must be positive", arrival_ns, aperture_ns);
    name = $sformatf("%m");
    name = name.substr(0, name.len() - 9);
    stream_key = mix(32'(seed) * 32'h9E37_79B9);
    for (int i = 0; i < name.len(); i++)
      stream_key = mix(stream_key ^ 32'(name[i]));

    tracing = $test$plusargs("sync_trace");
    forcing = $value$plusargs("sync_late=%s", spec);
    if (forcing) begin
      spec = {spec, ","};
      item = "";
      for (int i = 0; i < spec.len(); i++) begin
        if (spec[i] != ",") begin
          item = {item, spec.substr(i, i)};
        end else begin
          for (int at = item.len() - 1; at > 0; at--) begin
            if (item[at] == "@") begin
              if (item.substr(0, at - 1) == name) begin
                if (item.substr(at + 1, item.len() - 1) == "max")
                  maximal = 1'b1;
                else if (item[at + 1] == "t")
                  forced_after.push_back(item.substr(at + 2, item.len() - 1).atoreal());
                else if (item[at + 1] == "r")
                  forced_after_reset.push_back(item.substr(at + 2, item.len() - 1).atoi());
                else
                  forced.push_back(item.substr(at + 1, item.len() - 1).atoi());
              end
              break;
            end
          end
          item = "";
        end
      end
    end

    // uniform over the figure, in steps of a thousandth
    delay_ns = maximal ? arrival_ns : arrival_ns * real'(mix(stream_key ^ 32'h5EED_DE1A) % 1001) / 1000.0;
    if (tracing)
      $display("SYNC DELAY %s %0.3f ns", name, delay_ns);

    // an input set by an initializer shows no change at time zero
    arrived = d;
  end

  always @(d)
    arrived <= #(delay_ns) d;

  assign seen = scan_mode ? d : arrived;

  always @(seen) begin
    if ((seen === 1'b0 || seen === 1'b1) && (last_seen === 1'b0 || last_seen === 1'b1)) begin
      changes = changes + 1;
      changes_after_reset = changes_after_reset + 1;
      window.push_back('{$realtime, last_seen, changes, changes_after_reset, named(changes, changes_after_reset), 1'b0});
    end
    last_seen = seen;
  end

  function automatic bit named(int change, int change_after_reset);
    if (maximal)
      return 1'b1;
    if (!forcing)
      return 1'b0;
    if (change inside {forced} || change_after_reset inside {forced_after_reset})
      return 1'b1;
    foreach (forced_after[i])
      if ($realtime >= forced_after[i] * 1ns) begin
        forced_after.delete(i);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic bit choose_late();
    if (forcing)
      return window[0].named;
    return mix(stream_key ^ mix(32'(edges)))[0];
  endfunction

  always @(posedge clk)
    edges <= edges + 1;

  always @(posedge clk or negedge rst_n) begin
    while (window.size() > 0 && window[0].at < $realtime - aperture_ns * 1ns) begin
      if (window[0].named && !window[0].windowed && !maximal && tracing)
        $display("SYNC ON TIME %s change %0d (%0d after reset) at %0.3f ns, %s", name, window[0].number,
                 window[0].after_reset, window[0].at / 1ns, "inside no aperture");
      void'(window.pop_front());
    end

    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      changes_after_reset = 0;
    end else begin
      if (window.size() > 0 && !scan_mode) begin
        if (choose_late()) begin
          stage1 <= window[0].old;
          late_taken = late_taken + 1;
          if (tracing && !maximal)
            $display("SYNC LATE %s change %0d (%0d after reset) at %0.3f ns", name, window[0].number,
                     window[0].after_reset, $realtime / 1ns);
        end else begin
          stage1 <= seen;
        end
      end else begin
        if (window.size() > 0 && window[0].named && !maximal && tracing)
          $display("SYNC ON TIME %s change %0d (%0d after reset) at %0.3f ns, %s", name, window[0].number,
                   window[0].after_reset, $realtime / 1ns, "in scan mode");
        stage1 <= seen;
      end
      foreach (window[i])
        window[i].windowed = 1'b1;
      stage2 <= stage1;
    end
  end

  final
    if (maximal)
      $display("SYNC MAX %s: delay %0.3f ns, %0d changes, %0d taken late", name, delay_ns, changes, late_taken);

  assign q = stage2;

endmodule

bind cfr_sync cfr_sync_model u_model (
  .clk       (clk),
  .rst_n     (rst_n),
  .d         (d),
  .scan_mode (chabazite.scan_mode),
  .q         (model_q)
);

bind cfr_reset_sync cfr_sync_model u_model (
  .clk       (clk),
  .rst_n     (1'b1),
  .d         (reset_in_n),
  .scan_mode (scan_mode),
  .q         (model_q)
);
`endif
