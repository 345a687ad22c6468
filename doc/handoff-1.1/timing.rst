.. written by scripts/handoff_compare.tcl (make eco-handoff), layout of commit d4e4f61

Sign-off figures from ``build/signoff/chabazite_eco/report.json``.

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
     - 0.6792
     - 0.6792
     - 0.1771
     - 0.1771
     - 0.0 ps
   * - func
     - fast
     - 2.6608
     - 2.6548
     - 0.0769
     - 0.0769
     - 6.0 ps
   * - shift
     - slow
     - 27.0947
     - 27.0970
     - 0.2406
     - 0.2406
     - 2.3 ps
   * - shift
     - fast
     - 28.7875
     - 28.7835
     - 0.0899
     - 0.0935
     - 4.0 ps
   * - capture
     - slow
     - 23.4629
     - 23.4652
     - 0.1693
     - 0.1672
     - 2.3 ps
   * - capture
     - fast
     - 27.2938
     - 27.2898
     - 0.0263
     - 0.0299
     - 4.0 ps
