.. written by scripts/handoff_ir_drop.tcl (make g3-handoff), layout of commit 4530a20

Sign-off's power check gives 100.3 mW. Sign-off's own static drop at the 100 um landing is 0.15% (1.78 mV) with its own activity (build/signoff/chabazite_g3/report.json).

.. list-table:: static drop against the chip grid's pitch, 93.9 mW at the typical corner with the timer's default activity
   :header-rows: 1

   * - pitch (um)
     - VDD points
     - VDD drop
     - VSS points
     - VSS drop
     - against 100 um
   * - 100
     - 442
     - 0.262%
     - 416
     - 0.313%
     - 1.0 x
   * - 200
     - 234
     - 0.269%
     - 208
     - 0.328%
     - 1.0 x
   * - 400
     - 130
     - 0.352%
     - 104
     - 0.339%
     - 1.1 x
   * - 800
     - 78
     - 0.476%
     - 52
     - 0.562%
     - 1.8 x
   * - 1600
     - 52
     - 0.666%
     - 26
     - 1.593%
     - 5.1 x
