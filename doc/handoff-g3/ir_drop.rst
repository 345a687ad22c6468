.. written by scripts/handoff_ir_drop.tcl (make g3-handoff), layout of commit 0d28d6e with uncommitted changes

Sign-off's power check gives 99.9 mW. Sign-off's own static drop at the 100 um landing is 0.18% (2.16 mV) with its own activity (build/signoff/chabazite_g3/report.json).

.. list-table:: static drop against the chip grid's pitch, 93.0 mW at the typical corner with the timer's default activity
   :header-rows: 1

   * - pitch (um)
     - VDD points
     - VDD drop
     - VSS points
     - VSS drop
     - against 100 um
   * - 100
     - 442
     - 0.194%
     - 416
     - 0.257%
     - 1.0 x
   * - 200
     - 234
     - 0.219%
     - 208
     - 0.268%
     - 1.0 x
   * - 400
     - 130
     - 0.241%
     - 104
     - 0.288%
     - 1.1 x
   * - 800
     - 78
     - 0.359%
     - 52
     - 0.668%
     - 2.6 x
   * - 1600
     - 52
     - 0.658%
     - 26
     - 1.789%
     - 6.9 x
