Releases 1.2.2 to 1.5.2: writes after a reload sent again
=========================================================

Releases 1.2.1 to 1.5.1 keep the reload after ``rst_smp_n`` pending until
its acknowledge returns, so that a reload lost to ``rst_ring_n`` is sent
again. The same rule sends the reload again when ``rst_ring_n`` arrives
after the ``clk_smp`` side has loaded it but before the acknowledge is
back. The second reload carries the node's record as ``rst_ring_n`` left
it, copy 0 active with nothing armed, and the register file's reset
values. The ``clk_smp`` side, whose report enable was still set by the
first load, takes a status report as soon as the ring reset ends, before
the second load. That report shows copy 1 active and copy 0 writable, and
when it arrives it opens copy 0, which the second load has just made
active. A ``TABLE`` write behind it came back ``DONE`` without ``REJECTED``
and was written into the copy in use. Releases up to 1.5 do not send the
reload again in this case.

Mend
----

``eco/ring_node_reload.patch``, applied after ``eco/ring_node_fix.patch``
in the sources of the four products, closes the write gate from the start
of a reload that starts before the first status report after
``rst_ring_n`` has arrived, until a report that carries the reload's
sequence number arrives (``reload_waiting``, ``reload_sequence``). A
transfer that starts while the gate waits moves the awaited number to its
own, as the swap's gate does. Only a reload that starts before that first
report carries the reset record instead of one taken from the ``clk_smp``
side. Where ``rst_ring_n`` leaves the reload pending, it starts at the
second ``clk_ring`` edge after the node's reset ends, while a report needs
at least three to arrive, so no report taken before the load reaches the
node ahead of the gate. A reload that starts after a report has arrived
carries that report's record and keeps its timing, as do all other
transfers.

The mend does not stop the reload from being sent again. The node cannot
tell a reload lost to ``rst_ring_n`` from one that was loaded and whose
acknowledge was cut off, so it sends both again, and the datapath then
takes the register file's reset values with copy 0 active. The
specification says so (Resets), and the integration notes list the case
among those in which releases 1.2.2 to 1.5.2 differ from releases 1.2 to
1.5.

Test
----

``ring_reset_write_gate`` asserts ``rst_ring_n`` 60 to 140 ns after the
release of ``rst_smp_n`` in 4 ns steps, at a random phase, with copy 1
active, nothing armed and the four carriers on. From the first
``clk_ring`` cycle whose words the node serves after the ring reset, 27
``TABLE`` writes to copy 0 follow back to back with a ``STATUS`` read
after every third. Where copy 0 is active once the reports have settled,
every write must come back ``REJECTED``, ``WRITES_DROPPED`` must count
them all and ``STATUS`` bit 4 must be set. Where copy 1 stays active, at
least one write must be accepted. The carriers tell the cases apart: they
are on at the release of ``rst_ring_n`` only if the first reload was
loaded, and off afterwards only if a reload was sent again. The test fails
if no trial catches a loaded reload.

Seed 1 at 144 MHz without the synchronizer model:

.. list-table::
   :header-rows: 1

   * - sources
     - first reload lost
     - loaded and sent again
     - acknowledged
     - result
   * - release 1.3.1
     - 4 trials
     - 4 trials (68, 72, 84, 88 ns), 2 writes accepted in each
     - 13 trials
     - fails
   * - release 1.3.2
     - 4 trials
     - 4 trials, every write rejected
     - 13 trials
     - passes

With the model, at seeds 1 to 3 and the arrival figures of the time, the
test failed on the sources of releases 1.2.1, 1.3.1 (144 MHz), 1.4.1 and
1.5.1 (160 MHz) at every seed and passed on the mended ones. In the
64-seed sweeps of the mended sources of releases 1.3.2 and 1.4.2 a loaded
reload was caught, and sent again, at 64 to 120 ns at 144 MHz and 64 to
116 ns at 160 MHz, and the first reload was lost at 60 to 88 ns and 60 to
84 ns. ``make test-ring-node-tests`` runs the test on release 1.3.1's
sources (``build/g2/reload_fault``) in CI and passes only where it fails
with its expected line::

    ring_reset_write_gate failed on the faulty sources: BENCH FAIL at 44584.337 ns: rst_ring_n 68 ns after the release of rst_smp_n: 2 TABLE writes to copy 0 came back DONE with copy 0 active, the first sent 82.4 ns after the release of rst_ring_n (STATUS 00000018)

Run on release 1.3.2's sources instead, the check failed, as it must.

Layouts
-------

The four products were laid out again from synthesis with the flow
scripts and settings of releases 1.2.1 to 1.5.1 unchanged, at eight
threads; only the sources differ. The first layouts, on f87456a, gave the
checksums of ``eco/release_1.2.2.md5`` to ``eco/release_1.5.2.md5``; a
clean checkout of f87456a rebuilt all four to them (g3 481 s, lp 401 s,
g2 258 s, s160 385 s), and the record runs' layouts, built from an empty
``build/`` on 340973e, matched them again. Release 1.4.2's layout then
changed on f2c572b (below). The flow's own timing of the
final layout (``reports/final_timing.txt`` of the record runs' layouts,
worst setup at func slow and worst hold over every mode and corner, in
ns), its stage times summed from ``logs/times.txt`` (two layouts side by
side at eight threads each), and the last global
route's edges over the adjusted capacity (``signoff/pending``):

.. list-table::
   :header-rows: 1

   * - release
     - setup
     - hold
     - stage times
     - global route over adjusted capacity
     - DRC
   * - 1.2.2 (g3)
     - +0.603
     - +0.091
     - 297 s
     - 47 edges by 106 tracks (1.2.1: 229 by 528)
     - 0
   * - 1.3.2 (g2)
     - +0.355
     - +0.077
     - 252 s
     - 255 edges by 610 tracks (1.3.1: 101 by 275)
     - 0
   * - 1.4.2 (s160)
     - +0.317
     - +0.050
     - 356 s
     - 88 edges by 189 tracks (1.4.1: 174 by 383)
     - 0
   * - 1.5.2 (lp)
     - +0.353
     - +0.065
     - 347 s
     - 91 edges by 226 tracks (1.5.1: 119 by 277)
     - 0

No edge passes its free tracks in any of the four, and detailed routing
ends with no violation. Release 1.3.2's global route is the only one that
is worse than its predecessor's: 497 of its 610 tracks are in the
channels between the generator and delay-line SRAMs, x 1130 to 1303 um
and y 604 to 928 um, where release 1.3.1 had fewer. The cause was not
traced, and no setting was changed for it, since detailed routing closes
with no violation and timing met.

Release 1.4.2's clock report and the clock-root ECO
---------------------------------------------------

The record run of release 1.4.2 on 340973e, with the layout of f87456a,
ended ``SIGNOFF PASS``, but its own clock report missed: 41 of
the 224 read-data registers, the table data of both generators, came out
up to 0.185 ns after their target at slow func (generator 0's
``tap_data[18]``, 1.953 ns against 1.768 ns, in a window of 0.15 ns). Its
checks passed. The clock path shows the cause. Generator 0's gate stands
at its channel's open end, where the flow puts it, and the tree that the
tree builder hung from it runs 0.7 mm out to a 16x buffer and back to two
8x buffers of one load each beside the channel root. On the global routes
that root's registers were already 0.118 ns after their aim, and detailed
routing added 0.15 ns more. Release 1.5's global-route pull-in, which makes
the cells above a late root larger, was tried on the same layout and left
the registers at 1.982 ns (0.196 ns late), since the delay lies in the
detour and not in the drive; it was not kept.

``flow/clock_roots.tcl``, sourced by the eco stage where the settings give
``CLOCK_ROOT_ECO_LATE`` (0.1 ns in ``s160/settings.mk``), measures each
channel root's registers on the extracted routed layout and hangs a late
root from the net above a chain of single-load buffers, the chain that
lands nearest the target on placement estimates. The buffers passed are
removed, their sites filled and the net that the root joins routed again.
On release 1.4.2 (f2c572b) it hung generator 0's root past two 8x buffers
(routed 1.951 ns, predicted 1.752, aim 1.774) and generator 1's past one 1x
buffer (routed 1.928, predicted 1.817), removed three buffers and routed two
nets again; detailed routing ended with no violation and the flow's timing
did not move. The clock report then met, 0 of 238 pins off, worst +0.132
ns (generator 1's ``tap_data[16]``, slow). Release 1.5.2 reads the same
settings: its one root over 0.1 ns (2.211 against 2.111 ns) has no buffer of
one load above it and was kept, so its layout stayed at its checksums, as
did those of releases 1.2.2 and 1.3.2, whose eco stages ran again for the
changed inputs. The stage is the last that changes release 1.4.2's layout
before the final stage, and it is run by ``make s160-gds`` from the routed
database like every other stage.

Sign-off
--------

Releases 1.2.2, 1.3.2 and 1.5.2 had their record runs on 340973e, in a
checkout whose ``build/`` started empty, and release 1.4.2 on f2c572b, in a
checkout whose build folder was a copy of that one's and whose layout ran
again from synthesis for the changed settings. Every layout was built at
eight threads and held to its checksums. The
three parts of ``make <configuration>-signoff`` ran one after another for
each product (the sign-off command with ``--record``, ``make -k
<configuration>-signoff-own``, ``make -k <configuration>-checks``), with one
product's own scripts and checks beside the next product's sign-off
command, and one sign-off command at a time.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - power
     - setup, hold
     - cell area
     - lines, branches covered
     - mutants caught, all and control
     - static IR drop
   * - 1.2.2
     - 340973e
     - 99.32 mW
     - +0.675, +0.090 ns
     - 846,463 um2
     - 99.78%, 99.37%
     - 30 of 30, 20 of 20
     - 0.14%
   * - 1.3.2
     - 340973e
     - 94.67 mW
     - +0.411, +0.074 ns
     - 766,063 um2
     - 99.77%, 99.37%
     - 30 of 30, 20 of 20
     - 0.14%
   * - 1.4.2
     - f2c572b
     - 101.42 mW
     - +0.386, +0.048 ns
     - 766,546 um2
     - 99.77%, 99.05%
     - 30 of 30, 20 of 20
     - 0.14%
   * - 1.5.2
     - 340973e
     - 73.20 mW
     - +0.426, +0.061 ns
     - 773,553 um2
     - 99.57%, 93.27%
     - 30 of 30, 19 of 20
     - 0.14%

Every run ended ``SIGNOFF PASS`` with 29 checks passed (not applicable:
frozen, rebuilt, levels, faults, record), with DRC, LVS and antenna clean,
no slew, capacitance or fanout violation and a latency of 91 cycles. The
checks include the uncertainty sweep, which runs every bench test,
``ring_reset_write_gate`` among them, at seeds 1 to 64 under the
synchronizer model with the arrival figures of ``doc/sync_arrival.csv``
(1,088 runs for each product, all passed).

Mutants
-------

The sign-off runs of releases 1.5.2 and 1.4.2 on f87456a, which ended
``SIGNOFF PASS`` on a machine whose build folder did not survive its
replacement, left one drawn mutant of the reload gate alive in each:
``!report_received`` inverted in the gate's start condition, which closes the writes at reloads after a report instead of at
those before one. No run of the twelve in ``design.json`` writes in that
window. A hand-made copy of the sources with that change failed
``ring_reset_write_gate`` (two writes accepted at 68 ns, seed 1, 144 MHz),
so the test runs as an extra bench of every product since 340973e, which
counts for coverage and mutants but not at a release run. In the record
run of release 1.5.2 it caught that mutant (number 29), and the test that
reaches every start flag caught two more of the 30 and one of the 20 in
control logic: all 30 drawn mutants caught, 27 by the design's own bench
alone (90%, at least 85% asked), and 19 of 20 in control logic, the
survivor being the threshold controller's
``charge_valid`` stuck at 1 in carrier 3's charge term (number 109), which
changes nothing at the ports but is not decided by sign-off's proof.
Releases 1.2.2, 1.3.2 and 1.4.2 caught all 30 and all 20; in each the same
inversion of the reload gate (number 28) was the one mutant caught by
``ring_reset_write_gate`` alone (29 of 30, 96.7%, by the design's own
bench), as it had survived release 1.4.2's run on f87456a.

Coverage leaves one branch of the mend unreached in every product: a
transfer that starts while the reload gate waits, which moves the awaited
sequence number (``reload_sequence`` on ``start && reload_waiting``). No
test starts a transfer in the few ``clk_ring`` cycles between a reload sent
again and its report, so that line is reasoned about and not simulated.

Reset-length ladders
--------------------

``make g2-reset-margins`` and ``make s160-reset-margins`` ran on 340973e
(seeds 1 to 16 with the synchronizer model, 1,728 runs each, 2,361 s and
2,619 s side by side at three jobs each) and passed, each with its bad
inputs failing as they must. On release 1.3.2's sources ``rst_ring_n``
fails up to 45 ns and passes from 50 ns (the specification's minimum is
100 ns), ``rst_smp_n`` passes from 25 ns and ``rst_mod_n`` from 20 ns.
Release 1.4.2's sources, whose RTL f2c572b does not change, gave the same
lengths at 160 MHz. The ladders were not run on the sources of releases 1.2.2
and 1.5.2.

CI
--

CI on a clean checkout of 30eb613 with an empty ``HOME`` passed 11 of its
12 steps: ``ci-sync`` stopped at once, since its prerequisite for release
1.3.1's sources was a variable that ``g2/g2.mk`` sets after ``ci.mk`` is
read, so ``ring_reset_write_gate`` had been seen failing on those sources
only when ``make test-ring-node-tests`` was called directly. 1e9eba7 names
the sources by a target, and CI on a clean checkout of it passed all 12
steps in 1,100 s, ``ring_reset_write_gate`` failing on release 1.3.1's
sources with its expected line. 18d201b moves the channel-root queries that
``flow/clock_roots.tcl`` had written again into ``flow/channel_roots.tcl``,
which ``flow/route.tcl`` sources too; the route and eco stages of all four
products ran again and wrote the same eco databases, so every layout kept
its checksums, and CI on a clean checkout of it passed all 12 steps in
1,084 s.

Not run, and open
-----------------

- The reset-length ladders on the sources of releases 1.2.2 and 1.5.2.
- No test starts a transfer while the reload gate waits (the branch that
  coverage leaves unreached in every product).
- The derivative's pins are placed by each of its layouts, and release
  1.2.2's moved from release 1.2.1's (31 of the 33 port groups of its pin
  table), as release 1.2.1's had moved from release 1.2's.
- Release 1.5.2's mutant 109 (``charge_valid`` stuck at 1) survives, as in
  release 1.5.1.
