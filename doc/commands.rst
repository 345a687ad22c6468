Commands
========

Every result is rebuilt from the committed files by ``make``, and
``build/`` starts empty. Releases 1.2.2 to 1.5.2, the derivative, release
1.3.2, the speed grade and its power recovery, are built by the same rules (``configuration.mk``), so a
target named for one of them below exists for the others too, under their
prefixes ``g2-``, ``g3-``, ``s160-`` and ``lp-``, except
``g2-floorplan-table`` and ``g2-readme-picture``.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make ci``
     - the test command; the README gives its steps and its last time
   * - ``make place``
     - synthesis to global placement with scan chains
   * - ``make checks``
     - the floorplan check, the four-state reset check, the scan shift
       simulation and the bench runs with synchronizer uncertainty
       (``check-uncertainty``). The floorplan check reads ``CHECK_DEF``,
       the placed DEF unless a routed one is given, and follows chain links
       through hold delay cells. ``make test-floorplan-routed-check`` runs
       it on a final DEF with two such links broken
   * - ``make check-scan-reset``
     - each reset input asserted in scan mode on a routed netlist
       (``RESET_NETLIST``, chains from ``RESET_CHAIN_LIST``), which must clear
       the registers that it clears in functional mode. Release 1.0 fails it
       and release 1.1 must pass. ``make test-scan-reset-check`` runs it on a
       release 1.1 netlist with one bypass left out
   * - ``make signoff``
     - every level from a clean checkout to GDS, the sign-off command and the
       own scripts and checks (``SIGNOFF_ARGS=--record`` renews
       ``runs/signoff.csv``)
   * - ``make eco-gds``, ``make signoff-eco``, ``make eco-handoff``
     - release 1.1: the ECO's layout from the routed database of release
       1.0, held with release 1.0's layout to their checksums, its sign-off with the own scripts in three modes and the checks,
       and its hand-off views in ``build/eco/handoff``
   * - ``make g2-gds``, ``make g2-signoff``, ``make g2-handoff``
     - release 1.3.2: its patched sources (``g2-source``), its layout to GDS in
       ``build/g2/flow``, held to ``eco/release_1.3.2.md5``, with macros and pins from ``g2/floorplan_1.1.txt``
       (written by ``make g2-floorplan-table`` from release 1.1's layout),
       its sign-off with the own scripts in three modes and the checks, and
       its hand-off in ``build/g2/handoff``, which compares every pin with
       release 1.1's abstract (``make g2-test-pin-comparison`` shows a moved
       pin failing). ``make g2-correlation``, ``make g2-doc-excerpts``,
       ``make g2-doc-picture`` and ``make g2-readme-picture`` work as for
       the derivative
   * - ``make g2-saturation``, ``make g3-saturation``
     - the long run of ``tb/saturation_tb.sv`` that drives
       ``PEAKS_CANCELLED``, ``PEAKS_DROPPED`` and ``WRITES_DROPPED`` to
       0xFFFF and holds them there, on the sources of release 1.3 and of
       the derivative; ``make g2-test-saturation-check`` and ``make
       g3-test-saturation-check`` make each counter wrap and must see the
       run fail. All four are part of ``make g2-checks`` and ``make
       g3-checks``, not of ``make checks`` or CI
   * - ``make g3-gds``, ``make g3-signoff``
     - the derivative, release 1.2.2: its patched sources (``g3-source``), its
       layout to GDS in ``build/g3/flow``, held to ``eco/release_1.2.2.md5``,
       and its
       sign-off with the own scripts in three modes and the checks. ``make
       g3-test-bench`` runs its testbench on bad inputs, ``make
       g3-doc-excerpts`` and ``make g3-doc-picture`` write
       ``doc/signoff-g3`` and ``doc/layout-g3.png``, and ``make
       g3-correlation`` times the derivative's databases beside sign-off's
       parasitics of the same layout (``runs/derivative-correlation.rst``)
   * - ``make handoff``
     - the hand-off views in ``build/handoff`` (GDS, LEF, netlist, SPEF per
       corner, SDC per mode, Liberty per mode and corner, skew schedule),
       their timing read-back and the abstract check
   * - ``make doc-excerpts``, ``make doc-picture``
     - the excerpts in ``doc/signoff`` and the layout picture, from the last
       ``make signoff``
   * - ``make s160-gds``, ``make s160-signoff``, ``make s160-handoff``
     - release 1.4.2, the 160 MHz speed grade: its patched sources
       (``s160-source``, release 1.3.2's with ``s160/tb.patch``), its layout
       to GDS in ``build/s160/flow``, held to ``eco/release_1.4.2.md5``, its
       sign-off with the own scripts in three modes and the checks, and its
       hand-off in ``build/s160/handoff``, which compares every pin with
       release 1.1's abstract (``make s160-test-pin-comparison`` shows a
       moved pin failing)
   * - ``make s160-schedule-paths``
     - the worst setup slack out of and into each SRAM port on the first
       placement with ideal clocks, from which the speed grade's schedule
       table ``s160/schedule.txt`` is derived; ``g2-schedule-paths`` and
       ``g3-schedule-paths`` do the same for the other configurations
   * - ``make s160-correlation``
     - the speed grade's databases timed beside sign-off's parasitics of the
       same layout, from which its setup margins are derived
   * - ``make s160-power-estimate``
     - the speed grade's power at the typical corner on one layout stage
       (``ESTIMATE_STAGE``, ``cts`` unless set) before routing: the stage's
       netlist runs the workload (``+test=workload +seed=1``) with the
       kit's cell models, and its trace is read on the stage's DEF with
       placement-estimated parasitics. The run fails where the bench does
       not pass, where the trace does not end at the bench's workload
       report, or where more than 5% of the cell pins keep no activity.
       ``ESTIMATE_DIR`` (``estimate_STAGE`` in the results folder) then
       holds ``power/instances.tsv``, ``power/groups.tsv`` and
       ``activity/activity.tcl`` in sign-off's formats.
       ``s160-test-power-estimate`` reads the trace of another design,
       which must fail
   * - ``make s160-uncertainty``, ``make s160-reset-margins``
     - the bench under synchronizer uncertainty at seeds 1 to 64, at the
       configuration's arrival figure, with its bad input, and the
       reset-length ladders to 120 ns at seeds 1 to 16
       with their three bad inputs, at the speed grade's clocks (``g2-`` at
       144 MHz); ``runs/release-1.4-arrival.rst``
   * - ``make s160-sync-cases``, ``make g2-sync-cases``
     - the directed cases of ``tests/sync_cases.txt`` for the configuration,
       each with only its named synchronizer changes late or its named
       synchronizers at the whole arrival figure, and three bad inputs
   * - ``make lp-gds``, ``make lp-signoff``, ``make lp-handoff``
     - release 1.5.2: its sources (``lp-source``, release 1.4.2's with the
       patches of ``lp/``), its layout in ``build/lp/flow`` held to
       ``eco/release_1.5.2.md5``, its whole sign-off with the own scripts and
       checks, and its hand-off in ``build/lp/handoff``
   * - ``make check-peak-scale``, ``make check-carrier-buffer``, ``make
       check-threshold-ctrl``
     - directed cases of release 1.5's gated units on the sources in
       ``GATED_UNIT_SOURCES``: the peak scaler against the weight formula
       at and around six thresholds, a carrier buffer's samples and start
       flags through every entry, and the threshold controller's error
       windows against the charges of random peaks. Each ``test-`` target
       runs a copy with one gating fault, which must fail. ``make
       lp-checks`` runs all three
   * - ``make test-ring-node-tests``
     - the ring node tests in ``RING_NODE_TESTS`` (by default
       ``swap_after_unarmed_swap``, ``swap_under_smp_reset`` and
       ``ring_reset_after_reload``) on the sources in
       ``RING_NODE_FAULT_SOURCES``, which must carry the faults that they
       find, at 144 MHz without the synchronizer model. CI runs the three on
       release 1.1's sources (``build/eco/src``) and
       ``ring_reset_write_gate`` on release 1.3.1's
       (``build/g2/reload_fault``). It passes only where each test fails
       with its line of ``tests/cases/ring_node_faults.expected``. The four
       run on every configuration's own sources in the uncertainty sweep
   * - ``make compare-ports``, ``make test-compare-ports``
     - every output port of ``chabazite`` at every rising clock edge,
       ``COMPARE_CANDIDATE`` (``build/lp/src``) against
       ``COMPARE_REFERENCE`` (release 1.4.2's sources), in the 12 tests of
       ``s160/design.json`` at 160 and 144 MHz with the reference's bench.
       It passes only where every bench run passes and every pair of traces
       is identical and at least 10000 lines long. The bad input is a copy
       of the reference whose ID register reads 0xCF03, which the bench
       accepts in ``carrier_join``
   * - ``make sync-arrival``, ``make eco-sync-arrival``, ``make
       s160-sync-arrival``
     - the arrival at every synchronizer's first stage on the final layout
       at the slow and fast corners, against the configuration's figure of
       ``doc/sync_arrival.csv``; part of the own scripts.
       ``test-sync-arrival`` runs the judgement with a figure of 1.0 ns,
       which must fail
   * - ``make power-breakdown``
     - the power of a sign-off run (``POWER_RUN``, the last ``make signoff``
       unless given) by kind, by unit and by clock gate, and the share of
       cycles in which each unit's registers load and change, from the run's
       power table and activity with the final netlist (``POWER_NETLIST``),
       in ``power_breakdown.txt`` of the reports. A clock-tree cell named at
       the top level goes to the unit that holds all its sinks, or else to
       the shared tree of its clock. The run and netlist are given, so the
       target has no prefixed forms. ``make test-power-breakdown`` adds a
       row for an instance that the netlist does not hold, which must fail
   * - ``make bench-diff``
     - ``runs/release-1.4-bench.diff``, the testbench and release 1.1's
       bench patch against release 1.3's

