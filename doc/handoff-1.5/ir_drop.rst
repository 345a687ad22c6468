.. written by scripts/handoff_ir_drop.tcl (make lp-handoff), layout of commit 696ee78

Sign-off's power check gives 72.6 mW. Sign-off's own static drop at the 100 um landing is 0.12% (1.47 mV) with its own activity (build/signoff/chabazite_lp/report.json).

.. list-table:: static drop against the chip grid's pitch, 91.0 mW at the typical corner with the timer's default activity
   :header-rows: 1

   * - pitch (um)
     - VDD points
     - VDD drop
     - VSS points
     - VSS drop
     - against 100 um
   * - 100
     - 384
     - 0.232%
     - 375
     - 0.364%
     - 1.0 x
   * - 200
     - 192
     - 0.247%
     - 200
     - 0.372%
     - 1.0 x
   * - 400
     - 96
     - 0.354%
     - 100
     - 0.375%
     - 1.0 x
   * - 800
     - 48
     - 0.901%
     - 50
     - 0.934%
     - 2.6 x
   * - 1600
     - 24
     - 2.303%
     - 25
     - 2.170%
     - 6.3 x
