Releases 1.2.1 to 1.5.1: the ring node mended
==============================================

Three faults of ``cfr_ring_node`` were found in the sources of every
release, each breaking a rule of the interface or the specification with
legal input. ``eco/ring_node_fix.patch`` mends them in the sources of the
four products, which were then laid out again and signed off: releases
1.2.1 (``chabazite_g3``), 1.3.1 (``chabazite_g2``), 1.4.1
(``chabazite_s160``) and 1.5.1 (``chabazite_lp``). Releases 1.0 and 1.1,
and the layouts of releases 1.2 to 1.5, keep the faults.

Faults and mends
----------------

- A ``SWAP`` written while a swap was armed armed nothing, as it should,
  but still set the write gate's wait for its own transfer's report. Until
  that report arrived the node took every later ``SWAP`` as written before
  an arming was reported, so a ``SWAP`` 80 ns after the effect, behind the
  second one's transfer, armed nothing, and ``STATUS`` bit 0 stayed set
  100 to 170 ns after the effect. The wait is now set only by a ``SWAP``
  that arms.
- A ``SWAP`` decoded during ``rst_smp_n`` took its sequence number from the
  reload, which starts ahead of the queue after the release. The reload's
  report then opened the writes and cleared bit 0 before the ``SWAP`` had
  armed, and a ``TABLE`` write to the copy that it makes active came back
  without ``REJECTED``. The sequence is now taken at the start of the
  ``SWAP``'s own transfer, or of a later one once that has started, such
  as a reload that re-arms it.
- ``reload_pending`` was cleared when the reload's request left the node.
  An ``rst_ring_n`` 40 to 80 ns after the release of ``rst_smp_n`` cleared
  the request and the ``clk_smp`` detector before the load, so the reload
  was lost and no status report ever came again. The flag now stays set
  until the reload's acknowledge returns, and the node sends the reload
  again after the ring reset.

Every transfer that is not lost keeps its cycle timing, so release 1.5.1
stays cycle for cycle equal to release 1.4.1 at every port (``make
compare-ports``, run by CI). The third mend
does not keep the timing of one case that these tests did not reach: a
reload that ``rst_ring_n`` catches after the ``clk_smp`` side has loaded
it is sent again, and a status report taken between the two loads opens
writes to the copy that the second load makes active. Releases 1.2.2 to
1.5.2 mend that (``ring-node-reload.rst``).

Tests
-----

Three tests were added to the testbench, written from the rules above:
``swap_after_unarmed_swap`` (the second ``SWAP`` 5 to 30 ns ahead of the
start flag's read edge, the third 5 to 9 ``clk_ring`` cycles behind it),
``swap_under_smp_reset`` (a ``SWAP`` queued under ``rst_smp_n`` at sixteen
release phases, and one cut off by the reset after its data word, each with
table and share writes back to back behind it and ``STATUS`` read
throughout) and ``ring_reset_after_reload`` (``rst_ring_n`` asserted 0 to
120 ns after the release of ``rst_smp_n`` in steps of 8 ns). Seed 1, no
synchronizer model, in the simulator:

.. list-table::
   :header-rows: 1

   * - test
     - release 1.1, 144 MHz
     - release 1.1, 160 MHz clocks
     - mended, 1.2.1 and 1.3.1 (144 MHz), 1.4.1 and 1.5.1 (160 MHz)
   * - ``swap_after_unarmed_swap``
     - fails
     - fails
     - passes
   * - ``swap_under_smp_reset``
     - fails
     - passes
     - passes
   * - ``ring_reset_after_reload``
     - fails
     - fails
     - passes

At 160 MHz the reload's end and its first report cannot meet in one
``clk_ring`` cycle at any phase without the model's extra cycle, and with
it (seeds 1 to 4) ``swap_under_smp_reset`` fails on release 1.1's sources
too. On the mended sources the three passed in Verilator in every product
and under the model at seeds 1 to 4 at both speeds. The first record run
of release 1.3.1, with the three added to its ``design.json``, failed the
design check (``bench/runs: 15 runs (at most 12)``) and was stopped. The
bench of every configuration already has the twelve runs that the check
allows, so the three run in the uncertainty sweep of the own checks (64 seeds) and in
CI (seeds 1 and 2 at both speeds), and ``make test-ring-node-tests``, also
in CI, passes only where each of them fails on release 1.1's sources with
its expected line::

    swap_after_unarmed_swap failed on the faulty sources: ... the third SWAP reached the node 93.5 ns after the read edge and armed nothing (STATUS 00000008)
    swap_under_smp_reset failed on the faulty sources: ... STATUS 0038 150 ns after the release of rst_smp_n, before the swap took effect
    ring_reset_after_reload failed on the faulty sources: ... rst_ring_n 24 ns after the release of rst_smp_n: STATUS 00000000 3 us after the release of rst_ring_n

Run on release 1.3.1's sources instead, all three passed and the check
failed, as it must.

Layouts
-------

The first layouts on the mended sources, at eight threads, met timing at
every configuration, but two of them missed the schedule and one stopped:

- Release 1.5.1 stopped in the route stage (ODB-0368). The pull-in of a
  late channel root walked up the tree into ``clk_mod_root_delay_0``, a
  buffer that an earlier root's aim had inserted and kept. The walk now
  leaves such a buffer as it is and goes on above it.
- Release 1.5.1 then had 12 of 224 read-data registers off, the worst
  generator 1's ``tap_data[0]``, 0.367 ns late. The aim had moved the
  channel root of generator 1's registers twice up the tree, onto the net
  of a 2x buffer 700 um from the channel, and that wire slowed the buffer's
  other branch, the table data, by 0.41 ns after routing. A move is now
  taken back where the upper net's other registers come out more than 30
  ps later on placement estimates. The same root was then pulled in by its
  tree cells, and the report met (worst -0.077 ns).
- Release 1.3.1 had 1 of 224 off: carrier 3's ``read_data[31]``, 0.169 ns
  late behind a 2x tree buffer on a 367 um net, which the tree builder had
  balanced on placement estimates and which came out 0.27 ns slower after
  routing. With ``CLOCK_WEAK_NET_LENGTH`` of 100 um, which release 1.3's
  settings set and the 160 MHz grade inherits, tree cells of size 1 or 2
  driving another tree cell over a longer net are made size 4 after the
  tree is built (four cells in release 1.3.1, four in 1.4.1 and two in
  1.5.1).

.. list-table:: Clock report at slow, final layouts
   :header-rows: 1

   * - layout
     - scheduled pins off
     - worst read-data register
   * - release 1.5.1, first route
     - 12 of 238
     - +0.367 ns
   * - release 1.3.1, first layout
     - 1 of 238
     - +0.169 ns
   * - release 1.2.1
     - 0 of 272
     - +0.065 ns
   * - release 1.3.1
     - 0 of 238
     - +0.112 ns
   * - release 1.4.1
     - 0 of 238
     - -0.094 ns
   * - release 1.5.1
     - 0 of 238
     - -0.090 ns

The derivative sets none of the three, and its route stage ran again on
the changed scripts to the same database.

Sign-off
--------

Each product's record run, ``make <configuration>-signoff NUM_CORES=8
SIGNOFF_ARGS=--record``, ran in the checkout where its layout had been
built, whose layout inputs were those of 2437698:

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - sign-off command
     - own scripts and checks
   * - 1.3.1
     - d52baeb
     - ``SIGNOFF PASS chabazite_g2: 29 passed`` (49 min with the own parts)
     - failed, then passed on e19ba28 (see below)
   * - 1.4.1
     - e19ba28
     - ``SIGNOFF PASS chabazite_s160: 29 passed``
     - passed
   * - 1.2.1
     - e19ba28
     - ``SIGNOFF PASS chabazite_g3: 29 passed``
     - passed
   * - 1.5.1
     - e19ba28
     - ``SIGNOFF PASS chabazite_lp: 29 passed``
     - passed

Release 1.3.1's own scripts failed the arrival measurement, 41 first
stages above the figure of 3.1 ns and the latest at 3.496 ns (the carrier
buffers' write pointers from ``clk_mod``, slow). The figure of a
configuration is the latest arrival on its final layout rounded up to
0.1 ns, so the table of the specification now gives 3.5 ns for release
1.3.1, 3.3 ns for 1.5.1 (latest 3.234 ns), 3.1 ns for 1.4.1 (3.030 ns) and
3.2 ns for 1.2.1 (3.116 ns, where 1.2 had 4.1 ns). Its checks failed one
bad input: the scan-reset check's copy without the bypass ahead of
``rst_smp_n``'s ``clk_ring`` synchronizer failed as it must, but with 6
registers left uncleared where the expected lines said 5, since the mend
adds ``reload_sent`` behind that reset. The products now expect six. Both
parts then passed on e19ba28, the 64-seed sweep of 16 tests included
(1,024 runs, 472 s), and the sign-off command's inputs were the same on
both commits.

Release 1.5.1 draws 74.52 mW at the typical corner on the workload, within
its goal of 90.0 mW and 1.94 mW above release 1.5's 72.58 mW; its clock
network draws 11.42 mW against 9.27 mW. Its setup slack is +0.330 ns, hold
+0.071 ns, and its latest synchronizer arrival 3.234 ns.

Coverage and mutants
--------------------

On release 1.5.1's sources, ``signoff run signoff/chabazite_lp.toml --only
design,bench,coverage,mutants`` passed with one survivor. ``start_flags``,
a test that arms a swap ahead of a lone start flag at every buffer entry
of every carrier, runs as an extra bench of that configuration, since every
``design.json`` has the twelve runs that the design check allows. It
catches the three start-flag mutants that survived before (entry 0 and
entry 243 of carrier 2, entry 24 of carrier 1), each shown first on a copy
of the sources with the flag broken by hand. The survivor, carrier 3's
``charge_valid`` stuck at 1 in ``charge_valid & charge_high``, changes no
output: ``charge_high`` is loaded from ``second_pending`` and
``charge_valid`` from ``magnitude_valid | second_pending`` in the same
process under the same reset, so ``charge_high`` is never set without
``charge_valid``. An induction run outside the project proved that
relation; sign-off's own proof left the mutant undecided.

Not run
-------

- The record runs read layouts built in their own checkout. On a clean
  checkout of b9fa4ca, ``make g3-gds lp-gds`` and then ``make g2-gds
  s160-gds``, two at a time at eight threads, rebuilt all four from
  synthesis to their committed checksums (6 to 7 minutes each).
- The reset-length ladders (``make <configuration>-reset-margins``) were
  not run on the mended sources.
- The three ring node tests are not bench runs of sign-off, so its
  coverage and mutants do not count them.
