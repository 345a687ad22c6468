.. written by scripts/handoff_ir_drop.tcl (make g2-handoff), layout of commit e19ba28

Sign-off's power check gives 93.4 mW. Sign-off's own static drop at the 100 um landing is 0.13% (1.61 mV) with its own activity (build/signoff/chabazite_g2/report.json).

.. list-table:: static drop against the chip grid's pitch, 81.5 mW at the typical corner with the timer's default activity
   :header-rows: 1

   * - pitch (um)
     - VDD points
     - VDD drop
     - VSS points
     - VSS drop
     - against 100 um
   * - 100
     - 384
     - 0.179%
     - 375
     - 0.371%
     - 1.0 x
   * - 200
     - 192
     - 0.195%
     - 200
     - 0.381%
     - 1.0 x
   * - 400
     - 96
     - 0.326%
     - 100
     - 0.425%
     - 1.1 x
   * - 800
     - 48
     - 0.813%
     - 50
     - 0.769%
     - 2.2 x
   * - 1600
     - 24
     - 2.105%
     - 25
     - 1.933%
     - 5.7 x
