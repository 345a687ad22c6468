.. written by scripts/handoff_ir_drop.tcl (make s160-handoff), layout of commit c3599e4

Sign-off's power check gives 99.6 mW. Sign-off's own static drop at the 100 um landing is 0.15% (1.82 mV) with its own activity (build/signoff/chabazite_s160/report.json).

.. list-table:: static drop against the chip grid's pitch, 96.6 mW at the typical corner with the timer's default activity
   :header-rows: 1

   * - pitch (um)
     - VDD points
     - VDD drop
     - VSS points
     - VSS drop
     - against 100 um
   * - 100
     - 384
     - 0.297%
     - 375
     - 0.449%
     - 1.0 x
   * - 200
     - 192
     - 0.308%
     - 200
     - 0.489%
     - 1.1 x
   * - 400
     - 96
     - 0.368%
     - 100
     - 0.522%
     - 1.2 x
   * - 800
     - 48
     - 0.478%
     - 50
     - 0.584%
     - 1.3 x
   * - 1600
     - 24
     - 1.841%
     - 25
     - 1.839%
     - 4.1 x
