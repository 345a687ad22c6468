.. written by scripts/check_abstract.tcl (make g3-handoff) from the abstract of the layout of commit cc5eb72 with uncommitted changes

The abstract is 1961.28 x 1636.74 um, and the keep-out runs from (1369.44, 1141.56) um to the die corner. Pin positions are the centres of the pin shapes, in um along the edge from the south-west corner of the die (y on the west and east edges, x on the south edge).

.. list-table:: pin positions, layout of commit cc5eb72 with uncommitted changes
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
     - 294.42
     - 294.42
   * - ``rst_mod_n``
     - west
     - Metal3
     - 1
     - 428.82
     - 428.82
   * - ``car3_data``
     - west
     - Metal3
     - 32
     - 569.10
     - 595.98
   * - ``car3_valid``
     - west
     - Metal3
     - 1
     - 595.14
     - 595.14
   * - ``car3_start``
     - west
     - Metal3
     - 1
     - 596.82
     - 596.82
   * - ``car3_ready``
     - west
     - Metal3
     - 1
     - 597.66
     - 597.66
   * - ``car2_ready``
     - west
     - Metal3
     - 1
     - 697.62
     - 697.62
   * - ``car2_valid``
     - west
     - Metal3
     - 1
     - 704.34
     - 704.34
   * - ``car2_data``
     - west
     - Metal3
     - 32
     - 711.06
     - 740.46
   * - ``car2_start``
     - west
     - Metal3
     - 1
     - 721.14
     - 721.14
   * - ``car1_data``
     - west
     - Metal3
     - 32
     - 1028.58
     - 1067.22
   * - ``car1_start``
     - west
     - Metal3
     - 1
     - 1094.10
     - 1094.10
   * - ``car1_valid``
     - west
     - Metal3
     - 1
     - 1099.14
     - 1099.14
   * - ``car1_ready``
     - west
     - Metal3
     - 1
     - 1105.02
     - 1105.02
   * - ``car0_start``
     - west
     - Metal3
     - 1
     - 1121.82
     - 1121.82
   * - ``car0_valid``
     - west
     - Metal3
     - 1
     - 1168.02
     - 1168.02
   * - ``car0_ready``
     - west
     - Metal3
     - 1
     - 1168.86
     - 1168.86
   * - ``car0_data``
     - west
     - Metal3
     - 32
     - 1169.70
     - 1195.74
   * - ``scan_in``
     - south
     - Metal2
     - 8
     - 2.40
     - 1958.88
   * - ``scan_clk``
     - south
     - Metal2
     - 1
     - 547.68
     - 547.68
   * - ``clk_smp``
     - south
     - Metal2
     - 1
     - 591.84
     - 591.84
   * - ``rst_smp_n``
     - south
     - Metal2
     - 1
     - 604.32
     - 604.32
   * - ``clk_ring``
     - south
     - Metal2
     - 1
     - 636.00
     - 636.00
   * - ``scan_en``
     - south
     - Metal2
     - 1
     - 654.24
     - 654.24
   * - ``scan_mode``
     - south
     - Metal2
     - 1
     - 689.76
     - 689.76
   * - ``rst_ring_n``
     - south
     - Metal2
     - 1
     - 823.20
     - 823.20
   * - ``scan_out``
     - south
     - Metal2
     - 8
     - 947.04
     - 1003.68
   * - ``ring_in_data``
     - south
     - Metal2
     - 16
     - 955.68
     - 1142.88
   * - ``ring_out_data``
     - south
     - Metal2
     - 16
     - 999.84
     - 1066.08
   * - ``ring_out_valid``
     - south
     - Metal2
     - 1
     - 1011.36
     - 1011.36
   * - ``ring_in_valid``
     - south
     - Metal2
     - 1
     - 1042.08
     - 1042.08
   * - ``out_data``
     - east
     - Metal3
     - 32
     - 405.30
     - 461.58
   * - ``out_valid``
     - east
     - Metal3
     - 1
     - 443.94
     - 443.94
