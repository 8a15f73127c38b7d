# Fanout limit for placement

# Data nets of more than 28 loads are split here, ahead of the timing-driven
# placement and its repair, so that placement and the clock tree see the
# buffers. Run full-pass-d's routed wires took three nets of 31 to 39 loads over
# 76 ps, and the same limit applied only before global routing (run
# full-pass-e) left setup repair there starting at -197.0 ps against -157.2 ps.
# Each step reads the constraints afresh, so the global placement and the
# repair step both source this file.
set_max_fanout 28 [current_design]
