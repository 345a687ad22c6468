`ifdef CFR_SYNC_UNCERTAINTY
// Simulation model of a two-flop synchronizer, bound into every cfr_sync and cfr_reset_sync of the
// design, where it takes the place of the two stages. A change of d that reaches an edge within half a
// clk period may leave the first stage metastable, and a choice then takes it one cycle late. A change
// that stood longer is taken at once, since the aperture of the first stage is far shorter, so a gray
// bit, which holds each value for two writer periods, is never lost, while a pulse shorter than a
// period can be. The choice at each edge comes from the bench seed and the instance, not from the
// stimulus. The bits of one gray pointer share one choice per edge, since the crossing bound keeps
// their skew below one writer period and silicon never shows a value that is neither the old nor the
// new pointer. In scan mode every domain runs on scan_clk, so no change is late. +sync_trace prints
// each late change, and +sync_late=PATH@N[,PATH@N...] takes only the Nth change that instance PATH sees
// from time zero late, where it can be (PATH@rN: the Nth change after each of its resets, PATH@tT: the
// first change from T ns on); a named change that cannot is printed as on time.
module cfr_sync_model (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  input  logic scan_mode,
  output logic q
);

  logic        stage1;
  logic        stage2;
  logic        late = 1'b0;
  string       name;
  bit          chosen;
  bit          recent;
  logic [31:0] stream_key;
  longint      edges = 0;
  int          changes = 0;
  int          changes_after_reset = 0;
  bit          tracing;
  bit          forcing;
  int          forced[$];
  int          forced_after_reset[$];
  real         forced_after[$];
  realtime     changed_at = 0;
  realtime     last_edge = 0;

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
    name = $sformatf("%m");
    name = name.substr(0, name.len() - 9);
    stream_key = mix(32'(seed) * 32'h9E37_79B9);
    for (int i = 0; i < name.len(); i++) begin
      // the bits of one gray pointer share their choices
      if (name[i] == "[" && i >= 5 && name.substr(i - 5, i - 1) == "_gray") begin
        while (i < name.len() && name[i] != "]")
          i++;
        continue;
      end
      stream_key = mix(stream_key ^ 32'(name[i]));
    end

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
                if (item[at + 1] == "t")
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
  end

  function automatic bit choose_late(int change, int change_after_reset);
    if (!forcing)
      return mix(stream_key ^ mix(32'(edges)))[0];
    if (change inside {forced} || change_after_reset inside {forced_after_reset})
      return 1'b1;
    foreach (forced_after[i])
      if ($realtime >= forced_after[i] * 1ns) begin
        forced_after.delete(i);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  always @(d) begin
    changed_at = $realtime;
  end

  always @(posedge clk) begin
    edges <= edges + 1;
    last_edge <= $realtime;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      late <= 1'b0;
      changes_after_reset = 0;
    end else begin
      if (d != stage1 && !late) begin
        changes = changes + 1;
        changes_after_reset = changes_after_reset + 1;
        recent = $realtime - changed_at < ($realtime - last_edge) / 2.0;
        chosen = choose_late(changes, changes_after_reset);
        if (chosen && (scan_mode || !recent)) begin
          stage1 <= d;
          if (tracing && forcing)
            $display("SYNC ON TIME %s change %0d (%0d after reset) at %0.3f ns, %s", name, changes, changes_after_reset, $realtime / 1ns,
                     scan_mode ? "in scan mode" : "over half a period after it");
        end else if (chosen) begin
          late <= 1'b1;
          if (tracing)
            $display("SYNC LATE %s change %0d (%0d after reset) at %0.3f ns", name, changes, changes_after_reset, $realtime / 1ns);
        end else begin
          stage1 <= d;
        end
      end else begin
        stage1 <= d;
        late <= 1'b0;
      end
      stage2 <= stage1;
    end
  end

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
