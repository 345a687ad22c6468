.. written by scripts/handoff_ir_drop.tcl (make s160-handoff), layout of commit f2c572b with uncommitted changes

Sign-off's power check gives 101.4 mW. Sign-off's own static drop at the 100 um landing is 0.14% (1.69 mV) with its own activity (build/signoff/chabazite_s160/report.json).

.. list-table:: static drop against the chip grid's pitch, 101.0 mW at the typical corner with the timer's default activity
   :header-rows: 1

   * - pitch (um)
     - VDD points
     - VDD drop
     - VSS points
     - VSS drop
     - against 100 um
   * - 100
     - 384
     - 0.270%
     - 375
     - 0.403%
     - 1.0 x
   * - 200
     - 192
     - 0.282%
     - 200
     - 0.447%
     - 1.1 x
   * - 400
     - 96
     - 0.372%
     - 100
     - 0.483%
     - 1.2 x
   * - 800
     - 48
     - 0.951%
     - 50
     - 0.899%
     - 2.4 x
   * - 1600
     - 24
     - 2.492%
     - 25
     - 2.264%
     - 6.2 x
