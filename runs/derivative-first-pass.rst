Derivative with three generators: first full pass and RTL freeze
================================================================

The first full pass took the derivative from synthesis to GDS with the
released flow, then ran ``make g3-signoff`` (commit 74a3dda, eight
threads): the sign-off command on ``signoff/chabazite_g3.toml`` in the
three modes, the own scripts in the three modes and the own checks. The
testbench in that run was release 1.1's with ``GENERATORS`` = 3, before the
derivative's bench patch.

Reset trees
-----------

Release 1.0's worst recovery path ran from ``u_reset_sync_smp.stage2``
through 21 buffers, the synchronizer's gate and the gate that joins two
resets to a carrier buffer's reset pin, 23 cells in all. Placement and repair had strung those buffers along the reset nets,
most of them to keep the nets short against crosstalk from their
neighbours. A first layout of the derivative without trees (commit
1a139e1) had the same form, 22 cells at placement. Placement now builds
each reset net that a synchronizer or a joining gate drives as a tree by
location: at most eight loads a group, a ``sg13g2_buf_8`` at the centre of
each group, level by level, and a ``sg13g2_buf_16`` trunk at the driver,
with buffers and nets kept as built (``RESET_TREES`` in
``g3/settings.mk``). Release 1.0's and 1.1's layouts do not set it and
were rebuilt identical, by their checksums.

.. list-table:: worst recovery and removal, sign-off, cells on the data path
   :header-rows: 1

   * - check
     - release 1.0 (92d5755)
     - derivative (74a3dda)
   * - recovery, func slow
     - +1.448 ns, 23 cells
     - +3.809 ns, 5 cells (mux, trunk, three tree levels)
   * - recovery, func fast
     - +4.647 ns, 23 cells
     - +5.294 ns, 5 cells
   * - removal, func slow
     - +0.753 ns, 3 cells
     - +0.896 ns, 3 cells
   * - removal, func fast
     - +0.274 ns, 3 cells
     - +0.322 ns, 3 cells
   * - recovery, capture slow
     - 
     - +26.491 ns, 10 cells from ``rst_smp_n``
   * - removal, capture fast
     - 
     - +0.367 ns, 9 cells from ``rst_smp_n``

The router's repair still reports five reset nets of the trees that
switching neighbours could disturb, which it left alone because the nets
are kept. Sign-off has no crosstalk check, and no spacing rule was given
to them: a wider-spacing rule on the tree nets changed nothing in the
placement estimate.

Layout
------

.. image:: ../doc/layout-g3.png
   :width: 480


.. list-table:: flow's own timing on the final database (ns)
   :header-rows: 1

   * - scene
     - setup WNS
     - hold WNS
   * - func slow
     - +0.076
     - +0.056
   * - func fast
     - +2.687
     - +0.080
   * - shift slow
     - +26.686
     - +0.230
   * - shift fast
     - +28.513
     - +0.100

Global routing left 756 gcell edges over the adjusted capacity by 2,595
tracks, 99 of them over the free tracks, with the worst near (1252.8,
662.4) um: the west mouth of the channel between table 2 and the delay
line, which carries the read data of both SRAMs, the output stage and the
paths to the east pins. Detailed routing ended with no violation and no
antenna in 263 s, against 58 s for release 1.0. The eight chains stay in
one domain each (five on ``clk_smp`` of 848 to 850 flops, two on
``clk_mod`` of 676, one on ``clk_ring`` of 865); the plan places no lockup
latch, since all three trees share ``scan_clk`` at a common insertion
delay in shift.

Sign-off verdict
----------------

::

    SIGNOFF FAIL chabazite_g3 (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, levels, faults
    FAIL  slack        56 of 57 items passed
            fail setup/func/slow_1p08V_125C: -0.13547 ns (at least 0), g_generator[2].u_pulse_gen.operand[22]$_DFF_PP0_/Q to g_generator[2].u_pulse_gen.low_qi[21]$_DFF_PP0_/D; 6 of 13344 endpoints miss, by 0.4143 ns in all
    FAIL  electrical   26 of 28 items passed
            fail capacitance/capture/slow_1p08V_125C: 3 pins over; worst load_slew12835/X 373.4 fF (at most 300), fanout12773/X 355.9 fF (at most 300)
            fail capacitance/capture/typ_1p20V_25C: 2 pins over; worst load_slew12835/X 335.6 fF (at most 300), fanout12773/X 318.9 fF (at most 300)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for chabazite_g3: run once with --record, and commit it

.. list-table:: failures by class
   :header-rows: 1

   * - class
     - failure
     - cause
   * - setup
     - func slow -0.135 ns, 6 endpoints, -0.414 ns in all
     - generator 2's partial products from the operand register, which met
       at placement (+0.026 ns) and at the flow's own extraction
       (+0.076 ns). A layout item: the RTL is not at fault.
   * - capacitance
     - capture, 3 pins at slow, 2 at typical, up to 373 fF against 300
     - ``sg13g2_buf_1`` that repair put on the ``scan_en`` tree. ``scan_en``
       is constant in func and shift, so only capture loads those nets;
       release 1.1 met the same fault in its ECO.
   * - record
     - no row of ``chabazite_g3`` in ``runs/signoff.csv``
     - the derivative's figures are recorded by a ``--record`` run of the
       closure job, then judged by a release run
   * - clock report (own)
     - ``scan_clk`` insertion 2.759 ns in shift and capture at the slow
       corner, against 2.7
     - the larger die, as the plan foresaw; every other clock, the skew
       (0.563 ns) and every scheduled latency met at both corners
   * - floorplan check (own)
     - outline: no outline frozen
     - the outline was derived, the freeze came after this pass
   * - scan-mode reset check (own)
     - stopped before simulating: a reset cone reaches ``rst_smp_n``
     - a fault of the check, fixed in 7aa1649: it took the bypass on the
       derivative's reference netlist for an unsynchronized reset. It
       then passed on the final netlist (4,110, 368 and 467 registers)

Every other check passed: bench (18 items, latency 91), coverage (100% of
lines, 99.68% of branches), mutants (30 of 30, 20 of 20), equivalence,
crossings, clocks, DRC, LVS, antennas, IR drop (0.16%), power
(99.96 mW), macro area 770,133 um2, gate-level simulation. The own
four-state reset check, the scan shift simulation through all eight
chains and the 48 bench runs under synchronizer uncertainty passed; hold
buffers are 0.63% of the standard-cell area and utilization 54.85% placed
and 56.11% final.

.. list-table:: sign-off slack by mode and corner (ns)
   :header-rows: 1

   * - mode
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - func
     - -0.135
     - +2.767
     - +0.102
     - +0.071
   * - shift
     - +26.586
     - +28.621
     - +0.227
     - +0.071
   * - capture
     - +21.334
     - +26.665
     - +0.207
     - +0.029

Testbench of the derivative
---------------------------

The derivative's bench patch (``g3/tb.patch``, commit a9a158a) expects
three generators and fails unless ``ID`` reads 0xCF03; release 1.1's bench
read the count from ``ID`` and set its model to match. Its new cases sit
inside the runs: three peaks and a fourth inside 128 samples and a peak for
each set of free generators (``peaks``), a swap armed under three pulses
(``swap``), and the latency of a peak split over each of the 15 carrier
sets (``carrier_join``). On the frozen RTL the bench, coverage and mutants
pass (``signoff run signoff/chabazite_g3.toml --only
lock,design,bench,coverage,mutants``: 18 of 18, 100% lines and 99.68%
branches, 30 of 30 and 20 of 20 mutants), as do the 12 runs at seeds 1 to 6
and 48 runs under synchronizer uncertainty. ``make g3-test-bench`` runs
them on three bad copies of the RTL and passed, each failing with the
lines below among others:

::

    generator 2's grant tied off, peaks:
    BENCH FAIL at 41764.688 ns: peak 2 of four inside 128 samples: peak left with magnitude 16456.0, threshold 12288
    generator 2's grant tied off, swap:
    BENCH FAIL at 438909.408 ns: SWAP under three pulses: no candidate samples match the output
    GENERATORS = 2, peaks:
    BENCH FAIL at 544.337 ns: ID reads 0000cf02, expected 0000cf03 for 3 generators
    carriers 1 and 3 together a cycle late, carrier_join:
    BENCH FAIL at 99872.080 ns: carriers 1010: peak left with magnitude 2930.5, threshold 12288

The pick of the lowest free generator
cannot be seen at the ports, since every generator holds the same tables
and nothing reports which one took a peak: the bench checks that each peak
that meets a free generator is cancelled and that the counters move as
specified, not which generator took it. The saturation of
``WRITES_DROPPED`` (``cfr_ring_node.sv`` line 365) is still not reached.

Second pass at the frozen outline
--------------------------------

With the outline an input, the layout came out with the same placed and
final DEF and netlist. ``make g3-signoff`` on a clean checkout of 1736df3
(eight threads, 43 min), which has the derivative's bench patch and the
mended scan-mode reset check, ended with the same verdict and figures:
``SIGNOFF FAIL chabazite_g3 (not signed off): 27 passed; failed: slack,
electrical, record``, setup -0.13547 ns, the same three capacitance pins.
The own scripts missed only the ``scan_clk`` insertion delay (2.759 ns,
slow corner, shift and capture), and every check passed: floorplan (9
items), four-state reset (three seeds and the RTL), scan shift (8 chains),
scan-mode reset (6,463 registers, 4 cases), 48 runs under synchronizer
uncertainty, and each bad input failed as expected. The excerpts in
``doc/signoff-g3`` and the schedule in ``doc/handoff-g3/schedule.rst`` come
from this run; every scheduled pin lies within 127 ps of its target at both
corners, the worst being table 2's write port on ``clk_ring``.

The equivalence of RTL and synthesized netlist passed with 747 of 21,904
compare points, the generators' products and sums, resting on 20,000
random cycles and not on a proof, as 580 of 20,326 did in release 1.0.

In the same checkout, ``make eco-gds`` rebuilt releases 1.0 and 1.1 from
the shared scripts after their last change, and both matched their
committed checksums (1.0: final DEF 0fa17133, netlist 644c362a; 1.1: final
DEF c3b827be, netlist 8eef0768).

RTL freeze
----------

The full pass calls for no more RTL patch: its setup miss, the
capacitance of the ``scan_en`` tree and the insertion delay of
``scan_clk`` are layout items for the closure job, and the derivative's
bench patch, added after the pass, passes on the same RTL. The
derivative's RTL is frozen at commit 1a139e1 (released RTL with
``eco/rtl.patch``, ``g3/rtl.patch`` and ``g3/rtl-multiply.patch``). Its
outline, which the floorplan derived from the scan-mapped netlist, is now
an input in ``g3/settings.mk``:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - die
     - 1961.28 x 1636.74 um, 3,210,105 um2
   * - core
     - 1945.92 x 1621.62 um, 7.68 um in at the west and east edges and
       7.56 um at the south and north
   * - starting utilization
     - 53.0% of the core less the keep-out
