.. written by scripts/handoff_ir_drop.tcl (make lp-handoff), layout of commit 16912dd

Sign-off's power check gives 74.5 mW. Sign-off's own static drop at the 100 um landing is 0.15% (1.82 mV) with its own activity (build/signoff/chabazite_lp/report.json).

.. list-table:: static drop against the chip grid's pitch, 88.4 mW at the typical corner with the timer's default activity
   :header-rows: 1

   * - pitch (um)
     - VDD points
     - VDD drop
     - VSS points
     - VSS drop
     - against 100 um
   * - 100
     - 384
     - 0.185%
     - 375
     - 0.206%
     - 1.0 x
   * - 200
     - 192
     - 0.207%
     - 200
     - 0.211%
     - 1.0 x
   * - 400
     - 96
     - 0.235%
     - 100
     - 0.232%
     - 1.1 x
   * - 800
     - 48
     - 0.417%
     - 50
     - 0.416%
     - 2.0 x
   * - 1600
     - 24
     - 1.482%
     - 25
     - 1.396%
     - 7.2 x
