.. written by scripts/check_abstract.tcl (make g3-handoff) from the abstract of the layout of commit 0d28d6e with uncommitted changes

The abstract is 1961.28 x 1636.74 um, and the keep-out runs from (1369.44, 1141.56) um to the die corner. Pin positions are the centres of the pin shapes, in um along the edge from the south-west corner of the die (y on the west and east edges, x on the south edge).

.. list-table:: pin positions, layout of commit 0d28d6e with uncommitted changes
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
     - 396.90
     - 396.90
   * - ``rst_mod_n``
     - west
     - Metal3
     - 1
     - 575.82
     - 575.82
   * - ``car3_data``
     - west
     - Metal3
     - 32
     - 578.34
     - 606.90
   * - ``car3_start``
     - west
     - Metal3
     - 1
     - 597.66
     - 597.66
   * - ``car3_valid``
     - west
     - Metal3
     - 1
     - 601.86
     - 601.86
   * - ``car3_ready``
     - west
     - Metal3
     - 1
     - 603.54
     - 603.54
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
     - 703.50
     - 703.50
   * - ``car2_data``
     - west
     - Metal3
     - 32
     - 711.90
     - 739.62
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
     - 1025.22
     - 1061.34
   * - ``car1_start``
     - west
     - Metal3
     - 1
     - 1090.74
     - 1090.74
   * - ``car1_valid``
     - west
     - Metal3
     - 1
     - 1091.58
     - 1091.58
   * - ``car1_ready``
     - west
     - Metal3
     - 1
     - 1095.78
     - 1095.78
   * - ``car0_data``
     - west
     - Metal3
     - 32
     - 1163.82
     - 1190.70
   * - ``car0_ready``
     - west
     - Metal3
     - 1
     - 1189.86
     - 1189.86
   * - ``car0_valid``
     - west
     - Metal3
     - 1
     - 1191.54
     - 1191.54
   * - ``car0_start``
     - west
     - Metal3
     - 1
     - 1323.42
     - 1323.42
   * - ``scan_in``
     - south
     - Metal2
     - 8
     - 2.40
     - 1958.88
   * - ``clk_smp``
     - south
     - Metal2
     - 1
     - 573.60
     - 573.60
   * - ``scan_clk``
     - south
     - Metal2
     - 1
     - 575.52
     - 575.52
   * - ``clk_ring``
     - south
     - Metal2
     - 1
     - 628.32
     - 628.32
   * - ``scan_en``
     - south
     - Metal2
     - 1
     - 665.76
     - 665.76
   * - ``scan_mode``
     - south
     - Metal2
     - 1
     - 780.96
     - 780.96
   * - ``rst_smp_n``
     - south
     - Metal2
     - 1
     - 820.32
     - 820.32
   * - ``rst_ring_n``
     - south
     - Metal2
     - 1
     - 862.56
     - 862.56
   * - ``scan_out``
     - south
     - Metal2
     - 8
     - 941.28
     - 995.04
   * - ``ring_in_data``
     - south
     - Metal2
     - 16
     - 962.40
     - 1136.16
   * - ``ring_out_data``
     - south
     - Metal2
     - 16
     - 1017.12
     - 1058.40
   * - ``ring_out_valid``
     - south
     - Metal2
     - 1
     - 1023.84
     - 1023.84
   * - ``ring_in_valid``
     - south
     - Metal2
     - 1
     - 1029.60
     - 1029.60
   * - ``out_data``
     - east
     - Metal3
     - 32
     - 492.66
     - 522.06
   * - ``out_valid``
     - east
     - Metal3
     - 1
     - 512.82
     - 512.82
