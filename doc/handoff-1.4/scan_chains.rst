.. written by scripts/handoff_scan.tcl (make s160-handoff) from the scan chain report and netlist of the layout of commit f2c572b with uncommitted changes

.. list-table:: scan chains, layout of commit f2c572b with uncommitted changes
   :header-rows: 1

   * - chain
     - ports
     - clock tree
     - flip-flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - clk_smp
     - 773
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - clk_smp
     - 772
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - clk_smp
     - 773
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - clk_smp
     - 782
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - clk_smp
     - 763
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - clk_mod
     - 676
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - clk_mod
     - 676
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - clk_ring
     - 828

The chains hold 6043 scan flip-flops. The longest takes 828 shift cycles, 33.1 us at 25 MHz. The netlist contains 0 latch cells.
