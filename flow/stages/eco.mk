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
# Buffers on the data nets that the swaps leave near the transition limit,
# routed incrementally beside the wires that stay (eco_slew.tcl)
export ECO_SLEW_BUFFERS = 1
