.. written by scripts/handoff_compare.tcl (make handoff), layout of commit ed955b3

Sign-off figures from ``build/signoff/chabazite/report.json``.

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
     - 0.6789
     - 0.6789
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
     - 0.2403
     - 0.2403
     - 2.3 ps
   * - shift
     - fast
     - 28.7875
     - 28.7836
     - 0.0899
     - 0.0934
     - 3.9 ps
