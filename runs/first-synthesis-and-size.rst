First synthesis and size
========================

The first synthesis of the complete RTL took the planned three generators
(commit 7099c61, slow corner, 6.944 ns on ``clk_smp``, registers kept by
name). It gave 42,103 cells, 6,195 of them registers, where the plan had
estimated about 32,000. An earlier synthesis of the same units before the
power was shared between the peak detector and the scaler gave 43,903.

.. list-table::
   :header-rows: 1

   * - GENERATORS
     - cells
     - registers
     - SRAMs
   * - 2
     - 37,843
     - 5,897
     - 7
   * - 3
     - 42,103
     - 6,195
     - 8
   * - 4
     - 46,102
     - 6,493
     - 9

Each generator costs about 4,100 cells. The units above the plan's estimate
are the threshold controller (about 9,000 cells against 4,000, mostly the
eight 12-bit squares of the carrier energies and the window accumulators)
and the carrier buffers (about 2,000 cells each against 1,100, mostly the
256 start-flag flip-flops and their read multiplexer).

The block is therefore built with ``GENERATORS`` = 2, which comes nearest
the planned 33,000 cells. It cancels up to two peaks in any 128 samples and
has seven SRAMs. The east column holds the two tables as a facing pair and
the delay line alone.

The synthesis estimate of the layout missed ``clk_smp`` by 0.66 ns at three
generators, on the square root of the peak scaler; the placed design is the
next record.
