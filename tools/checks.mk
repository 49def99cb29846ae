# Simulator and timer command lines of the project's own checks. Nothing outside tools/ names a tool.

# four-state simulation, compiled and run in one command; netlists start from X
CHECK_SIMULATE = poppy sim --threads 4 --build-threads 4
CHECK_SIMULATE_NETLIST = $(CHECK_SIMULATE) -nospecify

# Flat timing through the hierarchy. The router's timer reads a block's SPEF into each
# instance (read_spef -path) on a hierarchical link, where OpenROAD left most of it unannotated.
CHECK_FLAT_TIMER = laypnr -exit -no_init -threads 4
