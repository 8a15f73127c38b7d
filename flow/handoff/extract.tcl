# Parasitic extraction

set database $::env(HANDOFF_ODB)
set spef $::env(HANDOFF_SPEF)
set facts $::env(HANDOFF_FACTS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "extract: read $database"

# Give each cut layer the platform's via resistance
# The technology LEF has none, so the extractor would count every via as a short.
set channel [open $platform_dir/setRC.tcl]
set text [read $channel]
close $channel
set cuts 0
foreach {match layer kilohms} [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    puts "extract: $layer [format %.1f [expr {$kilohms * 1000.0}]] ohm a cut"
    incr cuts
}
if {!$cuts} {
    error "extract: no via resistance found in $platform_dir/setRC.tcl"
}

# Extract with the platform's rules
# The platform has one rule set, so every corner gets this extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
puts "extract: wrote $spef"

# Count the nets that the SPEF must hold
set routed 0
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    } else {
        incr routed
    }
}
set channel [open $facts w]
puts $channel "{\"database\": \"$database\", \"routed_signal_nets\": $routed, \"unrouted_signal_nets\": $unrouted}"
close $channel
puts "extract: $routed routed signal nets, $unrouted without wires"
