Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. A second review of the
plan and the specification followed, and a third review took the plan's
section on the derivative with three generators, its order of work and its
locked limits (rows R26 to R30). A fourth review took the derivative's
first full pass and its closure (rows R31 to R35), and a fifth the plan to
lay release 1.1's sources out again as release 1.3 (rows R36 to R38). A
sixth review took the plan of the 160 MHz speed grade, release 1.4 (rows
R39 to R41), and a seventh the plan to complete release 1.4, its bench at
both speeds and its crossings under the synchronizer model (rows R42 to
R47). An eighth took the plan to tie the synchronizer model to the layout
before release 1.4 is released, with the constraints, the synchronizers'
RTL and the run records of release 1.4 (rows R48 to R52), and a ninth the
plan of release 1.5, the power recovery of the 160 MHz product (rows R53 to
R55). Each
row is a failing case that was shown,
its severity, the fix now in the specification or the reason for none, and
the testbench run or layout run that covers it. Runs of the testbench are
named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The weight was formed as -(1 - T/|x|) x and subtracted, so a peak of
       24576 with T = 16384 left at 32768: every peak grew by its excess.
     - serious
     - w = (1 - T/|x|) x, subtracted; the centre tap is real and positive at
       16384; an isolated peak leaves within 24 LSB of T.
     - bench ``isolated_peak``; model check of every sample in ``workload``
   * - R2
     - After a swap a generator still reads the old copy for up to 146
       cycles, and a ring write can land in it mid-pulse or on the address
       being read. Writes between arming and the start flag land in the
       copy about to become active.
     - serious
     - A copy is writable only when it is not active, no swap is armed and
       no pulse holds it. Other writes are dropped, counted and flagged.
     - bench ``swap``
   * - R3
     - rst_mod_n alone with write pointer 200 and read pointer 140 leaves
       372 entries in a 256-entry buffer. rst_smp_n alone replays 90 samples
       or leaves ready high while the read side is in reset.
     - serious
     - Each buffer is one reset unit, cleared on both sides through
       synchronizers, with ready low until both sides are out of reset.
     - bench ``resets``, ``reset_sweep_crossing``
   * - R4
     - rst_ring_n alone clears the request toggle, so the clk_smp side loads
       reset values or not depending on history. rst_smp_n alone leaves the
       datapath on defaults while the ring shows programmed values. An
       asynchronous reset can split a table write between copies.
     - serious
     - rst_ring_n holds the clk_smp transfer detector without a load. The
       release of rst_smp_n brings a full reload. Resets are synchronized
       on assertion too, so no SRAM write pin changes between edges.
     - bench ``reset_sweep_config``, ``single_domain``
   * - R5
     - Enabling carrier 3 while carriers 0 to 2 stream stalls the output or
       counts an underrun in every cycle until its buffer fills, and then
       slips on every idle cycle of its 150 MHz stream.
     - serious
     - Each carrier joins on its own at START_LEVEL, contributing zero and
       counting nothing until then, without moving the others.
     - bench ``carrier_join``, ``underrun``
   * - R6
     - Two generators' multipliers (about 7,200 cells) in a 703 x 100 um
       channel fill it to 160 to 200%, and sized channels no longer fit
       below the keep-out.
     - serious
     - Channels hold only the SRAM pin registers and control, sized from the
       netlist. Multipliers sit in a strip west of the east column.
     - layout run with the floorplan check
   * - R7
     - An advance of 0.8 ns built from tree cells is about 0.4 ns at the
       fast corner, so one target per group misses by 0.4 ns against the
       150 ps tolerance.
     - serious
     - Targets per corner: L - 0.8 ns slow, L - 0.4 ns fast.
     - latency script on the routed layout at both corners
   * - R8
     - SRAM write-port hold at the slow corner (0.85 to 1.07 ns) against a
       0.42 ns clock-to-Q leaves about 294 pins short by 0.55 to 0.7 ns with
       the write ports at L.
     - minor
     - Every SRAM port's clock pin is advanced. The remaining delay cells
       count against the hold-buffer budget.
     - hold-buffer area script
   * - R9
     - In scan shift every tree carries scan_clk, so functional crossing
       paths are hold-checked between trees of different insertion delay
       (about -0.35 ns in one example).
     - minor
     - The three trees are built to a common insertion delay, and hold
       repair covers the rest.
     - sign-off timing in shift at the fast corner
   * - R10
     - Metal1 rails and Metal5 straps over the whole core cross the
       keep-out, where only TopMetal1 power may go.
     - minor
     - No rows in the keep-out, and rails and Metal5 straps stop at its
       edges.
     - floorplan check (no cells, rows or Metal1 to Metal5 shapes in the
       keep-out)
   * - R11
     - A threshold step between the scaler start and the compare gives a
       weight of the wrong sign for a sample between the old and new
       thresholds.
     - minor
     - The threshold is registered beside each sample at the composite
       register, and both the compare and the scaler use it.
     - bench ``threshold_step``
   * - R12
     - The arm command reaches clk_smp in about 20 ns and a start flag can
       swap at once, but a "writable" state returned through two clk_ring
       flops is not usable until about 80 ns. A table write decoded two
       ring cycles behind the arm still sees the old shadow as writable and
       changes a tap of the pulse now in use.
     - serious
     - The ring node closes table and share writes in the cycle that
       decodes the SWAP write, and reopens them only on a status report
       that carries the sequence number of that transfer and shows the
       copy writable.
     - bench ``swap`` (writes directly behind the SWAP frame)
   * - R13
     - An asynchronous assertion of rst_ring_n just before a clk_ring edge
       changes the sources of the table write-pin registers while they are
       sampled, so tap 0x85 can be written to 0x05 in the active copy.
       rst_smp_n alone clears the buffer write side at any phase of
       clk_mod, and ready can fall inside the modulator's setup window.
     - serious
     - Every domain that a reset enters synchronizes its assertion as well
       as its release. Held handshake registers are never cleared by the
       other side's reset.
     - bench ``resets`` (ready changes only at clk_mod edges); sign-off
       crossings
   * - R14
     - Plan A is active in copy 1 while copy 0 is half written, and
       rst_smp_n alone returns the active copy to 0: traffic resumes with a
       pulse that is half plan B, and the rest of plan B overwrites plan A.
     - serious
     - The ring node keeps a record of the active copy from the status
       reports and restores it, with any armed swap, in the full reload. A
       swap that takes effect after the last report is applied to that
       record from the synchronized armed state. No peak is granted before
       the reload, because CTRL resets to 0.
     - bench ``single_domain``; bench ``swap`` (rst_smp_n swept across a
       swap)
   * - R15
     - A carrier in a TDMA gap for a whole window has zero signal energy,
       yet is charged its share of the error, so the threshold rises each
       window. With every carrier idle all budgets appear met and the
       threshold falls about 350 steps in a 10 ms gap.
     - serious
     - A carrier is active when its window energy exceeds ENERGY_FLOOR
       times 4096. Only active carriers are judged, the threshold is held
       when none is active, and steps are clamped to THR_MIN and THR_MAX.
     - bench ``threshold_idle``
   * - R16
     - rst_ring_n alone clears the energy shares in the register file while
       the datapath keeps running, so every carrier is charged no error and
       the threshold falls each window.
     - serious
     - Both copies' shares are held on the clk_smp side, loaded only by a
       transfer while the copy is writable, and untouched by rst_ring_n.
     - bench ``single_domain`` (a threshold step after rst_ring_n with the
       kept shares)
   * - R17
     - The planned Metal5 straps over the whole core, joined to every Metal1
       rail by via arrays, wall off Metal2 to Metal4 every 37.8 um: the
       first global route overflowed on 10,000 vertical edges.
     - serious
     - Metal5 straps stay over the SRAMs only, and the rails reach the
       TopMetal1 straps through via stacks. Static drop is then checked
       with the chip grid's landing points as sources.
     - layout run (first layout); sign-off ``ir``
   * - R18
     - A SWAP written shortly after an armed swap took effect was judged
       against the ring node's record of STATUS, which lagged the clk_smp
       side by up to 143 ns, so it armed nothing where it had to arm a new
       swap. Found after the RTL freeze by a testbench case that places the
       second SWAP in each clk_ring cycle of that window.
     - serious
     - The armed state crosses to clk_ring through its own synchronizer,
       and the node decides the arming from it and from a swap it is still
       sending. The case failed on the frozen RTL and passes since.
     - bench ``swap`` (the window sweep); own check under synchronizer
       uncertainty
   * - R19
     - The crossing paths were given their hold check in shift, but shift
       holds ``scan_en`` high, so the functional paths and the crossings
       between the three trees are timed in no mode where ``scan_clk``
       drives them all.
     - serious
     - Release 1.1 adds the capture mode: ``scan_mode`` high, ``scan_en``
       and the three resets free on ``scan_clk``.
     - sign-off of the ECO configuration, capture mode, both corners
   * - R20
     - Changing ``cfr_reset_sync``, the mode list or the flow's settings in
       place changes the inputs of every stage, so a clean build
       resynthesizes and lays out the block again and no ECO takes place.
     - serious
     - The released RTL, constraints and flow stay as they are. The change
       is a patch in ``eco/`` applied to a copy, the ECO stages start from
       the released routed database, and the ECO has its own sign-off
       configuration with a ``[frozen]`` table.
     - ``make signoff`` of release 1.0, then ``make signoff-eco``
   * - R21
     - Equivalence holds ``scan_mode`` at 0, where the bypass and the old
       ``stage2 | scan_mode`` agree, so an unpatched netlist passes against
       the new RTL.
     - serious
     - The ECO configuration holds only ``scan_en`` at 0, so the bypass is
       proved with ``scan_mode`` free, and the gate-level reset check
       stays.
     - sign-off ``equiv`` and ``rtl`` of the ECO; ``check-scan-reset`` and
       its bad input
   * - R22
     - In capture the reset inputs reach the reset pins through the bypass,
       and the only reset crossing entry is for ``func``, so the crossings
       check fails.
     - serious
     - A crossing entry of scheme ``other`` for the three resets in
       capture, with its reason.
     - sign-off ``crossings`` of the ECO
   * - R23
     - A repair that resizes or moves a cell of release 1.0 fails the frozen
       placement check, while ``except`` names only the ECO's own cells.
     - serious
     - The ECO's repair adds buffers only, with every other cell held. The
       removed cells are listed under ``except``.
     - sign-off ``frozen`` of the ECO
   * - R24
     - ``scan_mode`` falls with a reset asserted but no capture pulse since
       the shift. The domain's reset then follows the last stage, which
       holds scan data, so it can leave reset at once, unsynchronized, and
       the synchronizers of one reset input can disagree.
     - serious
     - A test ends with the three resets asserted through two capture
       pulses, held while ``scan_mode`` falls, then a power-up reset.
     - bench ``resets`` (scan exits with the last stages loaded 1 and 0)
   * - R25
     - ``rst_ring_n`` held through two capture pulses clears the ring
       node's transfer request at once, while the ``clk_smp`` request
       synchronizer still holds it. Released then, the ``clk_smp`` side
       loads the last configuration transfer again. Found on the patched
       RTL by the bench.
     - serious
     - A reset released in scan mode must have been held through three
       capture pulses, the counterpart of the functional 100 ns. The case
       at two pulses failed and is recorded in the run record of release
       1.1.
     - bench ``resets`` (rst_ring_n at three pulses)
   * - R26
     - The generator count is set by a define that the synthesis script
       never passes, and the testbench reads the count from the ID register
       and sets its model to match, so a build with two generators and seven
       SRAMs passes every check as the derivative with three.
     - serious
     - The count is set only by a patch on the derivative's copied sources.
       The derivative's testbench fails unless ``ID`` reads 0xCF03, and the
       locked limits hold the macro area to eight SRAMs (8 x 96,266.6 um2).
     - bench of the derivative (the ID case); sign-off goal
       ``macro_area_um2`` of ``chabazite_g3``
   * - R27
     - A script shared with the releases changes for the derivative, and
       release 1.1's layout is then compared with checksums taken after that
       change, since only release 1.0's were recorded.
     - serious
     - The checksums of release 1.1's final DEF and netlist from a clean
       build of its released commit are committed before any shared script
       changes, and ``make eco-gds`` and ``make signoff-eco`` check them.
     - ``make eco-gds`` on a clean checkout after each shared change
       (run record of the derivative's first pass)
   * - R28
     - The outline is fixed at the first placement, then placed reports call
       for RTL patches, and the outline goal sits in the project's own
       configuration, where it can be edited.
     - serious
     - The derivative's floorplan derives the outline from its netlist until
       the RTL freeze, which comes after the placed-timing patches. The
       outline then joins the locked limits as a ``die_area_um2`` goal.
     - run record of the derivative's first pass (freeze and outline);
       sign-off goals of ``chabazite_g3`` once the outline is locked
   * - R29
     - CI runs the flow, equivalence, the early sign-off and the floorplan
       check on release 1.0 only, so a fourth macro in the keep-out or an
       unconstrained third generator stays green until the full sign-off.
     - serious
     - CI runs those steps on the derivative in place of release 1.0, whose
       rebuild the checksums guard, and its measured time is stated.
     - CI
   * - R30
     - One release run with ``--record`` and ``--release`` together renews
       the record that it is judged against, so nothing shows that the
       figures reproduce.
     - serious
     - A run with ``--record``, a commit of its figures, then a run with
       ``--release`` from a clean checkout of that commit.
     - release run of 1.2
   * - R31
     - The back end builds func and shift scenes only, so the clock tree,
       routing and the routed repair never see capture, where the tightest
       hold of the block is and where ``scan_en`` is loaded.
     - serious
     - The derivative's back end times and repairs capture beside func and
       shift (``BACK_END_CAPTURE``), and every clock change is judged by
       capture fast hold too.
     - closure runs of the derivative (``runs/derivative-closure.rst``); the
       record and release runs of 1.2
   * - R32
     - The clock report judges a scheduled group by its mean, so read-data
       registers 339 ps late pass as met.
     - serious
     - Each SRAM clock pin and each read-data register gets its own verdict
       against its target, at each corner.
     - ``make test-clock-report`` (one SRAM pin moved two buffers up its
       tree fails); the clock report of every release
   * - R33
     - A late group is cured with a skew group of its own, which would need
       its own target, lockup latches on the chain links into it and
       insertion margin that ``clk_smp`` and ``scan_clk`` do not have.
     - serious
     - No new skew group. Late branches are cured where they are built: the
       tree's skew limit, registers moved to a leaf on their side of an
       SRAM, one buffer at each SRAM clock pin, and a root at the open end
       of each SRAM channel for the registers and SRAM pins inside it
       (``CHANNEL_CLOCK_ROOTS``), with the clock gates kept out of the
       channels.
     - closure runs of the derivative, runs 15 to 24
       (``runs/derivative-closure.rst``); the clock report of the record
       and release runs of 1.2
   * - R34
     - The flow's routed timing was 0.21 ns more optimistic than sign-off,
       so a layout that the flow passes fails sign-off.
     - serious
     - The routed stages take the LEF's cut resistance and capacitance per
       corner as sign-off does, and the global-route repair keeps a setup
       margin above the gap measured there.
     - ``make g3-correlation`` (``runs/derivative-correlation.rst``)
   * - R35
     - Which free generator takes a peak cannot be seen at the ports, and a
       reversed allocator passes every bench run.
     - moderate
     - The lowest-free rule stays in the specification and is checked by an
       assertion inside the allocator (``g3/rtl-allocator-check.patch``),
       which synthesis drops; the interface notes list the order as not
       observable.
     - ``make g3-test-bench`` (the reversed allocator fails on the
       assertion)
   * - R36
     - Pins identical to release 1.1 and channels sized by pin count cannot
       both hold in the east column: at the derivative's 45% track usage
       the table pair needs 44 channel rows and the delay line 22, which
       drops the delay line's pin edge from 616.14 to 480.06 um and takes
       ``out_*`` down with it, or leaves all 33 output pins facing the SRAM
       body and rising through the 8 um strip east of it.
     - serious
     - Macros and pins keep release 1.0's positions, taken from release
       1.1's layout (``g2/floorplan_1.1.txt``), and the clock tree is where
       the fix lies. No macro was moved. The generator pair's 37 um channel
       and the strip east of the column stay over their adjusted capacity,
       as in release 1.0, and are listed.
     - ``make g2-handoff`` (every pin of the 1.3 abstract against release
       1.1's, and ``out_data[0]`` moved by a track fails); global-route
       overflow of 1.3 (``signoff/pending``)
   * - R37
     - A counter saturation run in the released bench cannot finish:
       ``PEAKS_CANCELLED`` needs at least 65,535 x 64 = 4,194,240
       ``clk_smp`` cycles in one reset epoch with two generators (2,796,160
       with three), while the bench fails at 262,144 output samples per
       epoch, and ``make checks`` is also release 1.0's sign-off step.
     - serious
     - A long-run bench of its own (``tb/saturation_tb.sv``) checks the
       output against the reference model in a bounded window and reads
       the three counters at 0xFFFF and held there, by port traffic alone.
       It runs from ``make g2-saturation`` and ``make g3-saturation``,
       named in ``make g2-checks`` and ``make g3-checks`` and not in
       release 1.0's ``make checks``, and not in CI.
     - ``make g2-test-saturation-check`` and ``make
       g3-test-saturation-check`` (each counter made to wrap fails)
   * - R38
     - Release 1.2's layout is guarded by nothing, so a shared change made
       for 1.3 could move it unseen.
     - minor
     - The checksums of release 1.2's final DEF and netlist from the release
       build of ad438ea are in ``eco/release_1.2.md5``, checked by ``make
       g3-gds`` and ``make g3-signoff`` before any shared script changed.
     - ``make g3-gds`` after every shared change (``runs/`` release 1.3)
   * - R39
     - The functional constraints write their crossing and reset-input
       bounds as numbers (6.667 ns between ``clk_mod`` and ``clk_smp`` and
       for ``rst_mod_n`` and ``rst_smp_n``, 6.944 ns between ``clk_ring``
       and ``clk_smp`` and for ``rst_ring_n``), so a speed grade with only
       its clocks changed signs off with a Gray pointer that changes every
       6.0 ns bounded at 6.667 ns.
     - serious
     - The released constraints take the three periods as variables whose
       defaults are the released values, and derive every bound from them:
       the faster period of each pair, and for ``rst_smp_n`` the fastest of
       the three. The speed grade's constraints set 6.25, 6.0 and 20 ns and
       read the released file, which gives 6.0 and 6.25 ns. Releases 1.0 to
       1.3 rebuild to their checksums.
     - sign-off of ``chabazite_s160`` (its limits allow no maximum delay
       over 6.25 ns); ``make eco-gds``, ``make g3-gds`` and ``make g2-gds``;
       integration notes, release 1.4
   * - R40
     - The own bench runs start the bench without ``+period_ns``, so with
       the speed grade's ``clk_mod`` of 6.0 ns ``clk_smp`` falls back to
       6.944 ns; ``clk_ring``, reset pulses and windows are in nanoseconds,
       so the tests do not see the same cycles at both speeds, and the reset
       margins and the reload window rest on runs at 144 MHz.
     - serious
     - Every own bench run of the speed grade passes ``+period_ns=6.25``
       with ``clk_mod`` at 6.0 ns. The synchronizer-uncertainty sweep and
       the reset-length margins are run at 160 MHz and recorded beside the
       144 MHz figures, and the specification gives its nanosecond windows
       for both speeds. The saturation run stays a 144 MHz run of the same
       sources (``make g2-saturation``).
     - ``make s160-checks`` (the sweep at 160 MHz and its too-short
       ``rst_ring_n`` failing); reset-length margins of release 1.4
       (``runs/``)
   * - R41
     - One SRAM advance of 0.8 ns aimed at slow only, and a clock report
       that writes in 0.8 ns at slow and 0.4 ns at fast for the groups
       ``read_data`` and ``sram``, so a schedule for 6.25 ns cannot be
       derived without moving release 1.3's layout, and the trees below the
       channel roots meet their targets by chance.
     - serious
     - A schedule table per configuration gives each group or pin a target
       at each corner and its reason, and the tree step, the aim on the
       global routes, the clock report and the hand-off's schedule read it.
       The released configurations read a table of 0.8 and 0.4 ns and
       rebuild to their checksums. The speed grade's advance was derived
       from its first placement's SRAM paths (0.8 ns at slow, 0.35 ns at
       fast), no group was added, and its channel roots are aimed at their
       registers' targets.
     - clock report of ``chabazite_s160`` (pins within 50, 100 and 150 ps
       by group and corner); ``make s160-schedule-paths``; ``make eco-gds``,
       ``make g3-gds`` and ``make g2-gds``
   * - R42
     - The synchronizer model's choice followed each synchronizer's own
       input history from a fixed start value, so moving a wait by 5 to 75
       ns turned 14 of 32 runs from pass to fail; changing the seeding and
       the bench's waits before tracing would have let the failures of
       seeds 5 and 27 at 144 MHz and 6, 9 and 23 at 160 MHz escape.
     - serious
     - Every failure was traced on the model and bench of c891b91 before
       either changed, down to the synchronizer and the change that came
       late (``+sync_trace``), and reduced to a list of named changes that
       ``+sync_late`` replays. Each trace is kept as a directed case, and
       the failures found by the sweeps afterwards were traced the same
       way (``runs/release-1.4-sync.rst``).
     - ``make g2-sync-cases`` and ``make s160-sync-cases`` (and the own
       checks of both configurations); ``transfer_leave``
   * - R43
     - The reset-length margins passed ``rst_ring_n`` from 40 ns at 160
       MHz, though a cleared ring request can reach the ``clk_smp``
       detector after its release and load the last transfer again; the
       sweeps' last transfer before each reset carried the configuration
       in force, so the repeat was invisible, and the ladders stopped at
       60 ns.
     - serious
     - Each ``rst_ring_n`` and ``rst_smp_n`` trial ends with a ``CLEAR``
       after the counters have counted, some trials are aimed 1 ns after a
       ``clk_ring`` edge with the request set, and the ladders run to 120
       ns at seeds 1 to 16 and report the longest length with a repeated
       load and its margin below the minimum. A 55 ns ``rst_ring_n`` loaded
       the last transfer again at both speeds and 60 ns never did, so the
       100 ns minimum holds 45 ns of margin; ``rst_smp_n`` and
       ``rst_mod_n`` showed no repeat at any length.
     - ``make g2-reset-margins`` and ``make s160-reset-margins`` with their
       three bad inputs
   * - R44
     - The reload window after a swap was specified as 3 ``clk_smp`` plus 2
       ``clk_ring`` periods, while the node counts the swap's fall through
       a synchronizer that can take a cycle more, and the bench widened
       its check by that cycle under the model, so the check could never
       fail for it.
     - serious
     - The window is 3 ``clk_ring`` periods (60 ns) from the edge at which
       the swap takes effect, 3 ``clk_smp`` after the read of the sample
       with the start flag, in the specification, the interface and the
       integration notes for every release, and the bench judges
       it with no slack term. Every other window that the bench widens
       under the model is given with that cycle in the specification
       (Synchronizer cycle). With the model the armed swap came back 65.6
       ns after a swap at 160 MHz, past the old 58.75 ns.
     - ``swap`` (its reset sweep across a swap, every point at both
       speeds); specification
   * - R45
     - Running the scan-mode parts without the model was not available,
       and ``cfr_sync`` and the ring node have no ``scan_mode`` input.
     - serious
     - The model reads ``scan_mode`` through a reference inside its
       simulation-only block and takes no change late while it is high;
       no port changed. The scan-mode checks of release 1.1's bench patch
       allow no extra cycle.
     - ``resets`` (13 of 32 seeds failed at 160 MHz before);
       ``scan_request_144`` and ``scan_request_160``; release checksums
   * - R46
     - Independent choices for the nine bits of a Gray pointer gave values
       that silicon cannot give, such as a pointer one entry beyond the
       writer or running back.
     - lesser
     - The bits of one pointer share one choice per edge, and a change can
       be late only at an edge that it reaches within half a period. With
       independent choices the read side of ``workload`` seed 1 saw the
       write pointer run back 104 times, with shared ones never.
     - uncertainty sweep, seeds 1 to 64 at both speeds;
       ``lost_gray_value_cj54``
   * - R47
     - A design fix needs a directed test that fails before it, while the
       released products' benches must pass on their released netlists.
     - lesser
     - No failure was traced to the design, so only the simulation-only
       model changed in the RTL files and no erratum was needed; the speed
       grade keeps release 1.3's logic and layout.
     - the traces of ``runs/release-1.4-sync.rst``
   * - R48
     - The model took a change late only at an edge that it reached within
       half a receiving period (3.47 ns into ``clk_smp`` at 144 MHz),
       because the first stage's aperture was said to be far shorter. A
       change reaches the first stage after its path and the trees'
       difference, and the SDC bounds only the path, at 6.667 ns between
       ``clk_mod`` and ``clk_smp``, so a layout that passes sign-off could
       take a change one edge late 6.65 ns after it. Nothing tied the
       synchronizer table to the layout.
     - serious
     - One arrival figure per configuration in the specification
       (Synchronizer arrival), from 3.1 ns (releases 1.3 and 1.4) to 5.4
       ns (release 1.1). ``make sync-arrival`` measures the latest arrival
       at every first stage of the final layout at the slow and fast
       corners and fails above the figure; the model assumes exactly that
       figure.
     - ``make sync-arrival``, ``eco-sync-arrival``, ``g3-``, ``g2-`` and
       ``s160-sync-arrival`` on layouts rebuilt from committed files; the
       64-seed sweeps of all five configurations at their figures
   * - R49
     - A first fix bounded the paths into first stages in the speed
       grade's SDC at the figure with clock latency counted. Sign-off's
       crossing rule asks for ``set_max_delay -ignore_clock_latency`` with
       ``set_false_path -hold``, OpenSTA applies one path-delay exception
       per path, the locked ``max_delay_ns`` of 6.25 ns fails a 10 ns
       bound into ``clk_ring``, and the record check counts the
       exceptions.
     - serious
     - The SDC is unchanged. The figure is held by the own measurement in
       each configuration's own scripts, which moves no netlist or DEF.
     - sign-off of ``chabazite_s160``; release checksums of releases 1.0
       to 1.4
   * - R50
     - Every ``cfr_reset_sync`` first stage is fed from a reset port, whose
       ``-from`` exception outranks a ``-to`` pin exception, so a bound on
       the first stages would not apply there and ``rst_mod_n`` into the
       ``clk_smp`` synchronizer stays at 6.0 ns, path only.
     - serious
     - The measurement covers the seven reset synchronizers, from the
       port, and names the figure that each first stage was judged
       against. The longest such path is 1.854 ns (``rst_mod_n`` into
       ``clk_mod``, release 1.3, slow corner).
     - ``make sync-arrival`` of every configuration
   * - R51
     - Registers cleared by a reset launch a change through their
       asynchronous clear, which OpenSTA leaves out by default. On release
       1.0 a cleared read pointer reaches the ``clk_mod`` first stages
       about 5.5 ns after the reset synchronizer's edge, and R43's reset
       margins rest on such a change.
     - serious
     - The measurement enables the preset and clear arcs and counts the
       reset tree. The clear sets the latest arrival of every register
       crossing on every layout: 5.244 ns at release 1.0's worst first
       stage, whose data path alone gives 0.500 ns. The figures are set
       from it. Every
       figure plus the aperture stays below every receiving and writer
       period, so no window widens and no erratum is needed.
     - the measurement; the reset-length ladders with the new model
   * - R52
     - On a late choice the model held the first stage and read the input
       again at the next edge, so a pulse shorter than 1.5 receiving
       periods could vanish. The sweep's bad input, a 25 ns ``rst_ring_n``
       on the 20 ns ``clk_ring``, failed only that way, while in silicon
       both edges of the pulse take the same path.
     - serious
     - Each synchronizer input now arrives after a transport delay drawn
       per instance and run from zero to the figure, which keeps every
       value and the order of one bit's changes, and a choice per edge
       applies only to a change inside the 0.6 ns aperture. The bad input
       is a 15 ns ``rst_ring_n``, shorter than one ``clk_ring`` period.
     - uncertainty sweeps and their bad input; directed cases
       ``max_*_144`` and ``max_*_160``
   * - R53
     - The limits of the speed grade had no power table, so the
       configuration's own file could have measured power at the slow
       corner, where switching energy scales by about 0.81 and release 1.4
       unchanged gives about 83 mW, under the 90 mW goal. The workload's
       seed could be changed too, and the latency goal allowed 92 to 96
       cycles for a part that must stay cycle for cycle.
     - serious
     - The locked limits of ``chabazite_lp`` fix the power measurement to
       mode ``func``, corner ``typ_1p20V_25C`` and the run
       ``test=workload,seed=1``, bound ``workload_ns`` to 85,700 to
       85,900 ns and hold the latency at exactly 91 cycles. The
       configuration sets no power window of its own.
     - sign-off of ``chabazite_lp`` (goals, power)
   * - R54
     - The plan counted three quarters of the sequential power as
       recoverable, but the three units hold 20.14 of its 40.55 mW and
       parts of them load in every cycle (the threshold controller's energy
       terms and sums, its sample index and grant delays, the peak scaler's
       stages ahead of the flag). The carrier buffers' start flags, 1,024
       registers clocked on every write, were missed.
     - lesser
     - The levers gate only registers that hold their value in most
       cycles, form the flag where the power is registered and leave the
       two stages ahead of it ungated, and gate the start flags by groups
       of 32 entries by write address with their qualified crossing kept.
     - the power tables of releases 1.4 and 1.5 in the run record of
       release 1.5
   * - R55
     - A power estimate at placement has no clock tree: the clock network
       (17.49 mW in release 1.4) is three muxes and the gates there, so
       neither the trees' share of a lever nor the new gates' cost can be
       seen. The power table alone cannot give a figure per unit either,
       since every tree buffer and repair cell has a generated top-level
       name.
     - lesser
     - Each lever is judged on the clock-tree database with the workload
       run on that netlist and placement-estimated parasitics (``make
       lp-power-estimate``), and the sign-off power of the routed layout
       decides. The own breakdown gives registers and SRAMs by unit,
       tree cells by the unit of their sinks and the rest by kind (``make
       power-breakdown``).
     - the estimates and breakdowns in the run record of release 1.5
