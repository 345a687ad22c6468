.. written by scripts/handoff_compare.tcl (make g2-handoff), layout of commit eca0e14

Sign-off figures from ``build/signoff/chabazite_g2/report.json``.

.. list-table:: worst slack in ns, hand-off views in sta and sign-off
   :header-rows: 1

   * - mode
     - corner
     - setup, hand-off
     - setup, sign-off
     - hold, hand-off
     - hold, sign-off
     - largest difference
   * - func
     - slow
     - 0.6559
     - 0.6559
     - 0.1975
     - 0.1975
     - 0.0 ps
   * - func
     - fast
     - 2.8576
     - 2.8569
     - 0.0764
     - 0.0764
     - 0.7 ps
   * - shift
     - slow
     - 27.1409
     - 27.1412
     - 0.3195
     - 0.3195
     - 0.3 ps
   * - shift
     - fast
     - 28.8340
     - 28.8341
     - 0.0836
     - 0.0836
     - 0.1 ps
   * - capture
     - slow
     - 24.5682
     - 24.5679
     - 0.3194
     - 0.3194
     - 0.3 ps
   * - capture
     - fast
     - 27.8026
     - 27.8025
     - 0.0836
     - 0.0836
     - 0.1 ps

.. list-table:: clock-to-output of the timing views in ns, at the smallest load of their tables (0.00100 pF)
   :header-rows: 1

   * - mode
     - clock
     - outputs
     - slow
     - fast
     - largest fast to slow
   * - func
     - clk_mod
     - 4
     - 2.608 to 2.672
     - 1.129 to 1.164
     - 0.44
   * - func
     - clk_smp
     - 33
     - 2.992 to 3.381
     - 1.266 to 1.413
     - 0.42
   * - func
     - clk_ring
     - 17
     - 2.456 to 2.559
     - 1.044 to 1.070
     - 0.43
   * - shift
     - scan_clk
     - 62
     - 2.587 to 4.273
     - 1.100 to 1.682
     - 0.44
   * - capture
     - scan_clk
     - 62
     - 2.587 to 4.273
     - 1.100 to 1.682
     - 0.44
