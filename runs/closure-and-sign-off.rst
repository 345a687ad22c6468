Closure and sign-off
====================

These runs took the two-generator layout from the first misses to the
whole sign-off run of commit 29e8b83.

Clock muxes and insertion delay
-------------------------------

The tree builder had moved the three clock muxes toward their registers,
about 1 mm apart, so ``scan_clk`` ran 2.8 mm unbuffered: 0.45 ns of wire
and 0.43 ns through a mux with a 0.63 ns input slew. The muxes are now
fixed side by side at the ``scan_clk`` pin behind one buffer, and the
balance buffers of the shorter trees go in ahead of the mux loads.

Scan enable
-----------

Timing-driven placement had buffered ``scan_en`` as a chain 26 levels
deep. It is replaced by a tree split by location with a fanout of eight.
Repair then treated the tree's nets as constant and sized the upper levels
down to ``buf_1``, which left seven pins at 2.65 ns of slew against 2.507
at sign-off. The upper levels are now ``buf_8`` and kept at their size, and
the repair on global routes keeps 15% slew and load margins, because the
repair after extraction passes over nets held by case analysis.

N-well spacing beside the SRAMs
-------------------------------

Sign-off DRC reported 58 markers of NW.b1 (1.8 um between n-wells of
different nets) along the west edge of the east-column SRAMs, where the
cells' n-well stood 1.68 um from the SRAM's own. The rows beside the SRAMs
are now cut 2.88 um from them, and DRC is clean.

Testbench build time
--------------------

Every testbench run was called from one initial block, which the simulator
compiled into one coroutine of 228,000 lines of C++: the bench took 15
minutes to build. One process per run brought it to about one minute.

.. list-table:: before and after, sign-off figures
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS, func slow
     - -0.209 ns
     - +0.73 ns
   * - scan_en pins over the slew limit
     - 8
     - 0
   * - insertion delay, slow, clk_smp / scan_clk
     - 3.20 / 3.54 ns
     - 2.13 / 2.26 ns
   * - DRC markers
     - 58 (NW.b1)
     - 0
   * - bench build and runs
     - 923 s
     - 63 s

The clk_ring SRAM write ports stay 155 ps early at the slow corner against
the 150 ps tolerance, and the mutants check catches 21 of 30; both stand in
the pending list.
