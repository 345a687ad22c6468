Chabazite-CFR releases
======================

Releases 1.2.2 to 1.5.2: writes after a reload sent again
---------------------------------------------------------

Releases 1.2.2 (``chabazite_g3``), 1.3.2 (``chabazite_g2``), 1.4.2
(``chabazite_s160``) and 1.5.2 (``chabazite_lp``) are releases 1.2.1 to
1.5.1 with ``eco/ring_node_reload.patch`` in their sources, laid out again
from synthesis on the same outline, SRAMs, pins and grid, with the same
flow scripts and settings, except that release 1.4.2's eco stage hangs the
two generator channels' clock roots higher in their trees on the routed
layout (``flow/clock_roots.tcl``), since their table data came out up to
0.185 ns after its target without it. The patch removes a fault that releases 1.2.1
to 1.5.1 have (integration notes, Ring node faults and the releases that
mend them): a reload that ``rst_ring_n`` catches after the ``clk_smp`` side
has loaded it is sent again and makes copy 0 active, and a status report
taken between the two loads opened copy 0 to table and share writes. A
reload that starts before the first report after ``rst_ring_n`` now keeps
the writes closed until a report taken after its load has arrived. Every
other transfer keeps its cycle timing, so release 1.5.2 stays cycle for
cycle equal to release 1.4.2 at every port (``runs/ring-node-reload.rst``).

Each product had a record run: releases 1.2.2, 1.3.2 and 1.5.2 on
340973e, in a checkout whose ``build/`` started empty, and release 1.4.2 on
f2c572b, whose changed settings made its layout run again from synthesis.
Each layout was built at eight threads (``make <configuration>-gds
NUM_CORES=8``) and held to its checksums, then came the three parts of ``make
<configuration>-signoff``: the sign-off command with ``--record``, the own
scripts and the checks, with one product's own scripts and checks beside
the next product's sign-off command. Each ended ``SIGNOFF PASS`` with 29
checks passed (not applicable: frozen, rebuilt, levels, faults, record),
and its own scripts and checks passed.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.2.2
     - 1.3.2
     - 1.4.2
     - 1.5.2
   * - power, typical corner, workload
     - at most 90.0 mW (1.5.2, at 160 MHz)
     - 99.32 mW
     - 94.67 mW
     - 101.42 mW
     - 73.20 mW
   * - setup, every mode and corner
     - slack at least 0
     - +0.675 ns
     - +0.411 ns
     - +0.386 ns
     - +0.426 ns
   * - hold, every mode and corner
     - slack at least 0
     - +0.090 ns
     - +0.074 ns
     - +0.048 ns
     - +0.061 ns
   * - insertion delay and skew outside the schedule, slow
     - at most 2.7 and 0.6 ns
     - 2.350 and 0.299 ns
     - 2.298 and 0.186 ns
     - 2.044 and 0.261 ns
     - 2.374 and 0.221 ns
   * - scheduled pins, both corners
     - within 150 ps of the target
     - 0 of 272 off, worst +130 ps
     - 0 of 238 off, worst +108 ps
     - 0 of 238 off, worst +132 ps
     - 0 of 238 off, worst +106 ps
   * - synchronizer arrival
     - within the figure
     - 3.243 of 3.3 ns
     - 3.178 of 3.2 ns
     - 3.115 of 3.2 ns
     - 3.113 of 3.2 ns
   * - hold buffers
     - under 8% of standard-cell area
     - 1.15%
     - 0.63%
     - 0.56%
     - 0.63%
   * - static IR drop
     - at most 3% per rail
     - 0.14%
     - 0.14%
     - 0.14%
     - 0.14%
   * - global routing
     - listed where over the adjusted capacity
     - 47 edges by 106 tracks
     - 255 edges by 610 tracks
     - 88 edges by 189 tracks
     - 91 edges by 226 tracks
   * - final DEF and netlist md5
     - ``eco/release_1.x.2.md5``
     - ecbf6b93, 42a66c1f
     - 8ee0ef1e, 6d7160ae
     - 929ac021, 923e861d
     - 585002c0, a250afb2

All four have DRC, LVS and antenna clean, no slew, capacitance or fanout
violation, and a latency of 91 cycles; the power of releases 1.2.2 and
1.3.2 is at 144 MHz and has no limit.

Releases 1.2.1 to 1.5.1: the ring node mended
---------------------------------------------

Releases 1.2.1 (``chabazite_g3``), 1.3.1 (``chabazite_g2``), 1.4.1
(``chabazite_s160``) and 1.5.1 (``chabazite_lp``) are releases 1.2 to 1.5
with ``eco/ring_node_fix.patch`` in their sources, laid out again from
synthesis on the same outline, SRAMs, pins and grid. The mend removes three
faults that every earlier release has (integration notes, Ring node faults
and the releases that mend them): a ``SWAP`` refused its arm behind one
that armed nothing, writes opened behind a ``SWAP`` decoded during
``rst_smp_n``, and a reload lost to an ``rst_ring_n`` right after the
release of ``rst_smp_n``. Every transfer that the faults do not touch keeps
its cycle timing but one: a reload that ``rst_ring_n`` catches after the
``clk_smp`` side has loaded it is sent again, which releases 1.2 to 1.5 do
not do, and the writes that a report taken between the two loads opens are
the fault that releases 1.2.2 to 1.5.2 mend. Release 1.5.1 stays cycle for
cycle equal to release 1.4.1 at every port. The clock trees of releases 1.3.1 to 1.5.1 make weak
cells on long nets size 4, and the aim of the channel roots on the global
routes no longer moves a root where that makes other registers later
(``runs/ring-node-mend.rst``).

Each product had a record run, ``make <configuration>-signoff NUM_CORES=8
SIGNOFF_ARGS=--record``, in a checkout where its layout had been built at
eight threads, and each ended ``SIGNOFF PASS`` with 29 checks passed (not
applicable: frozen, rebuilt, levels, faults, record). Release 1.3.1's own
scripts and checks were run again after the arrival figures and the
scan-reset check's expected lines were corrected, and passed.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.2.1
     - 1.3.1
     - 1.4.1
     - 1.5.1
   * - power, typical corner, workload
     - at most 90.0 mW (1.5.1, at 160 MHz)
     - 100.31 mW
     - 93.44 mW
     - 99.56 mW
     - 74.52 mW
   * - setup, every mode and corner
     - slack at least 0
     - +0.943 ns
     - +0.591 ns
     - +0.325 ns
     - +0.330 ns
   * - hold, every mode and corner
     - slack at least 0
     - +0.048 ns
     - +0.075 ns
     - +0.070 ns
     - +0.071 ns
   * - insertion delay and skew outside the schedule, slow
     - at most 2.7 and 0.6 ns
     - 2.451 and 0.353 ns
     - 2.314 and 0.317 ns
     - 2.303 and 0.259 ns
     - 2.313 and 0.286 ns
   * - scheduled pins, both corners
     - within 150 ps of the target
     - 0 of 272 off, worst +103 ps
     - 0 of 238 off, worst +112 ps
     - 0 of 238 off, worst -94 ps
     - 0 of 238 off, worst -90 ps
   * - synchronizer arrival
     - within the figure
     - 3.116 of 3.2 ns
     - 3.496 of 3.5 ns
     - 3.030 of 3.1 ns
     - 3.234 of 3.3 ns
   * - hold buffers
     - under 8% of standard-cell area
     - 0.75%
     - 0.66%
     - 0.60%
     - 0.56%
   * - static IR drop
     - at most 3% per rail
     - 0.15%
     - 0.13%
     - 0.15%
     - 0.15%
   * - global routing
     - listed where over the adjusted capacity
     - 229 edges by 528 tracks
     - 101 edges by 275 tracks
     - 174 edges by 383 tracks
     - 119 edges by 277 tracks
   * - final DEF and netlist md5
     - ``eco/release_1.x.1.md5``
     - b8c8638c, 65261034
     - 90d7497f, 93847771
     - 7024b2ef, 33c331e7
     - d2357ef8, 40797ed4

All four have DRC, LVS and antenna clean, no slew, capacitance or fanout
violation, and a latency of 91 cycles; the power of releases 1.2.1 and
1.3.1 is at 144 MHz and has no limit. A checkout of b9fa4ca builds these
four. Releases 1.2 to 1.5 as released are described below, and a checkout
of each one's release commit builds it.

Release 1.5: power recovery of the 160 MHz product
--------------------------------------------------

Release 1.5 is ``chabazite_lp``: release 1.4 with clock gates on the
registers that hold their value in most cycles, cycle for cycle the same at
every port, with release 1.4's clocks, constraints, outline, SRAMs, pins and
power grid. Its RTL changes are three patches over release 1.4's sources in
``lp/``, one per unit, which the released configurations do not build: the
peak scaler's stages load only for a sample above the threshold, the ring
node's and the threshold controller's registers load only on their events,
and each carrier buffer's start flags are gated by groups of 32 entries.
Its clock trees place each gate at the centre of its registers and size each
leaf for 0.2 ns of slew at the slow corner (``runs/release-1.5.rst``).

Its record run, ``make lp-signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a
clean checkout of 696ee78, ended ``SIGNOFF PASS chabazite_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, with its own
scripts and checks passing (the per-pin clock report with the 72 gates,
the arrival measurement at 3.040 ns against 3.1 ns, the power breakdown,
the saturation run on the gated counters and the gated units' cases
included), in 48 minutes. The release run, ``make lp-signoff NUM_CORES=8
SIGNOFF_ARGS=--release`` on a clean checkout of cc48b08 with an empty
``HOME``, ended ``SIGNOFF PASS chabazite_lp: 30 passed; not applicable:
frozen, rebuilt, levels, faults``, with its own scripts and checks passing
(2,118 s), on the same layout and with the same figures; the excerpts in
``doc/signoff-1.5`` are from it.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.5
   * - power, typical corner, workload run at 160 MHz
     - at most 90.0 mW
     - 72.58 mW (release 1.4: 102.01 mW)
   * - workload length and latency
     - 85,700 to 85,900 ns; 91 cycles
     - 85,804 ns; 91 cycles
   * - setup, func, shift and capture, slow, typical and fast
     - slack at least 0
     - +0.353 ns (func slow); func fast +1.990, shift +27.401 and capture
       +24.669 ns at slow
   * - hold
     - slack at least 0
     - +0.070 ns (func, shift and capture fast)
   * - insertion delay, slow corner
     - at most 2.7 ns
     - 2.239 ns worst (``clk_mod``); ``clk_smp`` 1.995, ``clk_ring`` 1.842,
       ``scan_clk`` 2.142 ns
   * - skew outside the schedule, slow corner
     - at most 0.6 ns
     - 0.239 ns worst (``scan_clk``)
   * - scheduled latencies
     - every scheduled pin within 150 ps at both corners
     - 0 of 238 off; worst 149 ps at slow (generator 0's table data), 77 ps
       at fast; 172 of 238 within 50 ps at slow
   * - hold buffers
     - under 8% of standard-cell area
     - 0.64%
   * - static IR drop
     - at most 3% per rail
     - 0.12%
   * - pins
     - those of release 1.1
     - all 234 pins and 379 shapes equal to release 1.1's abstract
   * - DRC, LVS, antenna
     - clean
     - clean

The layout (final DEF md5 de7f996c, netlist bc2822ad) is held to
``eco/release_1.5.md5`` by ``make lp-gds``. On a clean checkout of 77407ce, ``make eco-gds
g3-gds g2-gds s160-gds`` rebuilt releases 1.0 to 1.4 from synthesis to their
checksums; moved to ab78444 and then to 696ee78, where the changed placement,
clock-tree and routing stages ran again, all five stayed at them.

Hand-off views
~~~~~~~~~~~~~~

``make lp-handoff`` builds the views from the release's database into
``build/lp/handoff`` and its tables into ``doc/handoff-1.5``; none of the
views is committed. In the record run's checkout it passed its views and
timing read-back (hand-off slacks equal to sign-off's), clock report, skew
schedule and abstract check; the tables in ``doc/handoff-1.5`` were written
again there once its tree was clean, so that they name 696ee78 alone. What
chip integration replaces is in the
release 1.5 section of ``doc/integration.rst``.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - target
   * - layout and abstract
     - ``chabazite.gds``, ``chabazite.lef``
     - ``make lp-handoff-views``
   * - netlist with scan
     - ``chabazite.v``
     - ``make lp-handoff-views``
   * - parasitics, slow and fast corners
     - ``chabazite_slow.spef``, ``chabazite_fast.spef``
     - ``make lp-handoff-views``
   * - constraints, func, shift and capture
     - ``chabazite_func.sdc``, ``chabazite_shift.sdc``,
       ``chabazite_capture.sdc``
     - ``make lp-handoff-views``
   * - timing views, each mode at slow and fast
     - ``chabazite_<mode>_slow.lib``, ``chabazite_<mode>_fast.lib``
     - ``make lp-handoff-views``
   * - skew schedule with measured latencies
     - ``chabazite_schedule.txt``
     - ``make lp-handoff-schedule``

Release 1.4: the 160 MHz speed grade
------------------------------------

Release 1.4 is ``chabazite_s160``: release 1.3's logic, outline, SRAMs
and pins, closed at ``clk_smp`` 6.25 ns and ``clk_mod`` 6.0 ns. Its
constraints read the released ones with the periods set, so every crossing
and reset bound follows the faster period of its pair (6.0 and 6.25 ns).
Its schedule table keeps the SRAM advance at 0.8 ns at slow and gives
0.35 ns at fast, as derived from its first placement's SRAM paths, and its
setup margins of 0.25 ns at placement and on the global routes come from
its own correlation (``runs/release-1.4.rst``).

Its first record run, on eef259a, ended ``SIGNOFF OPEN``: two tests of the
then locked testbench planned in samples what took a fixed time in
nanoseconds and failed at 160 MHz. The testbench now derives those plans
from the three periods, and every failure under the synchronizer model was
traced (``runs/release-1.4-sync.rst``). Its record run, on a clean checkout
of 9bab324, ended ``SIGNOFF PASS``. Before release, the synchronizer model
was tied to the layout: the specification states an arrival figure for
each configuration (3.1 ns for release 1.4), ``make s160-sync-arrival``
measures every synchronizer's first stage on the final layout with its
clock and reset trees against it (3.057 ns at worst), and the model delays
each synchronizer input by up to that figure (``runs/release-1.4-arrival.rst``).
No window of the specification's Synchronizer cycle table changed.

The release run, ``make s160-signoff NUM_CORES=8 SIGNOFF_ARGS=--release``
on a clean checkout of 722e9d6 with an empty ``HOME``, ended ``SIGNOFF PASS
chabazite_s160: 30 passed; not applicable: frozen, rebuilt, levels,
faults``, with its own scripts (the arrival measurement included) and
checks passing (1,660 s). Its figures equal the record run's.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.4 (release run)
   * - setup, func, shift and capture, slow, typical and fast
     - slack at least 0
     - +0.484 ns (func slow); func fast +2.132, shift +27.473 and capture
       +24.636 ns at slow
   * - hold
     - slack at least 0
     - +0.070 ns (shift and capture fast); func fast +0.076 ns
   * - insertion delay, slow corner
     - at most 2.7 ns
     - 2.266 ns worst (``scan_clk``); ``clk_smp`` 2.077, ``clk_mod``
       2.242, ``clk_ring`` 2.128 ns
   * - skew outside the schedule, slow corner
     - at most 0.6 ns
     - 0.156 ns worst (``scan_clk``)
   * - scheduled latencies
     - every scheduled pin within 150 ps at both corners
     - 0 of 238 off; worst 67 ps at slow (delay line ``B_CLK``), 49 ps at
       fast; 236 of 238 within 50 ps at slow, all 238 at fast
   * - hold buffers
     - under 8% of standard-cell area
     - 0.65%
   * - static IR drop
     - at most 3% per rail
     - 0.14%
   * - power, typical corner, workload run at 160 MHz
     - reported
     - 102.01 mW
   * - pins
     - those of release 1.1
     - all 234 pins equal to release 1.1's abstract
   * - DRC, LVS, antenna
     - clean
     - clean

The layout (final DEF md5 dab8964e, netlist 94de4cac) is held to
``eco/release_1.4.md5`` by ``make s160-gds``, and the release run rebuilt it
to them. On a clean checkout of 45605e2, ``make eco-gds g3-gds g2-gds
s160-gds`` rebuilt releases 1.0 to 1.4 from synthesis to their checksums,
and no later commit changed an input of a layout stage.

Hand-off views
~~~~~~~~~~~~~~

``make s160-handoff`` builds the views from the release's database into
``build/s160/handoff`` and its tables into ``doc/handoff-1.4``; none of the
views is committed. In the release run's checkout it passed its views and
timing read-back, clock report, skew schedule and abstract check. What chip integration replaces is in the release 1.4
section of ``doc/integration.rst``.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - target
   * - layout and abstract
     - ``chabazite.gds``, ``chabazite.lef``
     - ``make s160-handoff-views``
   * - netlist with scan
     - ``chabazite.v``
     - ``make s160-handoff-views``
   * - parasitics, slow and fast corners
     - ``chabazite_slow.spef``, ``chabazite_fast.spef``
     - ``make s160-handoff-views``
   * - constraints, func, shift and capture
     - ``chabazite_func.sdc``, ``chabazite_shift.sdc``,
       ``chabazite_capture.sdc``
     - ``make s160-handoff-views``
   * - timing views, each mode at slow and fast
     - ``chabazite_<mode>_slow.lib``, ``chabazite_<mode>_fast.lib``
     - ``make s160-handoff-views``
   * - skew schedule with measured latencies
     - ``chabazite_schedule.txt``
     - ``make s160-handoff-schedule``

Release 1.3: release 1.1 laid out again
---------------------------------------

Release 1.3 is ``chabazite_g2``: the design of release 1.1, with its ID
0xCF02, latency, function and register map, laid out again from synthesis
with the derivative's back end. Its outline, macros and pins are release
1.1's, and its abstract is identical to release 1.1's, so it replaces
release 1.1 at chip level. It supersedes releases 1.0 and 1.1 for new
integrations, because their layouts miss the per-pin clock report. Tags do
not land, so the release is named by the commit that holds its figures:
release 1.3 is commit eca0e14, the layout of final DEF md5 3a29aaa3 and
netlist md5 cca8a193, whose checksums are in ``eco/release_1.3.md5`` and are
checked by ``make g2-gds`` and ``make g2-signoff``.

Its record run, ``make g2-signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a
clean checkout of commit ba4f15b, ended ``SIGNOFF PASS chabazite_g2: 29
passed; not applicable: frozen, rebuilt, levels, faults, record``, with every
own script and check passing, the per-pin clock report and the saturation
run included. Its figures, excerpts, picture and hand-off tables were
committed at eca0e14. The release run, ``make g2-signoff NUM_CORES=8
SIGNOFF_ARGS=--release`` on a clean checkout of eca0e14, ended ``SIGNOFF
PASS chabazite_g2: 30 passed; not applicable: frozen, rebuilt, levels,
faults`` in 20 minutes, with the own scripts and checks passing, on a layout
identical to the record run's (final DEF md5 3a29aaa3, netlist cca8a193).
In the same checkout ``make g2-handoff`` passed, and ``make eco-gds`` and
``make g3-gds`` rebuilt releases 1.0 (0fa17133, 644c362a), 1.1 (c3b827be,
8eef0768) and 1.2 (db6f5666, eee17212) from synthesis to their committed
checksums. The hand-off tables in ``doc/handoff-1.3`` are from that
checkout.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.3 (record run)
   * - setup and hold, func, shift and capture, slow, typical and fast
     - slack at least 0
     - +0.656 ns (func slow) and +0.076 ns (func fast) worst
   * - insertion delay, slow corner
     - at most 2.7 ns
     - 2.154 ns worst (``clk_mod``); ``clk_smp`` 1.986 ns, ``clk_ring``
       1.755 ns, ``scan_clk`` 2.116 ns
   * - skew outside the schedule, slow corner
     - at most 0.6 ns
     - 0.301 ns worst (``scan_clk``)
   * - scheduled latencies
     - every scheduled pin within 150 ps at both corners
     - 138 ps worst at slow, 97 ps at fast
   * - hold buffers
     - under 8% of standard-cell area
     - 0.59%
   * - static IR drop
     - at most 3% per rail
     - 0.13% (VDD), 0.11% (VSS)
   * - power, typical corner, workload run
     - reported
     - 91.69 mW

``make g2-handoff`` writes the views into ``build/g2/handoff``, with the
file names of release 1.1 and the capture mode included, and its tables
are in ``doc/handoff-1.3``. On the record build it passed its views and
timing read-back, clock report, skew schedule and abstract check, the
comparison of every pin with release 1.1's abstract included, and did so
again on the release build. What chip
integration replaces is in the release 1.3 section of
``doc/integration.rst``.

Still open in release 1.3: the last global route passes the adjusted
capacity on 138 gcell edges by 398 tracks, none over its free tracks, with
detailed routing clean, where release 1.0's layout passes it on 151 edges
(``signoff/pending``); one reset tree net, routed at twice the spacing, is
flagged by the router's repair as open to crosstalk, which sign-off does
not check. The run record is ``runs/release-1.3.rst``.

Release 1.2: the derivative with three generators
-------------------------------------------------

Release 1.2 is the derivative ``chabazite_g3``: three generators and eight
SRAMs, with the ports, modes and function of release 1.1, its RTL frozen at
commit 1a139e1 and its die at 1961.28 x 1636.74 um. Tags do not land, so the
release is named by commit: release 1.2 is commit ad438ea, the layout of
final DEF md5 db6f5666 and netlist md5 eee17212.

Its record run, ``make g3-signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a
clean checkout of commit cc5eb72, ended ``SIGNOFF PASS chabazite_g3: 29
passed; not applicable: frozen, rebuilt, levels, faults, record``, with every
own script and check passing, the per-pin clock report included. Its
figures, excerpts, layout picture and hand-off tables were committed at
ad438ea. The release run, ``make g3-signoff NUM_CORES=8
SIGNOFF_ARGS=--release`` on a clean checkout of ad438ea, ended ``SIGNOFF PASS
chabazite_g3: 30 passed; not applicable: frozen, rebuilt, levels, faults``,
with the own scripts and checks passing, on a layout identical to the record
run's (final DEF md5 db6f5666, netlist eee17212).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.2
   * - setup and hold, func, shift and capture, slow, typical and fast
     - slack at least 0
     - +0.903 ns and +0.085 ns worst
   * - insertion delay, slow corner
     - at most 2.7 ns
     - 2.554 ns worst (``clk_mod``); ``clk_smp`` 2.132 ns, ``scan_clk``
       2.515 ns
   * - skew outside the schedule, slow corner
     - at most 0.6 ns
     - 0.391 ns worst (``scan_clk``)
   * - scheduled latencies
     - every scheduled pin within 150 ps at both corners
     - 56 ps worst at slow, 79 ps at fast
   * - hold buffers
     - under 8% of standard-cell area
     - 0.55%
   * - static IR drop
     - at most 3% per rail
     - 0.13%
   * - power, typical corner, workload run
     - reported
     - 100.27 mW

What differs for chip integration (eight SRAMs, ID 0xCF03, outline, pin
positions, latency, power, IR drop and the schedule) is in the derivative's
section of ``doc/integration.rst``. ``make g3-handoff`` writes the views
into ``build/g3/handoff``, with the same file names as release 1.1 and the
capture mode included, and its tables are in ``doc/handoff-g3``; on the
record run's build it passed its views and timing read-back, clock report,
skew schedule and abstract check. Each timing view is written in a session
that holds its own corner alone.

Still open in release 1.2: the last global route passes the adjusted
capacity on 107 gcell edges by 288 tracks, none over its free tracks, with
detailed routing clean (``signoff/pending``); one reset tree net is flagged
by the router as open to crosstalk, which sign-off does not check; the
counters' saturation is not reached in simulation. The closure is recorded
in ``runs/derivative-closure.rst`` and ``runs/derivative-correlation.rst``.

Releases 1.0 and 1.1 were rebuilt by ``make eco-gds NUM_CORES=4`` on a clean
checkout of commit ad438ea, the release run's commit and after the last
change to the shared flow scripts (2775843), to their committed checksums
(1.0: final DEF 0fa17133, netlist 644c362a; 1.1: c3b827be, 8eef0768). Their
own scripts fail on the per-pin clock report only, at the slow corner in
func, as listed in ``signoff/pending``: 21 read-data registers more than
150 ps late, worst ``g_generator[1].u_pulse_gen.tap_data[2]`` at 2.292 ns
(1.0) and 2.293 ns (1.1) against 2.060 ns; their hold buffers (0.59%) and
utilization (55.50% and 55.51%) pass. The flow scripts of commit 0b5f010,
which restructure ``flow/cts.tcl`` and move a default into
``flow/settings.mk``, rebuilt releases 1.0 and 1.1 from synthesis to the
same checksums and the derivative to the release 1.2 layout (final DEF
db6f5666, netlist eee17212), in a working copy that held those files.

Release 1.1
-----------

Release 1.1 makes the three resets controllable in a scan test and times
the capture cycles. While ``scan_mode`` is high, each internal reset now
follows its reset input directly, the reset synchronizers being bypassed,
so a capture cycle can clear any domain and the reset pins and reset trees
can be tested. The capture mode (``constraints/chabazite_capture.sdc``)
holds ``scan_mode`` high and times ``scan_en`` and the three resets as
inputs on ``scan_clk``, with recovery and removal at every reset pin.
Functional behaviour is unchanged. A reset released in scan mode must have
been held through three capture pulses, and a test ends with the three
resets asserted through two capture pulses before ``scan_mode`` falls and
a power-up reset after it (specification, Test).

Release 1.1 is an ECO on the routed database of release 1.0. The patches
in ``eco/`` apply to a copy of the sources, and two layout stages change
only the seven reset gates behind the synchronizers and add buffers. The
frozen check holds ports, pins, pin order, outline, clock tree and
placement to release 1.0: 37 cells added, 11 removed (listed), none
resized or moved, 80 nets rerouted. Its release run, ``make signoff-eco NUM_CORES=8
SIGNOFF_ARGS=--release`` in a clean checkout of commit e3c5661, ends
``SIGNOFF PASS chabazite_eco: 31 passed`` with every own script and check
passing in all three modes, after ``make signoff`` of release 1.0 passed
unchanged in the same checkout. The ECO's goals on the frozen figures (none
resized or moved, at most 11 removed and 40 added) were added after that
run, and a second release run at commit 9ed4e9a passed them with the same
verdict. The excerpts in ``doc/signoff-1.1`` and
the tables in ``doc/handoff-1.1`` are from that run and its layout.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.1
   * - setup and hold, func, shift and capture, slow, typical and fast
     - slack at least 0
     - +0.679 ns and +0.030 ns worst (hold: capture fast)
   * - recovery and removal, capture
     - slack at least 0
     - +23.465 ns and +0.228 ns
   * - insertion delay and skew, slow corner, every mode
     - at most 2.7 ns and 0.6 ns
     - 2.42 ns and 0.36 ns worst (scan_clk)
   * - scheduled latencies
     - every scheduled pin within 150 ps at both corners
     - missed at slow: 21 read-data registers up to 233 ps late (SRAM pins
       within 64 ps), found after the release by the per-pin clock report
   * - hold buffers
     - under 8% of standard-cell area
     - 0.59%
   * - mutants caught, coverage
     - 85% of 30, 70% of 20; 90%
     - 100%, 100%; 100%, 99.68%

The hand-off views of release 1.1 are written by ``make eco-handoff`` into
``build/eco/handoff``, with constraints and timing views for all three
modes.

Known limitations of release 1.1, beyond those of release 1.0 below that
still hold:

* A test that ends without the two capture pulses is specified but not
  simulated.
* The capture timing views carry the resets' recovery and removal checks
  as ``setup_rising`` and ``hold_rising`` arcs, as the timing-model writer
  labels them. The integration notes say so.
* The gate-level reset check reads asynchronous clears only. The bypass
  of ``u_reset_sync_ring_in_smp``, whose output the ``clk_smp`` side
  samples, rests on the bench and on the equivalence proof.

Release 1.0
-----------

Release 1.0 is the first signed-off layout of Chabazite-CFR: the block with
two pulse generators and seven SRAMs in the frozen outline of 1854.24 x
1549.80 um on IHP SG13G2. It is commit ed955b3. Its release run, ``make
signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` in a clean checkout, ends
``SIGNOFF PASS chabazite: 30 passed`` with every own script and check
passing, and ``make handoff`` in the same checkout passes its views,
timing read-back, clock report, skew schedule and abstract check. The
layout is built from the same inputs as that of commit ddf0b7e, whose
closing run recorded the figures, and the release run reproduced them.
The excerpts in ``doc/signoff`` and the tables in ``doc/handoff`` are from
the release run.

Contents
~~~~~~~~

``make handoff`` writes the release views into ``build/handoff``. The
integration notes name each view by mode and corner and give the pin
table, the constraints' references, the skew schedule, the scan protocol,
power, the IR-drop assumption and the ECO procedure.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout and abstract
     - ``chabazite.gds``, ``chabazite.lef``
   * - netlist with scan
     - ``chabazite.v``
   * - parasitics, slow and fast corners
     - ``chabazite_slow.spef``, ``chabazite_fast.spef``
   * - constraints, func and shift
     - ``chabazite_func.sdc``, ``chabazite_shift.sdc``
   * - timing views, func and shift at slow and fast
     - ``chabazite_func_slow.lib``, ``chabazite_func_fast.lib``,
       ``chabazite_shift_slow.lib``, ``chabazite_shift_fast.lib``
   * - skew schedule with measured latencies
     - ``chabazite_schedule.txt``

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0
   * - latency
     - at most 96 cycles
     - 91 cycles
   * - throughput
     - 1,000 samples per 1,000 cycles
     - 1,000
   * - setup and hold, both modes, slow, typical and fast corners
     - slack at least 0
     - +0.679 ns and +0.077 ns worst
   * - insertion delay and skew, slow corner
     - at most 2.7 ns and 0.6 ns
     - 2.42 ns and 0.36 ns worst (scan_clk)
   * - scheduled latencies
     - every scheduled pin within 150 ps at both corners
     - missed at slow: 21 read-data registers up to 233 ps late (SRAM pins
       within 64 ps), found after the release by the per-pin clock report
   * - hold buffers
     - under 8% of standard-cell area
     - 0.59%
   * - static IR drop
     - at most 3% per rail
     - 0.11% VDD, 0.09% VSS
   * - DRC, LVS, antennas
     - clean
     - clean
   * - mutants caught
     - 85% of 30, 70% of 20
     - 100%, 100%
   * - coverage, lines and branches
     - 90%
     - 100%, 99.68%
   * - power, typical corner, workload run
     - reported
     - 93.4 mW

Known limitations
~~~~~~~~~~~~~~~~~

* SRAM contents are lost in a scan test and must be reloaded over the ring.
  While ``scan_mode`` is high the resets are held released, so reset logic
  is not exercised by scan patterns (release 1.1 bypasses the
  synchronizers in scan mode).
* Scan capture cycles and changes of ``scan_en`` are timed by neither
  mode, and ``scan_en`` and ``scan_mode`` have no arc in the timing views
  (the capture mode of release 1.1 times them).
* There is no view at the typical corner.
* The counters ``PEAKS_DROPPED``, ``WRITES_DROPPED`` and
  ``PEAKS_CANCELLED`` saturate by design but are not driven to saturation
  in simulation, and one ``else`` of the ring node is not reached.
* A ``SWAP`` written within 60 ns after an armed swap takes effect may
  arm a new swap or not, and an ``rst_smp_n`` within 60 ns after it may
  restore either copy; both windows are specified and rest on testbench
  sweeps. Until release 1.4 the second was given without the extra
  ``clk_ring`` cycle that a synchronizer can take.
* The ECO procedure of the integration notes had not been tried on the
  release database. Release 1.1 was the first ECO.
