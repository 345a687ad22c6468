Release 1.4 released: the synchronizer arrival
==============================================

The synchronizer model of the completion took a change one cycle late only
at an edge that the change reached within half a receiving period, with the
first stage's aperture given as the reason. The layout was not tied to that
rule: the functional constraints bound a crossing's data path at the faster
period of the pair with ``-ignore_clock_latency``, and a register cleared by
a reset launches its change through the reset tree, which OpenSTA leaves out
by default (R48 to R52). This record gives the measurement of what the model
must assume on every layout, the model that now assumes exactly that, the
runs under it and the release run of release 1.4.

Measurement
-----------

``scripts/sync_arrival.tcl`` reads a final layout, extracts its parasitics
as the clock report does (capacitance scaled by 1.12 at slow and 0.88 at
fast) and reads the functional constraints with propagated clocks, so the
5% derates apply. For every first stage (``stage1`` of each ``cfr_sync``
and ``cfr_reset_sync``, 88 in each configuration) it walks the path tags at
the D pin, once with the data arcs alone and once with the preset and clear
arcs enabled, and keeps the latest arrival of each launching clock or reset
port. A register launch counts from the launching edge at the clock root
with the late latency and path, less the receiving clock's early latency at
the first stage, so both clocks are referred to their roots as in
simulation. A reset port counts from the port, path only. The earliest
arrival takes the early latency and path less the receiving clock's late
latency. The setup time is taken from the first stage's timed path and the
hold time from the second stage, which is the same cell. The SDC, netlist
and DEF are not touched.

``scripts/sync_arrival_table.tcl`` judges both corner tables against the
configuration's row of ``doc/sync_arrival.csv``. It fails on a missing or
unparsed table or line, a count other than 88, a first stage without a
timed path or hold check, an arrival above the figure, a figure plus
aperture not below a receiving period or a Gray pointer's writer period, an
aperture below a setup time, a hold time above zero, or an earliest arrival
below its stage's hold time. ``make sync-arrival`` (and ``eco-``, ``g3-``,
``g2-`` and ``s160-sync-arrival``) runs both and is part of every
configuration's own scripts.

The layouts were rebuilt from committed files on a clean checkout of
45605e2 with ``make eco-gds g3-gds g2-gds s160-gds NUM_CORES=4`` (1,023 s),
and all five matched ``eco/release_1.0.md5`` to ``eco/release_1.4.md5``.
The same checkout was moved to b99e144, where no layout stage ran again, and
``make sync-arrival test-sync-arrival eco-sync-arrival`` and the
``g3-``, ``g2-`` and ``s160-`` targets measured them. Every configuration
passed at its figure, and every bad input at a figure of 1.0 ns failed
("arrival above the figure").

.. list-table:: Latest arrival at the first stages, slow / fast corner (ns)
   :header-rows: 1

   * - synchronizer
     - launch
     - receiving
     - 1.0
     - 1.1
     - 1.2
     - 1.3
     - 1.4
   * - ``g_read_gray[*]``
     - clk_smp
     - clk_mod
     - 5.244 / 2.070
     - 5.321 / 2.102
     - 4.013 / 1.952
     - 3.005 / 1.305
     - 3.036 / 1.335
   * - ``g_write_gray[*]``
     - clk_mod
     - clk_smp
     - 4.717 / 1.891
     - 4.969 / 1.996
     - 2.653 / 1.179
     - 2.577 / 1.164
     - 2.781 / 1.148
   * - ``u_sync_enable``
     - clk_smp
     - clk_mod
     - 4.176 / 1.598
     - 4.266 / 1.634
     - 3.360 / 1.520
     - 2.957 / 1.163
     - 3.057 / 1.252
   * - ``u_reset_sync_mod``
     - port rst_mod_n
     - clk_mod
     - 0.329 / 0.121
     - 0.326 / 0.136
     - 0.992 / 0.382
     - 1.854 / 0.715
     - 1.280 / 0.495
   * - ``u_reset_sync_mod_in_smp``
     - port rst_mod_n
     - clk_smp
     - 0.329 / 0.121
     - 0.328 / 0.138
     - 0.733 / 0.283
     - 0.713 / 0.284
     - 0.487 / 0.191
   * - ``u_reset_sync_ring``
     - port rst_ring_n
     - clk_ring
     - 0.277 / 0.106
     - 0.668 / 0.266
     - 0.553 / 0.213
     - 0.463 / 0.181
     - 0.657 / 0.260
   * - ``u_reset_sync_ring_in_smp``
     - port rst_ring_n
     - clk_smp
     - 0.277 / 0.106
     - 0.668 / 0.266
     - 0.552 / 0.213
     - 0.608 / 0.235
     - 0.536 / 0.210
   * - ``u_reset_sync_smp``
     - port rst_smp_n
     - clk_smp
     - 0.423 / 0.164
     - 0.549 / 0.215
     - 0.603 / 0.244
     - 0.505 / 0.200
     - 0.475 / 0.203
   * - ``u_reset_sync_smp_in_mod``
     - port rst_smp_n
     - clk_mod
     - 0.423 / 0.164
     - 0.751 / 0.287
     - 1.319 / 0.543
     - 0.752 / 0.291
     - 0.420 / 0.165
   * - ``u_reset_sync_smp_in_ring``
     - port rst_smp_n
     - clk_ring
     - 0.147 / 0.063
     - 0.155 / 0.066
     - 0.415 / 0.180
     - 0.503 / 0.198
     - 0.585 / 0.252
   * - ``u_sync_acknowledge``
     - clk_smp
     - clk_ring
     - 3.360 / 1.338
     - 3.452 / 1.376
     - 2.737 / 1.346
     - 2.180 / 0.958
     - 2.183 / 1.008
   * - ``u_sync_armed``
     - clk_smp
     - clk_ring
     - 3.388 / 1.348
     - 3.480 / 1.386
     - 2.802 / 1.371
     - 2.269 / 0.991
     - 2.282 / 1.047
   * - ``u_sync_report_acknowledge``
     - clk_ring
     - clk_smp
     - 3.453 / 1.382
     - 3.480 / 1.397
     - 1.726 / 0.751
     - 1.706 / 0.690
     - 1.753 / 0.647
   * - ``u_sync_report_request``
     - clk_smp
     - clk_ring
     - 3.828 / 1.501
     - 3.921 / 1.539
     - 2.728 / 1.357
     - 2.188 / 0.966
     - 2.055 / 0.953
   * - ``u_sync_request``
     - clk_ring
     - clk_smp
     - 1.832 / 0.764
     - 1.845 / 0.766
     - 1.995 / 0.863
     - 1.991 / 0.807
     - 2.094 / 0.794


In every register crossing of every layout the latest arrival is a change
launched through an asynchronous clear by a reset synchronizer's second
stage. Through the data arcs alone no register crossing arrives later than
1.669 ns (a carrier enable of release 1.3, slow); release 1.0's worst
read-pointer stage arrives at 5.244 ns through the clear and at 0.500 ns
without it. The longest path from a reset port is 1.854 ns (``rst_mod_n``
into ``clk_mod``, release 1.3).

Over all five layouts the largest first-stage setup time is 0.537 ns (slow),
the hold times run from -0.400 ns (slow) to -0.092 ns (fast), and the
earliest arrival is -0.083 ns (release 1.3, carrier 1's read pointer bit 1,
slow), above its stage's hold time of -0.231 ns.

.. list-table:: Figures (``doc/sync_arrival.csv``)
   :header-rows: 1

   * - release
     - latest arrival, slow
     - figure
     - figure + aperture
     - shortest receiving or writer period
   * - 1.0
     - 5.244 ns
     - 5.3 ns
     - 5.9 ns
     - 6.667 ns
   * - 1.1
     - 5.321 ns
     - 5.4 ns
     - 6.0 ns
     - 6.667 ns
   * - 1.2
     - 4.013 ns
     - 4.1 ns
     - 4.7 ns
     - 6.667 ns
   * - 1.3
     - 3.005 ns
     - 3.1 ns
     - 3.7 ns
     - 6.667 ns
   * - 1.4
     - 3.057 ns
     - 3.1 ns
     - 3.7 ns
     - 6.0 ns

Each figure is the latest arrival rounded up to 0.1 ns. The aperture of 0.6
ns is above every setup time, and since every hold time is negative, the
window of a first stage lies inside the model's window, which ends at the
edge. No configuration needs more than one receiving period less its setup,
so no window of the Synchronizer cycle table widens and no erratum is
needed.

Model
-----

The model (``tb/cfr_sync_model.sv``) delays each synchronizer input by a
transport delay drawn per instance and run from zero to the figure (in
steps of a thousandth of it), so every value and the order of one bit's
changes are kept. At each edge a change that reached the first stage within
the aperture before it is taken at that edge or the next, by a choice from
the bench seed, the instance and the edge count. A pulse longer than one
period plus the aperture always arrives. In scan mode there is no delay and
no choice. The bits of a Gray pointer have delays of their own; since the
figure plus the aperture is below the writer's period, they cannot arrive
out of order. The own checks pass the configuration's figure and aperture
(``+sync_arrival_ns``, ``+sync_aperture_ns``), and the model stops the run
where they are missing or not positive.

``PATH@max`` gives a synchronizer the whole figure and takes every change of
it that falls inside an aperture late. The new directed cases put each kind
at the figure at both speeds: ``max_gray``, ``max_enable``,
``max_toggles`` (request, acknowledge and both report toggles),
``max_armed``, ``max_resets`` (all seven reset synchronizers) and
``max_ring_reset``, each as ``_144`` on release 1.3 and ``_160`` on release
1.4. All pass, and every named synchronizer saw changes (for example the
write pointer bit of ``max_gray_160``: 2,196 changes, 264 taken late). A
third bad input names a synchronizer that does not exist and fails as
expected.

The completion's five directed cases still pass, but their named changes
now count changes of the delayed input, and most of them fall inside no
aperture: ``lost_gray_value_cj54`` takes 1 of its 21 named changes late,
the other four cases none (all printed "inside no aperture"). They no
longer replay their traces.

Runs with the model
-------------------

.. list-table:: 64-seed sweeps, 13 tests each, four jobs
   :header-rows: 1

   * - release
     - figure
     - runs failed
     - time
     - bad input (``rst_ring_n`` of 15 ns)
   * - 1.0
     - 5.3 ns
     - 0 of 832
     - 264 s
     - failed as expected
   * - 1.1
     - 5.4 ns
     - 0 of 832
     - 268 s
     - failed as expected
   * - 1.2
     - 4.1 ns
     - 0 of 832
     - 309 s
     - failed as expected
   * - 1.3
     - 3.1 ns
     - 0 of 832
     - 269 s
     - failed as expected
   * - 1.4
     - 3.1 ns
     - 0 of 832
     - 278 s
     - failed as expected

The sweeps ran on the model and own checks committed in b99e144 (the
release 1.1 sweep with ``SYNC_ARRIVAL_CONFIGURATION=eco`` given by hand,
before ``eco-checks`` passed it). The 15 ns pulse is shorter than a
``clk_ring`` period, and a reset synchronizer can miss it in silicon too.
The old bad input, 25 ns, now fails only through the repeated load below.

.. list-table:: reset-length ladders, seeds 1 to 16, lengths in ns
   :header-rows: 1

   * - reset
     - minimum
     - 144 and 160 MHz: longest failing, passes from, repeat up to
     - margin, completion
     - margin, now
   * - ``rst_ring_n``
     - 100
     - 45, 50, 45
     - 45
     - 55
   * - ``rst_smp_n``
     - 100
     - 20, 25, none
     - no repeat
     - no repeat
   * - ``rst_mod_n``
     - 30
     - 15, 20, none
     - no repeat
     - no repeat

``make g2-reset-margins`` and ``make s160-reset-margins`` took 1,563 s and
1,698 s (1,728 runs each at three jobs). Both speeds give the same lengths.
At 45 ns ``rst_ring_n`` repeats the last transfer in 20 of 32 runs at 144
MHz and 17 of 32 at 160 MHz. ``rst_smp_n`` at 20 ns fails in 5 and 4 of 32
runs ("carriers did not join"), and ``rst_mod_n`` at 15 ns in 7 and 1 of
16, all far below their minimums. The three bad inputs failed as expected at
both speeds.

Release run
-----------

Nothing that the record run compares changed: the layout, constraints,
testbench and sign-off configuration of release 1.4 are as in its record
run on 9bab324, so no second record run was made. The release run,
``make s160-signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` on a clean
checkout of 722e9d6 with an empty ``HOME``, took 1,660 s. It rebuilt the
layout to ``eco/release_1.4.md5`` and ended::

    SIGNOFF PASS chabazite_s160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    sign-off command             passed
    own scripts (s160-signoff-own) passed
    checks                       passed

The figures equal the record run's (setup +0.484 ns, hold +0.070 ns, power
102.01 mW, 769,307 um2), and the clock report and hold-buffer report are
unchanged. Its own scripts measured the arrival (``SYNC ARRIVAL PASS: s160,
88 first stages at slow and fast, latest arrival 3.057 ns within the figure
of 3.1 ns``) and failed the bad input at 1.0 ns as expected. Its checks ran
the sweep at seeds 1 to 64 (``UNCERTAINTY PASS: 832 runs``, 283 s) and the
directed cases (``SYNC CASES PASS: 8 cases``). Excerpts are in
``doc/signoff-1.4``, the arrival report among them. ``make s160-handoff``
then ran in the same checkout and passed its views and timing read-back,
clock report, skew schedule and abstract check with the pin comparison
(764 s). The hand-off tables in ``doc/handoff-1.4`` were written again from
the clean tree of that checkout, so that they name 722e9d6 alone; their
figures did not change.

``.ci/run`` on a clean checkout of 722e9d6 with an empty ``HOME`` passed
all 10 steps in 937 s.

Two later commits changed code without changing behaviour. 6a6780a moved
the layout and parasitics reading that the arrival measurement had copied
from the clock report into ``scripts/corner_layout.tcl``, which the clock
report, the measurement and the hand-off views now share. On the release
run's layout the clock report, schedule, slow arrival table and fast SPEF
came out equal to the release run's apart from dates and paths in their
headers, and the clock report's bad input still failed as expected.
0ba4d94 keeps the model's aperture window as one queue of records instead
of six parallel queues. The directed cases at both speeds and the sweep
runs of seeds 1 to 3 at 144 MHz gave byte-identical logs before and after.
Neither commit touches a layout input, the constraints or the locked
testbench, so the release run stands for them. ``.ci/run`` on a clean checkout of 0ba4d94 with an empty ``HOME``
passed all 10 steps in 847 s; the commits after it change documents only.

Not done
--------

- The model draws its delays from zero, while the earliest arrival
  measured is -0.083 ns. This is covered only through the negative hold of
  the first stages, and the hold is taken from the second stage, the same
  cell with a slightly different input slew.
- The completion's five directed cases no longer replay their traces, and
  no case exercises the bench's full search for a placement of events.
- The aperture of 0.6 ns is the setup window of the kit's timing views, not
  a metastability window, so the model takes more changes late than
  silicon would; that errs on the side of more behaviour.
- The measurement uses the extraction of the clock report (nominal rules
  with scaled capacitance), not sign-off's parasitics.
