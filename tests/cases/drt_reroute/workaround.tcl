# Detailed route on a routed block, with the ECO's retries
source $::env(ECO_PROCS)
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
puts "drt_reroute: loaded [file tail $::env(ROUTED_DB)], [llength [$block getInsts]] instances, case $::env(ECO_CASE), at most $::env(ROUNDS) rounds"

# Prepare the block as the timing or the transition ECO leaves it
# kept: nothing changed, every guide kept. all: every signal wire destroyed, as
# the timing ECO's repair does. buffers: the wires of every 250th data net taken
# up, as for the nets that a buffer splits, and the nets that keep their wires
# without guides. In kept and buffers the routed nets lose their non-default
# rules, as in the transition ECO, whose reason holds here too.
set taken 0
set index 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    if {$::env(ECO_CASE) eq "all" || ($::env(ECO_CASE) eq "buffers" && [$net getSigType] ne "CLOCK" &&
            [incr index] % 250 == 0)} {
        odb::dbWire_destroy [$net getWire]
        incr taken
    }
}
set cleared 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        if {$::env(ECO_CASE) eq "buffers"} {
            $net clearGuides
        }
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "drt_reroute: wires of $taken nets destroyed, $cleared routed nets without rules[expr {$::env(ECO_CASE) eq "buffers" ? " and guides" : ""}]"

# Route with the retries
set start [clock seconds]
if {[catch {detailed_route_with_retries $::env(ROUNDS) -output_drc $::env(DRC_REPORT) -verbose 1} message]} {
    puts "drt_reroute: workaround FAILED after [expr {[clock seconds] - $start}] s: $message"
    exit 1
}
set rounds $message

# Check that every net is routed
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
set violations [detailed_route_num_drvs]
puts "drt_reroute: workaround finished in [expr {[clock seconds] - $start}] s after $rounds rounds, $violations violations, $unrouted unrouted nets"
if {$violations || $unrouted} {
    exit 1
}
