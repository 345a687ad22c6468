Closure to sign-off pass
========================

These runs took the frozen design from the whole run of commit 29e8b83
(SIGNOFF OPEN, with the mutants check and the clock schedule missed) to
the closing run of commit ddf0b7e, made by ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` in a clean checkout. Figures are from that run
unless a paragraph names another.

Mutants
-------

The drawn set had eight survivors that no run reached: the scan-mode
clock mux of ``clk_mod`` and the reset bypass, the negative saturation
word, the end of the energy window, the charge rule and the error window
of the threshold controller, and two held-copy terms of the table write
gate. The control set had three more (a report start after a load, a
carrier buffer flag that is never reset, and the window-end condition).
The sign-off design check allows twelve runs and the bench already had
twelve, so each new case stands in an existing run. ``resets`` opens with
a scan-mode case on ``scan_clk`` with the functional clocks stopped,
``isolated_peak`` drives I and Q past both rails, ``threshold_idle`` puts
single-sample energy on either side of a window edge, ``threshold_step``
judges one carrier per window against a tight budget, and
``single_domain`` writes to each copy while it is active, held by a pulse
or writable. Each target mutant was run alone and seen to fail its run.

Two cases are weak. The held-copy term of mutant 6 shows only when a
status snapshot lands on a one-cycle grant, which the 89 grants of the run
did at every seed tried. Mutants 90 and 98 can only be told apart in scan
mode, where one clock drives every domain.

SRAM clock branches
-------------------

The clock tree is built on placement estimates, with the SRAM clock pins
wished 0.8 ns ahead of their registers. Routing lengthens the short wires
of the register trees more than the long branches to the SRAMs, so every
branch came out early: the ``clk_ring`` write ports by 37 ps after the
tree, 85 ps on the global routes and 155 ps in the clock report of the
routed layout of 29e8b83. The route stage now measures each SRAM branch
against its target on the global routes and tries every size of its driver
with no buffer or one of three sizes ahead of the SRAM pins. It keeps the
combination nearest the target and aims 50 ps late, which detailed routing
took back in the layouts before. A single buffer step of about 130 ps had
left a branch 106 ps early in between.
``build/flow/reports/global_route_schedule.txt`` lists the choice for each
branch.

The committed schedule excerpt had shown every group met while the own
check had failed, because a view that misses deletes its table and the
concatenated schedule of an earlier layout stayed behind. A missing view
now removes it, and ``make doc-excerpts`` writes every excerpt from one
run, each headed by its commit.

Clock slew and held nets
------------------------

The first closing run (commit 2eeb0ea) failed sign-off's clock check: the
tree builder had left a leaf buffer 500 um from its only register, and the
routed net (0.31 pF) gave 423 ps of slew at the typical corner against
150. Leaf drivers with a sink farther than 150 um are now moved to the
middle of their sinks after the tree is built. On the next layout the
electrical check failed instead: an inverter behind ``scan_mode`` had been
sized down to ``inv_1``, and four enables of the delay-line SRAM saw
0.98 ns of slew against 0.60. Nets held by case analysis get no slew in
the timer, so repair had passed over them. The repairs after the tree and
on the global routes now run with the case analysis lifted.

RTL changes after the freeze
----------------------------

Two testbench cases written for weaknesses of the last stop failed on the
frozen RTL, and each failing case was committed before its fix.

* A ``SWAP`` written 82 to 104 ns after an armed swap took effect armed
  nothing, because the ring node judged it from its record of ``STATUS``,
  which lagged the ``clk_smp`` side by up to 143 ns. The armed state now
  crosses to ``clk_ring`` through its own synchronizer (design review
  R18).
* ``rst_smp_n`` asserted 66 to 73 ns after a swap took effect made the
  reload undo the swap (1 to 5 of 50 trials at seeds 1 to 8), because the
  reload restored the copy from the same lagging record. The ring node now
  applies a swap that it sees take effect to that record (R14).

Both changes move the netlist, so the layout was rebuilt into the frozen
outline. The die and core are inputs of the floorplan since this closure,
and the floorplan check holds the placed design to exactly that outline.

Synchronizer uncertainty
------------------------

With ``CFR_SYNC_UNCERTAINTY`` defined, each synchronizer may take a
change one destination cycle late, chosen by an LFSR on the destination
clock. ``make check-uncertainty`` runs the twelve runs at seeds 1 to 4
with it. The reset sweep runs, with the pulse lengths set by
``+ring_reset_ns``, ``+smp_reset_ns`` and ``+mod_reset_ns``, passed and
failed at the lengths below with the model on, the same at each of seeds 1
to 4. The bench without the model passes the failing lengths too.

.. list-table::
   :header-rows: 1

   * - reset
     - specified minimum
     - fails at
     - passes at
   * - ``rst_ring_n``
     - 100 ns
     - 35 ns
     - 40 ns
   * - ``rst_smp_n``
     - 100 ns
     - 35 ns
     - 45 ns
   * - ``rst_mod_n``
     - 30 ns
     - 15 ns
     - 20 ns

Before and after
----------------

.. list-table:: sign-off figures and own scripts, whole run of 29e8b83 and closing run of ddf0b7e
   :header-rows: 1

   * - figure
     - before
     - after
   * - verdict
     - SIGNOFF OPEN, 28 passed
     - SIGNOFF PASS, 29 passed
   * - mutants caught, drawn set
     - 22 of 30 (73%)
     - 30 of 30 (100%)
   * - mutants caught, control logic
     - 17 of 20 (85%)
     - 20 of 20 (100%)
   * - line and branch coverage
     - 100%, 99.67% (302 of 303)
     - 100%, 99.68% (309 of 310)
   * - clk_ring SRAM ports against target, slow
     - 155 ps early
     - 35 ps late
   * - largest schedule error, any group and corner
     - 155 ps
     - 64 ps (clk_mod SRAM ports, fast)
   * - setup WNS, func slow
     - +0.730 ns
     - +0.679 ns
   * - hold WNS, func fast
     - +0.062 ns
     - +0.077 ns
   * - clock slew, typical corner
     - met
     - 113.5 ps (at most 150)
   * - synthesized cells
     - 38,721
     - 38,843
   * - starting utilization
     - 52.91%
     - 52.99%
   * - hold buffers
     - 0.47% (419 cells)
     - 0.59% (471 cells)
   * - power, typical corner, workload
     - 92.5 mW
     - 93.4 mW
   * - static IR drop, VDD and VSS
     - 0.13%, 0.12%
     - 0.11%, 0.09%
   * - testbench runs passing, own check under synchronizer uncertainty
     - none
     - 48 of 48 (12 runs, seeds 1 to 4)

Release run
-----------

The release run repeated the whole sign-off with ``SIGNOFF_ARGS=--release``
in a clean checkout of commit ed955b3, which adds only documents to
ddf0b7e. It ends ``SIGNOFF PASS chabazite: 30 passed``, its record check
finds every figure of ``runs/signoff.csv`` unchanged, and the own scripts,
the checks and ``make handoff`` pass. At a release the kit's extra DRC
rules are left out for a design of this size, so its DRC took 539 s
against 1508 s in the closing run.

Unchecked and open
------------------

The closing run recorded its figures in ``runs/signoff.csv`` with
``--record``, so its own record check had nothing to compare. The branch
of ``cfr_ring_node.sv`` at line 365 (an ``else``) is not reached by any
run. Three counters (``PEAKS_DROPPED``, ``WRITES_DROPPED`` and
``PEAKS_CANCELLED``) are not driven to saturation, because that would take
1 to 29 ms of simulation against the testbench's 40 s budget, and only the
underrun counters are. The reload window in which either outcome is
allowed (up to 61 ns after a swap takes effect) rests on the testbench
sweep, not on a proof.
