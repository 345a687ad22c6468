# release 1.3: settings that differ from the released ones

# floorplan: release 1.0's frozen outline and core, which the floorplan check holds the layout to
export FROZEN_DIE_AREA := $(DIE_AREA)
export FROZEN_CORE_AREA := $(CORE_AREA)

# macros and signal pins exactly where release 1.1 has them, which routed with no overflow there, so that
# the abstract of release 1.3 has the same pins as release 1.1's
export FLOORPLAN_TABLE := g2/floorplan_1.1.txt

# placement: reset nets through trees built by the register groups that they serve, in place of the
# repair chains of release 1.0 (24 cells on its worst recovery path), each tree net at twice the spacing
export RESET_TREES := 1

# placement: setup margin for what the clock tree and the wires take later. On the first layout of
# release 1.3 the placement estimates were at most 0.40 ns more optimistic than sign-off over the 20
# worst setup ends; 0.1 ns is added for the spread from one layout to the next.
export PLACE_SETUP_MARGIN := 0.5

# back end: the capture mode is timed and repaired beside func and shift, as sign-off judges it
export BACK_END_CAPTURE := 1

# the repair on the global routes keeps 25% of the slew and capacitance limits in hand, since the slow
# scenes read 1.12 times the nominal capacitance that it prices
GLOBAL_ROUTE_ELECTRICAL_MARGIN := 25

# parasitics of the routed stages as sign-off takes them: the LEF's cut resistances, and one
# extraction scaled in capacitance for each corner
export CORNER_RC := 1
export CUT_RESISTANCE := Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
export CORNER_CAPACITANCE := slow 1.12 fast 0.88

# clock tree: every scheduled pin must land within 0.15 ns of its target, and at release 1.0's 0.3 the
# read-data registers came out up to 0.233 ns late
CTS_MAX_SKEW := 0.15

# clock tree: weak tree cells on nets longer than 100 um made size 4, since the estimates that the tree
# is balanced on undercount their delay most (a 2x buffer on 367 um came out 0.27 ns slower routed)
export CLOCK_WEAK_NET_LENGTH := 100

# registers across an SRAM from their leaf driver move to a leaf on their own side, or to a copy of
# their driver beside them (one register in the first layout)
export LEAF_ACROSS_MACROS := 1

# clock tree: the carrier pairs' channels (162 um) and the generator pair's (37 um) are open to the
# west only. The registers of each clock net and each SRAM clock pin inside one hang from a buffer 5 um
# outside its open end, and clock gates inside a channel, or clocking an SRAM inside one, move there.
export CHANNEL_CLOCK_ROOTS := 1
export CHANNEL_CLOCK_MIN_WIDTH := 20
export CHANNEL_CLOCK_OFFSET := 5
export SRAM_GATES_AT_CHANNELS := 1

# SRAM clock branches: a buffer at every SRAM pin before the tree, aimed in two rounds on the global
# routes with drivers of size 4 to 16, and at most 0.45 ns of slew at slow. With a buffer at every pin
# the split finds no branch with two SRAM pins; it still routes globally once more before the aim.
export SRAM_PIN_ROOTS := 1
export SRAM_BRANCH_SPLIT := 1
export SRAM_BRANCH_ROUNDS := 2
export SRAM_BRANCH_SIZES := 4 8 16
export SRAM_BRANCH_AT_MIDDLE := 1
export SRAM_CLOCK_SLEW := 0.45

# global route: setup margin for what the wires take later. On the first layout the global routes were
# at most 0.03 ns more optimistic than sign-off; the same 0.1 ns is added for the spread.
GLOBAL_ROUTE_SETUP_MARGIN := 0.15
