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

What stays open
---------------

Run 12 is the layout that the record run takes. Its clock report misses
``clk_smp`` insertion (2.834 ns at slow in func), ``scan_clk`` insertion
(2.977 ns at slow in shift and capture) and 8 read-data registers (worst
``u_delay_line.delayed_i[0]``, 205 ps late), while every SRAM pin, every
skew and the fast corner meet. The paths of the latest registers show the
cause. Generator 1's latest register (``high_ii[14]``, 2.834 ns) hangs from
a gated branch whose nodes step from the gate at (1588, 897) um over both
lower pulse tables to (1665, 504) and over the delay line to (1634, 349).
Each step is 0.3 to 0.6 ns at slow, since the wire goes round the SRAM
column by its west edge. ``delayed_i[0]`` is fed the same way, from (1481,
345) below the delay line to (1751, 512) above it. The tree step's estimates
measure the straight distance, so the tree is balanced for wires that
routing makes up to 1 mm longer. Every fix above that moves a register, a
driver or a branch acts only on the leaves or the SRAM pins. A gated branch
whose registers sit in channels on both sides of an SRAM needs its crossing
at the column's west end, or the tree step must see the routed length of
such wires. Neither was built in this job.

The setup repair at placement (``PLACE_SETUP_MARGIN``) is the trade-off
between these misses and setup. Without it (run 13) the tree step builds a
``clk_smp`` tree 0.46 ns shorter, and insertion meets, but the routed setup
reads -0.159 ns in the flow and 30 read-data registers are up to 368 ps
late.

One reset tree net per run is still flagged by the router's repair
(``reset_tree_2_3_59368``, 0.63 of the supply in run 12), because global
routing drops the spacing rule on 73 nets in crowded cells. Sign-off has no
crosstalk check.
