# Timing ECO on the routed database
# Repair aims this far above zero on the flow's own extraction. Sign-off extracts
# its slow and fast corners with their own RC, so a little margin is kept.
# Setup and hold swaps run below their margins.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
# Data transition: drivers of data nets within this share (%) of the grade's
# limit on the flow's extraction take a faster threshold voltage, since
# sign-off judges transition on its own extraction.
export ECO_SLEW_MARGIN = 5
# Repair passes at most
export ECO_MAX_PASSES = 10
# The repair that routes the block again is off: in run full-pass-b the router
# did not keep the untouched wires, so it is a second full detailed route (two
# hours, 48 GB). A miss that the swaps leave goes to sign-off as it is.
export ECO_REROUTE = 0
# Buffers on the data nets that the swaps leave near the transition limit
# (eco_slew.tcl) are off. On run full-pass-d's routed database, with guides
# for the 6 new and split nets only, the detailed router read no violation up
# to 20% of its first pass and 1,921,646 from 30% on, as run full-pass-b's
# full ECO route did (1,828,939 at 30%): it does not route beside wires read
# back from the database. With 0 the stage lists the nets over the margin and
# writes the database as it read it.
export ECO_SLEW_BUFFERS = 0
