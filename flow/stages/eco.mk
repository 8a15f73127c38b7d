# Timing ECO on the routed database
# Repair aims this far above zero on the flow's own extraction. Sign-off extracts
# its slow and fast corners with their own RC, so a little margin is kept.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
# Repair passes at most; each pass reroutes nothing until the end
export ECO_MAX_PASSES = 10
