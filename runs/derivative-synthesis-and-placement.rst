Derivative with three generators: synthesis, floorplan and placed timing
=========================================================================

The derivative ``chabazite_g3`` is built from release 1.1's sources with
``GENERATORS`` set to 3 by a patch on the copied RTL (``g3/rtl.patch``),
laid out by the released flow in ``build/g3/flow`` with the settings of
``g3/settings.mk`` over the released ones. All runs below are at eight
threads.

First synthesis and size
------------------------

The first synthesis of the derivative's sources (commit 1b765de) gave
43,257 cells, 6,405 of them registers, and eight SRAMs. The planned size
was measured at commit 7099c61 with the same synthesis script, which
already kept registers by name. That commit was synthesized again for this
comparison: it gave 41,806 cells and 6,195 registers, where its record
gives 42,103 cells. The register count and the rows for two and four
generators of that record (37,843 and 46,102 cells) reproduce exactly,
so the three-generator row was taken from a source state that is not
known. The comparison below is against the rerun.

The flat netlist names only its registers by unit, so the units were
counted in a second synthesis of each version with every module kept and
optimized across its ports (0.8% more cells than the flat netlist in total,
registers identical to it).

.. list-table:: cells by unit, modules kept
   :header-rows: 1

   * - unit
     - 7099c61
     - derivative (1b765de)
     - change and reason
   * - each pulse generator
     - 3,860 to 3,906 (290 registers)
     - 4,312 to 4,340 (358 registers)
     - about +450 cells and +68 registers each: the 16x12 product split
       into eight 6x16 partial products with their registers (release
       1.0's timing fix)
   * - ring node
     - 4,646 (1,197 registers)
     - 4,687 (1,203 registers)
     - +41 cells and +6 registers: the armed-swap synchronizer and the
       swap record added before release 1.0 (review R18)
   * - threshold controller
     - 8,807
     - 8,935
     - +128 cells with no RTL change, sized for the later clock miss of the
       estimate
   * - reset synchronizers (7)
     - 2 each
     - 2 each
     - the OR with ``scan_mode`` is a mux since release 1.1, same count
   * - every other unit
     - 
     - 
     - within 32 cells
   * - total, flat netlist
     - 41,806 (6,195 registers)
     - 43,257 (6,405 registers)
     - +1,451 cells, +210 registers

The synthesis estimate missed ``clk_smp`` by 1.27 ns before repair. With
the multiply patch below (commit 1a139e1) synthesis gives 43,432 cells and
6,463 registers.

Floorplan
---------

The floorplan derives the outline from the scan-mapped netlist while
``DIE_AREA`` is empty: 751,269 um2 of cells with registers counted as
scan flops and 770,133 um2 of SRAMs (eight), at 53.0% of the core less the
keep-out and 1.2:1.

.. list-table::
   :header-rows: 1

   * - quantity
     - release 1.0
     - derivative (1a139e1)
   * - die
     - 1854.24 x 1549.80 um
     - 1961.28 x 1636.74 um (3.210 mm2)
   * - core
     - 1838.88 x 1534.68 um
     - 1945.92 x 1621.62 um
   * - keep-out from
     - 
     - (1369.44, 1141.56) um
   * - south strip
     - 38 rows, to 151.20 um
     - 36 rows, to 143.64 um
   * - east column
     - 133 rows, 1073.52 to 570.78 um
     - 170 rows, 1134.00 to 491.40 um

The east column holds tables 0 and 1 as a facing pair with an 8-row
channel, and table 2 facing the delay line with a 12-row channel that also
holds the output stage beside the east pins. Its bottom edge stays 348 um
above the south strip, which the macro script checks. Pins keep release
1.0's edges and order, spaced along the derivative's edges by the pin
script, which places them by the SRAMs' channels.

Placed timing and the multiply patch
------------------------------------

The first placement (commit 1b765de, slow corner, ideal clocks, scan
flops, clock gates, 5% OCV and 210 ps uncertainty) missed ``clk_smp`` by
0.857 ns, past the 5% of the period (0.347 ns) allowed before the clock
trees. Every one of the 22 endpoints below -0.1 ns was a partial product
of generator 2, from the table read-data register:

::

    clk_smp  -0.857  30  g_generator[2].u_pulse_gen.tap_data[20]$_DFF_PP0_/Q -> g_generator[2].u_pulse_gen.high_qi[20]$_DFF_PP0_/D
         2    0.86    0.86 ^ g_generator[2].u_pulse_gen.tap_data[20]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
         6    0.81    1.66 v _45592_/Y (sg13g2_inv_2)
         5    0.75    2.41 ^ _45518_/Y (sg13g2_inv_1)

The read-data register sits at the table's pins in the channel, and the
placer put generator 2's multiplier below the east column, up to 500 um
away, so the first three cells took 2.4 ns. Release 1.0 had the same path
at -0.346 ns. ``g3/rtl-multiply.patch`` adds an operand register beside the
multiplier and takes the cycle back from the output stage, where the
subtract now shares the output register's cycle with the saturation; the
delay line reads one cycle later. Function and latency (91 cycles) are
unchanged: the bench on the patched sources passed all 18 items with
latency 91. The third term of the cancellation sum and the allocator's pick
among three, which the plan named as likely paths, met at placement and
needed no change.

.. list-table:: placed timing, slow corner, worst slack by group (ns)
   :header-rows: 1

   * - group
     - 1b765de
     - 1a139e1 (multiply patch)
   * - clk_smp
     - -0.857 (26 endpoints failing)
     - +0.026
   * - clk_mod
     - +1.567
     - +1.557
   * - clk_ring
     - +9.345
     - +8.987
   * - recovery
     - +0.874
     - +1.604
   * - crossings (max delay)
     - +2.247
     - +2.741

The worst path after the patch is the partial product of generator 0 from
the new operand register (+0.026 ns, 24 cells).
