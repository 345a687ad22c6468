Derivative with three generators: closure
=========================================

The first full pass of ``chabazite_g3`` (commit 1736df3) ended ``SIGNOFF
FAIL chabazite_g3: 27 passed; failed: slack, electrical, record``, and its
clock report missed ``scan_clk`` insertion (2.759 ns at slow against 2.7).
With the clock report judging every scheduled pin, it also missed 58 of 272
scheduled pins at slow (worst ``g_generator[2].u_pulse_gen.tap_data[4]``,
2.598 ns against 2.259 ns) and 3 at fast. This record follows the closure
runs on the frozen RTL and outline. Every run below was made with ``make
g3-final NUM_CORES=8`` and ``make g3-clock-report`` in ``build/g3/flow``;
sign-off figures come from ``signoff run ... --only`` on the same layout
unless a whole run is named.

Causes and fixes
----------------

Congestion at the table 2 channel.
The channels of the east column were sized from the area of the logic that
belongs beside each pair (12 rows under table 2, 8 under table 0). The
congestion report of the first pass put all of its 756 overflowing edges
around the west mouth of the table 2 and delay line channel, horizontal,
with 32 to 34 wires on 19 to 22 tracks, nearly all of them write data, read
data and addresses of the two SRAMs. Each pair has 236 signal pins, and all
of their wires leave the channel through its west end on Metal3 and Metal5.
``flow/macros.tcl`` now also sizes a channel for those pins at 70% of the
horizontal tracks that global routing leaves free (``CHANNEL_TRACK_USAGE``):
105 um, 28 rows for both east pairs. The east column now reaches down to
355 um, 212 um above the south strip. From then on no gcell edge had more
wires than free tracks (99 at the first pass), and detailed routing took 13
to 46 s instead of 263 s. The overflow against the adjusted capacity, which
keeps 65% of Metal2 and 50% of Metal3 free for the detailed router, did not
go: the record run's last global route has 1,453 edges over it by 4,314
tracks (first pass: 756 edges by 2,595 tracks), again at the west mouth of
the table 2 and delay line channel, (1260, 504) um.

Three modes in the back end.
``flow/scenes.tcl`` gives the back end the capture mode beside func and
shift where ``BACK_END_CAPTURE`` is set, so the repairs after the tree, on
the global routes and on the routed layout see the ``scan_en`` tree's loads
and the tightest hold. The capacitance misses of the first pass (three
``sg13g2_buf_1`` of the ``scan_en`` tree, up to 373 fF against 300) did not
come back in any run.

Parasitics per corner.
The flow was up to 0.23 ns optimistic at slow setup after routing
(``runs/derivative-correlation.rst``): its extraction took the platform's
cut resistance, a tenth of the LEF's, and one nominal extraction served
both corners. With ``CORNER_RC`` the routed stages set the LEF's cut
resistance and read the extraction scaled by 1.12 at slow and 0.88 at fast,
as sign-off does. The estimates at placement and global route keep the
platform's values: with the LEF's cuts in them (run 3) the tree builder saw
0.7 ns more latency in ``clk_smp`` and built trees whose routed insertion
reached 2.908 ns. Placement and the repair on the global routes are held
instead to setup margins of 0.7 ns, above the gaps that the correlation
measured there (0.66 and 0.67 ns).

Late gated branches.
The first pass's generator 2 clock-gate branch came out 0.2 to 0.34 ns after
the free registers at sign-off, while the tree step's estimates showed
every group within 0.1 ns. Its nodes zigzagged across the east column, and
its first levels were ``sg13g2_inv_2`` on wires of 200 um and more. The same
happened to other generators from run to run. Three changes followed: a
skew limit of 0.15 ns for the tree builder, tree cells of size 4 and up
(``CTS_CELLS``), and a step after the tree that moves a register across an
SRAM from its leaf driver to a leaf on its own side, or to a copy of its
driver beside it (``LEAF_ACROSS_MACROS``). The last one cured the clock
slew at typical (201 and 346 ps at ``u_delay_line.delayed_i[10]`` in runs 1
and 2, against 150), whose leaf stood 150 um away across the delay line
SRAM.

SRAM clock branches.
The route step aims each SRAM clock branch on the global routes by the size
of its driver and an optional buffer. A driver of size 1 or 2 on a branch
that reaches two to four SRAMs met its aim on placement estimates and came
out 0.16 to 0.46 ns late after routing (runs 6 and 7), and one left 0.689 ns
of slew at ``g_generator[2].u_pulse_gen.u_sram.u_macro/A_CLK`` against the
SRAM's 0.595 (run 2). Each SRAM pin now gets a buffer of its own
(``SRAM_BRANCH_SPLIT``), drivers are sized from 4 to 16, a trial with more
than 0.45 ns of slew at slow is refused, and a second round starts from the
new global routes.

Reset tree nets.
The router's repair warned that switching neighbours could pull five to six
reset tree nets up to 0.68 of the supply ahead of their reset pins. Every
reset tree net (659) now gets a non-default rule of twice the spacing. The
warning fell to one or two nets per run, because global routing dropped the
rule on 73 nets in crowded cells. The remaining nets are listed with their
figures below.

Worst setup paths
-----------------

The ten worst setup ends at sign-off, func mode, slow corner, before (first
pass, sign-off's ``sta.tsv`` of commit 1736df3) and after (record run):

.. list-table::
   :header-rows: 1

   * - first pass: end, from
     - slack (ns)
     - record run: end, from
     - slack (ns)
   * - ``g_generator[2].u_pulse_gen.low_qi[21]``, ``operand[22]``
     - -0.135
     - ``u_output.out_data[26]``, ``u_delay_line.delayed_i[10]``
     - +0.271
   * - ``g_generator[2].u_pulse_gen.low_qi[22]``, ``operand[22]``
     - -0.135
     - ``u_output.out_data[16]``, ``u_delay_line.delayed_i[10]``
     - +0.307
   * - ``g_generator[2].u_pulse_gen.low_ii[21]``, ``operand[22]``
     - -0.059
     - ``u_output.out_data[17]``, ``u_delay_line.delayed_i[10]``
     - +0.378
   * - ``g_generator[2].u_pulse_gen.low_ii[22]``, ``operand[22]``
     - -0.059
     - ``u_output.out_data[18]``, ``u_delay_line.delayed_i[10]``
     - +0.390
   * - ``g_generator[2].u_pulse_gen.low_qi[20]``, ``operand[22]``
     - -0.016
     - ``u_threshold_ctrl.charge[19]``, ``second_pending``
     - +0.586
   * - ``g_generator[1].u_pulse_gen.tap_data[16]``, table 1 ``B_DOUT[16]``
     - -0.009
     - ``u_threshold_ctrl.charge[22]``, ``magnitude[19]``
     - +0.594
   * - ``g_generator[2].u_pulse_gen.high_qi[20]``, ``operand[22]``
     - +0.005
     - ``u_delay_line.delayed_q[7]``, delay line ``B_DOUT[7]``
     - +0.594
   * - ``g_generator[2].u_pulse_gen.low_qi[19]``, ``operand[22]``
     - +0.028
     - ``u_delay_line.delayed_q[14]``, delay line ``B_DOUT[14]``
     - +0.599
   * - ``g_generator[2].u_pulse_gen.high_ii[20]``, ``operand[22]``
     - +0.057
     - ``u_threshold_ctrl.charge[23]``, ``magnitude[19]``
     - +0.601
   * - ``g_generator[2].u_pulse_gen.high_qi[21]``, ``operand[22]``
     - +0.062
     - ``u_threshold_ctrl.charge[47]``, ``second_pending``
     - +0.659

Generator 2's partial products left the list. At the first pass they were
launched from its late gated branch, whose read-data registers reached
2.598 ns against a free mean of 2.259 ns. The new worst ends start at ``u_delay_line.delayed_i[10]``, one of
the registers that the tree step moved to a copy of its leaf driver below
the delay line SRAM.

Runs
----

.. list-table:: closure runs; slack in ns, clock report at slow in func
   :header-rows: 1

   * - run
     - change
     - edges over the free tracks
     - setup / hold at sign-off
     - clock report
   * - first pass
     - (commit 1736df3)
     - 99
     - -0.135 / +0.029
     - ``scan_clk`` 2.759 ns; 58 scheduled pins off, worst +0.339
   * - 1
     - channels by pin count, capture in the back end, tree skew 0.15
     - 0
     - +0.268 / +0.065; clock slew at typical 201 ps
     - ``scan_clk`` 2.321 ns; read data worst +0.203
   * - 2
     - reset spacing rule, registers across SRAMs moved
     - 0
     - +0.063 / +0.026; clock slew at typical 346 ps, SRAM pin slew 0.689 ns
     - read data worst +0.318, ``clk_ring`` SRAM pin +0.288
   * - 3
     - parasitics per corner, the LEF's cuts in the estimates too, setup
       margins of 0.7 ns at placement and global route
     - 0
     - not run
     - ``clk_smp`` 2.908 ns, ``scan_clk`` 3.052 ns
   * - 4
     - the LEF's cuts in the routed stages only
     - not read
     - not run
     - ``scan_clk`` 2.773 ns; read data worst +0.199
   * - 5
     - tree cells of size 4 and up
     - not read
     - not run
     - ``scan_clk`` 2.833 ns; read data worst +0.340
   * - 6
     - clock wires up to TopMetal1 (withdrawn, see below)
     - 0
     - not run
     - read data worst +0.215; SRAM pins up to +0.464
   * - 7
     - SRAM branch drivers of size 4 to 16, buffer at the middle
     - not read
     - not run
     - read data worst +0.216; ``clk_ring`` SRAM pins up to +0.312
   * - 9
     - a buffer at each SRAM pin, second round
     - 0
     - not run
     - read data worst +0.213 (one pin)
   * - 10
     - a copy of the leaf driver for registers across an SRAM
     - not read
     - not run
     - met in every mode and corner
   * - 11
     - clock wires back on Metal2 to Metal5
     - not read
     - not run
     - ``clk_smp`` 2.903 ns, ``scan_clk`` 3.047 ns; read data worst +0.534
   * - 12
     - tree cells of any size again
     - 0
     - see the record run
     - ``clk_smp`` 2.834 ns, ``scan_clk`` 2.977 ns; 8 read-data pins off,
       worst +0.205
   * - 13
     - no setup repair at placement
     - not read
     - not run (flow: -0.159 / +0.180)
     - 30 read-data pins off, worst +0.368
   * - 14
     - run 12 with a step that moves a late clock gate to an earlier net
       (withdrawn)
     - 0
     - not run
     - as run 12: no earlier net of the tree lay within 300 um of the gates

Runs 6 to 10 let clock wires cross the SRAMs on Metal5 and TopMetal1, which
brought generator 1's read-data registers in, but the specification routes
signals on Metal2 to Metal5 and the floorplan check holds the layout to it,
so the change was withdrawn before run 11. Run 8 was stopped during routing when
the split of the SRAM branches was written.

The first record run
--------------------

Run 12 is the layout of the first record run (commit 0d28d6e, ``SIGNOFF
PASS``). Its clock report missed ``clk_smp`` insertion (2.834 ns at slow in
func), ``scan_clk`` insertion (2.977 ns at slow in shift and capture) and 8
read-data registers (worst ``u_delay_line.delayed_i[0]``, 205 ps late), while
every SRAM pin, every skew and the fast corner met, so release 1.2 was held
back. Generator 1's latest register (``high_ii[14]``, 2.834 ns) hung from a
gated branch whose nodes stepped from the gate at (1588, 897) um over both
lower pulse tables to (1665, 504) and over the delay line to (1634, 349).
``delayed_i[0]`` was fed the same way, from (1481, 345) below the delay line
to (1751, 512) above it. The setup repair at placement
(``PLACE_SETUP_MARGIN``) stood as the trade-off: without it (run 13) the tree
was 0.46 ns shorter, but the routed setup read -0.159 ns in the flow and 30
read-data registers were up to 368 ps late.

Second step: the SRAM channels
------------------------------

Runs 15 to 24 follow the causes that the first record run's layout showed.
Runs 15 to 20 started from that run's placement (its ``placed.odb``) and ran
the stages from the tree on in worktrees of their own, with 6 to 8 threads
and the new settings given on the command line; runs 21 to 24 ran the whole
flow from synthesis.

Cause.
Channels between two SRAMs of the east and west columns are open at one end
only, since each column stands on the core's edge. A clock wire between a
channel and any place beyond its SRAMs is therefore routed round the column,
while the tree builder balances the straight distance. In the first record
run's layout the net of generator 1's node at (1665, 504) carried 2,740 um of
wire for 751 um between its pins: it fed nodes in the table 2 channel, below
the delay line and back in the table 1 channel, and the detailed route of the
step from the table 1 channel ran along the 8 um strip between the column and
the die edge on Metal4. That stage took 0.6 ns at slow (0.56 ns of slew at the
next node). The free tree's node below the delay line fed the table 2
channel in one 0.42 ns stage. The placement estimates after the tree showed
generator 1's registers 0.014 ns after the free ones; sign-off showed them
0.156 ns after, with a tail to +0.42.

What did not act on it.
``clock_tree_synthesis -clone_clock_gates`` in place of ``-no_gate_clones``
made no copy of any gate: the tree came out as before. The tree step's
``repair_clock_tree -max_skew 0.15 -no_timing`` on the routed layout took one
round back, since it broke hold by 0.05 ns in every mode, and changed
nothing; it counts the SRAM pins' advance as skew.

Channel roots (``CHANNEL_CLOCK_ROOTS``, derivative only).
Before the tree is built, the registers of each clock net inside such a
channel hang from a buffer of their own at the channel's open end, 5 um
outside the column, and each SRAM clock pin on the channel's edge from one of
its own. Clock gates inside a channel move to its open end, and every clock
gate and root keeps its place while the tree is built; afterwards they are
placed cells again. The tree then reaches each channel at its open end and
builds the rest inside it.

- Run 15: the tree builder moved the roots back toward their registers,
  into the channels, since they were free to move.
- Run 16: fixed roots. Insertion fell by 0.5 ns, but the generators' gated
  branches came out 0.11 to 0.2 ns after the free registers, and 35
  read-data registers were off: generator 2's gate stood in the table 2
  channel with all its registers beyond it, and the tree builder had moved
  generator 1's gate into the table 1 channel.
- Run 17: run 16 with the clock gates inside channels moved to their open
  ends (only the carriers' gates stood in one before the tree) and a tree
  skew limit of 0.08 ns: worse (51 pins off).
- Run 18: every gate fixed, gates in channels moved to the open ends. Only
  generator 0's branch stayed late (+0.17 ns against the ungated
  registers): it went into its channel to
  the table 0 SRAM pin and out again, since the SRAM pins had no root.
- Run 19: a root for each SRAM pin as well. The route step stopped: fixed
  roots that the SRAM branch step resized overlapped their neighbours.
- Run 20: roots and gates placed again once the tree stands. Every
  scheduled pin met in every mode and corner. This is commit 00abae6;
  ``make g3-final`` from synthesis gave the same final DEF (379815b8).

Channel height, second step.
The global routes of runs 20 and 22 still passed the adjusted capacity on
1,332 and 1,364 gcell edges, at the open end of the table 2 and delay line channel, with 30 to 35
wires where 19 to 24 tracks are left. ``CHANNEL_TRACK_USAGE`` fell from 0.7
to 0.45, which sizes each east channel at 44 rows (was 28) and takes the
column down to 234 um (run 21).

- Run 21: 98 edges over the adjusted capacity, by 217 tracks, and the flow's
  setup +0.822 ns. But generator 2's branch came out 0.21 ns late: the tree
  step's far-leaf move (``LEAF_REACH``) had taken every SRAM root from the
  channel's open end to its pin, 0.34 mm away, and the inverter that fed
  that root and all of generator 2's registers drove 0.44 mm of wire.
- Run 22: channel roots are left out of the far-leaf move; with 28-row
  channels every pin met (worst read-data register +0.109 ns, ``scan_clk``
  2.158 ns).
- Run 23: the same with 44-row channels: every pin met, but one register
  output read 0.31 pF against 0.30 after the routed repair, which prices
  the nets that it changes at nominal capacitance while the slow scenes read
  1.12 times that. A margin of 15% handed to the routed repair's electrical
  step did not act, because that step runs only where a limit is broken at
  nominal, and it was taken out.
- Run 24: the repair on the global routes keeps 25% of the slew and
  capacitance limits in hand in the derivative
  (``GLOBAL_ROUTE_ELECTRICAL_MARGIN``; the default stays 15%). Every clock
  met in every mode and corner, no electrical miss. This is commit 2775843,
  the layout of the second record run.

A trial that kept signal wires out of the strip between the east column and
the die edge, where 39 of run 24's over-capacity edges lie, shorted the
``out_data`` ports on that edge and was dropped.

.. list-table:: second step; slack in ns from the flow's extraction, clock report at slow in func
   :header-rows: 1

   * - run
     - change
     - edges over the adjusted capacity
     - setup / hold
     - clock report
   * - 15
     - channel roots, free to move
     - not read
     - -0.108 / +0.057
     - ``clk_smp`` 2.331 ns, ``scan_clk`` 2.474 ns; 15 read-data pins off,
       worst +0.186; table 2's ``clk_ring`` pin +0.153, +0.165 at fast
   * - 16
     - roots fixed
     - not read
     - -0.181 / +0.090
     - ``clk_smp`` 2.304 ns, ``scan_clk`` 2.447 ns; 35 off, worst +0.254
   * - 17
     - run 16, gates in channels moved, tree skew limit 0.08 ns
     - not read
     - +0.355 / +0.077
     - ``clk_smp`` 2.360 ns, ``scan_clk`` 2.504 ns; 51 off, worst +0.269;
       29 off at fast
   * - 18
     - every gate fixed, gates in channels at the open ends
     - not read
     - +0.254 / +0.054
     - ``clk_smp`` 2.184 ns, ``scan_clk`` 2.328 ns; 27 off, worst +0.172
   * - 19
     - a root for each SRAM pin
     - stopped in the route step
     - not run
     - not run
   * - 20
     - roots and gates placed again after the tree (00abae6)
     - 1,332 by 3,759 tracks
     - +0.013 / +0.074; sign-off +0.100 / +0.073
     - met; ``clk_smp`` 2.148 ns, ``scan_clk`` 2.291 ns, worst read data
       +0.144
   * - 21
     - channels at 45% track usage (44 rows)
     - 98 by 217 tracks
     - +0.822 / +0.056
     - 32 off, worst +0.198; table 2's ``clk_ring`` pin +0.162 at fast
   * - 22
     - roots left out of the far-leaf move, 28-row channels
     - 1,364 by 3,788 tracks
     - +0.352 / +0.084; sign-off +0.351 / +0.084
     - met; ``clk_smp`` 2.014 ns, ``scan_clk`` 2.158 ns, worst read data
       +0.109
   * - 23
     - run 22 with 44-row channels
     - 148 by 244 tracks
     - +0.761 / +0.083; one capacitance miss, 0.31 pF against 0.30
     - met; ``clk_smp`` 2.159 ns, ``scan_clk`` 2.503 ns, worst read data
       +0.061
   * - 24
     - 25% electrical margin on the global routes (2775843)
     - 107 by 288 tracks
     - +0.836 / +0.083; sign-off +0.903 / +0.085
     - met; ``clk_smp`` 2.132 ns, ``scan_clk`` 2.515 ns, worst read data
       +0.056

The second record run
---------------------

``make g3-signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
cc5eb72 (the layout of run 24 and the routed check's bad input of that
commit) at eight threads ended ``SIGNOFF PASS chabazite_g3: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``, with the own scripts
and checks passing. Its final DEF is identical to run 24's (md5 db6f5666).
At sign-off the worst setup slack is +0.903 ns (func, slow) and the worst
hold slack +0.085 ns (fast, every mode); no slew, capacitance or fanout
limit is broken. The clock report meets in every mode and corner:
insertion at slow is 2.132 ns for ``clk_smp``, 2.554 ns for ``clk_mod``,
2.056 ns for ``clk_ring`` and 2.515 ns for ``scan_clk``; the worst scheduled
pin is 56 ps off its target at slow and 79 ps at fast. The placement
setup margin (``PLACE_SETUP_MARGIN``) stays.

Ten worst setup ends at sign-off, func mode, slow corner (sign-off's
``sta.tsv`` of that run). Generator 2's partial products and the output
stage, which led the earlier lists, are no longer among them.

.. list-table::
   :header-rows: 1

   * - end
     - from
     - slack (ns)
   * - ``g_generator[2].u_pulse_gen.high_qq[20]``
     - ``g_generator[2].u_pulse_gen.tap_weight_q[7]``
     - +0.903
   * - ``u_threshold_ctrl.magnitude[23]``
     - ``u_peak_scale.weight_q[1]``
     - +0.913
   * - ``u_threshold_ctrl.energy_sum[107]``
     - ``u_threshold_ctrl.energy_term[48]``
     - +0.925
   * - ``u_threshold_ctrl.charge[19]``
     - ``u_threshold_ctrl.magnitude[23]``
     - +0.930
   * - ``u_threshold_ctrl.energy_sum[106]``
     - ``u_threshold_ctrl.energy_term[48]``
     - +0.934
   * - ``u_peak_scale.g_sqrt[2].g_carry.remainder[10]``
     - ``u_peak_scale.g_sqrt[1].g_carry.radicand[16]``
     - +0.945
   * - ``u_peak_detect.power[30]``
     - ``u_peak_detect.i_square[0]``
     - +0.953
   * - ``u_peak_scale.g_divide[5].g_carry.remainder[15]``
     - ``u_peak_scale.g_divide[4].g_carry.divisor[1]``
     - +0.954
   * - ``u_peak_scale.g_sqrt[5].root[0]``
     - ``u_peak_scale.g_sqrt[4].g_carry.radicand[2]``
     - +0.956
   * - ``u_threshold_ctrl.magnitude[22]``
     - ``u_peak_scale.weight_q[1]``
     - +0.957

What stays open
---------------

The global routes of the second record layout pass the adjusted capacity on 107
gcell edges by 288 tracks; none passes its free tracks, and detailed routing
ends with no violation. 39 of them (236 tracks) are vertical edges in the 8
um strip between the east column and the die edge, which data nets between
the channels take past the SRAMs, and the rest lie at the open end of the
table 2 and delay line channel and along the column's west edge. The
adjusted capacity keeps 65% of Metal2 and 50% of Metal3 free for the
detailed router.

One reset tree net is still flagged by the router's repair in the record
layout: the trunk net of reset tree 2 (``_01735_``), which switching
neighbours could move by 0.68 of the supply (one to three nets in runs 15 to
24, 0.67 to 0.69), because global routing drops the spacing rule in crowded
cells. Sign-off has no crosstalk check.
