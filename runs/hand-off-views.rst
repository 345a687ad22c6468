Hand-off views
==============

These runs built the hand-off for chip integration on the layout of commit
810a980 with the hand-off scripts uncommitted (``make final``, ``make
clock-report``, ``make handoff``, all at ``NUM_CORES=4``), and compared it
with a sign-off slack run and a sign-off power and drop run of the same
DEF (``--only slack`` and ``--only power,ir``).

Constraints
-----------

The committed constraints of both modes source the sign-off command's
SDC procedures to count the port budgets from the mean clock arrival, so a chip
team could not read them. Each mode is now resolved on the final layout in
a session with the hand-off parasitics of both corners and the clocks
propagated, and written out with ``write_sdc``. Every port delay then
carries a ``-reference_pin`` (three registers in func, one per clock, and
one in shift), and neither file sources anything. A fresh session of the
static timer reads each file without a message and gives the worst slacks
of the session that wrote it at both corners. The check fails on the
committed constraints and on the fast parasitics given as the slow ones
(``make test-handoff-timing``)::

    FAIL handoff timing: chabazite_func.sdc sources a file: source /opt/signoff/sdc.tcl
    FAIL handoff timing: func slow: setup 0.9990, hold 0.1455 ns here, 0.7299 and 0.2392 ns where the constraints were written

Parasitics
----------

The corner SPEFs were written with ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88
PF``, which the SPEF standard does not allow. The capacitance, ground and
coupling alike, is now scaled by ``adjust_rc`` before ``write_spef``, with
the resistance as extracted, and both files state ``*C_UNIT 1 PF`` and
``*R_UNIT 1 OHM``. Compared once by a short script over the first 2,001
nets, the slow file's net capacitances are 1.1200 times the values of the
sign-off's slow parasitics (within 0.00001), which the sign-off states at
1.12 PF a unit, and the resistances are equal.

The table below is written by ``scripts/handoff_compare.tcl``. The hand-off
netlist, SPEF and SDC, timed alone in sta at each corner and mode, match
the sign-off's slack run. In shift the budgets count from one register
chosen for both corners together, where the sign-off chooses one at each
corner. The worst shift setup path starts at a port (``car3_valid``), so
that choice accounts for the 0.3 to 0.4 ps.

.. list-table:: worst slack in ns, hand-off views in sta and sign-off, layout of commit 810a980 with uncommitted changes
   :header-rows: 1

   * - mode
     - corner
     - setup, hand-off
     - setup, sign-off
     - hold, hand-off
     - hold, sign-off
     - largest difference
   * - func
     - slow
     - 0.7299
     - 0.7299
     - 0.2392
     - 0.2392
     - 0.0 ps
   * - func
     - fast
     - 2.7955
     - 2.7955
     - 0.0619
     - 0.0619
     - 0.0 ps
   * - shift
     - slow
     - 27.3996
     - 27.4000
     - 0.2355
     - 0.2355
     - 0.4 ps
   * - shift
     - fast
     - 28.8832
     - 28.8829
     - 0.0619
     - 0.0619
     - 0.3 ps

Timing views and abstract
-------------------------

The Liberty views covered func alone. Shift views at both corners now give
``scan_in`` its setup and hold and ``scan_out`` its clock-to-output
against ``scan_clk``, each view from a session with one corner and one mode
loaded. ``scan_en`` and ``scan_mode`` have no arc in any view, since both
modes hold them constant.

The abstract obstructed TopMetal1 over the whole block, the keep-out
included, where the floorplan leaves TopMetal1 open for the supply straps
alone. The TopMetal1 obstruction now stops at the keep-out. The new
abstract check (``make check-abstract``, part of ``make handoff``) on the
abstract as it was written before::

    FAIL keep-out: from (1294.56, 1081.08) to the die corner: TopMetal1 obstructed by 1 rectangle
    ABSTRACT CHECK FAIL: 1 of 5 items

and on the new one::

    PASS keep-out: from (1294.56, 1081.08) to the die corner obstructed on Metal1 to Metal5, open on TopMetal1
    PASS supply VDD: 24 TopMetal1 straps of the layout, USE POWER, no other shape
    PASS supply VSS: 25 TopMetal1 straps of the layout, USE GROUND, no other shape
    PASS pins: 232 signal pins on the edge and layer of the pin table, where the layout has them
    ABSTRACT CHECK PASS: 5 items

On a copy with ``out_valid`` moved to the north edge, ``scan_en`` on Metal4,
one VSS strap dropped and TopMetal1 obstructed over the keep-out (``make
test-abstract-check``) it fails on every fault::

    FAIL keep-out: from (1294.56, 1081.08) to the die corner: TopMetal1 obstructed by 1 rectangle
    FAIL supply VSS: 1 strap of the layout not in the pin
    FAIL pins: out_valid beside the keep-out; out_valid on the north edge, east expected; out_valid lies elsewhere than in the layout; scan_en on Metal4, Metal2 expected; scan_en lies elsewhere than in the layout

Drop against the landing pitch
------------------------------

The sign-off's power check on this layout gives 92.49 mW at the typical
corner, as in the whole run of commit 29e8b83 (internal 77.50 mW, switching
14.97 mW, leakage 0.01 mW, of which clock 14.27 mW and SRAMs 33.52 mW).
Its static drop with the chip grid landing every 100 um is 0.177% on VDD
and 0.179% on VSS. The table below is written by
``scripts/handoff_ir_drop.tcl`` with the timer's default activity.

.. list-table:: static drop against the chip grid's pitch, 84.3 mW at the typical corner with the timer's default activity
   :header-rows: 1

   * - pitch (um)
     - VDD points
     - VDD drop
     - VSS points
     - VSS drop
     - against 100 um
   * - 100
     - 384
     - 0.214%
     - 375
     - 0.334%
     - 1.0 x
   * - 200
     - 192
     - 0.215%
     - 200
     - 0.349%
     - 1.0 x
   * - 400
     - 96
     - 0.235%
     - 100
     - 0.358%
     - 1.1 x
   * - 800
     - 48
     - 0.475%
     - 50
     - 0.581%
     - 1.7 x
   * - 1600
     - 24
     - 1.557%
     - 25
     - 1.522%
     - 4.7 x

The drop changes little up to a pitch of 400 um, and a single landing row
at the south edge of each net still stays within 3% in this study.

Open
----

``make handoff`` fails on this layout, because the clock report misses the
schedule at the slow corner in func, where the ``clk_ring`` SRAM write
ports are 155 ps early against the 150 ps tolerance (pending). The
hand-off schedule is still written from the four views, and shows the
miss::

    clk_ring  sram            2    1.055    1.055    1.055     1.210    missed
    views and timing read-back   passed
    clock report                 failed
    skew schedule                passed
    abstract check               passed

The typical corner has no hand-off view. The capture cycles of a scan test
and a change of ``scan_en`` are timed by neither mode. The ECO procedure of
the integration notes has not been tried. The hand-off names the commit of
the work tree it runs in, which is the layout's commit only where the
layout was built from that tree.

Release layout
--------------

On the layout of commit ddf0b7e, the one of release 1.0, ``make handoff``
in the clean checkout of its closing run passes every part::

    hand-off of the layout of commit ddf0b7e
    views and timing read-back   passed
    clock report                 passed
    skew schedule                passed
    abstract check               passed

The tables in ``doc/handoff``, which the integration notes include, are
from the release run of commit ed955b3 on the same layout, where ``make
handoff`` passed as well. There the hand-off views timed alone in sta stay
within 6.0 ps of the sign-off's worst slacks (func fast setup, 2.6608
against 2.6548 ns), where the first hand-off above matched within 0.4 ps.
