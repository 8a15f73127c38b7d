# Timing ECO on the routed database
# Repair aims this far above zero on the flow's own extraction. Sign-off extracts
# its slow and fast corners with their own RC, so a little margin is kept.
# Threshold swaps run below the setup margin; the repair that routes the block
# again runs only where setup or hold misses zero after them.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
# Repair passes at most; each pass reroutes nothing until the end
export ECO_MAX_PASSES = 10
