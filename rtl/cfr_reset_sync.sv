module cfr_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

`ifdef CFR_SYNC_UNCERTAINTY
  // simulation only, as in cfr_sync: a change is taken one clk cycle late by a pseudo-random choice
  logic [15:0] pattern = 16'h5EED;
  logic        late = 1'b0;

  always_ff @(posedge clk) begin
    pattern <= {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10] ^ (reset_in_n === 1'b1)};
  end

  always_ff @(posedge clk) begin
    if (reset_in_n != stage1 && !late && pattern[0]) begin
      late <= 1'b1;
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
