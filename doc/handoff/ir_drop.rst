.. written by scripts/handoff_ir_drop.tcl (make handoff), layout of commit 810a980 with uncommitted changes

Sign-off's own static drop at the 100 um landing is 0.18% (2.15 mV) with its own activity (build/signoff/power/report.json).

.. list-table:: static drop against the chip grid's pitch, 84.3 mW at the typical corner with the timer's default activity
   :header-rows: 1

   * - pitch (um)
     - VDD points
     - VDD drop
     - VSS points
     - VSS drop
     - against 100 um
   * - 100
     - 384
     - 0.214%
     - 375
     - 0.334%
     - 1.0 x
   * - 200
     - 192
     - 0.215%
     - 200
     - 0.349%
     - 1.0 x
   * - 400
     - 96
     - 0.235%
     - 100
     - 0.358%
     - 1.1 x
   * - 800
     - 48
     - 0.475%
     - 50
     - 0.581%
     - 1.7 x
   * - 1600
     - 24
     - 1.557%
     - 25
     - 1.522%
     - 4.7 x
