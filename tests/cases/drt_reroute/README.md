# Detailed route on a routed block

This case builds a three-lane multiply-accumulate block (mac3, 9,059 instances) on ASAP7 through ORFS detailed routing, then loads the routed database and runs `detailed_route -droute_end_iter 1` again with nothing changed. That route stops with `[ERROR DRT-1231] Pin _16965_/CON does not have access point` although the first route passed. One- and two-lane versions of the block (3,112 and 6,172 instances) route a second time without the error, so the three-lane block is kept. The fault was seen with OpenROAD 26Q2 (`openroad -version`) and Yosys 0.69.

The case then routes the block again with `detailed_route_with_retries` from the ECO's procedures (flow/scripts/eco_procs.tcl), which both ECO stages call in place of `detailed_route`. When the router stops with DRT-1231, the procedure destroys the wires of the nets on the named pins and routes again, for a bounded number of rounds. A net that has no guides first gets guides from its wire, since the router leaves a net without guides unrouted.

## Running it

You run it with `FLOW_HOME` set:

    ./run.sh [--reuse BUILD_FOLDER] [--rounds N] [FOLDER]

By default it builds the block from scratch in FOLDER (/tmp/drt_reroute), which takes about 24 minutes with three threads (NUM_CORES=3) and 4 GB. With `--reuse` it takes the routed database of an earlier build in BUILD_FOLDER, leaves that folder as it is and writes its logs to FOLDER. `--rounds` bounds the retries (3, as in the ECO stages). Every route after the build runs on four threads.

The plain second route (reroute.tcl) must report DRT-1231. The retries (workaround.tcl) then route three copies of the routed block, each prepared as an ECO leaves it:

| case | prepared as | stands for |
| --- | --- | --- |
| kept | nothing changed, every guide kept, non-default rules taken off the routed nets | the plain second route with the workaround |
| all | every signal wire destroyed, guides and rules kept | the timing ECO's rerouting repair (eco.tcl) |
| buffers | wires of every 250th data net destroyed (43 nets), the routed nets without guides and rules | the transition ECO's buffers (eco_slew.tcl) |

Each case must finish with no violation and no unrouted net.

| exit | meaning |
| --- | --- |
| 0 | DRT-1231 reproduced, and the retries route every case clean |
| 1 | a case failed with the retries |
| 2 | the build or the plain route failed in some other way |
| 3 | the retries route every case clean, but the plain route no longer reports DRT-1231 |

## Results

The figures come from `./run.sh --reuse /tmp/drt_reroute /tmp/drt_fix/case`, on the routed database of an earlier 24-minute build, which exited with 0 after 1,848 s. The plain second route stopped at 70% of its first pass, 222 s after the start:

    [ERROR DRT-1231] Pin _16965_/CON does not have access point
    drt_reroute: REPRODUCED, the second detailed route reported DRT-1231

| case | rounds | wires destroyed by the retries | violations | unrouted nets | time | peak memory |
| --- | --- | --- | --- | --- | --- | --- |
| kept | 1 | `_00659_` | 0 | 0 | 455 s | 3.1 GB |
| all | 0 | none | 0 | 0 | 636 s | 4.0 GB |
| buffers | 1 | `_00659_`, with guides from its wire | 0 | 0 | 535 s | 3.1 GB |

In kept and buffers the first route stopped on the same pin as the plain route, and the second one finished. `_00659_` is the net that `_16965_/CON` drives. In kept the second route had no violation after its first pass, and in buffers it had 14 after the first pass and none after the second. The all case did not stop on DRT-1231 and took the same passes as the flow's own route (1,038, 125, 119, 8, 4, 4 and 0 violations). So the timing ECO's repair, which destroys every signal wire before its route, should not meet the fault at this size, while the transition ECO's route, which keeps the wires, does meet it and needs the retries.

A run from scratch (`./run.sh /tmp/drt_fix/scratch`) built the block in 1,102 s, reproduced DRT-1231 on the same pin, routed the three cases clean in 408 s, 592 s and 504 s with the same rounds, and exited with 0 after 2,850 s.

A second run from scratch on 2026-12-30 (`./run.sh /var/cache/drt_reroute/case`, same OpenROAD 26Q2, on another machine) built the block in 448 s, reproduced DRT-1231 on the same pin at 70% of the plain route's first pass, routed kept, all and buffers clean in 163 s, 234 s and 217 s after 1, 0 and 1 rounds, and exited with 0 after 1,142 s.

With `--rounds 0` the retries must fail on the first DRT-1231. A run with `--rounds 0` (/tmp/drt_fix/case0) failed kept and buffers that way, routed all clean, and exited with 1:

    drt_reroute: workaround FAILED after 235 s: eco: detailed route still stops with DRT-1231 after 0 rounds of destroyed wires, on _00659_
    drt_reroute: FAILED, 2 of 3 cases not routed clean

## Why the retries stay within DRT-1231

After a finished route the router keeps its own copy of the wires for the rest of the session, so a wire destroyed in the database comes back unchanged from the next route. In a trial on a routed copy with two spacing violations of `clknet_0_clk` (/tmp/drt_fix/stale), the net's wire was destroyed after a first finished route, and the second route in the same session left the same two violations at the same places. A fresh session with that wire destroyed cleared them in one pass (283 s, /tmp/drt_fix/clk). After a stop on DRT-1231 the next route does read the destroyed wires, and they are what helps, because routing again without destroying them stopped on the same pin (/tmp/drt_fix/again). So the procedure destroys wires only after DRT-1231, and violations left by a finished route are reported, not retried.

The non-default rule of the clock root is taken off in the kept case, as in the transition ECO, because the router reads the wire of a rule net back without its taper. With the rules kept (/tmp/drt_fix/named), the retries cleared DRT-1231 in one round, but the route ended with three spacing violations of `clknet_0_clk` against VDD on M1 and M2 after all 64 passes (703 s). Those violations were already there at 60% of the plain route's first pass.

## Not checked

- The retries were not run on the full block. Its transition ECO trial stopped on DRT-1231 at 10% to 20% of the first pass, after 31 minutes of pin access and at 39 GB, so one more round there costs about as much again.
- The buffers case destroys wires and keeps the nets' old guides. It adds no buffers and runs no incremental global route. An earlier selection of 43 nets (every 250th signal net, nets without wires counted, /tmp/drt_fix/buffers) also cleared DRT-1231 in one round, but ended with six violations after all 64 passes. Three of them were shorts between the rerouted `rb2\[11\]` and `_00683_` and `rb2\[9\]`, two nets that had kept their wires without guides, which the router does not move. Destroying the wires of those three nets and routing again in the same session left the same six violations twice, so the transition ECO can still leave violations that only sign-off shows.
- Every round here named exactly one pin. A stop that names pins on several nets was not seen.
- The cause of DRT-1231 in the router is open.
