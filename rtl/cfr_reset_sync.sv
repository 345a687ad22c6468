module cfr_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

`ifdef CFR_SYNC_UNCERTAINTY
  // simulation only, as in cfr_sync, with the same +sync_trace and +sync_late
  logic [15:0] pattern = 16'h5EED;
  logic        late = 1'b0;
  int          changes = 0;
  bit          tracing;
  bit          forcing;
  int          forced[$];
  int          forced_after_reset[$];
  real         forced_after[$];

  initial begin
    string spec;
    string item;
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
              if (item.substr(0, at - 1) == $sformatf("%m")) begin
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

  function automatic bit choose_forced(int change, int change_after_reset);
    if (change inside {forced} || change_after_reset inside {forced_after_reset})
      return 1'b1;
    foreach (forced_after[i])
      if ($realtime >= forced_after[i] * 1ns) begin
        forced_after.delete(i);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  always_ff @(posedge clk) begin
    pattern <= {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10] ^ (reset_in_n === 1'b1)};
  end

  always @(posedge clk) begin
    if (reset_in_n != stage1 && !late) begin
      changes = changes + 1;
      if (forcing ? choose_forced(changes, changes) : pattern[0]) begin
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
