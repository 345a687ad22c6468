Chabazite-CFR release 1.0
=========================

Release 1.0 is the first signed-off layout of Chabazite-CFR: the block with
two pulse generators and seven SRAMs in the frozen outline of 1854.24 x
1549.80 um on IHP SG13G2. It is commit ed955b3. Its release run, ``make
signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` in a clean checkout, ends
``SIGNOFF PASS chabazite: 30 passed`` with every own script and check
passing, and ``make handoff`` in the same checkout passes its views,
timing read-back, clock report, skew schedule and abstract check. The
layout is built from the same inputs as that of commit ddf0b7e, whose
closing run recorded the figures, and the release run reproduced them.
The excerpts in ``doc/signoff`` and the tables in ``doc/handoff`` are from
the release run.

Contents
--------

``make handoff`` writes the release views into ``build/handoff``. The
integration notes name each view by mode and corner and give the pin
table, the constraints' references, the skew schedule, the scan protocol,
power, the IR-drop assumption and the ECO procedure.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout and abstract
     - ``chabazite.gds``, ``chabazite.lef``
   * - netlist with scan
     - ``chabazite.v``
   * - parasitics, slow and fast corners
     - ``chabazite_slow.spef``, ``chabazite_fast.spef``
   * - constraints, func and shift
     - ``chabazite_func.sdc``, ``chabazite_shift.sdc``
   * - timing views, func and shift at slow and fast
     - ``chabazite_func_slow.lib``, ``chabazite_func_fast.lib``,
       ``chabazite_shift_slow.lib``, ``chabazite_shift_fast.lib``
   * - skew schedule with measured latencies
     - ``chabazite_schedule.txt``

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0
   * - latency
     - at most 96 cycles
     - 91 cycles
   * - throughput
     - 1,000 samples per 1,000 cycles
     - 1,000
   * - setup and hold, both modes, slow, typical and fast corners
     - slack at least 0
     - +0.679 ns and +0.077 ns worst
   * - insertion delay and skew, slow corner
     - at most 2.7 ns and 0.6 ns
     - 2.42 ns and 0.36 ns worst (scan_clk)
   * - scheduled latencies
     - within 150 ps at both corners
     - within 64 ps
   * - hold buffers
     - under 8% of standard-cell area
     - 0.59%
   * - static IR drop
     - at most 3% per rail
     - 0.11% VDD, 0.09% VSS
   * - DRC, LVS, antennas
     - clean
     - clean
   * - mutants caught
     - 85% of 30, 70% of 20
     - 100%, 100%
   * - coverage, lines and branches
     - 90%
     - 100%, 99.68%
   * - power, typical corner, workload run
     - reported
     - 93.4 mW

Known limitations
-----------------

* SRAM contents are lost in a scan test and must be reloaded over the ring.
  While ``scan_mode`` is high the resets are held released, so reset logic
  is not exercised by scan patterns.
* Scan capture cycles and changes of ``scan_en`` are timed by neither
  mode, and ``scan_en`` and ``scan_mode`` have no arc in the timing views.
* There is no view at the typical corner.
* The counters ``PEAKS_DROPPED``, ``WRITES_DROPPED`` and
  ``PEAKS_CANCELLED`` saturate by design but are not driven to saturation
  in simulation, and one ``else`` of the ring node is not reached.
* A ``SWAP`` written within 80.8 ns after an armed swap takes effect may
  arm a new swap or not, and an ``rst_smp_n`` within 61 ns after it may
  restore either copy; both windows are specified and rest on testbench
  sweeps.
* The ECO procedure of the integration notes has not been tried on the
  release database.
