`timescale 1ns/1ps
module port_trace (
  input logic        clk_smp,
  input logic        clk_mod,
  input logic        clk_ring,
  input logic        scan_clk,
  input logic        car0_ready,
  input logic        car1_ready,
  input logic        car2_ready,
  input logic        car3_ready,
  input logic        out_valid,
  input logic [31:0] out_data,
  input logic        ring_out_valid,
  input logic [15:0] ring_out_data,
  input logic [7:0]  scan_out
);

  int file;
  string path;
  realtime written = -1.0;

  initial begin
    if (!$value$plusargs("port_trace=%s", path))
      $fatal(1, "PORT TRACE: no +port_trace=FILE given");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "PORT TRACE: cannot write %s", path);
  end

  // Write one line per time step with a rising edge of any clock, and write it with $fstrobe, so the
  // values are those at the end of the step. Two clocks that rise in one step then give one line,
  // whatever order the simulator wakes them in.
  always @(posedge clk_smp or posedge clk_mod or posedge clk_ring or posedge scan_clk)
    if (file != 0 && $realtime != written) begin
      written = $realtime;
      $fstrobe(file, "%0.3f car0_ready=%b car1_ready=%b car2_ready=%b car3_ready=%b out_valid=%b out_data=%h ring_out_valid=%b ring_out_data=%h scan_out=%h",
               $realtime, car0_ready, car1_ready, car2_ready, car3_ready, out_valid, out_data, ring_out_valid,
               ring_out_data, scan_out);
    end

  final
    if (file != 0)
      $fclose(file);

endmodule

bind chabazite port_trace u_port_trace (.*);
