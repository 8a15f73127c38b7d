# Fanout limit for placement

# Data nets of more than 28 loads are split in the placement repair, so that
# detailed placement, setup repair and the clock tree see the buffers. Run
# full-pass-d's routed wires took three nets of 31 to 39 loads over 76 ps, and
# the same limit applied only before global routing (run full-pass-e) left setup
# repair there starting at -197.0 ps against -157.2 ps. The timing-driven global
# placement keeps no limit: its first virtual repair with it, on nets whose
# synthesis buffers it had just removed, ran over 28 minutes on one thread
# without finishing (run full-pass-f's first try, stopped), where the whole
# placement had taken 22 minutes.
set_max_fanout 28 [current_design]
