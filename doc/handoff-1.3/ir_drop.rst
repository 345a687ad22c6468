.. written by scripts/handoff_ir_drop.tcl (make g2-handoff), layout of commit 340973e with uncommitted changes

Sign-off's power check gives 94.7 mW. Sign-off's own static drop at the 100 um landing is 0.14% (1.68 mV) with its own activity (build/signoff/chabazite_g2/report.json).

.. list-table:: static drop against the chip grid's pitch, 88.5 mW at the typical corner with the timer's default activity
   :header-rows: 1

   * - pitch (um)
     - VDD points
     - VDD drop
     - VSS points
     - VSS drop
     - against 100 um
   * - 100
     - 384
     - 0.264%
     - 375
     - 0.425%
     - 1.0 x
   * - 200
     - 192
     - 0.281%
     - 200
     - 0.452%
     - 1.1 x
   * - 400
     - 96
     - 0.347%
     - 100
     - 0.484%
     - 1.1 x
   * - 800
     - 48
     - 0.838%
     - 50
     - 0.795%
     - 2.0 x
   * - 1600
     - 24
     - 2.174%
     - 25
     - 1.973%
     - 5.1 x
