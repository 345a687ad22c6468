Release 1.5: power recovery of the 160 MHz product
===================================================

Release 1.4 draws 102.01 mW at the typical corner on the sign-off workload
at 160 MHz. Release 1.5 (``chabazite_lp``) is the same part with clock
gates on the registers that hold their value in most cycles, cycle for cycle
the same at every port, on release 1.4's outline, SRAMs, pins and grid. Its
record run on a clean checkout of 696ee78 ended ``SIGNOFF PASS
chabazite_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record`` at 72.58 mW, with its own scripts and checks passing, and the
release run on a clean checkout of cc48b08 with an empty ``HOME`` ended
``SIGNOFF PASS chabazite_lp: 30 passed`` on the same layout with the same
figures, its own scripts and checks passing (2,118 s). This record gives
where the power went, each lever with its
estimate and its measured effect, the attempts that failed or were
stopped, and the final layout.

Where the power went
--------------------

``make power-breakdown`` reads a sign-off run's power table and activity
with the final netlist. The table below is from release 1.4's release run
(722e9d6, table md5 487e4414) beside release 1.5's record run
(696ee78, table md5 05cea38a); the units are registers, SRAMs,
tree cells whose sinks all lie in the unit and the unit's clock gates, in
mW.

.. list-table:: Power by unit, typical corner, workload at 160 MHz (mW)
   :header-rows: 1

   * - unit
     - release 1.4 registers
     - release 1.4 total
     - release 1.5 registers
     - release 1.5 total
   * - peak scaler
     - 9.78
     - 11.73
     - 1.84
     - 2.31
   * - ring node
     - 4.66
     - 5.78
     - 0.51
     - 0.79
   * - threshold controller
     - 5.70
     - 7.42
     - 2.30
     - 2.96
   * - carrier buffers (4)
     - 11.29
     - 39.07
     - 6.30
     - 31.77
   * - generators (2)
     - 4.09
     - 8.58
     - 4.06
     - 8.55
   * - delay line
     - 0.83
     - 10.59
     - 0.86
     - 10.61
   * - peak detector, allocator, carrier sum, output
     - 4.12
     - 4.66
     - 4.09
     - 4.45
   * - reset synchronizers, clock muxes
     - 0.08
     - 0.10
     - 0.08
     - 0.10
   * - shared trees
     - -
     - 5.72
     - -
     - 3.40
   * - top-level combinational
     - -
     - 8.36
     - -
     - 7.64
   * - total
     - 40.55 (all registers)
     - 102.01
     - 20.05 (all registers)
     - 72.58
   * - of which clock network, SRAMs
     - 
     - 17.49, 35.62
     - 
     - 9.27, 35.63

The shares of cycles in which each unit's registers are clocked and change
in release 1.4 named the candidates: the ring node's registers changed in
0.6% of cycles and the threshold controller's in 5.9%, all clocked in every
cycle; the peak scaler's 1,059 registers were clocked in every cycle for
the roughly 7% of samples that can become a peak; each carrier buffer's 256
start flags were clocked on every write. The SRAMs (35.62 mW) are read and
written only in cycles that the function needs, and were left alone.

Levers
------

Each lever was judged on the clock-tree database with ``make
lp-power-estimate``: the workload run on the netlist written from
``cts.def``, placement-estimated parasitics and the typical corner. On
release 1.4's own clock-tree database the estimate gives 102.90 mW against
sign-off's 102.01 mW, mostly from estimated clock wires (1.38 times the
extracted capacitance). The sign-off power of the routed layout decides.

.. list-table::
   :header-rows: 1

   * - lever
     - rows of release 1.4's table
     - estimate on the clock-tree database
     - measured at sign-off
   * - 1, peak scaler (14 stage gates behind the power flag)
     - ``u_peak_scale`` 11.73 mW
     - levers 1 and 3 together: 84.16 mW against 102.90 mW
     - first layout with levers 1 and 3: ``u_peak_scale`` 11.73 to
       2.24 mW
   * - 3, start flags (8 gates per carrier buffer)
     - ``g_carrier[0..3]`` 39.07 mW, registers 11.29 mW
     - (with lever 1)
     - same layout: carriers 39.07 to 32.54 mW; the whole layout
       83.55 mW
   * - 2, ring node and threshold controller (20 gates)
     - ``u_ring_node`` 5.78 mW, ``u_threshold_ctrl`` 7.42 mW
     - 76.47 mW against 84.35 mW without it (both with the gates centred)
     - record run: ``u_ring_node`` 5.78 to 0.79 mW, ``u_threshold_ctrl`` 7.42 to 2.96 mW
   * - 4, clock trees (gates centred, leaves sized for 0.2 ns of slew
       within 30 ps of delay)
     - shared trees 5.72 mW and every unit's tree cells
     - 72.93 mW against 76.47 mW with the gates centred alone; the gates
       centred alone gave 84.35 against 84.16 mW on levers 1 and 3
     - record run: clock network 9.27 mW against 17.49 mW

Lever 1 forms the flag where the power is registered: the peak detector's
comparison of p(n) with T(n)\ :sup:`2` is made once and feeds both the
grant and the scaler, so a granted peak always carries its flag. The two
delay stages ahead of the flag stay ungated. Lever 2 gates 1,683 registers (1,128 of the ring node's 1,203 and 555 of the threshold controller's 833)
in groups of 11 to 225 bits; the receiving registers of the crossings keep
their load condition in their own logic. Lever 3 opens a gate for each 32
entries on a write into them. Lever 4 places each gate at the centre of its
registers and sizes each leaf of the tree down to the smallest cell that
keeps 0.2 ns of slew at its loads at the slow corner and makes its
registers at most 30 ps later.

Gate centring alone did not pay (84.35 against 84.16 mW on levers 1 and 3,
within the estimate's spread) and was kept because it starts each gated
branch among its loads. Two other ways to size the trees were tried on
levers 1 and 3 and dropped:

- The tree builder's own slew aim of 0.2 ns: 83.24 mW (0.9 mW saved) with
  every tree about 0.13 ns later, and 0.3 ns later with all levers.
- A tree without 16x cells: 82.78 mW, with ``clk_smp`` 0.8 ns later and
  ``clk_mod`` at 2.78 ns at the tree, beyond the 2.7 ns insertion limit.
- Every tree cell, not only leaves, made smaller: 78.90 mW, but ``clk_smp``
  spread over 0.56 ns and ``clk_mod`` reached 2.72 ns.

Leaves sized without a bound on their delay gave 72.97 mW with all levers,
and after routing 34 of the 224 read-data registers were up to 0.217 ns
late (below). The 30 ps bound costs nothing in the estimate (72.93 mW).

Failures and stopped attempts
-----------------------------

- The first layout with levers 1 and 3 (before lever 4) met timing and
  drew 83.55 mW, but its clock report missed 9 of 224 read-data registers
  by up to 0.319 ns (carrier 3, behind a 2x buffer of its read gate's
  tree).
- The first layout with all levers stopped in the global-route stage: the
  branch aim chose a buffer ahead of a channel root and marked the root
  dont_touch before inserting it (RSZ-3017). The aim now inserts first; no
  released layout had chosen such a buffer.
- One estimate (all levers, the tree builder's slew aim alone) failed to
  read its VCD (``stoll``); the cause was not found, and the run stands as
  failed. The other ten estimates read their traces.
- The first record run (clean checkout of 77407ce) ended with the bench
  failing the peaks test ("register 002 reads 00000000, expected
  00000010"), mutants and coverage stopped behind it and the RTL check
  stopped on a memory (``$mem_v2``). The simulator starts two-state at zero
  with the resets low, so no reset edge occurs, and a gated register saw no
  clock in reset; ungated, every clock edge in reset loaded its reset
  value. Every gate of registers with a reset now stays open while its
  domain is in reset. The start flags, written as rows of one array by
  eight processes, were read as a memory with eight write clocks; each flag
  now has a process of its own. That run was stopped in its DRC.
- The next layout stopped at placement: synthesis drove the held-open gate
  enables through an inverter on each reset, and the reset tree stopped on
  it as a load behind an odd number of inverters. Such an inverter is now a
  load of the tree.
- The second record run (clean checkout of ab78444) ended ``SIGNOFF PASS``
  at 71.47 mW, setup +0.446 ns and hold +0.060 ns, but its own scripts
  failed twice: the clock report found 34 of 224 read-data registers late
  by up to 0.217 ns at slow (generator 0's table data, behind leaves made
  smaller on long wires), and the arrival measurement found 3.194 ns
  against 3.1 ns. The leaves got the 30 ps bound, and a late channel root
  on the global routes now has the tree cells up to its gate made larger
  (the generator root from 1.897 to 1.850 ns against its aim of 1.762 ns).
  The final layout's latest arrival is 3.040 ns, within 3.1 ns.

Same function
-------------

``make compare-ports`` runs the 12 tests of the bench on release 1.4's and
release 1.5's sources, at 160 MHz and with ``clk_smp`` at 144 MHz, and
compares every output at every rising clock edge: 24 of 24 trace pairs
identical (64 s on the final sources). Its bad input, the reference with ``ID`` at
0xCF03, fails on ``carrier_join``, which the bench alone passes. An
assertion in the RTL stops a run where a generator launches with a weight
stage that was not loaded in the cycle before; it stopped a copy whose flag
was tied low. The directed cases of the gated units pass, each with a bad
input that fails: the peak scaler beside the weight formula with samples
at, just under and just over six thresholds (1,794 flagged weights, 2,277
weights held), a carrier buffer written through every entry with random
start flags (3,000 samples), and the threshold controller's error windows
against the charges of random peaks (24 windows of 118 peaks).

The record run's mutants passed with four survivors. Three are in the
start flags (a flag stuck at 0, a group's compare inverted, and stuck at
1), which the bench reaches only in a few entries; the carrier buffer case
kills each of them on a copy. The fourth, ``charge_valid`` stuck at 1 in
carrier 3's error sum, is equivalent, since the other term,
``charge_high``, implies ``charge_valid``; the threshold controller case
passes with it applied.

Own checks
----------

The record run's checks passed: the floorplan check, the four-state reset
check on the final netlist (seeds 1 to 3 and the RTL), the scan shift
through all eight chains, the reset-in-test simulation (6,052 registers),
the 64-seed uncertainty sweep with the synchronizer model at 3.1 ns (832
runs, 324 s), the eight directed synchronizer cases, the three gated-unit
cases, and the counter saturation run at 144 MHz on release 1.5's sources
(4,204,715 ``clk_smp`` cycles, the counters now on gated clocks), each
with its bad inputs.

The reset-length ladders ran on the final sources with ``make
lp-reset-margins`` (seeds 1 to 16, to 120 ns, 1,692 s): ``rst_ring_n``
repeats the last transfer up to 45 ns and passes from 50 ns, ``rst_smp_n``
passes from 25 ns and ``rst_mod_n`` from 20 ns, as in release 1.4, and the
three bad inputs failed as expected. An earlier ladder on the same sources
with the figure at 3.2 ns gave the same lengths.

Layout
------

.. image:: ../doc/layout-1.5.png

The final layout (DEF md5 de7f996c, netlist bc2822ad) keeps release 1.4's
die, core, SRAM places, pins and grid. The record run's figures:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4 (release run)
     - release 1.5 (record run)
   * - power, typical corner
     - 102.01 mW
     - 72.58 mW (clock 9.27, sequential 20.05, combinational 7.64, SRAMs
       35.64)
   * - setup, func slow; func fast, shift and capture slow
     - +0.484; +2.132, +27.473, +24.636 ns
     - +0.353; +1.990, +27.401, +24.669 ns
   * - hold, fast
     - +0.070 ns
     - +0.070 ns (func, shift and capture)
   * - insertion, slow
     - 2.266 ns (``scan_clk``)
     - 2.239 ns (``clk_mod``); ``scan_clk`` 2.142 ns
   * - skew among free registers, slow
     - 0.156 ns (``scan_clk``)
     - 0.239 ns (``scan_clk``); ``clk_smp`` 0.188 ns
   * - scheduled pins off by more than 150 ps
     - 0 of 238
     - 0 of 238; worst read-data register 149 ps late at slow, 77 ps at
       fast; 172 of 238 within 50 ps at slow
   * - hold buffers, utilization
     - 0.65%, 56.21%
     - 0.64%, 56.10%
   * - IR drop
     - 0.14%
     - 0.12%
   * - last global route over the adjusted capacity
     - 86 edges by 282 tracks
     - 141 edges by 349 tracks, none over free tracks

The worst setup path runs from generator 0's table data
(``tap_data[19]``) to its multiplier (``high_qi[19]``): those registers are
clocked up to 149 ps after the free registers, which their path out pays.
The worst hold paths, +0.070 ns at the fast corner in every mode, are scan
links between start flags of carrier 0. The clock report lists all 72
gates; the generators' gates are at 0.63 and 0.50 ns at slow, and the
other gates at 1.04 to 1.68 ns.

Open
----

- The worst read-data register is 149 ps late at slow in a window of 150
  ps: the generator channel's root is still 88 ps later than its aim on
  the global routes after its tree cells were made larger, and detailed
  routing adds about 60 ps.
- The last global route passes the adjusted capacity on more edges than
  release 1.4's, in the same places (listed in ``signoff/pending``).
- One estimate failed to read its trace, for a cause not found.
- Combinational power is given by kind only, since every combinational
  cell has a generated top-level name; the breakdown's last section sets it
  by the units that a cell's outputs reach, as an estimate.
- The port comparison samples outputs at clock edges and runs seed 1 of
  each test only.
