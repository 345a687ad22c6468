.. written by scripts/check_abstract.tcl (make g3-handoff) from the abstract of the layout of commit 4530a20 with uncommitted changes

The abstract is 1961.28 x 1636.74 um, and the keep-out runs from (1369.44, 1141.56) um to the die corner. Pin positions are the centres of the pin shapes, in um along the edge from the south-west corner of the die (y on the west and east edges, x on the south edge).

.. list-table:: pin positions, layout of commit 4530a20 with uncommitted changes
   :header-rows: 1

   * - ports
     - edge
     - layer
     - pins
     - from (um)
     - to (um)
   * - ``clk_mod``
     - west
     - Metal3
     - 1
     - 336.42
     - 336.42
   * - ``rst_mod_n``
     - west
     - Metal3
     - 1
     - 429.66
     - 429.66
   * - ``car3_data``
     - west
     - Metal3
     - 32
     - 568.26
     - 594.30
   * - ``car3_ready``
     - west
     - Metal3
     - 1
     - 595.14
     - 595.14
   * - ``car3_start``
     - west
     - Metal3
     - 1
     - 595.98
     - 595.98
   * - ``car3_valid``
     - west
     - Metal3
     - 1
     - 596.82
     - 596.82
   * - ``car2_start``
     - west
     - Metal3
     - 1
     - 695.94
     - 695.94
   * - ``car2_ready``
     - west
     - Metal3
     - 1
     - 708.54
     - 708.54
   * - ``car2_valid``
     - west
     - Metal3
     - 1
     - 714.42
     - 714.42
   * - ``car2_data``
     - west
     - Metal3
     - 32
     - 717.78
     - 743.82
   * - ``car1_data``
     - west
     - Metal3
     - 32
     - 1024.38
     - 1050.42
   * - ``car1_valid``
     - west
     - Metal3
     - 1
     - 1052.94
     - 1052.94
   * - ``car1_start``
     - west
     - Metal3
     - 1
     - 1056.30
     - 1056.30
   * - ``car1_ready``
     - west
     - Metal3
     - 1
     - 1057.98
     - 1057.98
   * - ``car0_data``
     - west
     - Metal3
     - 32
     - 1167.18
     - 1195.74
   * - ``car0_start``
     - west
     - Metal3
     - 1
     - 1171.38
     - 1171.38
   * - ``car0_valid``
     - west
     - Metal3
     - 1
     - 1172.22
     - 1172.22
   * - ``car0_ready``
     - west
     - Metal3
     - 1
     - 1173.06
     - 1173.06
   * - ``scan_in``
     - south
     - Metal2
     - 8
     - 2.40
     - 1958.88
   * - ``rst_smp_n``
     - south
     - Metal2
     - 1
     - 550.56
     - 550.56
   * - ``scan_clk``
     - south
     - Metal2
     - 1
     - 551.52
     - 551.52
   * - ``clk_smp``
     - south
     - Metal2
     - 1
     - 560.16
     - 560.16
   * - ``clk_ring``
     - south
     - Metal2
     - 1
     - 564.00
     - 564.00
   * - ``scan_mode``
     - south
     - Metal2
     - 1
     - 581.28
     - 581.28
   * - ``scan_en``
     - south
     - Metal2
     - 1
     - 653.28
     - 653.28
   * - ``rst_ring_n``
     - south
     - Metal2
     - 1
     - 853.92
     - 853.92
   * - ``ring_in_data``
     - south
     - Metal2
     - 16
     - 936.48
     - 1147.68
   * - ``scan_out``
     - south
     - Metal2
     - 8
     - 948.96
     - 1009.44
   * - ``ring_out_data``
     - south
     - Metal2
     - 16
     - 1023.84
     - 1068.00
   * - ``ring_in_valid``
     - south
     - Metal2
     - 1
     - 1038.24
     - 1038.24
   * - ``ring_out_valid``
     - south
     - Metal2
     - 1
     - 1057.44
     - 1057.44
   * - ``out_data``
     - east
     - Metal3
     - 32
     - 399.42
     - 458.22
   * - ``out_valid``
     - east
     - Metal3
     - 1
     - 455.70
     - 455.70
