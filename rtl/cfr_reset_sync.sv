module cfr_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

`ifdef CFR_SYNC_UNCERTAINTY
  // simulation only: the stages come from cfr_sync_model of the testbench, which is bound here and
  // may take a change one cycle late
  logic model_q;

  assign stage2 = model_q;
`else
  // assertion is synchronized as well, so no register is cleared between edges
  always_ff @(posedge clk) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
  end
`endif

  assign reset_out_n = stage2 | scan_mode;

endmodule
