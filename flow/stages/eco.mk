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
# The repair that routes the block again is off. It is a second full detailed
# route (two hours, 48 GB), because the session's own extraction leaves wires
# that the router misreads. A miss that the swaps leave goes to sign-off as it is.
export ECO_REROUTE = 0
# Buffers on the data nets that the swaps leave near the transition limit
# (eco_slew.tcl) are off. The stage no longer extracts ahead of its detailed
# route, whose misread wires gave run full-pass-d's 1,921,646 violations (run
# eco-route). The repaired route has not been run at this size. Its first pass
# still visits the whole die, at about the time and memory of the flow's own
# first pass, and on a 9,059-instance block the router stopped with DRT-1231
# when it routed that block's routed database a second time, with or without
# the ECO. With 0 the stage lists the nets over the margin and writes the
# database as it read it.
export ECO_SLEW_BUFFERS = 0
