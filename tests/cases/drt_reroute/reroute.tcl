# Detailed route on a routed block
read_db $::env(ROUTED_DB)
puts "drt_reroute: loaded [file tail $::env(ROUTED_DB)], [llength [[ord::get_db_block] getInsts]] instances"

# Route again with nothing changed
if {[catch {detailed_route -droute_end_iter 1 -verbose 1} message]} {
  puts "drt_reroute: detailed_route stopped: $message"
  exit 1
}
puts "drt_reroute: detailed_route finished"
