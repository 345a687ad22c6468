Release 1.4 completed: traces under the synchronizer model
=========================================================

Release 1.4's layout was closed at 6.25 ns, but its sign-off stayed open on
two tests of the testbench, and the synchronizer model (``+define+CFR_SYNC_UNCERTAINTY``)
had shown failures that were not traced, some of them on release 1.3's own
sources. This record gives the trace of every such failure, what was
changed for it and where, and the runs that show the result. The traces
were made on the model and testbench of commit c891b91 before either was
changed. The later failures were found by the sweeps that followed and were
traced on the model of their own commit.

Tracing
-------

The model gained two plusargs (c891b91, 99fc94b). ``+sync_trace`` prints
every change that a synchronizer takes late, with its instance, its change
number and its time. ``+sync_late=PATH@N`` takes only the named changes
late and no other. Where a failing run had thousands of late changes, the
named list was reduced by delta debugging: a list that keeps the failure
is cut into parts, and a part or its complement replaces it wherever the
failure stays. The reduction used a file of named changes, a local copy of
the model with that option, and up to three single-thread runs at a time.
Where the full list did not reduce within the time given to it, the late
changes before a point shortly ahead of the failing reset were kept and
only those after it were reduced ("fixed before" below).

Every directed case is a line of ``tests/sync_cases.txt``, run by ``make
g2-sync-cases`` and ``make s160-sync-cases`` and by the own checks of both
configurations. A case passes where the bench passes and every named change
was reached, late or on time.

Failures on the model and bench of c891b91
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 12 18

   * - failure
     - late changes that make it
     - what happened
     - class
     - directed case
   * - ``resets`` at 160 MHz, seeds 1, 4, 5, 8, 9, 13, 18, 19, 22, 23,
       26, 27 and 32 of 1 to 32 ("scan mode, after rst_ring_n: register 00f
       reads 0008, expected 0f08")
     - ``u_ring_node.u_sync_request`` change 10, alone
     - In scan mode ``rst_ring_n`` clears the transfer request at once, and
       the cleared request needs three ``scan_clk`` edges to pass the
       request synchronizer and the ``clk_smp`` detector, for which the
       bench holds the reset exactly three capture pulses. The late change
       left the detector set at the first edge after the release
       (``scan_clk`` #791), where it loaded the last transfer again and its
       CLEAR wiped the underrun counters.
     - model: in scan mode every domain runs on ``scan_clk`` and the
       crossing is a timed synchronous path, so no first stage can resolve
       late
     - ``scan_request_144``, ``scan_request_160`` (resets seed 1, fails at
       seeds 1 to 6 at both speeds on c891b91)
   * - ``resets`` seed 27 at 144 MHz ("leave at rst_mod_n and join of
       carrier 0 ... no candidate samples match the output", then "carriers
       1111 did not join again")
     - five: ``u_sync_enable`` of carriers 1 and 2 at their re-enable,
       bit 4 of the write pointers of carriers 2 and 3 on the refill, and
       carrier 2's enable at an earlier join
     - After ``rst_mod_n`` the carriers joined on three samples, 5, 4, 5 and
       4 ``clk_smp`` edges after their start levels, within the two to five
       that the model's cycle allows. The bench's locator, a coordinate
       descent for groups of more than three events, stopped short of the
       placement that matches (leave 4723, joins 4761, 4762, 4762, 4763),
       which a search of every placement finds.
     - bench; and model, since four of the five changes had stood more
       than half a period before the edge (see below)
     - ``staggered_joins_resets27``
   * - ``reset_sweep_crossing`` seed 5 at 144 MHz, seeds 6, 9 and 23 at 160
       MHz, and the runs of the reset-length ladders with ``rst_ring_n`` at
       45 ns (seed 2) and 50 ns (seed 4) at 144 MHz, all with "no candidate
       samples match the output" on a group of joins
     - fixed before 156.7, 34.7, 34.5 and 39.4 us, 149.4 and 138.4 us: 5,
       4, 6, 4, 3 and 7 changes, always ``u_sync_enable`` of some carriers
       and bit 4 of others' write pointers, in two runs with a reset
       synchronizer; seed 23 reduced in full to 20 changes
     - the same staggered joins
     - as above
     - ``staggered_joins_rsc23`` (160 MHz)

Each of the seven runs passes once the locator searches every placement
(aafc534), on the model and bench of c891b91 otherwise unchanged.

Failures found after the changes
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 12 18

   * - failure
     - late changes that make it
     - what happened
     - class
     - directed case
   * - ``reset_sweep_config`` seed 8 at 144 MHz on 239a092 ("sample 270:
       out_data -10453+4018j, model -10453+4017j")
     - ``u_reset_sync_smp`` change 88, the assertion of ``rst_smp_n``,
       with the model's choices before 224 us kept
     - The late assertion let one more output sample out before the reset.
       It carries the first taps of a peak that the design granted at
       sample 331 under the threshold of the transfer that the reset was
       cutting, while carrier 2, which that transfer disables, still
       contributed up to sample 333. The bench had dropped the transfer at
       the end of the epoch, and its model takes a transfer's threshold and
       its carrier disable on one sample.
     - bench, twice: the end of an epoch (39480b6) and the carrier that a
       transfer disables, which leaves ``READ_EDGE`` samples after the
       threshold (fbd7b0e)
     - ``transfer_leave``, a bench test that needs no late change: it fails
       at seeds 1 to 3 on the bench before fbd7b0e
   * - ``reset_sweep_config`` seeds 18 and 61 at 144 MHz without the model,
       on release 1.3's bench ("out_valid is high while rst_smp_n is
       asserted")
     - none
     - ``rst_smp_n`` fell in the time step of a ``clk_smp`` falling edge, and
       the output check of that edge ran before the reset's edge count was
       cleared, with the count of the reset before. ``out_valid`` fell two
       edges later, as it should.
     - bench (bca6f03)
     - the two seeds
   * - ``carrier_join`` seed 54 at 144 MHz on 239a092 ("first read 6
       clk_smp edges after the write of its start level, not 2 to 5")
     - 21, mostly bit 0 of carrier 2's write pointer
     - Bit 0 rose for entry 485 6.5 ns before a ``clk_smp`` edge, was taken
       late there and fell again before the next edge, so the read side saw
       neither 485 nor 486 and saw 487 two edges after the edge at which
       silicon captures 485.
     - model
     - ``lost_gray_value_cj54``
   * - ``transfer_leave`` seeds 3, 12 and 15 at 144 MHz on 2d10545 (six
       edges again)
     - traced with monitors, not reduced
     - Bit 0 of carrier 2's write pointer was taken late 6.65 ns after it
       changed, and the next change of that bit, 0.26 ns before the
       following edge, waited behind the late value.
     - model
     - none; the three seeds
   * - the sweep's bad input (``rst_ring_n`` of 25 ns) passed on 2d10545
     - none
     - With a late change kept at its value, the model could no longer lose
       a pulse shorter than a period.
     - model
     - ``make g2-uncertainty`` and ``s160-uncertainty`` (their bad input)
   * - ``workload`` seed 54 at 144 MHz without the model, on release 1.3's
       bench ("workload stepped the threshold 0 times up and 3 times down")
     - none
     - The data of that seed kept every window within its budget. The
       design matched the model throughout.
     - bench (2d5d00c): louder windows follow where no window went over
       budget
     - the seed

The synchronizer model
----------------------

The model is simulation only, and no netlist or DEF of any release changed
(see Rebuilds). Its rules now are:

- A change can be taken one cycle late only at an edge that it reaches
  within half a period of the receiving clock, since the aperture of the
  first stage is far shorter (6c11ffe). A Gray bit holds each value for at
  least two writer periods, so no value of a pointer is lost, while a pulse
  shorter than a period can be (8a0d42d).
- The choice at each edge comes from the bench seed and the instance, not
  from the input's history (239a092). The nine bits of one Gray pointer
  share one choice per edge, so the read side sees the old or the new
  pointer and never a mix. With independent choices the read side saw a
  write pointer running back 104 times in ``workload`` seed 1 at 144 MHz
  (and 104 times at 160 MHz); with shared choices it saw none.
- While ``scan_mode`` is high no change is late. The model reads
  ``scan_mode`` through a reference inside its simulation-only block.
- A change named by ``+sync_late`` follows the same rules and is printed as
  on time where it cannot be late.

With these rules, ``carrier_join`` seed 54 at 144 MHz took 7,129 late
changes instead of 13,931. In the directed cases, 11 of the 21 named changes
of ``lost_gray_value_cj54`` and four of the five of
``staggered_joins_resets27`` are now on time, so the joins of the latter no
longer stagger. The locator keeps its full search, since that pattern lies
inside the specified windows.

The bench at both speeds
------------------------

At 6.25 ns ``swap`` and ``threshold_idle`` failed with and without the
model, because they placed peaks by sample count while their ring
transfers and waits take a fixed time on the 20 ns ``clk_ring``. Every
place where a plan in samples meets a time in nanoseconds was looked at, in
all tests and in the hunks of both bench patches, and those below were
derived from the three periods. Each correction is a commit of its own.

.. list-table:: derived places, values at 144 and 160 MHz
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - place
     - what it plans
     - before
     - 144 MHz
     - 160 MHz
   * - ``reset_after_swap``, quiet samples ahead of the peak on the
       restored copy (fd35b2a)
     - the peak must come after the reload check, which waits 1,000 ns and
       two ring reads
     - 150 samples: the peak came 7 to 17 samples after the check at 144
       MHz and 1 to 12 before it at 160 MHz
     - 179 samples, peak 36 to 46 after the check
     - 199 samples, 37 to 48 after
   * - ``reset_after_swap``, reload window (a477ce7)
     - resets this long after the swap must keep the new copy
     - 3 ``clk_smp`` + (2 + ``sync_slack``) ``clk_ring``: 61.0 or 81.0 ns
     - 80.8 ns, no slack term
     - 78.75 ns
   * - ``reset_after_swap``, repeated trials
     - ten trials at each of the first two offsets beyond the window
     - offsets 9 and 10
     - 12 and 13 (86.8, 93.7 ns)
     - 13 and 14 (84.4, 90.6 ns)
   * - ``threshold_idle`` (71db55d)
     - the plan after a setup of fixed length in ns
     - window 0; setup ended at sample 3,435 at 144 MHz and 3,770 to
       3,778 at 160 MHz, against the limit 3,500
     - window 1, after one more ``COMMIT`` with ``LOAD_THR``
     - window 1
   * - ``single_domain`` and the derivative's
       ``swap_under_three_pulses`` (7fdd326)
     - samples before a copy's closing edge left unjudged for the two
       ``clk_ring`` cycles that a header takes
     - 10
     - 6
     - 7
   * - ``swap_window`` (158f08d)
     - wait ahead of a read stream that starts ten ``clk_ring`` periods
       before the chosen edge
     - 60 samples
     - 44
     - 48
   * - ``reset_sweep_config``, ``rst_smp_n`` at each edge of a transfer
       (2470df8)
     - a transfer takes at most 0.3 us
     - 44 edges (305 ns at 144 MHz, 275 ns at 160 MHz)
     - 44
     - 48

Kept as they were, each with room at both speeds as measured at seeds 1 to
4: the start-flag lead in ``reset_after_swap`` (75 to 91 samples of room at
144 MHz, 52 to 68 at 160 MHz), ``swap_behind_swap``, the held-copy write in
``swap``, the setup of ``threshold_step`` (it ends at sample 2,813 and 3,116
against 3,600), the derivative's start flag (8 samples of room at 144 MHz),
``quiet_counters``, the burst spacing of ``workload``, the stalls of
``underrun`` and every ring-side wait. The hunks of release 1.1's bench
patch count ``scan_clk`` or ``clk_ring`` edges only. At 144 MHz the
stimulus changed in ``swap`` (the later peak and the moved repeated trials),
``threshold_idle`` (one window later, one more transfer), the reset sweeps
(the trials of R43), ``workload`` at seeds whose windows all stayed within
budget, and the new ``transfer_leave``; the other tests give the same logs
as release 1.3's bench at seeds 1 to 4.

Each changed guard was seen to fail on a scratch copy of the bench with
its old value or a broken one, at seed 1: a window of 3 ``clk_smp`` plus 1
``clk_ring`` ("rst_smp_n 45.1 ns after the swap: STATUS 00000013, the
reload undid the swap from copy 1"), the old lead of 150 at 160 MHz,
window 0 in ``threshold_idle``, a closing edge 40 samples late ("share write
to copy 0 sent at sample 19342 was accepted, the copy is closed until sample
19375") and a read lead of ten ``clk_ring`` periods ("window sweep: no time
left before the chosen edge").

The reset sweep across a swap ran all 50 trial points at every seed and
speed, seeds 1 to 4, with no wrong outcome. The latest reset that brought
back the armed swap came 52.1 ns (45.1 ns with the model) after the swap at
144 MHz and 46.9 ns (65.6 ns) at 160 MHz, inside the new window of 80.8 and
78.75 ns, with 28.7 and 13.15 ns of room at the worst. With the model the
second figure lies past the old 58.75 ns, which is why the window is now
3 ``clk_smp`` plus 3 ``clk_ring`` periods for every release (R44).


Reset trials and reset-length margins
-------------------------------------

The 100 ns minimums of ``rst_ring_n`` and ``rst_smp_n`` exist because a
cleared ring request can reach the ``clk_smp`` detector after it is
released and load the last transfer again. The earlier sweeps could not see
that load, because the last transfer before each reset carried the
configuration already in force, and their ladders stopped at 60 ns. Each
``rst_ring_n`` and ``rst_smp_n`` trial of the two reset sweeps now ends with a
``CLEAR`` after the counters have counted, and the counters are compared
with the model after the reset. Four trials of each reset in each sweep are
asserted 1 ns after a ``clk_ring`` edge with the node's request set, and
the ``rst_smp_n`` trials also check that the reload brings back the last
transfer's ``THR_INIT`` (6bc3563). A threshold load after adaptation was not
built as a trial: adaptation steps once per 4,096 samples, and a transfer
near a window's close cannot be placed by the model. The 62 trials across a
transfer in ``reset_sweep_config`` still end with their ``LOAD_THR``
transfer, whose repeat would not show.

A first pass of these ladders, on 2470df8, was stopped: runs with a 20 or 25
ns ``rst_smp_n`` in ``reset_sweep_crossing`` searched for a placement without
end and were killed by the kernel for memory (one at 18 GB). The search now
stops after 200,000 trials (ff7c666), and the ladders were run again.

On the model of c891b91 a 70 ns ``rst_ring_n`` loaded the last transfer
again at both speeds (160 MHz, crossing seed 1, trial 27, aimed): the
reset's own synchronizer and the request synchronizer both took their
change late, and the ``clk_smp`` side came out of reset on the edge at which
the cleared request arrived. On today's model ``make g2-reset-margins`` and
``make s160-reset-margins`` (seeds 1 to 16, model on, 1,728 runs each at
three jobs, 1,308 s and 1,415 s) give:

.. list-table:: lengths in ns
   :header-rows: 1

   * - reset
     - minimum
     - 144 MHz: longest failing, passes from, repeat up to
     - 160 MHz: longest failing, passes from, repeat up to
     - margin below the minimum
   * - ``rst_ring_n``
     - 100
     - 55, 60, 55
     - 55, 60, 55
     - 45
   * - ``rst_smp_n``
     - 100
     - 25, 30, none
     - 25, 30, none
     - no repeat at any length
   * - ``rst_mod_n``
     - 30
     - 15, 20, none
     - 10, 15, none
     - no repeat at any length

Every length from "passes from" to 120 ns passed all runs. The three bad
inputs failed as expected at both speeds: a ladder of ``rst_ring_n`` that
ends at 30 ns ("the longest length of the ladder, 30 ns, fails"), one from
55 to 65 ns without the model, where nothing fails, and one at 45 ns with
the minimum put there ("the last transfer loaded again at 45 ns, at or
above the specified minimum of 45 ns"). A repeated load at ``rst_smp_n``
would come before the reload, which loads the same held configuration, so
these sweeps can probably not show one for that reset; ``rst_mod_n`` does
not reach the ring node.


Sweeps
------

``make g2-uncertainty`` and ``make s160-uncertainty`` run every test of the
bench under the model at seeds 1 to 64, four single-thread runs at a time,
and end with a table of the failing seeds of each test. The sweeps on the
way, and the runs without the model that were added to them:

.. list-table::
   :header-rows: 1
   :widths: 20 14 28 28 10

   * - sweep
     - commit
     - 144 MHz
     - 160 MHz
     - time
   * - model, seeds 1 to 4, 12 tests
     - c891b91
     - 48 of 48
     - 38 of 48: ``swap`` and ``threshold_idle`` at every seed,
       ``resets`` at seeds 1 and 4
     - not recorded
   * - model, seeds 1 to 8, 12 tests
     - 239a092
     - 95 of 96: ``reset_sweep_config`` seed 8
     - 80 of 96: ``swap`` and ``threshold_idle`` at every seed
     - 51 s, 58 s
   * - model, seeds 1 to 64, 12 tests (the bench gained ``transfer_leave``
       while it ran)
     - 9b96230
     - 767 of 768: ``carrier_join`` seed 54
     - not run
     - 313 s
   * - model, seeds 1 to 64, 13 tests (release 1.1's bench patch changed
       while it ran; stopped after 533 runs)
     - 2d10545
     - ``transfer_leave`` seeds 3, 12 and 15 among the first 533 runs
     - not run
     - not recorded
   * - model, seeds 1 to 64, 13 tests
     - 8a0d42d
     - 832 of 832
     - 832 of 832
     - 210 s, 239 s
   * - no model, seeds 1 to 64, 13 tests
     - 8a0d42d with the release 1.3 form of ``workload``
     - 831 of 832: ``workload`` seed 54 (and ``reset_sweep_config`` seeds
       18 and 61 on release 1.3's bench, found earlier)
     - 832 of 832 (on 2d5d00c)
     - 234 s, 252 s
   * - no model, seeds 1 to 64, 13 tests
     - 9bab324 (final bench)
     - 832 of 832
     - 832 of 832
     - 163 s, 167 s
   * - model, seeds 1 to 64, 13 tests
     - d8ad696 (final bench)
     - 832 of 832
     - 832 of 832 (in the record run)
     - 244 s at three runs at a time, 205 s

Every failure in the table is traced above. The times are wall times of
``make`` on the machine shared with other runs. CI runs ``make ci-sync``:
the directed cases of both configurations and the sweep at seeds 1 and 2
of every test at both speeds, with its bad input, in 41 s.


144 MHz before and after
------------------------

Every configuration's bench, gate-level simulation, coverage and mutants
ran with the corrected bench on its released netlists (``signoff run
signoff/NAME.toml --only bench,gatesim,coverage,mutants --out
build/so-NAME -j 4``, three jobs for releases 1.0 and 1.1), and are compared
with the release runs of the same netlists on release 1.3's bench
(releases 1.0 and 1.1: the release run of release 1.1; release 1.2: its
release run; release 1.3: its record run). The mutants are drawn from the
RTL alike; three of them sit in the synchronizers, whose line numbers moved
with the model's block, and are otherwise the same.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - item
     - release 1.0 (``chabazite``)
     - release 1.1 (``chabazite_eco``)
     - release 1.2 (``chabazite_g3``)
     - release 1.3 (``chabazite_g2``)
   * - bench, before and after
     - 18 of 18; 18 of 18
     - 18 of 18; 18 of 18
     - 18 of 18; 18 of 18
     - 18 of 18; 18 of 18
   * - gate-level simulation
     - 24 of 24; 24 of 24
     - 24 of 24; 24 of 24
     - 24 of 24; 24 of 24
     - 24 of 24; 24 of 24
   * - coverage, lines and branches
     - 876 of 876 and 309 of 310; the same
     - 877 of 877 and 311 of 312; the same
     - 880 of 880 and 312 of 313; the same
     - 877 of 877 and 311 of 312; the same
   * - mutants caught, all and control
     - 30 of 30 and 20 of 20; the same, and each mutant caught before is caught after
     - 30 of 30 and 20 of 20; the same, and each mutant caught before is caught after
     - 30 of 30 and 20 of 20; the same, and each mutant caught before is
       caught after
     - 30 of 30 and 20 of 20; the same, and each mutant caught before is
       caught after
   * - run after (wall time)
     - 17 min 17 s on 9bab324
     - 18 min 8 s on 9bab324
     - 13 min 11 s on 5a86e1e
     - 13 min 30 s on 5a86e1e

Releases 1.2 and 1.3 were first run on ff7c666 with the same results. Their
first runs on 5a86e1e ended in errors of gate-level simulation and mutants
("No space left on device" while compiling) after the machine's disk had
filled; space was freed and both were run again, as given in the table. The speed grade's own items
passed on the layout of dab8964e before its record run (gate-level
simulation 26 of 28 and coverage and mutants, failing only on the stale
pending rows, which then went) and in its record run below.


Record run of release 1.4
-------------------------

A first record run, on a clean checkout of d8ad696, ended ``SIGNOFF FAIL
chabazite_s160: 28 passed; failed: design``: the design check counted 24
system tasks of the synchronizer model in the RTL files and 13 bench runs
where twelve are allowed. The model moved into the testbench and
``transfer_leave`` left the sign-off bench (9bab324), and the run was made
again. ``make s160-signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a clean
checkout of 9bab324 rebuilt the layout to its checksums and ended::

  SIGNOFF PASS chabazite_s160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  sign-off command             passed
  own scripts (s160-signoff-own) passed
  checks                       passed

in 32 min 49 s. The bench passed 18 of 18 items, gate-level simulation 24 of
24, coverage 100% of lines and 99.36% of branches, and the mutants 30 of 30
and 20 of 20; setup slack is +0.484 ns (func slow) and hold slack +0.070 ns
(shift and capture fast), as in the layout's first record run. The own
checks ran the sweep at seeds 1 to 64 (832 of 832, 205 s) and the directed
cases of the speed grade. Its excerpts are in ``doc/signoff-1.4``, and its
figures in ``runs/signoff.csv`` equal those of the earlier record run.

Rebuilds
--------

The model is simulation only and synthesis never defines it. On a clean
checkout of 9bab324, ``make eco-gds g3-gds g2-gds NUM_CORES=4`` rebuilt
releases 1.0, 1.1, 1.2 and 1.3 from synthesis to their committed checksums
in 14 min 24 s (``md5sum -c`` of ``eco/release_1.0.md5`` to
``eco/release_1.3.md5``: every final DEF and netlist OK), and the record run
of release 1.4 below rebuilt its layout to ``eco/release_1.4.md5``
(dab8964e and 94de4cac). No logic of the RTL changed, so release 1.4 keeps
its layout and checksums.


Differences of the testbench
----------------------------

``runs/release-1.4-bench.diff`` holds the differences of
``tb/chabazite_tb.sv`` and ``eco/tb.patch`` against release 1.3 (commit
eca0e14), written by ``make bench-diff``.

Open
----

- The full search of the locator is exercised by no case of today's model.
  The named changes of ``staggered_joins_resets27`` that made its joins
  stagger had stood over half a period (four of five now on time), and 15
  of the 20 of ``staggered_joins_rsc23`` are now on time; both pass, but
  neither staggers the joins as its trace did. The search stays, because
  the pattern lies inside the specified windows, and it was shown on the
  model of c891b91 (seven runs, listed above), whose copy is not part of
  the project.
- ``transfer_leave`` seeds 3, 12 and 15 on 2d10545 were traced with monitors
  and not reduced to named changes; ``lost_gray_value_cj54`` stands for the
  same fault of the model.
- The half-period rule of the model is a choice that includes the first
  stage's aperture with room; it is not derived from the kit's data of the
  flip-flop.
- In scan mode the argument that no first stage resolves late needs the
  tester to change a reset input away from a rising edge of ``scan_clk``;
  the specification lets it assert a reset in a capture cycle and gives no
  figure for that distance.
- The reset trials do not end with a threshold load after adaptation, the
  62 trials across a transfer in ``reset_sweep_config`` end with their own
  ``LOAD_THR`` transfer, whose repeat would not show, and a repeated load
  at ``rst_smp_n`` probably cannot show in these sweeps.
- The release run of release 1.4 is a step of its own after this record.

