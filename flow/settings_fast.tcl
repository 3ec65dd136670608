# clock tree
# The macro pin buffers and a feed buffer beside every clock gate stand
# before the builder runs, so that it balances their branches.
set clock_buffers_before_tree 1

# repair after the tree
set setup_margin 0.2
