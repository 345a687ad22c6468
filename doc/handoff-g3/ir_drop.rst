.. written by scripts/handoff_ir_drop.tcl (make g3-handoff), layout of commit 340973e with uncommitted changes

Sign-off's power check gives 99.3 mW. Sign-off's own static drop at the 100 um landing is 0.14% (1.64 mV) with its own activity (build/signoff/chabazite_g3/report.json).

.. list-table:: static drop against the chip grid's pitch, 94.6 mW at the typical corner with the timer's default activity
   :header-rows: 1

   * - pitch (um)
     - VDD points
     - VDD drop
     - VSS points
     - VSS drop
     - against 100 um
   * - 100
     - 442
     - 0.242%
     - 416
     - 0.261%
     - 1.0 x
   * - 200
     - 234
     - 0.245%
     - 208
     - 0.277%
     - 1.1 x
   * - 400
     - 130
     - 0.332%
     - 104
     - 0.326%
     - 1.3 x
   * - 800
     - 78
     - 0.441%
     - 52
     - 0.566%
     - 2.2 x
   * - 1600
     - 52
     - 0.607%
     - 26
     - 1.653%
     - 6.3 x
