module cfr_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

`ifdef CFR_SYNC_UNCERTAINTY
  // Simulation only, and never defined for synthesis. A change of d may leave the first stage
  // metastable, and a pseudo-random choice then takes it one clk cycle late. The sequence runs on
  // clk and takes in d, which makes its phase against each crossing follow the clock offsets and
  // the stimulus. +sync_trace prints each late change. +sync_late=PATH@N[,PATH@N...] takes the Nth
  // change that instance PATH sees from time zero one cycle late (PATH@rN: the Nth change after each
  // of its resets, PATH@tT: the first change from T ns on), and then no other change anywhere is late.
  logic [15:0] pattern = 16'hACE1;
  logic        late = 1'b0;
  int          changes = 0;
  int          changes_after_reset = 0;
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
    pattern <= {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10] ^ (d === 1'b1)};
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
        if (forcing ? choose_forced(changes, changes_after_reset) : pattern[0]) begin
          late <= 1'b1;
          if (tracing)
            $display("SYNC LATE %m change %0d (%0d after reset) at %0.3f ns", changes, changes_after_reset, $realtime / 1ns);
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
`else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end
`endif

  assign q = stage2;

endmodule
