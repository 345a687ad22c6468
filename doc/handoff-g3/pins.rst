.. written by scripts/check_abstract.tcl (make g3-handoff) from the abstract of the layout of commit 340973e with uncommitted changes

The abstract is 1961.28 x 1636.74 um, and the keep-out runs from (1369.44, 1141.56) um to the die corner. Pin positions are the centres of the pin shapes, in um along the edge from the south-west corner of the die (y on the west and east edges, x on the south edge).

.. list-table:: pin positions, layout of commit 340973e with uncommitted changes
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
     - 233.10
     - 233.10
   * - ``rst_mod_n``
     - west
     - Metal3
     - 1
     - 524.58
     - 524.58
   * - ``car3_data``
     - west
     - Metal3
     - 32
     - 568.26
     - 594.30
   * - ``car3_valid``
     - west
     - Metal3
     - 1
     - 595.14
     - 595.14
   * - ``car3_ready``
     - west
     - Metal3
     - 1
     - 595.98
     - 595.98
   * - ``car3_start``
     - west
     - Metal3
     - 1
     - 596.82
     - 596.82
   * - ``car2_start``
     - west
     - Metal3
     - 1
     - 695.10
     - 695.10
   * - ``car2_ready``
     - west
     - Metal3
     - 1
     - 703.50
     - 703.50
   * - ``car2_valid``
     - west
     - Metal3
     - 1
     - 708.54
     - 708.54
   * - ``car2_data``
     - west
     - Metal3
     - 32
     - 714.42
     - 740.46
   * - ``car1_data``
     - west
     - Metal3
     - 32
     - 1028.58
     - 1056.30
   * - ``car1_valid``
     - west
     - Metal3
     - 1
     - 1057.98
     - 1057.98
   * - ``car1_ready``
     - west
     - Metal3
     - 1
     - 1061.34
     - 1061.34
   * - ``car1_start``
     - west
     - Metal3
     - 1
     - 1069.74
     - 1069.74
   * - ``car0_data``
     - west
     - Metal3
     - 32
     - 1166.34
     - 1194.90
   * - ``car0_valid``
     - west
     - Metal3
     - 1
     - 1167.18
     - 1167.18
   * - ``car0_ready``
     - west
     - Metal3
     - 1
     - 1168.02
     - 1168.02
   * - ``car0_start``
     - west
     - Metal3
     - 1
     - 1169.70
     - 1169.70
   * - ``scan_in``
     - south
     - Metal2
     - 8
     - 2.40
     - 1958.88
   * - ``scan_en``
     - south
     - Metal2
     - 1
     - 676.32
     - 676.32
   * - ``scan_clk``
     - south
     - Metal2
     - 1
     - 764.64
     - 764.64
   * - ``clk_smp``
     - south
     - Metal2
     - 1
     - 765.60
     - 765.60
   * - ``clk_ring``
     - south
     - Metal2
     - 1
     - 767.52
     - 767.52
   * - ``rst_smp_n``
     - south
     - Metal2
     - 1
     - 768.48
     - 768.48
   * - ``ring_in_data``
     - south
     - Metal2
     - 16
     - 906.72
     - 1129.44
   * - ``scan_out``
     - south
     - Metal2
     - 8
     - 952.80
     - 1008.48
   * - ``ring_out_data``
     - south
     - Metal2
     - 16
     - 1006.56
     - 1050.72
   * - ``ring_out_valid``
     - south
     - Metal2
     - 1
     - 1013.28
     - 1013.28
   * - ``ring_in_valid``
     - south
     - Metal2
     - 1
     - 1034.40
     - 1034.40
   * - ``scan_mode``
     - south
     - Metal2
     - 1
     - 1042.08
     - 1042.08
   * - ``rst_ring_n``
     - south
     - Metal2
     - 1
     - 1103.52
     - 1103.52
   * - ``out_data``
     - east
     - Metal3
     - 32
     - 403.62
     - 462.42
   * - ``out_valid``
     - east
     - Metal3
     - 1
     - 460.74
     - 460.74
