module cfr_allocator #(
  parameter int GENERATORS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  peak,
  input  logic                  peak_copy,
  output logic [GENERATORS-1:0] grant,
  output logic                  grant_copy,
  output logic                  granted,
  output logic                  dropped
);

  // a generator takes no other peak for this many samples after its own
  localparam logic [6:0] BUSY_SAMPLES = 7'd127;

  logic [6:0]            busy_count [GENERATORS];
  logic [GENERATORS-1:0] free;
  logic [GENERATORS-1:0] pick;

  // lowest free generator
  always_comb begin
    pick = '0;
    for (int g = GENERATORS - 1; g >= 0; g--) begin
      free[g] = (busy_count[g] == 7'd0);
      if (free[g]) begin
        pick = '0;
        pick[g] = peak;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= '0;
      grant_copy <= 1'b0;
      granted <= 1'b0;
      dropped <= 1'b0;
    end else begin
      grant <= pick;
      grant_copy <= peak_copy;
      granted <= peak & (free != '0);
      dropped <= peak & (free == '0);
    end
  end

  // busy windows
  for (genvar g = 0; g < GENERATORS; g++) begin : g_busy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy_count[g] <= 7'd0;
      end else if (pick[g]) begin
        busy_count[g] <= BUSY_SAMPLES;
      end else if (busy_count[g] != 7'd0) begin
        busy_count[g] <= busy_count[g] - 7'd1;
      end
    end
  end

endmodule
