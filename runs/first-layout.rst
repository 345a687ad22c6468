First layout
============

The first pass from placement to GDS (commit aeda991, three generators at
first, then two once the size was decided) added the clock trees with the
skew schedule, routing, an ECO stage and the GDS merge. Two runs decided
something.

Global routing and the Metal5 straps
------------------------------------

The first global route failed with about 10,000 vertical overflows and a
band of 1,382 nets short by 84 tracks. The Metal5 straps of the plan ran
over the whole core and were joined to every Metal1 rail by via arrays
1,929 um long, which blocked Metal2 to Metal4 every 37.8 um. The core
straps were removed, so the rails now reach the TopMetal1 straps through
via stacks, and Metal5 stays over the SRAMs, where it joins their Metal4
supply pins. Detailed routing then finished with no violation and no
antenna, after global routing had left 289 gcell edges over the reduced
capacity by 862 tracks in all and repair had brought that to 3.

Timing and clocks
-----------------

.. list-table:: three generators, own extraction after the ECO stage
   :header-rows: 1

   * - scene
     - setup WNS (ns)
     - hold WNS (ns)
   * - func slow
     - +0.498
     - +0.188
   * - func fast
     - +2.801
     - +0.091
   * - shift slow
     - +27.68
     - +0.284
   * - shift fast
     - +28.91
     - +0.083

Sign-off's slack check passed all 36 items on that layout (setup +0.185,
hold +0.068). Its electrical check failed on one ``scan_en`` pin (slew
2.518 ns against 2.507) and on 148 ports without a buffer.

The run with two generators, on a 1843 x 1538 um die with port buffers
added, met in the flow's own report (func slow setup +0.033, hold +0.093)
but not at sign-off:

- setup -0.209 ns from ``g_generator[1].u_pulse_gen.tap_data[18]`` to
  ``product_qi[26]``, through the 16x12 multiply of one cycle,
- slew on eight ``scan_en`` pins, worst 2.846 ns,
- no buffer on ``scan_clk``, which had been removed so that the three
  clock muxes see scan_clk together, nor on ``scan_out``.

.. list-table:: clock latencies at the slow corner (ns), the run with two generators
   :header-rows: 1

   * - clock
     - mean L
     - SRAM pins (target)
     - read-data registers
     - spread of the free registers
   * - clk_smp
     - 2.583
     - 1.726 (1.783)
     - 2.666
     - 0.67, latest 3.196
   * - scan_clk
     - 2.859
     -
     -
     - 0.90, latest 3.536

Every scheduled latency was within 150 ps at both corners, hold buffers
took 0.80% of the standard-cell area, and the flow's own static analysis
with the chip grid's landing points as sources gave 0.56% drop on VDD and
0.70% on VSS. The insertion delay of ``clk_smp`` and ``scan_clk`` at the
slow corner, and their skew, missed the 2.7 ns and 0.6 ns targets.

The multiply was split into 6x16 partial products registered one cycle
and summed with the complex combine in the next (bit-exact, same latency).
The scan_en tree, the port buffers and the insertion delay are the next
run's work.
