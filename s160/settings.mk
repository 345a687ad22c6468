# release 1.4, the 160 MHz speed grade of release 1.3: release 1.3's settings, and over them those that
# differ at the faster clocks
include g2/settings.mk
LAYOUT_SETTINGS += g2/settings.mk

# clk_smp at 6.25 ns and clk_mod at 6.0 ns, by the speed grade's constraints over the released ones
SDC_FILE := constraints/chabazite_s160_func.sdc
SDC_INCLUDES := constraints/chabazite_func.sdc
