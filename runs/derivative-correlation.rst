Derivative with three generators: flow timing against sign-off
==============================================================

The derivative's first pass met setup in the flow's own timing and missed it
at sign-off. The worst path runs from generator 2's operand register to the
partial products (``g_generator[2].u_pulse_gen.operand[22]`` to
``low_qi[21]``), func mode, slow corner. The flow read +0.096 ns on that end
after routing, where sign-off reads -0.136 ns. This record compares the two on
the first pass's own databases, names the cause and tests the fix. Every
figure below was measured on the databases in ``build/g3/flow`` and on
sign-off's parasitics and reports of that layout.

Method
------

``make g3-correlation NUM_CORES=3`` times the same endpoints at four points,
each in a session of its own (``scripts/correlation.tcl``,
``g3/correlation.mk``), and writes the table to
``build/g3/correlation/table.txt``. It reads the databases and sign-off's
reports as they stand, so it runs after ``make g3-signoff``. The eight
sessions took about three minutes at three threads.
The columns are:

.. list-table::
   :header-rows: 1

   * - column
     - database
     - parasitics
   * - placed
     - ``placed.odb``
     - placement estimates from the platform's layer values, ideal clocks, as in the placement step
   * - global route
     - ``cts.odb``
     - the route step's global route, then global-route estimates, propagated clocks
   * - routed
     - ``final.odb``
     - the flow's extraction, constraints read again after it, as in the final step
   * - sign-off
     - ``final.odb``
     - sign-off's SPEF of each corner, read per scene, constraints read again after it

The endpoints come from sign-off's ``sta.tsv``: the 20 worst setup ends of
func at slow and the 20 worst hold ends of func, shift and capture at fast.
The capture mode is defined from ``constraints/chabazite_capture.sdc``.
Each column is timed twice, once as the released flow does it (nominal) and
once with parasitics per corner (corner, below). The sign-off column
reproduces sign-off's own figures to within 2.1 ps on every listed end, and
the routed and global-route columns reproduce ``final_timing.txt`` and
``global_route_timing.txt`` exactly, so the sessions time the layout as the
flow and sign-off do.

Cause
-----

Two differences in the parasitics account for the gap. Derates are the same
5% on both sides, since both read the same constraints.

Cut resistance.
The platform's RC script sets the via layers to 2 ohm (Via1 to Via4),
0.4 ohm (TopVia1) and 0.22 ohm (TopVia2), a tenth of the technology LEF's
values, and the setting is kept in every database from the floorplan on.
The flow's extraction takes via resistance from the database. Sign-off sets
the cut layers back to the LEF's values (Cont 22, Via1 to Via4 20, TopVia1 4,
TopVia2 2.2 ohm) before it extracts. Over all 52,133 nets the flow's
extraction holds 1.84 Mohm of resistance against sign-off's 8.71 Mohm, and
with the LEF's cuts it holds 8.67 Mohm.

Capacitance per corner.
The flow extracts once at nominal capacitance and times both corners on it.
Sign-off scales capacitance by 1.12 at slow and 0.88 at fast (``C_UNIT`` in
its SPEF headers). The flow's extraction holds 381.4 pF over all nets,
against sign-off's 410.7 pF at slow and 322.7 pF at fast.

.. list-table:: nets of the failing path and its clock branches, total capacitance (fF) and resistance (ohm)
   :header-rows: 1

   * - net driven by
     - flow C
     - sign-off C, slow
     - flow R
     - sign-off R
   * - ``operand[22]/Q``
     - 1.84
     - 1.67
     - 14
     - 105
   * - ``rebuffer3591/Y``
     - 247.41
     - 277.51
     - 793
     - 1050
   * - ``rebuffer3594/Y``
     - 60.09
     - 66.99
     - 311
     - 655
   * - ``_45087_/Y``
     - 20.35
     - 21.99
     - 104
     - 466
   * - ``clkbuf_leaf_0__00575_/Y``
     - 121.06
     - 134.21
     - 478
     - 1094
   * - ``clkbuf_5_2__f__00578_/X`` (launch)
     - 234.76
     - 260.88
     - 741
     - 1558
   * - ``clkbuf_leaf_7__00578_/X`` (capture)
     - 12.99
     - 13.47
     - 88
     - 468

Resistance is the sum of a net's resistors in the SPEF. Neither SPEF names
layers, so no split by layer was made.

Each contribution was measured on the worst slack of the scene, in sessions
outside the make target, with the flow's extraction changed one step at a
time:

.. list-table:: worst slack after routing (ns)
   :header-rows: 1

   * - parasitics
     - func slow setup
     - func fast hold
   * - flow's extraction
     - +0.076
     - +0.080
   * - with the LEF's cut resistance
     - +0.048
     - +0.056
   * - and capacitance scaled by corner
     - -0.207
     - +0.071
   * - sign-off
     - -0.136
     - +0.071

At slow setup the cut resistance costs 0.028 ns and the capacitance scaling
0.255 ns. The flow's extraction engine then comes out 0.071 ns pessimistic.
It gives 4.0% more capacitance in all than sign-off's extraction from the
same rules file (median 6.9% per net, mostly on short nets), while
resistance agrees to 0.5%.

The parts of the worst path show where the 0.232 ns go:

.. list-table:: ``low_qi[21]``, func slow (ns)
   :header-rows: 1

   * - part
     - routed, nominal
     - routed, corner
     - sign-off
   * - launch clock latency
     - 2.356
     - 2.564
     - 2.552
   * - data path, cells
     - 6.055
     - 6.240
     - 6.160
   * - data path, wires
     - 0.111
     - 0.188
     - 0.193
   * - capture clock latency
     - 2.045
     - 2.200
     - 2.185
   * - reconvergence credit
     - 0.174
     - 0.186
     - 0.184
   * - library setup time
     - 0.334
     - 0.335
     - 0.334
   * - derate, included above
     - 0.340
     - 0.358
     - 0.355
   * - slack
     - +0.096
     - -0.207
     - -0.136

Against sign-off the nominal view is 0.105 ns short on cells, 0.082 ns on
wires, and 0.045 ns on the clock: the launch branch runs 0.196 ns later at
sign-off and the capture branch 0.141 ns later, less 0.011 ns more
reconvergence credit. The derate differs by 0.015 ns only because it acts on
the longer delays. With parasitics per corner, the cell delays come out
0.080 ns long, which is the extraction engine's extra capacitance.

Fix
---

``flow/scenes.tcl`` gets parasitics per corner behind ``CORNER_RC``, which
only ``g3/settings.mk`` sets, with ``CUT_RESISTANCE`` and
``CORNER_CAPACITANCE`` beside it. With the switch set, ``extract_for_scenes``
sets the cut layers to the LEF's resistance, extracts once, writes the SPEF,
writes a copy with the capacitance unit scaled for each corner and reads it
for every scene of that corner (``read_spef -corner`` with the scene's name).
``flow/eco.tcl`` and ``flow/final.tcl`` call it in place of the released
extraction, which it is without the switch, so releases 1.0 and 1.1 are
unchanged. The repairs of the eco stage extract the nets that they change at
nominal capacitance, so the scaling holds for the judgements between
repairs and not inside a repair.

``estimate_for_scenes`` does the same with the placement and global-route
estimates, and the "corner" columns below use it, but the flow does not.
With the LEF's cuts in its estimates (run 3 of
``runs/derivative-closure.rst``) the tree step saw 0.7 ns more latency in
``clk_smp`` and built trees whose routed insertion reached 2.908 ns. The
placement step and the repair on the global routes therefore keep the
platform's estimates and are held to setup margins instead
(``PLACE_SETUP_MARGIN`` and ``GLOBAL_ROUTE_SETUP_MARGIN``, both 0.7 ns),
above the largest optimistic gaps of the nominal columns (0.663 and
0.667 ns).

Results
-------

The gap is the stage's slack less sign-off's on each end, in ns, so a
positive gap is optimistic.

.. list-table:: gap to sign-off over the listed ends: most optimistic, mean, most pessimistic (ns)
   :header-rows: 1

   * - stage
     - check
     - nominal
     - corner
   * - placed
     - setup, func slow
     - +0.663, +0.579, +0.432
     - +0.476, +0.407, +0.232
   * - placed
     - hold, func fast
     - +0.125, +0.071, -0.226
     - +0.122, +0.069, -0.238
   * - placed
     - hold, shift and capture fast
     - +0.150, +0.109, +0.091
     - +0.146, +0.107, +0.090
   * - global route
     - setup, func slow
     - +0.667, +0.173, -0.906
     - +0.375, -0.042, -1.221
   * - global route
     - hold, func fast
     - +0.065, +0.021, -0.008
     - +0.074, -0.014, -0.047
   * - global route
     - hold, shift and capture fast
     - +0.052, +0.025, -0.001
     - +0.013, -0.016, -0.040
   * - routed
     - setup, func slow
     - +0.232, +0.198, +0.083
     - -0.034, -0.069, -0.085
   * - routed
     - hold, func fast
     - +0.066, +0.030, -0.007
     - +0.005, +0.003, -0.000
   * - routed
     - hold, shift fast
     - +0.066, +0.035, +0.017
     - +0.005, +0.003, +0.000
   * - routed
     - hold, capture fast
     - +0.066, +0.034, +0.005
     - +0.005, +0.003, -0.000

.. list-table:: worst ends (ns)
   :header-rows: 1

   * - end
     - check
     - placed, nominal / corner
     - global route, nominal / corner
     - routed, nominal / corner
     - sign-off
   * - ``g_generator[2].u_pulse_gen.low_qi[21]/D``
     - setup, func slow
     - +0.423 / +0.226
     - +0.268 / +0.143
     - +0.096 / -0.207
     - -0.136
   * - ``g_generator[2].u_pulse_gen.low_ii[21]/D``
     - setup, func slow
     - +0.578 / +0.380
     - +0.310 / +0.176
     - +0.157 / -0.129
     - -0.060
   * - ``g_generator[2].u_pulse_gen.low_qi[20]/D``
     - setup, func slow
     - +0.623 / +0.431
     - +0.471 / +0.352
     - +0.216 / -0.087
     - -0.016
   * - ``g_generator[1].u_pulse_gen.tap_data[16]/D``
     - setup, func slow
     - +0.487 / +0.451
     - +0.659 / -0.068
     - +0.076 / -0.042
     - -0.008
   * - ``g_carrier[2].u_buffer.write_address[4]/SCD``
     - hold, func fast
     - +0.195 / +0.192
     - +0.102 / +0.059
     - +0.111 / +0.071
     - +0.071
   * - ``g_generator[2].u_pulse_gen.operand[5]/SCD``
     - hold, func fast
     - +0.172 / +0.172
     - +0.085 / +0.038
     - +0.123 / +0.079
     - +0.073
   * - ``u_reset_sync_ring.stage1/D``
     - hold, capture fast
     - +0.180 / +0.177
     - +0.058 / +0.043
     - +0.035 / +0.030
     - +0.030

After routing the fix brings fast hold to within 6 ps of sign-off in all
three modes, and leaves slow setup 0.034 to 0.085 ns pessimistic, which is
the extraction engine's extra capacitance. Slow hold, which the table does
not list, moves the other way: the func slow worst hold reads +0.115 ns
against sign-off's +0.102 ns.

Placement times ideal clocks on a netlist that the tree and the repairs
later change, so the fix only narrows the setup gap there, from 0.663 to
0.476 ns at most. On ``low_qi[21]`` sign-off's clocks cost 0.182 ns of skew
that placement cannot see, and the data path grows by 0.40 ns. Placement
setup must therefore be held to a margin of at least 0.48 ns with the fix
(0.67 ns without it) for these ends to meet at sign-off. Placement hold is
not meaningful before the tree.

At global route the netlist is that of ``cts.odb``, before the route step's
repairs, and the spread is wide in both directions: generator 1's paths read
up to 1.2 ns pessimistic there and are repaired later. The most optimistic
setup end reads 0.375 ns with the fix (0.667 ns without it), which is the
margin that global-route setup repair needs. Fast hold at global route is
optimistic by at most 0.074 ns with the fix.

After the closure
-----------------

``make g3-correlation NUM_CORES=4`` was run again in the record run's build
(clean checkout of commit 0d28d6e), on its final layout and sign-off
parasitics. The flow times placement and global route with the nominal
estimates and the routed stages with parasitics per corner, so those are
the columns that it acts on (marked).

.. list-table:: gap to sign-off on the record run's layout: most optimistic, mean, most pessimistic (ns)
   :header-rows: 1

   * - stage
     - check
     - nominal
     - corner
   * - placed
     - setup, func slow
     - +0.535, +0.214, -0.028 (flow)
     - +0.424, +0.092, -0.053
   * - placed
     - hold, func fast
     - +0.133, +0.112, +0.101 (flow)
     - +0.130, +0.110, +0.100
   * - global route
     - setup, func slow
     - +0.536, -0.474, -3.409 (flow)
     - +0.535, -0.713, -4.147
   * - global route
     - hold, func fast
     - +0.156, +0.060, +0.029 (flow)
     - +0.147, +0.065, +0.036
   * - routed
     - setup, func slow
     - +0.395, +0.151, +0.059
     - +0.006, -0.054, -0.072 (flow)
   * - routed
     - hold, func fast
     - +0.067, +0.047, +0.041
     - +0.003, +0.001, -0.001 (flow)
   * - routed
     - hold, shift and capture fast
     - +0.101, +0.057, +0.041
     - +0.003, +0.001, -0.001 (flow)

After routing the flow now reads setup within 6 ps optimistic to 72 ps
pessimistic of sign-off, and hold within 3 ps in every mode, against up to
232 ps and 66 ps optimistic at the first pass. At placement and global route
the largest optimistic setup gaps (0.535 and 0.536 ns) stay below the
0.7 ns margins that those stages are held to. The global-route column reads
``cts.odb``, before the route step's own repairs, so the output-stage ends
read up to 3.4 ns pessimistic there.

On the second record layout
---------------------------

``make g3-correlation NUM_CORES=8`` was run again in the second record run's
build (clean checkout of commit cc5eb72), on its final layout and sign-off
parasitics, after the channel roots and the wider channels. It took 118 s.
The columns that the flow acts on are marked.

.. list-table:: gap to sign-off on the second record run's layout: most optimistic, mean, most pessimistic (ns)
   :header-rows: 1

   * - stage
     - check
     - nominal
     - corner
   * - placed
     - setup, func slow
     - +0.065, -0.095, -0.272 (flow)
     - -0.035, -0.225, -0.572
   * - placed
     - hold, func fast
     - +0.111, -0.117, -0.342 (flow)
     - +0.108, -0.124, -0.346
   * - global route
     - setup, func slow
     - +0.120, -0.006, -0.461 (flow)
     - +0.045, -0.126, -0.768
   * - global route
     - hold, func fast
     - +0.070, +0.035, +0.006 (flow)
     - +0.053, +0.029, -0.006
   * - routed
     - setup, func slow
     - +0.111, +0.044, -0.008
     - -0.043, -0.067, -0.095 (flow)
   * - routed
     - hold, func fast
     - +0.044, +0.008, -0.013
     - +0.006, +0.002, -0.002 (flow)
   * - routed
     - hold, shift and capture fast
     - +0.044, +0.028, +0.012
     - +0.004, +0.000, -0.002 (flow)

After routing the flow reads setup 43 to 95 ps pessimistic of sign-off on
the 20 worst ends, and hold within 6 ps in every mode. The largest
optimistic setup gaps at placement and global route fell to 0.065 and
0.120 ns, far below the 0.7 ns margins that those stages are held to; the
margins were kept, since they were set from the first pass and the record
layout, and the setup slack left at sign-off (+0.903 ns) does not call for
a change. Placement hold reads up to 0.34 ns pessimistic on SRAM inputs,
before the tree and its advance of the SRAM clocks.

Not checked
-----------

- The tables of the cause and fix sections were timed on the first pass's
  layout; the closure runs then used the switch
  (``runs/derivative-closure.rst``).
- The eco stage's routed repair extracts at nominal capacitance inside the
  repair and is not covered by the switch.
- A smaller slow scale for the flow's own extraction closes the remaining
  setup pessimism: 1.077 at slow read -0.118 ns on the worst end against
  sign-off's -0.136 ns. That factor is fitted to this layout and was not
  adopted.
- Resistance and capacitance by layer could not be compared, because neither
  SPEF names layers.
