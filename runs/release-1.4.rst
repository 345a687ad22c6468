Release 1.4: the 160 MHz speed grade
====================================

Release 1.4 is release 1.3's design closed at ``clk_smp`` 6.25 ns and
``clk_mod`` 6.0 ns, as the configuration ``chabazite_s160`` (``s160/``).
Its sources are release 1.3's, its settings are release 1.3's with those
of ``s160/settings.mk`` over them, and its outline, SRAMs and pins come
from release 1.1's floorplan table as for release 1.3. Every layout below
was made with ``make s160-gds NUM_CORES=8``, judged with ``make
s160-clock-report`` and ``signoff run signoff/chabazite_s160.toml --only
slack,electrical``, unless it says otherwise.

Constraints and bench
---------------------

The released functional constraints now take their three periods as
variables, with the released values as defaults, and derive every
crossing and reset-input bound from them: ``clk_mod`` and ``clk_smp``
crossings and ``rst_mod_n`` at the faster of the two periods,
``rst_smp_n`` at the fastest of all three, ``clk_ring`` crossings and
``rst_ring_n`` at the faster of ``clk_ring`` and ``clk_smp``. The speed
grade's constraints (``constraints/chabazite_s160_func.sdc``) set 6.25,
6.0 and 20 ns and read the released file, so its bounds are 6.0 ns
between ``clk_mod`` and ``clk_smp`` and for ``rst_mod_n`` and ``rst_smp_n``,
and 6.25 ns between ``clk_ring`` and ``clk_smp`` and for ``rst_ring_n``.
Releases 1.0 to 1.3 rebuilt from synthesis to their checksums with the
changed file (below).

The speed grade's bench is release 1.3's with ``s160/tb.patch``, which
sets the ``clk_mod`` period to 6.0 ns and changes nothing else::

  -  real mod_period = 6.667;
  +  real mod_period = 6.0;

Sign-off passes ``+period_ns=6.25`` to the bench from the design file,
which gives the four clocks at 6.25, 6.0, 20 and 40 ns.

One shared script failed on the first run: the macro stage moved a macro
to the floorplan table after the column placement had fixed it, which the
database refuses. Release 1.3's netlist sized the columns to the table's
positions and moved nothing, so the fault had not shown there. The stage
now releases a macro before it moves it.

The schedule as a table
-----------------------

The targets of the skew schedule are now read from a table per
configuration (``SCHEDULE_TABLE``): a row gives a clock, a group, a pin, a
pin pattern or any pin, the target at each corner as an offset from L (the
mean latency of the clock's free registers at that corner), and the
reason. The tree step sets the slow offsets of the SRAM pins as their
wished latency, the aim on the global routes takes each branch to its
slow target, the clock report judges every scheduled pin against its own
target at each corner, and the hand-off's schedule lists the rows with
their reasons. The released configurations read ``flow/schedule.txt``,
with 0.8 ns at slow and 0.4 ns at fast ahead of L for every SRAM pin, and
rebuilt to their checksums. The clock report now also counts, by group and
corner, the pins within 50, 100 and 150 ps of their targets.

``make s160-schedule-paths`` timed the first placement with ideal clocks
at slow:

.. list-table:: worst setup slack at the SRAM ports, first placement, ideal clocks, slow
   :header-rows: 1

   * - port
     - out of the SRAM
     - into the SRAM
   * - carriers' read ports (``B_CLK``)
     - +0.14 to +0.18 ns
     - +4.49 to +4.59 ns
   * - generators' read ports
     - -0.32 (generator 0, before repair) and +0.18 ns
     - +4.45 and +4.68 ns
   * - delay line read port
     - +0.17 ns
     - +5.84 ns
   * - carriers' write ports (``clk_mod``)
     - none
     - +4.60 to +4.72 ns
   * - generators' write ports (``clk_ring``)
     - none
     - +18.74 and +18.76 ns
   * - delay line write port
     - none
     - +5.37 ns

The advance that gives a read port the same slack both ways lies at 2.1
to 2.8 ns, which the tree cannot give: on the global routes of the first
layout the SRAM branches reached their pins at 0.95 to 0.97 ns before any
aim, against an L of 1.76 ns, so about 0.8 ns is the most that comes
without delaying every register tree, whose insertion the 2.7 ns limit
bounds (``scan_clk`` was at 2.07 ns). The same paths timed on the first
routed layout with sign-off's parasitics and propagated clocks (the
script with ``DEF`` and ``SPEF``) left the read data 0.58 to 0.80 ns with
0.8 ns of advance, above the worst logic path of that layout (0.44 ns),
and the write paths 3.25 ns and more. The speed grade's table
(``s160/schedule.txt``) therefore keeps 0.8 ns at slow for every SRAM pin.
At fast, the first layout's trees gave 0.32 to 0.35 ns ahead of L for the
same slow advance, about 0.43 of it, as release 1.3's did (0.31 to
0.36 ns); the fast target is 0.35 ns, where the released table has 0.4 ns.
No group was added.

Aiming the channel roots
------------------------

Where ``CHANNEL_ROOT_AIM`` is set, each channel root that clocks registers
is aimed on the global routes at the mean target of its registers, like
the SRAM branches: by its own size and a buffer ahead of its input, in two
rounds. Since neither makes a late root much earlier, a root is first
moved up the tree to the input of the buffer that drives it, where that
brings it nearer its aim, the buffer keeps other loads and the net there
has room for one more.

On the second layout, which had the size and buffer but not yet the move
up, the thirteen register roots stood 0 to 69 ps from their aims on the
global routes before the aim, and the aim left every one as it was: the
generator channel's root of 39 ``clk_smp`` registers, 69 ps late, was
sized up in the first round and back in the second. On the third layout,
built from a different placement (below), the roots stood 1 to 30 ps from
their aims before the aim, the aim sized four of them up, and no root was
moved up: for none did the move meet all its conditions (a parent buffer
with other loads, room on the net above, a latency nearer the aim). After the second round the generator channel's root stood 78 ps
late on the global routes, having moved with the other edits of the step.
The aim thus keeps the roots that the tree builder leaves near L, and does
not pull in a late one: the registers below the generator channel's root
meet their window by margin, not by the aim. That stays open.

.. list-table:: scheduled pins within 50, 100 and 150 ps of their targets (clock report)
   :header-rows: 1

   * - layout
     - corner
     - read data (224)
     - SRAM pins (14)
     - worst read-data pin
   * - first (released table, no aim)
     - slow
     - 194, 224, 224
     - 14, 14, 14
     - +81 ps
   * - first
     - fast
     - 224, 224, 224
     - 2, 14, 14 (against 0.4 ns)
     - +33 ps
   * - second (speed grade's table, aim)
     - slow
     - 194, 194, 224
     - 12, 14, 14
     - +121 ps
   * - second
     - fast
     - 224, 224, 224
     - 14, 14, 14
     - +34 ps
   * - third (margins 0.25 and 0.25 ns)
     - slow
     - 222, 224, 224
     - 12, 14, 14
     - -61 ps
   * - third
     - fast
     - 224, 224, 224
     - 14, 14, 14
     - -49 ps

Correlation and margins
-----------------------

``make s160-correlation`` timed the first layout's databases beside the
sign-off parasitics of the same layout (``signoff run --only
slack,electrical`` into ``build/signoff/chabazite_s160``), over the 20 worst
setup ends at slow and the 20 worst hold ends at fast in each mode. With
the parasitics per corner, which the flow uses, placement was at most
0.12 ns more optimistic than sign-off in setup, the global routes at most
0.15 ns, and the routed stage between 0.10 ns pessimistic and 0.005 ns
optimistic; routed hold was within 6 ps. The margins of release 1.3 were
0.5 ns at placement and 0.15 ns on the global routes. The speed grade
takes the gap plus 0.1 ns, as release 1.3 did: 0.25 ns at placement and
0.25 ns on the global routes (``s160/settings.mk``).

Layouts
-------

.. list-table:: the three layouts, flow and sign-off (``--only slack,electrical``)
   :header-rows: 1

   * - layout
     - settings
     - flow, func slow setup and fast hold
     - sign-off setup and hold
     - clock report
     - edges over the adjusted capacity
   * - first
     - release 1.3's settings and table (0.8 and 0.4 ns), margins 0.5 and
       0.15 ns
     - +0.344 and +0.059 ns
     - +0.437 and +0.058 ns
     - met, 0 of 238 off
     - not kept
   * - second
     - the speed grade's table, channel roots aimed
     - +0.443 and +0.066 ns
     - not run
     - met, 0 of 238 off
     - 66, by 207 tracks
   * - third
     - margins 0.25 and 0.25 ns, roots may move up
     - +0.407 and +0.071 ns
     - +0.484 and +0.070 ns
     - met, 0 of 238 off
     - 86, by 282 tracks

The first layout closed at 6.25 ns. Its ten worst setup ends at sign-off
were logic between registers and the read data of the generators: the
sum of the peak scaler's weight into the threshold control (+0.437 to
+0.563 ns) and the generators' tap data into their products (+0.559 to
+0.597 ns); the carrier input ports came next at +0.953 ns, the crossings
and resets at +2.46 ns and more. No class missed, so nothing was burnt
down: the ECO stage on the routed database found no setup, hold, slew,
capacitance or fanout miss on any layout and changed nothing.

Bench at 160 MHz
----------------

The own bench runs at 160 MHz, the reset-length margins at both speeds and
the specification's windows for both grades are recorded in
`release-1.4-bench.rst <release-1.4-bench.rst>`_. Sign-off's bench passes
16 of its 18 items at 6.25 ns. The locked testbench places its peaks by
sample count, while its ring transfers and waits are fixed in nanoseconds
on the 20 ns ``clk_ring``, and two of its tests do not hold at 160 MHz::

  run/test=swap,seed=1: BENCH FAIL at 171390.625 ns: rst_smp_n -21.9 ns after the swap: the peak on the restored copy came before the reload was checked
  run/test=threshold_idle,seed=1: BENCH FAIL at 23864.337 ns: setup ran past the planned peaks in window 0

``threshold_idle`` fails where its ring setup, fixed in nanoseconds, ends
after sample 3500; at 6.944 ns per sample it ends before, at 6.25 ns
after. The same two tests fail on the synthesized and final netlists
in gate-level simulation, and coverage and mutants cannot run, since each
first runs the bench without a fault. On the same sources at 144 MHz every
one of these passes (sign-off of ``chabazite_eco`` in ``make ci``, and
release 1.3's record run). The bench may not change until release 1.4 is
out, so the items are listed in ``signoff/pending``, and release 1.4 is not
signed off.

Record runs
-----------

``make s160-signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a clean
checkout of 25dcb49 built the layout of the third run above (final DEF md5
dab8964e, netlist 94de4cac) and ended::

  SIGNOFF FAIL chabazite_s160 (not signed off): 25 passed; failed: coverage, mutants, gatesim; open: bench; not applicable: frozen, rebuilt, levels, faults, record

Its own scripts passed: the per-pin clock report met at both corners in
every mode, hold buffers took 0.65% of the standard-cell area, and
utilization was 54.76% placed and 56.21% final. Its checks failed on the
uncertainty sweep only (``UNCERTAINTY FAIL: 10 of 48 runs``, the same
runs as in the bench record); the floorplan, reset, scan shift and
reset-in-test checks passed and their bad inputs failed as expected. The
gate-level, coverage and mutant items were then listed (eef259a).

The uncertainty sweep's ``resets`` failures were traced in a scratch copy
of the bench with probes on the ring node (seed 1 at 160 MHz): when
``rst_ring_n`` falls in scan mode, the ring node clears its transfer
request at once, and the model held the first stage of the ``clk_smp``
side's request synchronizer one edge longer, so the cleared request took
three edges to reach the synchronizer's output and four to reach the
detector. The bench holds ``rst_ring_n`` through exactly the three capture
pulses that the specification requires, so at the release the detector
took the request it still held for a new one and loaded the last transfer
again, a ``COMMIT`` with ``CLEAR``, which cleared the underrun counters and
flags that the bench then reads as stale. The specification gives exactly
that outcome for a release that comes too soon; the model's extra edge has
no room in the scan-mode count. Which seeds fail follows the phase of the
model's LFSR at scan entry, not the clock: at 160 MHz 17 of 40 probe seeds
failed, at 144 MHz none of 40, but 14 of 32 runs at 144 MHz failed the same
way once the wait before scan entry was lengthened by 5 to 75 ns, exactly
where the LFSR bit was set. Every probe run passed with four pulses, and
every run without the model passed. The probes also showed one different
failure at 144 MHz (seed 27: carriers that did not join again after
``rst_mod_n``), outside the four seeds that the sweep runs; it was not
investigated and is open.

The same command on a clean checkout of eef259a built the same layout
(final DEF md5 dab8964e, netlist 94de4cac, now ``eco/release_1.4.md5``)
in 34 minutes, beside a run of ``make ci``, and ended::

  SIGNOFF OPEN chabazite_s160 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record

Its own scripts passed and its checks failed on the uncertainty sweep
alone, as on 25dcb49; the figures in ``runs/signoff.csv`` and the excerpts
in ``doc/signoff-1.4`` are from this run, whose only uncommitted change was
``runs/signoff.csv`` as the record run renews it. ``make s160-handoff`` in
the same checkout wrote ``doc/handoff-1.4``. A release run admits nothing
open, so none was made.

.. list-table:: figures of the record run (eef259a)
   :header-rows: 1

   * - figure
     - value
   * - setup, worst (func slow); func fast, shift and capture slow
     - +0.484 ns; +2.132, +27.473 and +24.636 ns
   * - hold, worst (shift and capture fast); func fast
     - +0.070 ns; +0.076 ns
   * - insertion delay at slow, per clock
     - ``clk_smp`` 2.077, ``clk_mod`` 2.242, ``clk_ring`` 2.128, ``scan_clk``
       2.266 ns
   * - skew among free registers at slow
     - 0.106, 0.036, 0.046 and 0.156 ns
   * - scheduled pins off at either corner
     - 0 of 238; worst read-data register -61 ps at slow and -49 ps at fast
       (carrier 0's ``read_data[31]``), worst SRAM pin +67 ps at slow
       (delay line ``B_CLK``)
   * - hold buffers
     - 605 cells, 0.65% of the standard-cell area
   * - utilization, placed and final
     - 54.76% and 56.21%
   * - standard-cell area and synthesized cells
     - 769,307 um2 and 39,225
   * - static IR drop (VDD), power at the 160 MHz workload
     - 0.14% and 102.01 mW
   * - DRC, LVS, antenna
     - clean

Open
----

- Sign-off is open on the locked testbench's ``swap`` and
  ``threshold_idle`` tests at 160 MHz, in the bench and in gate-level
  simulation, and on coverage and mutants behind them; release 1.4 is not
  signed off.
- The own uncertainty sweep fails 10 of 48 runs at 160 MHz (above).
- The last global route passes the adjusted capacity on 86 gcell edges by
  282 tracks: 77 in the generator pair's 37 um channel and at its open
  end, 7 in the 8 um strip east of the SRAM column, 2 elsewhere. No edge
  passes its free tracks and detailed routing is clean. No macro was
  moved, because nothing in this layout's reports called for it.
- The router's repair flags one reset tree net (``reset_tree_2_3_48279``)
  at 0.64 of the supply, although it is routed at twice the spacing.
  Sign-off has no crosstalk check.
- The channel-root aim does not pull in a late root.
