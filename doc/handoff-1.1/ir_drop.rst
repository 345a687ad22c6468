.. written by scripts/handoff_ir_drop.tcl (make eco-handoff), layout of commit d4e4f61

Sign-off's own static drop at the 100 um landing is 0.11% (1.34 mV) with its own activity (build/signoff/chabazite_eco/report.json).

.. list-table:: static drop against the chip grid's pitch, 90.7 mW at the typical corner with the timer's default activity
   :header-rows: 1

   * - pitch (um)
     - VDD points
     - VDD drop
     - VSS points
     - VSS drop
     - against 100 um
   * - 100
     - 384
     - 0.263%
     - 375
     - 0.256%
     - 1.0 x
   * - 200
     - 192
     - 0.266%
     - 200
     - 0.263%
     - 1.0 x
   * - 400
     - 96
     - 0.337%
     - 100
     - 0.313%
     - 1.3 x
   * - 800
     - 48
     - 0.884%
     - 50
     - 0.841%
     - 3.4 x
   * - 1600
     - 24
     - 2.298%
     - 25
     - 2.113%
     - 8.7 x
