Run clock-slew-grt: the tree judged on a global route
=====================================================

Cause
-----

On run full-pass-h's second tree, the tree stage's M6 estimate read no tree
pin over 45 ps, while a global route alone of the same tree read nine at SS
(worst 50.4 ps). Six of them were the inputs of the ``cfg_clk`` tree's third
level (``clkbuf_3_*_0_net228``), where the global route read 45.8 to 50.4 ps
against 38.5 to 40.9 ps on the estimate, a ratio of about 1.29; the estimate
leaves out the via stacks at the pins and the router's detours. Tightening the
estimate would move every net's target for the sake of a few, so the stage now
judges on the route itself.

Change
------

Commit 8730059 (merged as add6a31). After the stage's own slew repair on the
estimate, it gives M6 and M7 the route stage's full capacity, routes the
placed tree globally and times the tree on that route's parasitics. A net over
42 ps (a net with one load over the limit, 45 ps) gets the trunk cell and is
then split as on the estimate; the stage routes again, up to four routes in
all, the last one only to judge. It then restores the layer settings and
clears the guides, since the global route stage routes from scratch, and goes
on with its balancing and timing repair as before. The timing call takes the
parasitics as an argument, because on the first try the buffers added since
the constraints were last read showed no slew on the global route.

Result
------

The change was first run alone on run full-pass-h's second tree, in a scratch
session with that run's files (4 threads). A global route alone of the result
read no tree pin over 45 ps, worst 42.6 ps at SS and 39.9 ps at FF, against 9
pins and 50.4 ps before. Those figures are from the commit's message; the
scratch session's logs did not survive the machine, and its timing repair,
insertion and skew were not recorded.

In the full stage of run full-pass-i (``runs/full_pass_i.rst``) three routes
took the tree from 19 nets over 42 ps (worst 50.8 ps) to none (worst 43.2 ps),
with 18 buffers upsized and 14 nets split, at about a minute and a half a
route.
