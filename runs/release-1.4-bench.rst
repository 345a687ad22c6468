Release 1.4: own bench runs at 160 MHz
======================================

The margins, the sweep and the open items of this record were made with
the synchronizer model and the testbench of release 1.3. Both have changed
since, and ``release-1.4-sync.rst`` gives the runs that replace them.

Release 1.4 is release 1.3's sources and bench (``chabazite_s160``) with
``clk_smp`` at 6.25 ns and ``clk_mod`` at 6.0 ns, while ``clk_ring`` stays
at 20 ns. The bench patch of the speed grade sets only ``clk_mod``, and the
testbench takes ``clk_smp`` from ``+period_ns``. The own runs of the
configuration passed no such plusarg, so they ran ``clk_smp`` at 6.944 ns
beside a 6.0 ns ``clk_mod`` (design review R40). Every run below was made
in a working copy of commit 4bca98e with uncommitted changes to the make
files, ``checks/xcheck_tb.sv``, the specification and ``tests/cases``.
Nothing was laid out and the sign-off command was not run.

Clocks of the own runs
----------------------

``BENCH_PLUSARGS`` is given to every testbench run of ``checks/checks.mk``
and to ``xcheck_tb``. It is empty unless a configuration sets
``NAME_BENCH_PLUSARGS``, and the speed grade sets ``+period_ns=6.25
+mod_period_ns=6.0``. The testbench takes ``clk_mod`` from its patch and
ignores the second plusarg. ``xcheck_tb`` had both periods written in, and
now takes them from these plusargs with the released values as defaults.
The scan benches run ``scan_clk`` alone, which is 40 ns at both speeds. The
saturation bench writes in 6.944 and 6.667 ns and is locked, so
``make s160-checks`` runs it at 144 MHz on the speed grade's sources.

``make -n`` of ``checks``, ``checks-bad-input``, ``g2-checks``,
``g3-checks`` and ``eco-checks`` gives the same commands as before the
change, apart from trailing blanks and ``BENCH_PLUSARGS=""`` on the command
line of the configurations' own make. Each target was then run before and
after the change, on release 1.0's placed netlists and the final layouts of
releases 1.0 to 1.3, copied from an earlier build. Each final DEF and
netlist matched its release checksums (``eco/release_1.0.md5`` to
``eco/release_1.3.md5``).

.. list-table:: verdict and check lines of each target, before and after
   :header-rows: 1

   * - target
     - netlists
     - before
     - after
   * - ``make checks``
     - release 1.0, placed
     - 108 lines: floorplan, four reset runs, scan shift and 48
       uncertainty runs passed
     - the same 108 lines
   * - ``make checks-bad-input``
     - release 1.0, placed and final
     - 43 lines: each of five bad inputs failed as expected
     - the same 43 lines
   * - ``make g2-checks``
     - release 1.3, final
     - 141 lines: every check and the saturation run passed, each bad
       input failed as expected
     - the same 141 lines
   * - ``make g3-checks``
     - release 1.2, final
     - 141 lines, as for release 1.3
     - the same 141 lines
   * - ``make eco-checks``
     - release 1.1, final
     - 109 lines: reset, scan, reset in test and 48 uncertainty runs
       passed, the bad input failed as expected
     - the same 109 lines

The logs of ``xcheck_tb`` differ only by the new line that states the
clocks. The random phases are drawn as before, for example at seed 1 on
release 1.3::

  clock periods smp 6.944 mod 6.667 ring 20.000 ns
  clock phases smp 5.028 mod 6.234 ring 8.865 ns, resets released at smp 192.629 mod 215.438 ring 157.089 ns

The speed grade has no layout yet, so ``xcheck_tb`` ran at its clocks on
its RTL and, in place of its netlist, on release 1.3's final netlist of the
same sources (``make check-reset test-reset-check`` with the speed grade's
RTL and plusargs). All four runs gave ``XCHECK PASS`` with ``clock periods
smp 6.250 mod 6.000 ring 20.000 ns``, and the bad input failed as
expected.

Synchronizer uncertainty at 160 MHz
-----------------------------------

``make s160-uncertainty`` and ``make g2-uncertainty`` run the twelve runs
at seeds 1 to 4 with the synchronizer model, and the bad input
(``rst_ring_n`` of 25 ns), on the configuration's sources.

.. list-table::
   :header-rows: 1

   * - figure
     - 144 MHz (g2)
     - 160 MHz (s160)
   * - runs passed
     - 48 of 48
     - 38 of 48
   * - runs failed
     - none
     - ``swap`` and ``threshold_idle`` at seeds 1 to 4, ``resets`` at
       seeds 1 and 4
   * - wall time, four threads
     - 38 s
     - 38 s
   * - bad input, ``rst_ring_n`` of 25 ns
     - failed as expected
     - failed as expected

The bad input fails at 160 MHz with the same lines as at 144 MHz, so it
keeps its expected file::

  BENCH FAIL at 22924.337 ns: CTRL after rst_ring_n: register 001 reads 00000071, expected 00000000
  BENCH FAIL at 23044.337 ns: THR_INIT after rst_ring_n: register 003 reads 00003800, expected 00004000

``swap`` and ``threshold_idle`` fail at 160 MHz without the model as well,
at every seed. Both plan samples by their number, while the ring transfers
and waits ahead of them take a fixed time in nanoseconds, which holds 11%
more samples at 160 MHz::

  BENCH FAIL at 172053.125 ns: rst_smp_n -21.9 ns after the swap: the peak on the restored copy came before the reload was checked
  BENCH FAIL at 23864.337 ns: setup ran past the planned peaks in window 0

In the reset sweep across a swap, the bench places a peak on the restored
copy 150 samples after the carriers join again, and must check the reload
ahead of it, after a wait of 1,000 ns and two ring reads. 150 samples take
1,042 ns at 144 MHz and 937.5 ns at 160 MHz, which fits a failure at every
trial. The run stopped after 12 failures, at the trial 46.9 ns after the
swap, so the trials at and beyond the reload window of 58.75 ns did not
run. In ``threshold_idle`` the ring writes and the transfer of the setup
end past sample 3,500, the most that the bench allows ahead of its first
planned peak at sample 3,700. The testbench is locked, so neither is
changed here.

``resets`` fails only with the model and only at 160 MHz. In scan mode the
bench reads the register file about 24 ``scan_clk`` edges after
``rst_ring_n`` is released, and ``STATUS`` and the underrun counters still
hold their reset values, so the first status report after the reset has
not arrived::

  BENCH FAIL at 35600.000 ns: scan mode, after rst_ring_n: register 00f reads 0008, expected 0f08

Over seeds 5 to 12 it failed at seeds 5, 8 and 9 at 160 MHz and at none at
144 MHz. The cause was not traced further.

Reset-length margins
--------------------

``make g2-reset-margins`` and ``make s160-reset-margins`` pulse each reset
in turn at every length of a ladder in 5 ns steps, the other two at their
specified minimum, in ``reset_sweep_config`` and ``reset_sweep_crossing``
with the synchronizer model at seeds 1 to 4. ``rst_mod_n`` runs in the
crossing sweep alone, since ``reset_sweep_config`` pulses it only at its
minimum. A length fails where any of its runs fails. The sweeps took 223 s
at 144 MHz and 212 s at 160 MHz at four threads, and 285 s and 263 s with
their two bad inputs.

.. list-table:: the sweeps' tables side by side, lengths in ns, seeds 1 to 4, model on
   :header-rows: 1

   * - reset
     - specified minimum
     - 144 MHz longest failing
     - 144 MHz shortest passing
     - 144 MHz passes from
     - 160 MHz longest failing
     - 160 MHz shortest passing
     - 160 MHz passes from
   * - ``rst_ring_n``
     - 100
     - 50
     - 40
     - 55
     - 35
     - 40
     - 40
   * - ``rst_smp_n``
     - 100
     - 35
     - 40
     - 40
     - 35
     - 40
     - 40
   * - ``rst_mod_n``
     - 30
     - 15
     - 20
     - 20
     - 15
     - 20
     - 20

"Passes from" is the shortest length from which every longer length of the
ladder passed.

The lengths that fail do so on the checks of their own reset, for
example::

  rst_ring_n 35 ns: 4 of 8 runs fail, first reset_sweep_config seed 1: BENCH FAIL at 48624.337 ns: CTRL after rst_ring_n: register 001 reads 00000071, expected 00000000
  rst_smp_n 35 ns: 4 of 8 runs fail, first reset_sweep_config seed 1: BENCH FAIL at 138546.875 ns: carriers 0111 did not join
  rst_mod_n 15 ns: 4 of 4 runs fail, first reset_sweep_crossing seed 1: BENCH FAIL at 33810.771 ns: car0_ready is high while rst_mod_n was released less than three edges ago

At 144 MHz ``rst_ring_n`` of 45 ns and 50 ns each failed one run of eight,
in the ``rst_smp_n`` part of the crossing sweep, where ``rst_smp_n`` is at
its 100 ns::

  rst_ring_n 45 ns: 1 of 8 runs fail, first reset_sweep_crossing seed 2: BENCH FAIL at 150948.672 ns: join of carrier 2 and join of carrier 3 and join of carrier 0 and join of carrier 1: no candidate samples match the output

The same failure occurs with every reset at its specified minimum.
``reset_sweep_crossing`` at seeds 5 to 24 failed at seed 5 at 144 MHz in
the same part, and at seeds 6, 9 and 23 at 160 MHz in the ``rst_mod_n``
part (``leave at rst_mod_n and join ...: no candidate samples match the
output``, then ``carriers 1111 did not join again``). Without the model
these four runs pass. A change of the swept length moves every later pulse
against the clocks, so these two failures are not counted as a margin of
``rst_ring_n``. Its own checks failed at 35 ns and below and passed at
every longer length at both speeds.

The earlier table at 144 MHz (Closure to sign-off pass, Synchronizer
uncertainty) gave 45 ns as the shortest passing length of ``rst_smp_n``.
Here 40 ns passed all eight runs on release 1.3's sources. The sweep
passes and fails against the ladder as it should: a ladder of
``rst_ring_n`` from 20 to 30 ns fails because its longest length fails, and
the ladder from 25 to 35 ns without the model fails because no length
fails there (25 ns passed all eight runs)::

  RESET MARGINS FAIL: rst_ring_n: the longest length of the ladder, 30 ns, fails
  RESET MARGINS FAIL: rst_ring_n: no length from 25 to 35 ns fails

Open
----

- ``swap`` and ``threshold_idle`` fail at 160 MHz in the locked testbench,
  with and without the model. Sign-off's bench, run later at 6.25 ns, fails
  them too; they are listed (``release-1.4.rst``, Bench at 160 MHz).
- The reload window of 58.75 ns at 160 MHz is derived, not measured: the
  reset sweep across a swap stops before it.
- ``resets`` with the model fails at 5 of 12 seeds at 160 MHz. Its cause
  was traced afterwards (``release-1.4.rst``): the model's extra edge in a
  scan-mode crossing whose three-pulse reset is exact, at 144 MHz as well
  with the model in the other phase.
- ``reset_sweep_crossing`` with the model fails at some seeds beyond 1 to 4
  at both speeds with every reset at its specified minimum (seed 5 at
  144 MHz, seeds 6, 9 and 23 at 160 MHz). Its cause is not known, and the
  check runs at seeds 1 to 4 only. Both are listed in ``signoff/pending``.
