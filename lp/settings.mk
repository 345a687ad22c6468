# release 1.5, the speed grade's power recovery: the speed grade's settings, and over them those that
# differ for the gated design
include s160/settings.mk
LAYOUT_SETTINGS += s160/settings.mk

# clock tree: each clock gate at the centre of its registers before the tree is built
export GATES_AT_SINKS := 1

# clock tree: every leaf driver takes the smallest size that keeps a slew of 0.2 ns at its loads at the
# slow corner. The registers of release 1.4 saw at most 0.104 ns and its SRAM pins 0.171 ns, against
# the SRAM's limit of 0.595 ns, from leaves sized for edges that sharp. Only leaves are made smaller,
# since a smaller cell higher up delays every register below it and the tree was balanced with its
# sizes; the tree builder's own slew aim of 0.2 ns made every tree 0.25 to 0.3 ns later.
export CLOCK_SLEW_LIMIT := 0.2
export CLOCK_SLEW_LEAVES := 1
