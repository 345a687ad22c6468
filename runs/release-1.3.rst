Release 1.3: release 1.1 laid out again
=======================================

Release 1.3 is release 1.1's design, the released RTL and bench with the
reset-bypass patches of ``eco/``, laid out again from synthesis by the
back end that closed the derivative, as the configuration ``chabazite_g2``
(``g2/``). Releases 1.0 and 1.1 pass sign-off but miss the per-pin clock
report at slow: 21 read-data registers of the pulse generators are 232 to
233 ps after their target. Every run below was made with ``make g2-final
NUM_CORES=8`` and ``make g2-clock-report`` unless it says otherwise.

Floorplan and pins
------------------

The outline, the core, the seven SRAMs and every signal pin are taken from
release 1.1's final DEF. ``make g2-floorplan-table`` checks that DEF
against ``eco/release_1.1.md5`` and writes ``g2/floorplan_1.1.txt``, and
the macro and pin stages place from it where ``FLOORPLAN_TABLE`` is set.
The macro stage still sizes the columns itself and reported ``0 of 7
moved``, and the pin stage placed all 232 signal pins from the table. The
pin placer of the releases is not used here, because it orders pins by the
netlist and placed them differently for release 1.1's sources. No macro was
moved, so the generator pair keeps its 37 um channel (9 rows) and the
delay line and output stage stay beside the ``out_*`` pins.

Before any shared script changed, release 1.2's checksums from its release
build of ad438ea went into ``eco/release_1.2.md5`` (5d80f67). After each
shared change, ``make eco-gds`` and ``make g3-gds`` rebuilt releases 1.0,
1.1 and 1.2 to their checksums.

First layout
------------

The first layout (commit e00d034) took the derivative's switches and
margins as they were: three-mode scenes, reset trees, routed parasitics per
corner, channel clock roots, the SRAM branch split and the leaf move across
SRAMs, with setup margins of 0.7 ns at placement and on the global routes.
The flow ended with +0.908 ns setup and +0.074 ns hold, and ``signoff run
--only slack`` read +0.985 and +0.073 ns. The clock report missed at slow::

  clk_smp read_data: 5 of 224 pins off, worst g_generator[1].u_pulse_gen.tap_data[6]$_DFF_PP0_/CLK: 2.062 ns against 1.852 ns, 0.210 ns late

All five registers sit in the channel between the two pulse tables and hang
from that channel's root at its open end. Generator 1's clock gate stood in
the south strip at (1355, 251) um. The tree builder took the gated branch to
the channel's open end first, where the buffer of the table's SRAM pin
needs an early clock, came back 450 um south from there, and went up again
to the channel root, which it then treated as a leaf. The register root's
input arrived at 1.564 ns, and the root and the tree under it inside the
700 um channel added 0.42 to 0.50 ns.

Correlation
-----------

``make g2-correlation`` timed the first layout's databases beside the
sign-off parasitics of the same layout, over the 20 worst setup ends at
slow and the 20 worst hold ends at fast in each mode. With the parasitics
per corner, which the flow uses, placement was at most 0.40 ns more
optimistic than sign-off in setup and the global routes 0.03 ns; the routed
stage was 44 to 85 ps pessimistic, and hold was within 5 ps after routing.
The margins became 0.5 ns at placement and 0.15 ns on the global routes,
each the gap plus 0.1 ns for the spread between layouts, in place of the
derivative's 0.7 ns.

Clock trials
------------

Each trial was run in a working copy from the first layout's placement.
Only the two that cured a measured cause were kept.

.. list-table::
   :header-rows: 1

   * - trial
     - worst scheduled pin, slow
     - kept
   * - channel trees built first (``clock_tree_synthesis -clk_nets`` on
       the channel roots' nets), so the tree sees their delay
     - +0.148 ns; the next trials did not show it to help
     - no
   * - SRAM pins of gated branches hung from their gate through one buffer
       after the tree
     - both tables' SRAM pins 0.57 and 0.63 ns late
     - no
   * - clock gates of SRAMs in a channel moved to its open end, with the
       channel trees first
     - +0.079 ns; the delay line's SRAM pins +0.136 ns, their buffer added
       on the global routes after the tree
     - gates kept
   * - the above with a buffer at each SRAM pin before the tree
     - +0.127 ns (and +0.119 with a 0.1 ns skew limit)
     - pin buffers kept
   * - gates moved and pin buffers, without the channel trees first
     - +0.101 ns slow, +0.091 ns fast
     - yes
   * - the final settings with the channel trees first again
     - 34 read-data pins off, +0.201 ns
     - no

``SRAM_GATES_AT_CHANNELS`` moves a clock gate that clocks an SRAM inside a
channel to the channel's open end, as the gates inside a channel already
were. ``SRAM_PIN_ROOTS`` gives each SRAM clock pin outside the channels its
buffer before the tree, so that the tree allows for that stage (ba4f15b).

Record run
----------

``make g2-signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a clean checkout of
ba4f15b built the same layout as the second run of the main working copy
(final DEF md5 3a29aaa3, netlist cca8a193) in 31 minutes and ended::

  SIGNOFF PASS chabazite_g2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  sign-off command             passed
  own scripts (g2-signoff-own) passed
  checks                       passed

.. list-table::
   :header-rows: 1

   * - figure
     - first layout (e00d034)
     - record run (ba4f15b)
   * - scheduled pins off at slow
     - 5 of 238, worst +0.210 ns
     - 0 of 238, worst +0.138 ns (``tap_data[6]`` of generator 1)
   * - worst scheduled pin at fast
     - +0.085 ns
     - +0.097 ns (carrier 0's SRAM ``B_CLK``)
   * - setup and hold at sign-off, func
     - +0.985 and +0.073 ns
     - +0.656 and +0.076 ns
   * - standard-cell area
     - 764,467 um2
     - 759,637 um2
   * - edges over the adjusted capacity, last global route
     - 101, by 279 tracks
     - 138, by 398 tracks
   * - placement and global-route gaps to sign-off, setup
     - 0.40 and 0.03 ns
     - 0.29 and 0.13 ns, under the 0.5 and 0.15 ns margins

The correlation on the record layout (``make g2-correlation`` on the record
build) gave routed setup 67 to 88 ps pessimistic and routed hold within
2 ps. The hand-off on the record build passed its views and timing
read-back, clock report, skew schedule and abstract check, and the pin
comparison found all 234 pins and 379 shapes equal to release 1.1's
abstract. The saturation run passed in 38 s (4,204,715 ``clk_smp``
cycles), and each of its three bad inputs failed as expected.

Open
----

The last global route passes the adjusted capacity on 138 gcell edges by
398 tracks: 97 edges in the generator pair's channel and at its open end,
where both tables' signal wires leave, and 41 in the 8 um strip east of the
column. Release 1.0's layout, with the same macros and pins, passes it on
151 edges by 442 tracks at the same places. No edge passes its free tracks
and detailed routing ends clean. Widening the generator channel would move
a macro, which nothing in this layout's reports called for.

The router's repair on the global routes still flags one reset tree net
(``reset_tree_2_2_458396``) that switching neighbours could move by 0.64 of
the supply, although every reset tree net is routed under the
``reset_spacing`` rule at twice the spacing. Sign-off has no crosstalk
check.

The worst read-data register stands 12 ps inside the 150 ps window at
slow. The channel trees that the tree builder builds under each root are
not aimed, and the trials show that runs with other settings can land up
to 0.2 ns late there.

The saturation bench drives one traffic pattern: all four carriers join in
the same sample, one strong carrier and three weak ones, one table copy,
no threshold adaptation, no reset or underrun during the run. Below
saturation it judges the ``PEAKS_*`` reads against the model within a window
of 16 samples each way, so a count a few events off would pass there; at
0xFFFF the check is exact.
