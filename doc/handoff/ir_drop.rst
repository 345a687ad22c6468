.. written by scripts/handoff_ir_drop.tcl (make handoff), layout of commit ed955b3

Sign-off's own static drop at the 100 um landing is 0.11% (1.34 mV) with its own activity (build/signoff/chabazite/report.json).

.. list-table:: static drop against the chip grid's pitch, 92.3 mW at the typical corner with the timer's default activity
   :header-rows: 1

   * - pitch (um)
     - VDD points
     - VDD drop
     - VSS points
     - VSS drop
     - against 100 um
   * - 100
     - 384
     - 0.265%
     - 375
     - 0.273%
     - 1.0 x
   * - 200
     - 192
     - 0.268%
     - 200
     - 0.279%
     - 1.0 x
   * - 400
     - 96
     - 0.345%
     - 100
     - 0.331%
     - 1.3 x
   * - 800
     - 48
     - 0.907%
     - 50
     - 0.863%
     - 3.3 x
   * - 1600
     - 24
     - 2.348%
     - 25
     - 2.160%
     - 8.6 x
