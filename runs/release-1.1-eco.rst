Release 1.1: reset bypass and capture mode as an ECO
=====================================================

Release 1.0 held every internal reset released while ``scan_mode`` was
high (``reset_out_n = stage2 | scan_mode`` in ``cfr_reset_sync``), so no
reset input reached a flip-flop in a scan test, and its two modes timed
neither capture cycles nor changes of ``scan_en``. Release 1.1 bypasses
each synchronizer in scan mode (``scan_mode ? reset_in_n : stage2``) and
adds the capture mode. The change was made as an ECO on the routed
database of release 1.0: the released RTL, testbench, constraints, flow
and sign-off configuration are unchanged, and ``make signoff`` still
builds and signs off release 1.0.

Capture read on the release 1.0 layout
--------------------------------------

Before any change, the capture constraints were read on the release 1.0
layout with the ECO configuration (``signoff run
signoff/chabazite_eco.toml --only slack,clocks -D layout=build/flow``).
Slack and clocks passed. In release 1.0 the reset gates are held by
``scan_mode``, so the reset inputs reach only the first synchronizer
stages and capture has no recovery or removal check.

.. list-table::
   :header-rows: 1

   * - capture, class
     - slow corner
     - fast corner
   * - setup
     - +23.731 ns, ``scan_en`` to a scan enable (``tap_data[30]/SCE``)
     - +27.621 ns, ``scan_en`` to ``read_address[0]/SCE``
   * - hold
     - +0.173 ns, ``rst_smp_n`` to ``u_reset_sync_smp_in_ring.stage1/D``
     - +0.026 ns, the same path
   * - output setup and hold
     - +27.793 ns, +0.565 ns
     - +28.987 ns, +0.216 ns
   * - recovery, removal
     - none
     - none

The worst hold in capture is a reset input entering its synchronizer as
data, which shift never timed because it holds the resets. It was met.

Test first
----------

The test patch (``eco/tb.patch``) adds to the ``resets`` run a scan-mode
stretch with the functional clocks stopped: every reset inactive, then
each reset alone, each checked at the ports and over the ring against what
it clears in functional mode, and two scan exits with the synchronizers'
last stages loaded 1 and 0. On the released RTL the run failed wherever a
reset was asserted in scan mode. The first lines:

::

    BENCH FAIL at 21160.000 ns: scan mode: four carriers with the same history counted different underruns
    BENCH FAIL at 27560.000 ns: scan mode, every reset inactive: register 018 reads 00d6, expected 0088
    BENCH FAIL at 27561.000 ns: scan mode: car_ready is 1111 as rst_mod_n is asserted

The RTL patch (``eco/rtl.patch``) then changed the one assignment in
``cfr_reset_sync``. With ``rst_ring_n`` held through two capture pulses,
the run still failed on the patched RTL, in a sign-off bench run of the
ECO configuration (commit 2a9e748):

::

    fail run/test=resets,seed=1: BENCH FAIL at 35480.000 ns: scan mode, after rst_ring_n:
        register 00f reads 0008, expected 0f08

``rst_ring_n`` clears the ring node's transfer request at once, while the
request synchronizer of the ``clk_smp`` side, which that reset does not
clear, still holds the old request for three ``scan_clk`` edges. Released
after two pulses, the ``clk_smp`` detector took it for a new request and
loaded the last transfer again, whose ``CLEAR`` cleared the underrun
counters. This is the hazard that sets the functional minimum of 100 ns
for ``rst_ring_n``. The specification now requires a reset released in
scan mode to have been held through three capture pulses (review R25), and
the case holds ``rst_ring_n`` for three. Three or more passed, one or two
failed. With that, the ECO configuration's lock, design, bench, coverage
(100% of lines, 99.68% of branches) and mutants (30 of 30, 20 of 20) pass
on the patched copy.

The ECO stages
--------------

``make eco-gds`` runs two layout stages on ``build/flow/final.odb``, after
``md5sum -c eco/release_1.0.md5`` has shown the rebuilt DEF and netlist
equal to those of the release run of ed955b3.

``eco/patch.tcl`` finds the seven synchronizers by name and follows each
last stage through buffers and inverters to the gate that joins it with
``scan_mode``. Each such gate is removed, and a ``sg13g2_mux2_1`` bypass
takes its place, selected by the gate's own ``scan_mode`` net, with the
gate's function less its ``scan_mode`` term behind it.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - removed gate
     - added
   * - smp, smp_in_mod, smp_in_ring, ring
     - ``sg13g2_nor2_1`` of ``scan_mode`` and the last stage
     - bypass and ``sg13g2_inv_1``
   * - ring_in_smp
     - ``sg13g2_or2_1``
     - bypass alone, driving the released net
   * - mod, mod_in_smp
     - ``sg13g2_a21oi_1`` with ``scan_mode`` inverted
     - bypass on the inverted select with its inputs swapped, and
       ``sg13g2_nor2b_1``

Four buffers that fed only the removed gates were removed too. The 13 new
cells were placed at the removed gates, 83 fill cells around them were
taken out, and ``detailed_placement`` legalized the new cells with every
other cell locked. Only the 37 nets whose pins changed lost their wires
and were routed again incrementally. ``eco/final.tcl`` then extracted the
layout, read all three modes and repaired with every existing cell held by
``set_dont_touch``, so that repair could only add buffers.

Failed on the way
-----------------

- The first netlist written named each bypass net like its cell, and the
  sign-off command's netlist reader stopped (``Cannot add cell
  \eco_bypass_mod because a signal with the same name was already
  created``). The nets are now ``eco_bypassed_*``.
- Sign-off failed one capacitance item in capture only: ``fanout12337/X``
  307 fF at the slow corner against 300. The net is part of the
  ``scan_en`` tree, which release 1.0 never checked because both of its
  modes hold ``scan_en``. The flow's extraction read it under 300 fF,
  because sign-off's slow corner takes 1.12 times the nominal
  capacitance. The ECO's repair now runs ``repair_design`` in the capture
  mode with a 12% capacitance margin, which added 24 buffers to the
  ``scan_en`` and reset nets.
- The frozen check failed its placement item on the 11 removed cells
  until they were listed under ``except``.
- The floorplan check, run on the ECO's final DEF, found chain 3 broken
  after 209 flops. It fails the same way on release 1.0's final DEF: the
  check judges the placed design, and its chain tracer does not follow
  the hold delay cells that later repair put on chain links. It stays a
  placed-design check, and the ECO's chains are checked by the scan shift
  simulation of its final netlist.

Results
-------

The release runs went in one clean checkout at eight threads. ``make
signoff`` of release 1.0 (commit 92d5755) rebuilt the release layout, whose
DEF and netlist equal the release run of ed955b3 by checksum, and ended
``SIGNOFF PASS chabazite: 30 passed`` in 31 minutes. The first ``make
signoff-eco SIGNOFF_ARGS=--record`` stopped its size and equivalence checks
on a missing ``build/eco/flow/synth.v``, because the target did not
synthesize the patched RTL, and was stopped; with that mended (commit
4aa3688) it ended ``SIGNOFF PASS chabazite_eco: 30 passed`` in 30 minutes
with every own script and check passing. The figures were committed
(e3c5661), and ``--release`` at that commit ended ``SIGNOFF PASS
chabazite_eco: 31 passed; not applicable: rebuilt, levels, faults`` in 15
minutes. The ECO layout of the clean checkout equals the one read before,
by checksum of its DEF. The frozen check gave cells added 37, removed 11,
resized 0, moved 0, and 80 nets rerouted. The two ECO stages took 80 s
(patch) and 131 s (repair and final) at eight threads. In the same
checkout, after the hand-off rules were shared between the two layouts
(commit d4e4f61), ``make eco-handoff`` passed in 8 minutes with every
view of the three modes timed as the session that wrote its constraints
(capture fast hold 0.0263 ns in the views, 0.0299 ns at sign-off), and
``make handoff`` of release 1.0 passed again in 6 minutes.

The ECO configuration had no goals of its own on the frozen figures in
these runs, although they were meant to be set from the patch before the
run. They were added afterwards (commit 9ed4e9a: resized and moved 0,
removed at most 11, the patch's own list, added at most 40, the patch's 13
with room for 27 repair buffers, against the 24 seen), so they were not
set blind. A second ``--release`` run at that commit, in the same checkout,
passed its eight goals and ended ``SIGNOFF PASS chabazite_eco: 31
passed``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO
   * - setup, func slow
     - +0.679 ns
     - +0.679 ns
   * - hold, func fast
     - +0.077 ns
     - +0.077 ns
   * - hold, shift fast
     - +0.093 ns
     - +0.093 ns
   * - capture setup, slow
     - +23.731 ns (``scan_en``)
     - +23.830 ns (``scan_en``)
   * - capture hold, fast
     - +0.026 ns
     - +0.030 ns
   * - power, typical corner, workload
     - 93.36 mW
     - 93.36 mW
   * - static IR drop, VDD and VSS
     - 0.11%, 0.09%
     - 0.11%, 0.09%
   * - capture recovery, slow
     - none
     - +23.465 ns
   * - capture removal, fast
     - none
     - +0.228 ns (``rst_smp_n`` to ``reload_pending/RESET_B``)
   * - capture capacitance
     - not checked
     - met after 24 buffers
   * - gate-level reset check
     - fails (no register cleared)
     - 3727, 368 and 467 registers cleared as traced

Not checked here: the synchronous use of ``ring_rst_in_smp_n`` is outside
the gate-level reset check, which reads asynchronous clears only, and the
behaviour of a test that ends without the capture pulses is specified but
not simulated.
