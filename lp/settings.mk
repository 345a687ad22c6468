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
# Made smaller without a bound, leaves on long wires came out up to 0.2 ns later than the rest, and 34
# of the 224 read-data registers missed their target by up to 0.217 ns after routing (generator 0's
# table data); a leaf now makes its registers at most 30 ps later.
export CLOCK_SLEW_DELAY := 0.03

# global route: a channel root later than its aim has the tree cells above it, up to its gate, made
# larger (the generator channel's root behind its gate, 0.135 ns late on the first global route)
export CHANNEL_ROOT_PULL_IN := 1
