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
  // the stimulus.
  logic [15:0] pattern = 16'hACE1;
  logic        late = 1'b0;

  always_ff @(posedge clk) begin
    pattern <= {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10] ^ (d === 1'b1)};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      late <= 1'b0;
    end else begin
      if (d != stage1 && !late && pattern[0]) begin
        late <= 1'b1;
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
