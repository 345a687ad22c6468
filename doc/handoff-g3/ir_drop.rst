.. written by scripts/handoff_ir_drop.tcl (make g3-handoff), layout of commit cc5eb72 with uncommitted changes

Sign-off's power check gives 100.3 mW. Sign-off's own static drop at the 100 um landing is 0.13% (1.54 mV) with its own activity (build/signoff/chabazite_g3/report.json).

.. list-table:: static drop against the chip grid's pitch, 95.3 mW at the typical corner with the timer's default activity
   :header-rows: 1

   * - pitch (um)
     - VDD points
     - VDD drop
     - VSS points
     - VSS drop
     - against 100 um
   * - 100
     - 442
     - 0.208%
     - 416
     - 0.260%
     - 1.0 x
   * - 200
     - 234
     - 0.211%
     - 208
     - 0.276%
     - 1.1 x
   * - 400
     - 130
     - 0.266%
     - 104
     - 0.287%
     - 1.1 x
   * - 800
     - 78
     - 0.342%
     - 52
     - 0.508%
     - 1.9 x
   * - 1600
     - 52
     - 0.661%
     - 26
     - 1.572%
     - 6.0 x
