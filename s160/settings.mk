# release 1.4, the 160 MHz speed grade of release 1.3: release 1.3's settings, and over them those that
# differ at the faster clocks
include g2/settings.mk
LAYOUT_SETTINGS += g2/settings.mk

# clk_smp at 6.25 ns and clk_mod at 6.0 ns, by the speed grade's constraints over the released ones
SDC_FILE := constraints/chabazite_s160_func.sdc
SDC_INCLUDES := constraints/chabazite_func.sdc

# clock tree: the schedule of the speed grade, its SRAM advance derived from the first layout's paths
SCHEDULE_TABLE := s160/schedule.txt

# global route: each channel root of registers is aimed at the mean target of its registers, as the
# SRAM branches are
export CHANNEL_ROOT_AIM := 1

# setup margins of placement and of the repair on the global routes: on the first layout of the speed
# grade, over the 20 worst setup ends with parasitics per corner, placement was at most 0.12 ns and the
# global routes 0.15 ns more optimistic than sign-off; 0.1 ns is added for the spread from one layout to
# the next, as for release 1.3
export PLACE_SETUP_MARGIN := 0.25
GLOBAL_ROUTE_SETUP_MARGIN := 0.25

# eco stage: a channel root whose registers are later than their target by more than 0.1 ns on the
# extracted layout is hung higher in its tree (flow/clock_roots.tcl). On the first layout of release
# 1.4.2 generator 0's table data came out 0.185 ns after its target at sign-off, in a window of 0.15.
export CLOCK_ROOT_ECO_LATE := 0.1
