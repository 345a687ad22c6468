module cfr_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

`ifdef CFR_SYNC_UNCERTAINTY
  // simulation only: the stages come from cfr_sync_model of the testbench, which is bound here and
  // may take a change one cycle late
  logic model_q;

  assign stage2 = model_q;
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
