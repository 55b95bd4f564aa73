# Router settings of laypnr's own, kept in the database for the later stages

# Repairs leave the nets into and over the slices without crosstalk buffering, which no limit of ours asks
# for. With it, the top's global-route repair added 11,185 buffers and took setup from -17 to -306 ps.
set_signoff_parts -noise_cures 0

# The top's local clock trees are built with -no_tree_balance, so that no tree waits for a later one to
# spare hold buffers (the builder's CTS-0957): the clock stage sets each local tree's arrival itself, and
# waiting made the trees of taps 4 and 5 up to 55 ps later than that.
set local_tree_options {-no_tree_balance}
