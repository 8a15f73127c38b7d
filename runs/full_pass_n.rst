Run full-pass-n
===============

Run full-pass-n is a layout from an empty build folder on a 48 GB machine
with no swap, the kind on which ``make signoff`` had stopped at the detailed
route for want of memory. It shows the route stage's memory guard (commit
17cbf63) at full size. The RTL and every stage input are those of run
full-pass-m.

It ran in ``/var/cache/araratin-n`` at 12 threads: ``make grt NUM_CORES=12``
at commit 401a477 from 04:50 on 2027-01-01, then ``make final
NUM_CORES=12`` at commit 17cbf63 from 08:11. The two commits differ in no
stage input (the stage hashes held, and no stage before the detailed route
ran again). A local CI run and a rebuild of OpenROAD's DRT-1231 case ran
beside the first stages, so their times are longer than run full-pass-m's.

Synthesis to global route
-------------------------

Synthesis gave the same 150,207 cells as run full-pass-m, but placement did
not repeat that run's: its repair inserted 580 buffers in 370 nets (617 in
385 before) and ended setup at +0.41 ps (+1.01 ps before). So the layout is
not run full-pass-m's, and nothing below stands in for that run's figures.

=====================  ===========  ===========
stage                  elapsed      peak memory
=====================  ===========  ===========
synthesis              8 min 30 s   0.6 GB
global placement       21 min 18 s  2.9 GB
placement repair       4 min 20 s   1.9 GB
clock tree             57 min 5 s   8.0 GB
global route           1 h 41 min   8.4 GB
=====================  ===========  ===========

The tree stage's three global routes read 11, 2 and 0 nets over 42 ps of
slew (worst 53.9, 63.8 and 42.3 ps), and its timing repair inserted 4,686
hold buffers and ended at -0.38 ps of setup and +7.39 ps of hold. Global
routing used 21.77% of M2 to M7 with no overflow; its repair inserted 3,205
buffers in 1,725 nets and 375 hold buffers, and ended at +8.24 ps of setup
and +9.56 ps of hold on global-route parasitics.

Detailed route through the memory guard
---------------------------------------

The machine had 47 GB of memory and no swap. ``make final`` reached the
route stage at 08:11:51, and the guard printed::

    flow: detailed routing needs 56 GB of free memory and swap, and 46 GB are free.
    flow: swap file of 48 GB added at /work/run-n/build/route.swap for the detailed route; 94 GB of memory and swap are free.

These are the figures on which the route stage had stopped before. The
detailed router then ran. Its first pass, by its own report::

    10%   2 min 57 s   20.4 GB   0 violations
    20%   6 min 7 s    33.4 GB   0 violations
    30%  10 min 23 s   38.0 GB   11,702 violations
    40%  15 min 50 s   38.1 GB   11,702 violations
    50%  18 min 34 s   40.3 GB   11,702 violations

It ended after 45 min 43 s with 59,571 violations and a peak of 47.8 GB,
with 5.6 GB of the swap file in use; 11.2 GB were in use 25 minutes into
the second pass. The router counts violations only at 30% of the pass and
later; memory grew by 33 GB before that point and by 10 GB over the rest of
the pass. This is read off the log; what the router holds was not examined.

The second pass took 58 min 11 s and left 9,869 violations (run
full-pass-m: 58,640 and 9,883 after its first two passes), with up to 17.8 GB
of the swap file in use; the router's peak stayed at 47.8 GB. Paging made
both passes slower than run full-pass-m's, whose whole detailed route took
1 h 26 min.

Stopped
-------

The run was stopped at about 10:40, when the third pass had reached 50%
with 8,949 violations (23 min in, 44.7 GB, 16.6 GB of swap in use), to land
the guard within the session. So the detailed route, the guard's closing report
(peak memory and swap, the file taken off and deleted), the ECO, the final
stage and the sign-off run did not run on this layout. The guard's taking
off and deleting of its file is covered by its unit test
(``tests/unit/route_memory``, a 1 GB file), not by this run. Run full-pass-m
stays the last finished layout of this RTL and flow.
