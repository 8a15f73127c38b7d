# Detailed route on a routed block

This case builds a three-lane multiply-accumulate block (mac3, 9,059 instances) on ASAP7 through ORFS detailed routing, then loads the routed database and runs `detailed_route -droute_end_iter 1` again with nothing changed, which stops with `[ERROR DRT-1231] Pin _16965_/CON does not have access point` although the first route passed. One- and two-lane versions of the block (3,112 and 6,172 instances) route a second time without the error, so the three-lane block is kept. You run it as `./run.sh [folder]` with `FLOW_HOME` set (the folder defaults to /tmp/drt_reroute), and it exits with 1 when DRT-1231 appears, 0 when the second route finishes without it and 2 when the flow or the tool fails in some other way. A run takes about 24 minutes with three threads (NUM_CORES=3) and 4 GB, and the fault was seen with OpenROAD 26Q2 (`openroad -version`) and Yosys 0.69.
