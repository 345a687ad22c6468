Runs
====

One row per run that decided something. Slack figures are in ns at the slow
corner unless the record says otherwise; area is the standard-cell area in
um2 without the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - `first synthesis and size <first-synthesis-and-size.rst>`_
     - 7099c61
     - synthesis
     - -0.66 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 634,890
   * - `first layout <first-layout.rst>`_, three generators
     - aeda991
     - GDS
     - +0.185 (sign-off)
     - 0
     - +0.068 (sign-off)
     - 3 edges
     - 0
     - n/a
   * - `first layout <first-layout.rst>`_, two generators
     - aeda991
     - GDS
     - -0.209 (sign-off)
     - n/a
     - +0.093 (flow)
     - n/a
     - 0
     - n/a
   * - `closure and sign-off <closure-and-sign-off.rst>`_
     - 29e8b83
     - GDS, whole sign-off
     - +0.73 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 0
     - 0
     - 747,765
   * - `hand-off views <hand-off-views.rst>`_
     - 810a980
     - hand-off views
     - +0.73 (sign-off)
     - n/a
     - +0.062 (sign-off)
     - n/a
     - n/a
     - n/a
   * - `closure to sign-off pass <closure-to-pass.rst>`_
     - ddf0b7e
     - GDS, whole sign-off (SIGNOFF PASS)
     - +0.679 (sign-off)
     - 0
     - +0.077 (sign-off)
     - 0
     - 0
     - 750,991
   * - `release run <closure-to-pass.rst>`_
     - ed955b3
     - GDS, whole sign-off with --release (SIGNOFF PASS), hand-off
     - +0.679 (sign-off)
     - 0
     - +0.077 (sign-off)
     - 0
     - 0
     - 750,991
   * - `capture read on release 1.0 <release-1.1-eco.rst>`_
     - 81972be
     - sign-off slack and clocks, three modes
     - +23.731 (capture)
     - 0
     - +0.026 (capture fast)
     - n/a
     - n/a
     - 750,991
   * - `bench of the ECO, rst_ring_n at two pulses <release-1.1-eco.rst>`_ (failed)
     - 2a9e748
     - bench on the patched RTL: test=resets failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `first ECO record run <release-1.1-eco.rst>`_ (stopped)
     - 92d5755
     - sign-off of the ECO: size and equiv could not run (no synth.v)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - `ECO release run, release 1.1 <release-1.1-eco.rst>`_
     - e3c5661
     - ECO to GDS, whole sign-off with --release (SIGNOFF PASS), hand-off
     - +0.679 (sign-off)
     - 0
     - +0.030 (sign-off, capture fast)
     - 0
     - 0
     - 751,428
   * - `second ECO release run, with goals <release-1.1-eco.rst>`_
     - 9ed4e9a
     - whole sign-off with --release (SIGNOFF PASS, goals 8 of 8)
     - +0.679 (sign-off)
     - 0
     - +0.030 (sign-off, capture fast)
     - 0
     - 0
     - 751,428
   * - `derivative, first synthesis <derivative-synthesis-and-placement.rst>`_
     - 1b765de
     - synthesis, 43,257 cells
     - -1.27 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 655,055
   * - `derivative, first placement <derivative-synthesis-and-placement.rst>`_ (failed)
     - 1b765de
     - placement: clk_smp 0.857 ns past the period, 5% allowed
     - -0.857 (placed)
     - -11.725
     - n/a
     - n/a
     - n/a
     - n/a
   * - `derivative, multiply in two cycles <derivative-synthesis-and-placement.rst>`_
     - 1a139e1
     - placement
     - +0.026 (placed)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - `derivative, first layout without reset trees <derivative-first-pass.rst>`_
     - 1a139e1
     - GDS
     - +0.349 (flow)
     - 0
     - +0.068 (flow)
     - 768 edges
     - 0
     - 832,786
   * - `derivative, first full pass <derivative-first-pass.rst>`_ (failed)
     - 74a3dda
     - GDS, whole sign-off: slack, electrical, record
     - -0.135 (sign-off)
     - -0.414
     - +0.029 (sign-off, capture fast)
     - 756 edges
     - 0
     - 840,495
   * - `derivative, second pass at the frozen outline <derivative-first-pass.rst>`_ (failed)
     - 1736df3
     - GDS, whole sign-off: slack, electrical, record; checks passed
     - -0.135 (sign-off)
     - -0.414
     - +0.029 (sign-off, capture fast)
     - 756 edges
     - 0
     - 840,495
   * - `derivative, closure <derivative-closure.rst>`_, record run
     - 0d28d6e
     - GDS, whole sign-off passed; own clock report failed
     - +0.271 (sign-off)
     - 0
     - +0.073 (sign-off, fast)
     - 0 over free tracks, 1,453 edges over adjusted capacity
     - 0
     - 847,220
   * - `derivative, flow against sign-off <derivative-correlation.rst>`_
     - 0d28d6e
     - correlation of the record run's layout
     - +0.271 (sign-off)
     - 0
     - +0.073 (sign-off, fast)
     - n/a
     - n/a
     - n/a
   * - `derivative, closure <derivative-closure.rst>`_, release run
     - 58a76e7
     - GDS, whole sign-off passed with --release; own clock report failed
     - +0.271 (sign-off)
     - 0
     - +0.073 (sign-off, fast)
     - 0 over free tracks, 1,453 edges over adjusted capacity
     - 0
     - 847,220
   * - `derivative, closure <derivative-closure.rst>`_, second record run
     - cc5eb72
     - GDS, whole sign-off passed; own scripts and checks passed
     - +0.903 (sign-off)
     - 0
     - +0.085 (sign-off, fast)
     - 0 over free tracks, 107 edges over adjusted capacity
     - 0
     - 840,709
   * - `derivative, flow against sign-off <derivative-correlation.rst>`_, second record layout
     - cc5eb72
     - correlation of the second record run's layout
     - +0.903 (sign-off)
     - 0
     - +0.085 (sign-off, fast)
     - n/a
     - n/a
     - n/a
   * - `derivative, closure <derivative-closure.rst>`_, release 1.2
     - ad438ea
     - GDS, whole sign-off passed with --release; own scripts and checks passed
     - +0.903 (sign-off)
     - 0
     - +0.085 (sign-off, fast)
     - 0 over free tracks, 107 edges over adjusted capacity
     - 0
     - 840,709
   * - `release 1.3 <release-1.3.rst>`_, first layout
     - e00d034
     - GDS, ``signoff run --only slack``; clock report missed (5 read-data pins)
     - +0.985 (sign-off)
     - 0
     - +0.073 (sign-off, fast)
     - 0 over free tracks, 101 edges over adjusted capacity
     - n/a
     - 764,467
   * - `release 1.3 <release-1.3.rst>`_, clock trials in working copies
     - from e00d034
     - GDS and clock report of six trials; three dropped (up to 0.63 ns late), the kept settings +0.101 ns worst
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release 1.3 <release-1.3.rst>`_, record run
     - ba4f15b
     - GDS, whole sign-off passed; own scripts and checks passed
     - +0.656 (sign-off)
     - 0
     - +0.076 (sign-off, fast)
     - 0 over free tracks, 138 edges over adjusted capacity
     - 0
     - 759,637
   * - `release 1.4, own bench runs at 160 MHz <release-1.4-bench.rst>`_ (uncertainty runs failed)
     - 4bca98e with uncommitted changes
     - bench runs on the sources; 38 of 48 uncertainty runs passed, reset margins at both speeds
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release 1.4 <release-1.4.rst>`_, first layout
     - 4bca98e with uncommitted changes
     - GDS, ``signoff run --only slack,electrical``; clock report met
     - +0.437 (sign-off)
     - 0
     - +0.058 (sign-off, fast)
     - n/a
     - n/a
     - n/a
   * - `release 1.4 <release-1.4.rst>`_, second layout
     - 4bca98e with uncommitted changes
     - GDS and clock report; met, roots not pulled in
     - +0.443 (flow)
     - 0
     - +0.066 (flow, fast)
     - 0 over free tracks, 66 edges over adjusted capacity
     - n/a
     - n/a
   * - `release 1.4 <release-1.4.rst>`_, third layout (margins 0.25 and 0.25 ns)
     - 4bca98e with uncommitted changes
     - GDS, ``signoff run --only slack,electrical``; clock report met; the layout that the record runs rebuilt
     - +0.484 (sign-off)
     - 0
     - +0.070 (sign-off, fast)
     - 0 over free tracks, 86 edges over adjusted capacity
     - n/a
     - 769,307
   * - `release 1.4 <release-1.4.rst>`_, sign-off bench alone at 6.25 ns (failed)
     - 3e7f567 with uncommitted changes
     - ``signoff run --only bench``: 16 of 18 items, ``swap`` and ``threshold_idle`` failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release 1.4 <release-1.4.rst>`_, record run
     - 25dcb49
     - GDS, whole sign-off failed (coverage, mutants, gatesim; bench open), own scripts passed, checks failed (uncertainty sweep)
     - +0.484 (sign-off)
     - 0
     - +0.070 (sign-off, fast)
     - 0 over free tracks, 86 edges over adjusted capacity
     - 0
     - 769,307
   * - `release 1.4 <release-1.4.rst>`_, record run with the open items listed
     - eef259a
     - GDS, whole sign-off OPEN (bench, coverage, mutants, gatesim listed), own scripts passed, checks failed (uncertainty sweep, listed)
     - +0.484 (sign-off)
     - 0
     - +0.070 (sign-off, fast)
     - 0 over free tracks, 86 edges over adjusted capacity
     - 0
     - 769,307
   * - `release 1.4 <release-1.4.rst>`_, probe of the uncertainty sweep's ``resets`` failures
     - eef259a, scratch copy of the bench
     - simulation only; cause traced to the model's extra edge in a scan-mode crossing, 17 of 40 seeds failed at 160 MHz
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - `release 1.4 completed <release-1.4-sync.rst>`_, traces under the synchronizer model
     - c891b91 and later, copies of the model with a list of named changes
     - simulation only; every failure traced to its synchronizer and change, classed model or bench, none design
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release 1.4 completed <release-1.4-sync.rst>`_, sweeps and reset-length ladders
     - 9bab324 (ladders on ff7c666)
     - simulation only; 832 of 832 runs at each speed with and without the model, ladders to 120 ns passed with a 45 ns margin on ``rst_ring_n``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release 1.4 completed <release-1.4-sync.rst>`_, reset-length ladders, first pass (stopped)
     - 2470df8
     - simulation only; runs with a 20 or 25 ns ``rst_smp_n`` ran out of memory in the bench's search
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release 1.4 completed <release-1.4-sync.rst>`_, first record run (failed)
     - d8ad696
     - GDS, whole sign-off FAIL on the design check (system tasks in the RTL files, 13 bench runs)
     - +0.484 (sign-off)
     - 0
     - +0.070 (sign-off, fast)
     - 0 over free tracks, 86 edges over adjusted capacity
     - 0
     - 769,307
   * - `release 1.4 completed <release-1.4-sync.rst>`_, record run
     - 9bab324
     - GDS, whole sign-off PASS (29 checks), own scripts and checks passed
     - +0.484 (sign-off)
     - 0
     - +0.070 (sign-off, fast)
     - 0 over free tracks, 86 edges over adjusted capacity
     - 0
     - 769,307
   * - `release 1.4 released <release-1.4-arrival.rst>`_, rebuild of releases 1.0 to 1.4 and the arrival measurement
     - 45605e2, b99e144
     - GDS of all five at their checksums; make sync-arrival of every configuration passed at its figure
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release 1.4 released <release-1.4-arrival.rst>`_, release run
     - 722e9d6
     - GDS, whole sign-off PASS (30 checks), own scripts and checks passed
     - +0.484 (sign-off)
     - 0
     - +0.070 (sign-off, fast)
     - 0 over free tracks, 86 edges over adjusted capacity
     - 0
     - 769,307
   * - `release 1.5 <release-1.5.rst>`_, first layout, levers 1 and 3
     - 5c5efcb with the start flags as one array
     - GDS; sign-off's power 83.55 mW; clock report missed 9 read-data registers by up to 0.319 ns
     - +0.223 (flow)
     - 0
     - +0.042 (flow, fast)
     - n/a
     - n/a
     - n/a
   * - `release 1.5 <release-1.5.rst>`_, all levers, trees rebuilt
     - 2c86d5f with lever 4 uncommitted
     - global route stopped (RSZ-3017, a buffer ahead of a root marked dont_touch)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release 1.5 <release-1.5.rst>`_, first record run (stopped)
     - 77407ce
     - sign-off: bench failed (peaks after reset), mutants, coverage and RTL check stopped; stopped in DRC
     - +0.354 (sign-off)
     - 0
     - +0.080 (sign-off, fast)
     - n/a
     - n/a
     - n/a
   * - `release 1.5 <release-1.5.rst>`_, gates open in reset
     - 0d3b608
     - placement stopped (an inverter on a reset taken for a buffer stage)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release 1.5 <release-1.5.rst>`_, second record run
     - ab78444
     - GDS, whole sign-off PASS (29 checks) at 71.47 mW; own scripts failed (clock report, arrival 3.194 ns)
     - +0.446 (sign-off)
     - 0
     - +0.060 (sign-off, fast)
     - n/a
     - 0
     - n/a
   * - `release 1.5 <release-1.5.rst>`_, record run
     - 696ee78
     - GDS, whole sign-off PASS (29 checks) at 72.58 mW, own scripts and checks passed
     - +0.353 (sign-off)
     - 0
     - +0.070 (sign-off, fast)
     - 0 over free tracks, 141 edges over adjusted capacity
     - 0
     - 766,473
   * - `release 1.5 <release-1.5.rst>`_, rebuild of releases 1.0 to 1.4
     - 77407ce, ab78444, 696ee78
     - GDS of all five at their checksums (from synthesis on 77407ce; the changed stages again on the later two)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release 1.5 <release-1.5.rst>`_, release run
     - cc48b08
     - GDS, whole sign-off PASS (30 checks) at 72.58 mW, own scripts and checks passed
     - +0.353 (sign-off)
     - 0
     - +0.070 (sign-off, fast)
     - 0 over free tracks, 141 edges over adjusted capacity
     - 0
     - 766,473
   * - `releases 1.2.1 to 1.5.1 <ring-node-mend.rst>`_, first layouts
     - 4ff7864, d5a807f
     - route stopped (1.5.1, ODB-0368); then clock report 12 of 238 off (1.5.1) and 1 of 238 off (1.3.1)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `releases 1.2.1 to 1.5.1 <ring-node-mend.rst>`_, first record run of 1.3.1
     - 6dac726
     - design check failed (15 bench runs, at most 12), stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `releases 1.2.1 to 1.5.1 <ring-node-mend.rst>`_, record run of 1.3.1
     - d52baeb (own scripts and checks on e19ba28)
     - GDS, whole sign-off PASS (29 checks) at 93.44 mW, own scripts and checks passed on their second run
     - +0.591 (sign-off)
     - 0
     - +0.075 (sign-off, fast)
     - 0 over free tracks, 101 edges over adjusted capacity
     - 0
     - 766,502
   * - `releases 1.2.1 to 1.5.1 <ring-node-mend.rst>`_, record run of 1.4.1
     - e19ba28
     - GDS, whole sign-off PASS (29 checks) at 99.56 mW, own scripts and checks passed
     - +0.325 (sign-off)
     - 0
     - +0.070 (sign-off, fast)
     - 0 over free tracks, 174 edges over adjusted capacity
     - 0
     - 765,332
   * - `releases 1.2.1 to 1.5.1 <ring-node-mend.rst>`_, record run of 1.2.1
     - e19ba28
     - GDS, whole sign-off PASS (29 checks) at 100.31 mW, own scripts and checks passed
     - +0.943 (sign-off)
     - 0
     - +0.048 (sign-off, fast)
     - 0 over free tracks, 229 edges over adjusted capacity
     - 0
     - 840,902
   * - `releases 1.2.1 to 1.5.1 <ring-node-mend.rst>`_, record run of 1.5.1
     - e19ba28
     - GDS, whole sign-off PASS (29 checks) at 74.52 mW, own scripts and checks passed
     - +0.330 (sign-off)
     - 0
     - +0.071 (sign-off, fast)
     - 0 over free tracks, 119 edges over adjusted capacity
     - 0
     - 766,642
   * - `releases 1.2.1 to 1.5.1 <ring-node-mend.rst>`_, rebuild
     - b9fa4ca
     - GDS of all four at their checksums, from synthesis on a clean checkout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `releases 1.2.2 to 1.5.2 <ring-node-reload.rst>`_, first layouts
     - f87456a
     - GDS of all four, checksums committed; rebuilt to them from synthesis on a clean checkout
     - +0.317 to +0.603 (flow)
     - 0
     - +0.050 to +0.091 (flow)
     - 0 over free tracks, 47 to 255 edges over adjusted capacity
     - 0
     - n/a
   * - `releases 1.2.2 to 1.5.2 <ring-node-reload.rst>`_, sign-off runs of 1.5.2 and 1.4.2
     - f87456a
     - whole sign-off PASS (29 checks) for both; one mutant of the reload gate survived in each; own scripts and checks of 1.4.2 cut off with the machine, build folder lost
     - +0.426 and +0.387 (sign-off)
     - 0
     - +0.061 and +0.047 (sign-off, fast)
     - n/a
     - 0
     - 773,553 and 766,600
   * - `releases 1.2.2 to 1.5.2 <ring-node-reload.rst>`_, record run of 1.5.2
     - 340973e
     - GDS, whole sign-off PASS (29 checks) at 73.20 mW, own scripts and checks passed
     - +0.426 (sign-off)
     - 0
     - +0.061 (sign-off, fast)
     - 0 over free tracks, 91 edges over adjusted capacity
     - 0
     - 773,553
   * - `releases 1.2.2 to 1.5.2 <ring-node-reload.rst>`_, first record run of 1.4.2
     - 340973e
     - GDS, whole sign-off PASS (29 checks) at 101.44 mW; own clock report missed (41 of 224 read-data pins, up to 0.185 ns late); checks passed
     - +0.387 (sign-off)
     - 0
     - +0.047 (sign-off, fast)
     - 0 over free tracks, 88 edges over adjusted capacity
     - 0
     - 766,600
   * - `releases 1.2.2 to 1.5.2 <ring-node-reload.rst>`_, record run of 1.3.2
     - 340973e
     - GDS, whole sign-off PASS (29 checks) at 94.67 mW, own scripts and checks passed
     - +0.411 (sign-off)
     - 0
     - +0.074 (sign-off, fast)
     - 0 over free tracks, 255 edges over adjusted capacity
     - 0
     - 766,063
   * - `releases 1.2.2 to 1.5.2 <ring-node-reload.rst>`_, record run of 1.2.2
     - 340973e
     - GDS, whole sign-off PASS (29 checks) at 99.32 mW, own scripts and checks passed
     - +0.675 (sign-off)
     - 0
     - +0.090 (sign-off, fast)
     - 0 over free tracks, 47 edges over adjusted capacity
     - 0
     - 846,463
   * - `releases 1.2.2 to 1.5.2 <ring-node-reload.rst>`_, pull-in trial on 1.4.2
     - 340973e with ``CHANNEL_ROOT_PULL_IN``
     - GDS; clock report missed (32 of 224 read-data pins, up to 0.196 ns late); not kept
     - +0.329 (flow)
     - 0
     - +0.039 (flow, fast)
     - n/a
     - n/a
     - n/a
   * - `releases 1.2.2 to 1.5.2 <ring-node-reload.rst>`_, record run of 1.4.2 with the clock-root ECO
     - f2c572b
     - GDS, whole sign-off PASS (29 checks) at 101.42 mW, own scripts and checks passed; clock report worst +0.132 ns
     - +0.386 (sign-off)
     - 0
     - +0.048 (sign-off, fast)
     - 0 over free tracks, 88 edges over adjusted capacity
     - 0
     - 766,546
   * - `releases 1.2.2 to 1.5.2 <ring-node-reload.rst>`_, rebuild of 1.4.2
     - f2c572b
     - GDS at its new checksums, from synthesis on a clean checkout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `releases 1.2.2 to 1.5.2 <ring-node-reload.rst>`_, CI
     - 30eb613
     - 11 of 12 steps passed; ci-sync stopped at once on a prerequisite that ci.mk named before g2/g2.mk set it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `releases 1.2.2 to 1.5.2 <ring-node-reload.rst>`_, CI
     - 1e9eba7
     - 12 steps passed in 1,100 s, clean checkout, empty ``HOME``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `releases 1.2.2 to 1.5.2 <ring-node-reload.rst>`_, shared channel-root queries
     - 18d201b
     - route and eco stages of all four run again; same eco databases, every final DEF and netlist at its checksums
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `releases 1.2.2 to 1.5.2 <ring-node-reload.rst>`_, CI
     - 18d201b
     - 12 steps passed in 1,084 s, clean checkout, empty ``HOME``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
