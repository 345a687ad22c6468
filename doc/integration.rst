Chabazite-CFR integration notes
===============================

Chabazite-CFR is delivered as a hard block for the transmitter chip, a
die of 1854.24 x 1549.80 um on IHP SG13G2 with seven 256x32 SRAMs and full
scan. This note gives what chip integration needs beyond the interface
specification. Figures that come from a run name the layout they were
measured on. The tables marked as written by a script are refreshed by
``make handoff`` on each layout.

Placement in the chip
---------------------

The transmit DAC's sampling PLL abuts the north-east corner, where a
keep-out of 30% of the width by 30% of the height holds no cell, macro or
signal wire. Only TopMetal1 power crosses it. The carrier ports and
``clk_mod`` face the modulator cluster on the west edge, the composite
output faces the interpolator on the east edge below the keep-out, and the
register ring, the other clocks, the resets and the test ports are on the
south edge. The north edge has no pin.

Pins
----

Every signal pin is a rectangle on the block edge, on Metal3 on the west
and east edges and on Metal2 on the south edge. The clock column gives the
clock that the constraints of each mode time the port against. In the
shift mode every input that is not held by case analysis has its delay on
``scan_clk``, and so has every output.

.. list-table:: Pins
   :header-rows: 1

   * - ports
     - direction
     - edge
     - layer
     - clock, func
     - clock, shift
   * - ``car<k>_valid``, ``car<k>_data[31:0]``, ``car<k>_start``
     - in
     - west
     - Metal3
     - clk_mod
     - scan_clk
   * - ``car<k>_ready``
     - out
     - west
     - Metal3
     - clk_mod
     - scan_clk
   * - ``clk_mod``
     - in
     - west
     - Metal3
     - clock
     - not used
   * - ``rst_mod_n``
     - in
     - west
     - Metal3
     - clk_mod, asynchronous
     - held high
   * - ``out_valid``, ``out_data[31:0]``
     - out
     - east, below the keep-out
     - Metal3
     - clk_smp
     - scan_clk
   * - ``clk_smp``, ``clk_ring``
     - in
     - south
     - Metal2
     - clock
     - not used
   * - ``scan_clk``
     - in
     - south
     - Metal2
     - not used
     - clock
   * - ``rst_smp_n``
     - in
     - south
     - Metal2
     - clk_smp, asynchronous
     - held high
   * - ``rst_ring_n``
     - in
     - south
     - Metal2
     - clk_ring, asynchronous
     - held high
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - south
     - Metal2
     - clk_ring
     - scan_clk
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - south
     - Metal2
     - clk_ring
     - scan_clk
   * - ``scan_mode``, ``scan_en``
     - in
     - south
     - Metal2
     - held low
     - held high
   * - ``scan_in[7:0]``
     - in
     - south
     - Metal2
     - not read
     - scan_clk
   * - ``scan_out[7:0]``
     - out
     - south
     - Metal2
     - held low
     - scan_clk
   * - ``VDD``, ``VSS``
     - inout
     - straps over the whole block
     - TopMetal1
     -
     -

Carrier k of the ports is k = 0 to 3, carrier 0 northmost. ``make
handoff`` checks the abstract against this table and against the final
layout (``make check-abstract``): every signal pin on its edge and layer
where the layout has it, the keep-out obstructed on Metal1 to Metal5 and
open on TopMetal1, and the supply pins exactly the TopMetal1 straps of the
layout.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` from the final
layout. The slow corner is the kit's ``slow_1p08V_125C`` (SRAM
``slow_1p08V_125C``), the fast corner ``fast_1p32V_m40C`` (SRAM
``fast_1p32V_m55C``). Both take the kit's nominal extraction rules, with
capacitance 12% higher at the slow corner and 12% lower at the fast
corner and resistance as extracted, which are the corners of the sign-off.
The parasitics are written with standard SPEF units (1 PF, 1 OHM), the
scaling applied to the values.

.. list-table::
   :header-rows: 1

   * - view
     - mode
     - corner
     - file in ``build/handoff``
   * - layout
     -
     -
     - ``chabazite.gds``
   * - abstract
     -
     -
     - ``chabazite.lef``
   * - netlist with scan
     -
     -
     - ``chabazite.v``
   * - parasitics
     - func, shift
     - slow
     - ``chabazite_slow.spef``
   * - parasitics
     - func, shift
     - fast
     - ``chabazite_fast.spef``
   * - constraints
     - func
     - slow, fast
     - ``chabazite_func.sdc``
   * - constraints
     - shift
     - slow, fast
     - ``chabazite_shift.sdc``
   * - timing view
     - func
     - slow
     - ``chabazite_func_slow.lib``
   * - timing view
     - func
     - fast
     - ``chabazite_func_fast.lib``
   * - timing view
     - shift
     - slow
     - ``chabazite_shift_slow.lib``
   * - timing view
     - shift
     - fast
     - ``chabazite_shift_fast.lib``
   * - skew schedule with measured latencies
     - func, shift
     - slow, fast
     - ``chabazite_schedule.txt``

Each timing view is written in a session with one corner loaded, because
with both loaded the fast view takes the slow clock-to-output, which hides
hold misses at the chip. The views model the block as the cell
``chabazite``, with the ports' driving cell left out of the constraints, so
that the chip's own drivers and loads set the slew. The shift views give
the setup and hold of ``scan_in`` and of the other data inputs and the
clock-to-output of ``scan_out`` and the other outputs, all against
``scan_clk``. In release 1.0 ``scan_en`` and ``scan_mode`` have no arc in
any view, because both of its modes hold them constant.

Release 1.1 adds the capture views (``make eco-handoff``, in
``build/eco/handoff``). They give the setup and hold of ``scan_en`` and of
every data input against ``scan_clk``. The recovery and removal of
``rst_smp_n``, ``rst_mod_n`` and ``rst_ring_n`` at the reset pins are
written by the timing-model writer as ``setup_rising`` and ``hold_rising``
arcs of those ports, and must be read as recovery and removal. The ports
are constrained there as in shift, with an input delay of at most 10 ns
and at least 0 ns from the mean clock arrival at the registers. The views divide
a scan test as follows.

.. list-table::
   :header-rows: 1

   * - view
     - times
   * - func
     - functional operation on the three functional clocks
   * - shift
     - shift cycles, ``scan_en`` high and the resets inactive
   * - capture
     - capture cycles, changes of ``scan_en`` and the resets asserted or
       released between capture pulses

``scan_mode`` has no arc in any view. It must stay constant for a whole
test and change only while every clock is stopped low.

Timed alone in a fresh session of the static timer, the hand-off netlist,
parasitics and constraints give the worst slacks below. The hand-off check
fails unless they equal those of the session that wrote the constraints.

.. include:: handoff/timing.rst

Constraints
-----------

The constraints in ``build/handoff`` are the ones to use. They are
resolved from the committed constraints on the final layout with its
parasitics at both corners and source no other file. Every clock is
propagated, so they apply only to the routed netlist with its clock trees,
timed with the parasitics above.

Every port delay counts from the clock's arrival at one register of the
block, named by ``-reference_pin`` in the file. That register is the one
whose latency lies nearest the mean latency L of the clock's registers
(see the skew schedule below) at both corners together. An input budget of
2.8 ns therefore allows the data to settle at the pin up to 2.8 ns after
the clock edge reaches the block's registers, not after it reaches the
clock pin. The budgets are the following.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input delay, min and max (ns)
     - output delay, min and max (ns)
   * - carrier inputs, ``car<k>_ready``
     - func
     - clk_mod
     - 0.3, 2.8
     - 0.0, 2.8
   * - ``out_valid``, ``out_data``
     - func
     - clk_smp
     -
     - -0.3, 2.8
   * - ring inputs and outputs
     - func
     - clk_ring
     - 0.0, 10.0
     - 0.0, 10.0
   * - every port but the clocks
     - shift
     - scan_clk
     - 0.0, 10.0
     - 0.0, 10.0

The resets are asynchronous. Each has a zero input delay on the clock of
its own domain, a maximum delay of 6.667 ns (``rst_mod_n``,
``rst_smp_n``) or 6.944 ns (``rst_ring_n``) from the pin with the clock
latency ignored, and no hold check. Outputs are loaded with 20 fF, inputs
driven by ``sg13g2_buf_4``. The clock uncertainty is 0.21 ns for setup and
0.05 ns for hold, and cell and net delays are derated by 5% early and
late.

At the chip level the block is the cell of the timing views, whose arcs
already include the block's insertion delay. The chip's own constraints
then time the paths to and from the block's pins against the chip's
clocks, and the budgets above give what each side is allowed.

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
together for at least 100 ns. An ``rst_smp_n`` asserted within 3
``clk_ring`` periods (60 ns) after an armed swap takes effect may restore
either copy, so the host reads ``STATUS`` after the reload to learn which
copy is active.

Skew schedule
-------------

The clock pins of every SRAM port are clocked ahead of the registers of
their clock, by 0.8 ns at the slow corner and 0.4 ns at the fast corner,
and the registers behind the SRAM read data are clocked with the others
(specification, skew schedule). ``build/handoff/chabazite_schedule.txt``
lists every SRAM clock pin and register group with its target at each
corner, its reason and the latency measured on the final layout (mean,
earliest and latest over its pins). It is written from the clock report
(``make clock-report``), which fails the hand-off where a group misses its
target by more than 0.15 ns.

.. include:: handoff/schedule.rst

Scan test
---------

The block has full scan in eight chains. Each chain stays inside one clock
tree, and in scan shift all three trees are clocked by ``scan_clk``
through their multiplexers at a common insertion delay. No chain passes
between trees, so no lockup latch is needed, and the netlist has none. A
chip that
joins these chains to others must put its own lockup latch at each
joint where the next segment is clocked later.

.. include:: handoff/scan_chains.rst

A scan test runs as follows.

#. Stop the three functional clocks and ``scan_clk`` low. The clock
   multiplexers are plain multiplexer cells, so ``scan_mode`` must change
   only while both of their clock inputs are low.
#. Raise ``scan_mode``. Every tree now runs on ``scan_clk``, the reset
   synchronizers are bypassed, the SRAM enables are held low, and the scan
   inputs and outputs are enabled.
#. Hold ``rst_smp_n``, ``rst_mod_n`` and ``rst_ring_n`` high while the
   chains shift, as the shift constraints assume.
#. Raise ``scan_en``, which also forces every clock gate on, and shift at
   25 MHz. The chains shift at the rising edge of ``scan_clk``, so the
   tester drives ``scan_in`` after the falling edge and reads ``scan_out``
   before the next rising edge. The longest chain
   needs the number of cycles of the table above.
#. Lower ``scan_en`` for the capture pulses of ``scan_clk``, and raise it
   again to shift the response out while the next pattern shifts in. In
   release 1.1 any reset may be asserted in a capture cycle. Each internal
   reset then follows its reset input directly, and clears its domains
   without a clock edge. A reset released in scan mode must have been held
   through at least three capture pulses.
#. To leave the test, assert all three resets and give at least two
   capture pulses, which load 0 into every synchronizer. Stop
   ``scan_clk`` low, lower ``scan_en`` and ``scan_mode`` with the resets
   still asserted, start the functional clocks, and release the resets as
   after power-up (specification, Test).

In release 1.0 the resets are held released while ``scan_mode`` is high,
and the capture cycles have no constraints of their own. In release 1.1
the capture views time them. The SRAM contents are lost in a scan test,
and the pulse tables, shares and configuration must be written again over
the ring
(see `Bringing up the block`_).

Power
-----

The sign-off's power check gives 93.4 mW in the release run of commit
ed955b3 (release 1.0). It simulates the testbench's ``workload`` run
(``+test=workload +seed=1``) on the final netlist with every clock at its
period, and computes power at the typical corner (``typ_1p20V_25C``) in the
functional mode, with parasitics extracted and the ports' loads and drivers
from the constraints. The simulation has no cell delays, so glitch power
is left out.

The block's supply pins are its TopMetal1 straps, 2.2 um wide, which run
north to south over the whole block, the keep-out included. VDD straps
repeat every 75.6 um from x = 59.08 um and VSS straps every 75.6 um from
x = 21.28 um, 24 and 25 of them. The rails reach the straps through via
stacks, and TopMetal2 is left to the chip grid.

The chip grid is expected on TopMetal2, running east to west over the
block with one VDD and one VSS strap in every 100 um (VDD at
y = 25 um + 100 um x n, VSS at y = 75 um + 100 um x n). Each chip strap
lands by vias on every TopMetal1 strap of its own net that it crosses,
which gives 384 landing points on VDD and 375 on VSS. The sign-off of
static drop feeds the block at exactly these points (``make
power-sources`` writes them), and holds each net within 3% of the supply.

The table below gives the block's drop against the pitch of the chip grid,
with the landing points found as above at each pitch. It takes the timer's
default activity rather than the workload's, so its drops are read against
its own row at 100 um.

.. include:: handoff/ir_drop.rst

The 3% is the block's own share. A chip grid that lands more sparsely
lengthens the current's path along the TopMetal1 straps and raises the
block's drop, and the drop of the chip grid itself adds to it. A chip that
lands more sparsely than every 100 um must recheck the block's drop with
its own landing points as sources.

Bringing up the block
---------------------

After reset the carriers are disabled, no peak is cancelled, and copy 0 is
active, so only copy 1 is writable. The host writes over the ring, in this
order: copy 1 of the pulse table and its energy shares, the threshold and
budget registers, ``CTRL`` with the carriers and with ``CFR_EN`` clear, then
``SWAP`` with ``LOAD_THR``. The first burst start makes copy 1 active,
which ``STATUS`` shows with bit 0 clear and bit 1 set. Then the host writes
copy 0 and its shares if it wants them, and ``CTRL`` with ``CFR_EN``,
followed by ``COMMIT``. The pulse table must have its centre tap at 16384 + j0, or
cancelled peaks do not fall to the threshold.

Burst timing upstream subtracts the constant latency of 91 ``clk_smp``
cycles from the buffer read to the output, plus the buffer residency set by
``START_LEVEL``.

Changes to the released layout
------------------------------

A change to a released layout is made as an ECO on its routed database,
so that every earlier stage stays as released. Release 1.1 is such a
change, and its stages are the procedure. The released RTL, testbench,
constraints, flow and sign-off configuration stay as they are, and ``make
signoff`` still rebuilds release 1.0. The change lives in ``eco/``:

- ``eco/rtl.patch`` and ``eco/tb.patch`` are applied to a copy of the
  sources (``make eco-source``), which ``make eco-synth`` synthesizes with
  the released script. That netlist is what the ECO's equivalence check
  compares with.
- ``eco/patch.tcl`` (``make eco-patch``) starts from ``build/flow/final.odb``
  only after ``md5sum -c eco/release_1.0.md5`` has shown the rebuilt DEF
  and netlist equal to those of release 1.0. It finds the cells to change
  by query, creates and connects the new cells by database commands,
  removes the old cells and any buffer left without a load, and takes out
  the fill cells within 12 um of each new cell. ``detailed_placement`` then
  legalizes the new cells with every other cell locked, and fill is put
  back. Between ``global_route -start_incremental`` and ``global_route
  -end_incremental`` the wires of every net whose pins changed are removed
  (``odb::dbWire_destroy``), and ``detailed_route`` routes them again.
- ``eco/final.tcl`` (``make eco-final``) extracts the layout, reads func,
  shift and capture, and repairs with every existing cell under
  ``set_dont_touch``, so that repair only adds buffers, which are
  legalized and routed the same way. It writes the final database, DEF and
  netlist, and ``make eco-gds`` merges the GDS.
- ``signoff/chabazite_eco.toml`` signs the ECO off against the same
  limits with the capture mode added. Its ``[frozen]`` table holds ports,
  pins, pin order, outline, clock tree and placement to release 1.0 and
  lists under ``except`` every cell that the ECO removed. ``make
  signoff-eco`` runs it with the own scripts in all three modes and the
  checks, and ``make eco-handoff`` writes the views.

For release 1.1 the patch stage added 13 cells (seven bypass
multiplexers, four inverters, two ``sg13g2_nor2b_1``), removed seven reset
gates and four buffers, and routed 37 nets again. The repair added 24
buffers to the ``scan_en`` and reset nets for the capacitance limit in
capture. The frozen check found 37 cells added, 11 removed, none resized
or moved, and 80 nets rerouted. The two stages took 80 s and 131 s at
eight threads (``runs/``, release 1.1). A metal-only change would follow
the same stages without new cells, since the layout has no spare cells.

Ring node faults and the releases that mend them
------------------------------------------------

The ring node of every release up to 1.5 breaks three rules of the
interface with legal input. A ``SWAP`` behind one that armed nothing can be
refused its arm, with ``STATUS`` bit 0 left set after the swap. A ``SWAP``
that reaches the node during ``rst_smp_n`` lets table writes to the copy
that it makes active through before it has armed. An ``rst_ring_n``
asserted while the reload after ``rst_smp_n`` is in flight (24 to 64 ns
after the release of ``rst_smp_n`` in the testbench's sweep at 144 MHz)
loses it, after which no status report arrives, every table and share write
is rejected and the datapath keeps the reset configuration until the host
commits.

Releases 1.2.1 to 1.5.1 mend those three but break the write rule in a
fourth case. They send the reload again whenever ``rst_ring_n`` cuts off
its acknowledge, also where the ``clk_smp`` side has already loaded it.
The reload sent again makes copy 0 active, while a status report taken
between the two loads shows copy 0 writable, so table writes to copy 0 are
taken into the copy in use until the next report arrives. In the
testbench's sweep with the synchronizer model this happens for an
``rst_ring_n`` asserted 64 to 120 ns after the release of ``rst_smp_n`` at
144 MHz and 64 to 116 ns at 160 MHz.

Releases 1.2.2 to 1.5.2 mend all four and are laid out again, with the same
sources otherwise and the same outline and SRAMs. Releases 1.3.2 to 1.5.2
keep every pin of release 1.1. The derivative's pins are placed by each of
its layouts on the same edges and layers, so release 1.2.2's positions
differ from release 1.2.1's (31 of the 33 port groups of the derivative pin
table moved), as release 1.2.1's differed from release 1.2's. Their function and
cycle timing are those of releases 1.2 to 1.5 except in the four cases
above and in one more: a reload that ``rst_ring_n`` catches after the
``clk_smp`` side has loaded it is sent again with the register file's reset
values, so the datapath takes the reset configuration with copy 0 active,
where releases 1.2 to 1.5 send nothing and the datapath keeps its
configuration. Writes then stay closed until a report taken after the
second load has arrived (specification, Resets). Releases 1.3.2 to 1.5.2
each replace their release in the chip with every view but the LEF and pin
table written again; release 1.2.2 needs its LEF and pin table too, as the
sections below give.

Releases 1.0 and 1.1, releases 1.2 to 1.5 as they were released, and
releases 1.2.1 to 1.5.1 keep their faults. In a chip that uses one of them
the host must keep ``rst_ring_n`` released for 200 ns after each release of
``rst_smp_n``, which covers the reload's flight and the return of its
acknowledge with the extra cycle of every synchronizer. With releases up to
1.5 it must also write a ``SWAP`` only after ``STATUS`` has shown bit 0
clear and never while ``rst_smp_n`` is asserted.

Derivative with three generators
--------------------------------

The derivative, judged by sign-off as ``chabazite_g3``, is delivered as a hard
block of its own. Its cell in every view is ``chabazite``, as for the
releases. It has three generators and eight 256x32 SRAMs (four carrier
buffers, three pulse tables and the delay line), and its ``ID`` register
reads 0xCF03. Its top module, ports, clocks, modes, resets, port budgets and scan test are
those of release 1.1, so the sections above hold for it with the capture
views included. The latency from the buffer read to the output stays at 91
``clk_smp`` cycles, and burst timing upstream is the same as for the
releases. A third peak within 128 samples is cancelled, and a fourth is
dropped and counted in ``PEAKS_DROPPED``.

The die is 1961.28 x 1636.74 um, an outline that was frozen with the
derivative's RTL, with the keep-out in the north-east corner as in the
releases. The chip must therefore reserve a larger site than for the
releases, and the pin positions differ from theirs.

Every figure below comes from a table that ``make g3-handoff`` writes into
``doc/handoff-g3`` from the final layout of release 1.2.2, the derivative
with the ring node mended, and each table names
the layout it was measured on.

Derivative pins
~~~~~~~~~~~~~~~

The pins keep the edges and layers of the releases. Their positions are
placed by the derivative's layout and are not held from one release to the
next: the table at the end of this section is that of release 1.2.2.
``make g3-handoff``
checks the abstract against the table below and against the final layout,
in the same way as ``make check-abstract`` does for release 1.0. The clocks
that time each port are those of the release pin table, with the capture
mode timing every port as the shift mode does.

.. list-table:: Pins of the derivative
   :header-rows: 1

   * - ports
     - direction
     - edge
     - layer
   * - ``car<k>_valid``, ``car<k>_data[31:0]``, ``car<k>_start``
     - in
     - west
     - Metal3
   * - ``car<k>_ready``
     - out
     - west
     - Metal3
   * - ``clk_mod``, ``rst_mod_n``
     - in
     - west
     - Metal3
   * - ``out_valid``, ``out_data[31:0]``
     - out
     - east, below the keep-out
     - Metal3
   * - ``clk_smp``, ``clk_ring``, ``scan_clk``
     - in
     - south
     - Metal2
   * - ``rst_smp_n``, ``rst_ring_n``
     - in
     - south
     - Metal2
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - south
     - Metal2
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - south
     - Metal2
   * - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``
     - in
     - south
     - Metal2
   * - ``scan_out[7:0]``
     - out
     - south
     - Metal2
   * - ``VDD``, ``VSS``
     - inout
     - straps over the whole block
     - TopMetal1

The positions of the pins, by port, are the following.

.. include:: handoff-g3/pins.rst

Derivative views and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make g3-handoff`` writes the same views as ``make eco-handoff``, with the
same file names, into ``build/g3/handoff``. It uses the corners and
extraction of the releases, and the parasitics of the derivative's own
layout. Each timing view is again written in a session that holds only its
own corner's libraries and parasitics, and the hand-off fails unless every
clock-to-output arc of a fast view is faster than the same arc of the slow
view of that mode. The hand-off netlist, parasitics and constraints, timed
alone, give the worst slacks below, beside those of the derivative's
sign-off where its report read the same layout.

.. include:: handoff-g3/timing.rst

The SRAM clock pins are advanced as in the releases, by 0.8 ns at the slow
corner and 0.4 ns at the fast corner. The skew schedule with the measured
latencies is ``build/g3/handoff/chabazite_schedule.txt``, and the group
means are the following. The insertion delay that the chip's scan clock
sees is the latency of the free registers of ``scan_clk``.

.. include:: handoff-g3/schedule.rst

Derivative scan chains
~~~~~~~~~~~~~~~~~~~~~~

The derivative has eight chains on the same scan ports, each inside one
clock tree, and no lockup latch. The third generator adds registers, so
the chain lengths and the shift time differ from those of the releases.

.. include:: handoff-g3/scan_chains.rst

Derivative power
~~~~~~~~~~~~~~~~

The chip grid is expected at the same pitch and offsets as for the
releases. ``make g3-power-sources`` writes the landing points on the
derivative's straps into ``signoff/power_g3.toml``, which the derivative's
sign-off and the table below use. The 3% limit on the block's own drop is
the same.

.. include:: handoff-g3/ir_drop.rst

Release 1.3.2: release 1.1 laid out again
-----------------------------------------

Release 1.3.2, judged by sign-off as ``chabazite_g2``, is release 1.1's
design with the ring node mended, laid out again from synthesis with the
derivative's back end. Its sources are those of release 1.1 with the mend,
so the ``ID`` register reads 0xCF02, the
latency stays at 91 ``clk_smp`` cycles and the function, register map,
ports, clocks, modes, resets, port budgets and scan ports are unchanged. It
replaces release 1.1 in a chip floorplanned for it: the outline
(1854.24 x 1549.80 um), the keep-out, the seven SRAMs and every pin are
where release 1.1 has them. ``make g2-handoff`` compares every pin of the
1.3 abstract, by name, layer and rectangle, with release 1.1's abstract,
and its abstract check fails on any difference. On the layout of release
1.3.2 all 234 pins and their 379 shapes are equal.

Every figure below comes from a table that ``make g2-handoff`` writes into
``doc/handoff-1.3`` from the final layout of release 1.3.2, and each table
names the layout it was measured on.

What the chip keeps and what it replaces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pin table of the releases, the placement of the block, the supply
straps and the landing points of the chip grid stay as they are. The LEF
that ``make g2-handoff`` writes is identical to release 1.1's, byte for
byte, since it holds the pins, the straps and whole-layer obstructions
only. Every other view must be replaced, because the cells, wires and clock
tree inside the outline are new:

- the GDS;
- the netlist and the SPEF of each corner;
- the constraints of each mode, whose port delays count from the new
  clock arrivals, and the Liberty views of each mode and corner;
- the skew schedule with its measured latencies;
- the scan chains, whose members and lengths differ from release 1.1's, so
  scan patterns must be generated again;
- the power and IR drop figures.

Release 1.3.2 views and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views have the file names of release 1.1 and include the capture mode.
Each timing view is written in a session that holds only its own corner.
The hand-off netlist, parasitics and constraints, timed alone, give the
worst slacks below, beside those of sign-off on the same layout.

.. include:: handoff-1.3/timing.rst

The SRAM clock pins are advanced as in the releases. Every SRAM clock pin
and every read-data register is within 150 ps of its target at both
corners, where releases 1.0 and 1.1 have read-data registers up to 233 ps
after their target at the slow corner. The group means are the following, and the measured latency of
every scheduled pin is in ``build/g2/handoff/chabazite_schedule.txt``.

.. include:: handoff-1.3/schedule.rst

Release 1.3.2 scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~

The eight chains use the same scan ports and clock trees as in release 1.1.

.. include:: handoff-1.3/scan_chains.rst

Release 1.3.2 power
~~~~~~~~~~~~~~~~~~~

The chip grid is expected at the same pitch and offsets as for release 1.1.
``make g2-power-sources`` writes the landing points into
``signoff/power_g2.toml``, which sign-off and the table below use.

.. include:: handoff-1.3/ir_drop.rst

Release 1.4.2: the 160 MHz speed grade
--------------------------------------

Release 1.4.2, judged by sign-off as ``chabazite_s160``, is release 1.3.2's
design closed at faster clocks, for a transmitter whose DAC converts
640 Msps behind the same 4x interpolator. Its sources are release 1.3.2's,
so the ``ID`` register, the register map, the ports, the modes, the scan
ports and the function are unchanged cycle for cycle. It drops into a chip
floorplanned for release 1.3: the outline, the keep-out, the seven SRAMs and
every pin are where release 1.1 has them, and ``make s160-handoff`` compares
every pin of its abstract with release 1.1's. Every figure below comes from
a table that ``make s160-handoff`` writes into ``doc/handoff-1.4`` from the
final layout of release 1.4.2.

What differs from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3.2
     - release 1.4.2
   * - ``clk_smp``
     - 6.944 ns (144 MHz)
     - 6.25 ns (160 MHz)
   * - ``clk_mod``
     - 6.667 ns (150 MHz)
     - 6.0 ns (166.67 MHz), the same 25:24 ratio to ``clk_smp``
   * - ``clk_ring`` and ``scan_clk``
     - 20 ns and 40 ns
     - unchanged
   * - crossings between ``clk_mod`` and ``clk_smp``, ``rst_mod_n`` and
       ``rst_smp_n``
     - maximum delay 6.667 ns
     - maximum delay 6.0 ns
   * - crossings between ``clk_ring`` and ``clk_smp``, ``rst_ring_n``
     - maximum delay 6.944 ns
     - maximum delay 6.25 ns
   * - group delay, buffer read to output
     - 91 ``clk_smp`` cycles, 631.9 ns
     - 91 ``clk_smp`` cycles, 568.75 ns
   * - SRAM clock pins ahead of the registers of their clock
     - 0.8 ns at slow, 0.4 ns at fast
     - 0.8 ns at slow, 0.35 ns at fast
   * - port budgets
     - as in the table of the constraints above, in nanoseconds
     - unchanged in nanoseconds, so the chip's side of each budget shrinks
       with the period
   * - power, typical corner, workload run (sign-off)
     - 94.67 mW
     - 101.42 mW
   * - scan chains
     - eight chains; the ``clk_smp`` chains 0 to 4 hold 773, 772, 774, 783
       and 761 flops
     - eight chains on the same ports; the ``clk_smp`` chains 0 to 4 hold
       773, 772, 773, 782 and 763 flops, and patterns are generated for the
       new netlist

The constraints of release 1.4.2 are ``constraints/chabazite_s160_func.sdc``,
which sets the periods and reads the released functional constraints, and
the hand-off's self-contained SDC of each mode. The shift and capture modes
are those of release 1.3.

What the chip must supply
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``clk_smp`` at 160 MHz and ``clk_mod`` at 166.67 MHz, each with the
  uncertainty allowed for above, and ``clk_ring`` at 50 MHz as before.
- Reset pulses of at least 30 ns on ``rst_mod_n`` and 100 ns on
  ``rst_smp_n`` and ``rst_ring_n``, the same minimums as for the 144 MHz
  grade; the reload window after a swap is 60 ns in both grades, as the
  specification gives it.
- Logic around the block that allows for the windows of the specification's
  Synchronizer cycle table, which include a first stage's extra cycle and
  hold for every release. They rest on the arrival figures of the
  specification's Synchronizer arrival section (3.2 ns for release 1.4.2),
  which ``make s160-sync-arrival`` checks on the layout with its clock and
  reset trees. No window of the table widens for any release.
- The chip grid at the pitch and offsets of the releases: ``make
  s160-power-sources`` writes its landing points into
  ``signoff/power_s160.toml``, which sign-off and the table below use.
- New views throughout, as for release 1.3: GDS, netlist, SPEF per corner,
  SDC per mode, Liberty per mode and corner, the skew schedule and the scan
  chains, whose members and lengths differ from release 1.3's. The LEF
  holds only pins, straps and obstructions, and equals release 1.1's pins.

Release 1.4.2 views and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off netlist, parasitics and constraints, timed alone, give the
worst slacks below, beside those of sign-off on the same layout.

.. include:: handoff-1.4/timing.rst

The schedule targets come from ``s160/schedule.txt``, whose rows and
reasons head ``build/s160/handoff/chabazite_schedule.txt``. The group means
are the following.

.. include:: handoff-1.4/schedule.rst

Release 1.4.2 scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: handoff-1.4/scan_chains.rst

Release 1.4.2 power
~~~~~~~~~~~~~~~~~~~

The drop is computed at the 160 MHz clocks of the functional constraints.

.. include:: handoff-1.4/ir_drop.rst

Release 1.5.2: power recovery of the 160 MHz product
----------------------------------------------------

Release 1.5.2, judged by sign-off as ``chabazite_lp``, is release 1.4.2
with clock gates on the registers that hold their value in most cycles. It
is the same part for the same chip: every port shows the same value in
every cycle as in release 1.4.2 at both speed grades, and the ``ID``
register, the register map, the clocks, the modes, the outline, the seven
SRAMs, the power grid and every pin are release 1.4.2's. ``make lp-handoff`` compares every pin
of its abstract with release 1.1's. Every figure below comes from a table
that ``make lp-handoff`` writes into ``doc/handoff-1.5`` from the final
layout of release 1.5.2.

What differs from release 1.4.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4.2
     - release 1.5.2
   * - power, typical corner, workload run at 160 MHz (sign-off)
     - 101.42 mW
     - 73.20 mW
   * - clock gates
     - 10: the generators and both sides of the carrier buffers
     - 72, listed in the specification's Power recovery section
   * - scan chains
     - eight chains; the ``clk_smp`` chains 0 to 4 hold 773, 772, 773, 782
       and 763 flops (6,043 in all)
     - eight chains on the same ports; the ``clk_smp`` chains 0 to 4 hold
       775, 775, 776, 775 and 775 flops (6,056 in all, 13 more for the peak
       scaler's flag); patterns are generated for the new netlist
   * - static IR drop (sign-off)
     - 0.14%
     - 0.14%

Nothing changes at the pins, in the constraints or in the windows of the
specification. The constraints are release 1.4.2's
(``constraints/chabazite_s160_func.sdc`` and the shift and capture files).
The arrival figure of the synchronizers is 3.2 ns on its own layout, as
for release 1.4.2, and no window of the specification depends on it.

Every new gate's test enable is ``scan_en``, as the released gates' is, so
a shift clocks every flop of every chain. In capture the gates follow their
functional enables, so an ATPG tool must see the gates' enable logic as
part of the netlist that it models; the flops behind a closed gate hold
their value in a capture cycle. A gate whose flops have a reset stays open
while its domain is in reset.

Release 1.5.2 views and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off netlist, parasitics and constraints, timed alone, give the
worst slacks below, beside those of sign-off on the same layout.

.. include:: handoff-1.5/timing.rst

The schedule targets are release 1.4.2's (``s160/schedule.txt``). The group
means are the following.

.. include:: handoff-1.5/schedule.rst

Release 1.5.2 scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: handoff-1.5/scan_chains.rst

Release 1.5.2 power
~~~~~~~~~~~~~~~~~~~

The drop is computed at the 160 MHz clocks of the functional constraints,
with the power of release 1.5.2's workload.

.. include:: handoff-1.5/ir_drop.rst
