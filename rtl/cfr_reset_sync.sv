module cfr_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

`ifdef CFR_SYNC_UNCERTAINTY
  // simulation only, as in cfr_sync, with the same choices, +sync_trace and +sync_late
  logic        late = 1'b0;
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
    string name;
    string spec;
    string item;
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    name = $sformatf("%m");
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

  always @(reset_in_n) begin
    changed_at = $realtime;
  end

  always @(posedge clk) begin
    edges <= edges + 1;
    last_edge <= $realtime;
  end

  always @(posedge clk) begin
    if (reset_in_n != stage1 && !late) begin
      changes = changes + 1;
      recent = $realtime - changed_at < ($realtime - last_edge) / 2.0;
      chosen = choose_late(changes, changes);
      if (chosen && (scan_mode || !recent)) begin
        stage1 <= reset_in_n;
        if (tracing && forcing)
          $display("SYNC ON TIME %m change %0d (%0d after reset) at %0.3f ns, %s", changes, changes, $realtime / 1ns,
                   scan_mode ? "in scan mode" : "over half a period after it");
      end else if (chosen) begin
        late <= 1'b1;
        if (tracing)
          $display("SYNC LATE %m change %0d (%0d after reset) at %0.3f ns", changes, changes, $realtime / 1ns);
      end else begin
        stage1 <= reset_in_n;
      end
    end else begin
      stage1 <= reset_in_n;
      late <= 1'b0;
    end
    stage2 <= stage1;
  end
`else
  // assertion is synchronized as well, so no register is cleared between edges
  always_ff @(posedge clk) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
  end
`endif

  assign reset_out_n = stage2 | scan_mode;

endmodule
