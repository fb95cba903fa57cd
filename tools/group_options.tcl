# The router's repairs also buffer nets into and over the tiles against crosstalk,
# which no limit asks for: over 4,000 buffers on the tiles' inputs at global route.
# The setting is kept in the database.
set_signoff_parts -noise_cures 0

# The trees below the clock taps. Left to itself, the tree builder deepens some of
# them for the data paths and delays cfg_clk's to line it up with core_clk's; the
# layout times the taps instead.
proc build_tap_trees {nets} {
  clock_tree_synthesis -clk_nets $nets -no_tree_balance -no_timing
}

# Hold repair. Left to itself the repair also pads ends that already meet the hold
# margin: in R12 it put 2,221 buffers on the read-data outputs, which met hold at
# the fast corner by 23 ps before any repair. It keeps nothing in hand past the
# margin here.
proc repair_hold {setup_margin hold_margin} {
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -hold_missed_only
}
