.. written by scripts/handoff_ir_drop.tcl (make lp-handoff), layout of commit 340973e with uncommitted changes

Sign-off's power check gives 73.2 mW. Sign-off's own static drop at the 100 um landing is 0.14% (1.64 mV) with its own activity (build/signoff/chabazite_lp/report.json).

.. list-table:: static drop against the chip grid's pitch, 90.0 mW at the typical corner with the timer's default activity
   :header-rows: 1

   * - pitch (um)
     - VDD points
     - VDD drop
     - VSS points
     - VSS drop
     - against 100 um
   * - 100
     - 384
     - 0.209%
     - 375
     - 0.242%
     - 1.0 x
   * - 200
     - 192
     - 0.227%
     - 200
     - 0.254%
     - 1.0 x
   * - 400
     - 96
     - 0.256%
     - 100
     - 0.264%
     - 1.1 x
   * - 800
     - 48
     - 0.518%
     - 50
     - 0.549%
     - 2.3 x
   * - 1600
     - 24
     - 1.699%
     - 25
     - 1.579%
     - 7.0 x
