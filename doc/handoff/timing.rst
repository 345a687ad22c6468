.. written by scripts/handoff_compare.tcl (make handoff), layout of commit 810a980 with uncommitted changes

Sign-off figures from ``build/signoff/slack/report.json``.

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
     - 0.7299
     - 0.7299
     - 0.2392
     - 0.2392
     - 0.0 ps
   * - func
     - fast
     - 2.7955
     - 2.7955
     - 0.0619
     - 0.0619
     - 0.0 ps
   * - shift
     - slow
     - 27.3996
     - 27.4000
     - 0.2355
     - 0.2355
     - 0.4 ps
   * - shift
     - fast
     - 28.8832
     - 28.8829
     - 0.0619
     - 0.0619
     - 0.3 ps
