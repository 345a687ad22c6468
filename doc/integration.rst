Chabazite-CFR integration notes
===============================

Chabazite-CFR is delivered as a hard block for the transmitter chip. This
note gives what chip integration needs beyond the interface specification.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - file after ``make handoff``
   * - layout
     - ``build/handoff/chabazite.gds``
   * - abstract
     - ``build/handoff/chabazite.lef``
   * - timing, slow and fast
     - ``build/handoff/chabazite_slow.lib``, ``build/handoff/chabazite_fast.lib``
   * - netlist with scan
     - ``build/handoff/chabazite.v``
   * - parasitics, slow and fast
     - ``build/handoff/chabazite_slow.spef``, ``build/handoff/chabazite_fast.spef``
   * - constraints by mode
     - ``constraints/chabazite_func.sdc``, ``constraints/chabazite_shift.sdc``
   * - skew schedule with measured latencies
     - ``build/flow/reports/clock_schedule.txt``

Each timing view is written in a session with one corner loaded, from the
constraints without the driving cell of the ports, so that the fast view
carries the fast clock-to-output.

Placement in the chip
---------------------

The transmit DAC's sampling PLL abuts the north-east corner, where a
keep-out of 30% of the width by 30% of the height holds no cell, macro or
signal wire. Only TopMetal1 power crosses it. The carrier ports and
``clk_mod`` face the modulator cluster on the west edge, the composite
output faces the interpolator on the east edge below the keep-out, and the
register ring, the other clocks, the resets and the test ports are on the
south edge.

Power
-----

The block's supply pins are its TopMetal1 straps, which run north to south
over the whole block. The chip grid is expected on TopMetal2 and lands on
those straps. The sign-off of static drop takes one source at every
crossing of a TopMetal2 strap with a TopMetal1 strap, at the pitch listed in
``signoff/power.toml``. The 3% limit is the block's share. A chip grid that
lands more sparsely must recheck the drop, because the drops of the two
levels add.

Clocks and resets
-----------------

The three functional clocks are asynchronous, and the block expects no
phase relation between them. ``clk_smp`` is the DAC clock divided by four
and enters the block as a clock at its own port. Each clock tree starts at
a clock multiplexer that selects ``scan_clk`` while ``scan_mode`` is high.
The trees are built to a common insertion delay, so the chip's scan clock
reaches all three together.

Every clock must run while any reset is asserted, because resets are
synchronized on assertion as well as release. The minimum reset lengths are
in the specification. After power-up all three resets are asserted
together for at least 100 ns.

Bringing up the block
---------------------

After reset the carriers are disabled and no peak is cancelled. The host
writes over the ring, in this order: both copies of the pulse table and
their energy shares while they are writable, the threshold and budget
registers, ``CTRL`` with the carriers and ``CFR_EN``, then ``COMMIT`` with
``LOAD_THR``. The pulse table must have its centre tap at 16384 + j0, or
cancelled peaks do not fall to the threshold. The SRAM contents are lost in
a scan test and must be written again.

Burst timing upstream subtracts the constant latency of 91 ``clk_smp``
cycles from the buffer read to the output, plus the buffer residency set by
``START_LEVEL``.
