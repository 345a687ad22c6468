.. written by scripts/handoff_scan.tcl (make g3-handoff) from the scan chain report and netlist of the layout of commit 340973e with uncommitted changes

.. list-table:: scan chains, layout of commit 340973e with uncommitted changes
   :header-rows: 1

   * - chain
     - ports
     - clock tree
     - flip-flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - clk_smp
     - 856
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - clk_smp
     - 842
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - clk_smp
     - 850
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - clk_smp
     - 849
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - clk_smp
     - 849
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
     - 869

The chains hold 6467 scan flip-flops. The longest takes 869 shift cycles, 34.8 us at 25 MHz. The netlist contains 0 latch cells.
