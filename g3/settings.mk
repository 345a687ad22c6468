# the derivative with three generators: settings that differ from the released ones

# floorplan, frozen with the derivative's RTL at commit 1a139e1: the outline that the floorplan
# derived from its scan-mapped netlist at 53% and 1.2:1
DIE_AREA := 0 0 1961.28 1636.74
CORE_AREA := 7.68 7.56 1953.60 1629.18

# the floorplan check holds the layout to the frozen outline
export FROZEN_DIE_AREA := $(DIE_AREA)
export FROZEN_CORE_AREA := $(CORE_AREA)

# macros: each facing pair's channel also holds the wires of its SRAMs' signal pins at 45% of the
# free horizontal tracks; at the first pass the 12 rows under table 2 overflowed at their open end, and
# at 70% (28 rows) the global routes still passed the adjusted capacity on 1,364 gcell edges there,
# with 30 to 35 wires where 19 to 24 tracks are left for them
export CHANNEL_TRACK_USAGE := 0.45

# placement: reset nets through trees built by the register groups that they serve, and a setup
# margin for what the clock tree and the wires take later (the placement estimates of the first
# pass were up to 0.66 ns more optimistic than sign-off)
export RESET_TREES := 1
export PLACE_SETUP_MARGIN := 0.7

# back end: the capture mode is timed and repaired beside func and shift
export BACK_END_CAPTURE := 1

# the repair on the global routes keeps 25% of the slew and capacitance limits in hand: the slow scenes
# read 1.12 times the nominal capacitance that it prices, and routing lengthened a register's output
# net past its limit (0.31 pF against 0.30 at sign-off's scaling) where 15% was kept
GLOBAL_ROUTE_ELECTRICAL_MARGIN := 25

# parasitics of the routed stages as sign-off takes them: the LEF's cut resistances, and one
# extraction scaled in capacitance for each corner
export CORNER_RC := 1
export CUT_RESISTANCE := Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
export CORNER_CAPACITANCE := slow 1.12 fast 0.88

# clock tree: gated branches came out up to 0.36 ns after the free registers at a skew limit of 0.3
CTS_MAX_SKEW := 0.15

# registers across an SRAM from their leaf driver move to a leaf on their own side, or to a copy of
# their driver beside them
export LEAF_ACROSS_MACROS := 1

# clock tree: the registers of each clock net and each SRAM clock pin inside a channel that is open at
# one end only hang from a buffer at that end, 5 um outside the SRAM column; clock gates in such a
# channel move there, and every clock gate keeps its place while the tree is built (gated branches were
# wired round the SRAM column and came out up to 0.4 ns late); gaps under 20 um, such as the 10 um between
# tables 1 and 2, are not taken as channels
export CHANNEL_CLOCK_ROOTS := 1
export CHANNEL_CLOCK_MIN_WIDTH := 20
export CHANNEL_CLOCK_OFFSET := 5

# SRAM clock branches: one buffer at each SRAM pin, aimed in two rounds on the global routes with
# drivers of size 4 to 16, a buffer at the middle of the pins, and at most 0.45 ns of slew at slow
export SRAM_BRANCH_SPLIT := 1
export SRAM_BRANCH_ROUNDS := 2
export SRAM_BRANCH_SIZES := 4 8 16
export SRAM_BRANCH_AT_MIDDLE := 1
export SRAM_CLOCK_SLEW := 0.45

# global route: setup margin for what the wires take later (the global routes of the first pass
# were up to 0.67 ns more optimistic than sign-off)
GLOBAL_ROUTE_SETUP_MARGIN := 0.7
