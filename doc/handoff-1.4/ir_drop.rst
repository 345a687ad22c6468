.. written by scripts/handoff_ir_drop.tcl (make s160-handoff), layout of commit 722e9d6

Sign-off's power check gives 102.0 mW. Sign-off's own static drop at the 100 um landing is 0.14% (1.66 mV) with its own activity (build/signoff/chabazite_s160/report.json).

.. list-table:: static drop against the chip grid's pitch, 95.2 mW at the typical corner with the timer's default activity
   :header-rows: 1

   * - pitch (um)
     - VDD points
     - VDD drop
     - VSS points
     - VSS drop
     - against 100 um
   * - 100
     - 384
     - 0.215%
     - 375
     - 0.267%
     - 1.0 x
   * - 200
     - 192
     - 0.241%
     - 200
     - 0.282%
     - 1.1 x
   * - 400
     - 96
     - 0.268%
     - 100
     - 0.294%
     - 1.1 x
   * - 800
     - 48
     - 0.458%
     - 50
     - 0.473%
     - 1.8 x
   * - 1600
     - 24
     - 1.645%
     - 25
     - 1.516%
     - 6.2 x
