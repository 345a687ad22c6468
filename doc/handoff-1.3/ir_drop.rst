.. written by scripts/handoff_ir_drop.tcl (make g2-handoff), layout of commit eca0e14

Sign-off's power check gives 91.7 mW. Sign-off's own static drop at the 100 um landing is 0.13% (1.50 mV) with its own activity (build/signoff/chabazite_g2/report.json).

.. list-table:: static drop against the chip grid's pitch, 86.7 mW at the typical corner with the timer's default activity
   :header-rows: 1

   * - pitch (um)
     - VDD points
     - VDD drop
     - VSS points
     - VSS drop
     - against 100 um
   * - 100
     - 384
     - 0.229%
     - 375
     - 0.288%
     - 1.0 x
   * - 200
     - 192
     - 0.252%
     - 200
     - 0.302%
     - 1.0 x
   * - 400
     - 96
     - 0.327%
     - 100
     - 0.349%
     - 1.2 x
   * - 800
     - 48
     - 0.843%
     - 50
     - 0.799%
     - 2.9 x
   * - 1600
     - 24
     - 2.223%
     - 25
     - 2.039%
     - 7.7 x
