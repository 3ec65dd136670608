# clock tree
# The macro pin buffers and a feed buffer beside every clock gate stand
# before the builder runs, so that it balances their branches.
set clock_buffers_before_tree 1

# ro_ready leaves 2.7 ns less the set-up of a scan flop and the clock's
# on-chip variation for its fan-out of 135 registers, so these registers
# are clocked one buffer later than their leaves.
set clock_late_registers {u_merger.ro_* u_merger.skid_*}

# repair after the tree
set setup_margin 0.2
